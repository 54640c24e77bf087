#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : proof that a netlist equals the RTL
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tools/eqcheck.sh NETLIST [RUN_NAME]" >&2
  exit 2
fi
netlist=$(readlink -f "$1")
name=${2:-$(basename "$netlist" .v)}
stages=$(readlink -f "${EQ_STAGES:-$root/build/cbr/synth_stages}")
design=$(readlink -f "${EQ_DESIGN:-$root/design.json}")
renames=${EQ_RENAME:+$(readlink -f "$EQ_RENAME")}
manifest=$root/build/platform/platform.json

fail() {
  echo "equivalence: FAIL (could not run: $*)"
  exit 1
}

[ -f "$netlist" ] || fail "netlist $1 is missing"
[ -d "$stages" ] || fail "synthesis stages $stages are missing"
[ -f "$manifest" ] || fail "platform manifest $manifest is missing"
[ -f "$design" ] || fail "design file $design is missing"
[ -z "$renames" ] || [ -f "$renames" ] || fail "register map $EQ_RENAME is missing"
for tool in gatesyn eqcheck; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# ---------------------------------------------------------------------------
# Run folder
# ---------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs that lie in
# its working folder, so it runs in the resolved folder with inputs in in/.
mkdir -p "$root/build/checks/eqcheck/$name"
run=$(readlink -f "$root/build/checks/eqcheck/$name")
rm -rf "$run/in" "$run/out"
mkdir -p "$run/in" "$run/out"
cd "$run" || fail "cannot enter $run"

mapfile -t sources < <(python3 -c "
import json, sys
for path in json.load(open(sys.argv[1]))['files']:
    print(sys.argv[2] + '/' + path)
" "$design" "$root")
mapfile -t libraries < <(python3 -c "
import json, sys
for path in json.load(open(sys.argv[1]))['liberty_slow']:
    print(path)
" "$manifest")
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
[ ${#libraries[@]} -gt 0 ] || fail "the platform lists no Liberty file"

# ---------------------------------------------------------------------------
# Reference from the RTL, without the scan outputs
# ---------------------------------------------------------------------------

lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
gatesyn ref --top cbr "${lib_options[@]}" --remove-port scan_out --threads 4 \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > out/ref.log 2>&1 \
  || fail "reference not written, see $run/out/ref.log"
if grep -q "^stop" in/ref.findings; then
  fail "reference stopped: $(grep -m1 '^stop' in/ref.findings)"
fi

# ---------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ---------------------------------------------------------------------------

python3 - "$netlist" in/net.v "$renames" <<'EOF' || fail "scan_out could not be taken off the netlist"
import re
import sys

text = open(sys.argv[1]).read()

# Spare flops that an ECO uses take the names of the registers they hold
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if line.startswith("#") or not line.strip():
            continue
        register, instance = line.split()
        text, count = re.subn(r"(?<=\s)%s(?=\s*\()" % re.escape(instance), "\\\\%s " % register, text)
        if count != 1:
            sys.exit("instance %s found %d times" % (instance, count))
header = re.search(r"\bmodule\s+cbr\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module cbr")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("module cbr has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output\s+(\[15:0\]\s*)scan_out\s*;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no declaration 'output [15:0] scan_out'")
open(sys.argv[2], "w").write(text)
EOF

cp -r "$stages" in/stages

# ---------------------------------------------------------------------------
# Job and proof
# ---------------------------------------------------------------------------

cp "$root/tools/eqcheck/cbr.yaml" job.yaml
printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')" >> job.yaml

start=$(date +%s)
eqcheck --config job.yaml > out/run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict" out/run.log | tail -n 1

# Exit 1 is a difference found, 2 no answer within the budget, and higher
# codes a refused input or a tool that could not run.
case $status in
  0) verdict="PASS (equal to the RTL" ;;
  1) verdict="FAIL (not equal" ;;
  2) verdict="FAIL (no answer" ;;
  *) verdict="FAIL (could not run, exit $status" ;;
esac
echo "equivalence: $verdict: $1, ${seconds} s, log $run/out/run.log)"
[ $status -eq 0 ]
