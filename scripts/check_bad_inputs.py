#!/usr/bin/env python3
# ============================================================================
# check_bad_inputs.py : own checks and unit properties failing on bad inputs
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = Path("tests/cases")
WORK = Path("build/checks/cases")
PYTHON = sys.executable


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------------------
# Cases: title, command, expected exit, patterns that must all appear
# ---------------------------------------------------------------------------

def scan_cases():
    def check(name):
        return [PYTHON, "scripts/check_scan", str(CASES / ("scan_%s.v" % name)), "--work", str(WORK / "scan")]
    return [
        ("good 16-chain netlist", check("good"), 0, [r"check_scan: PASS"]),
        ("links of chains 2 and 3 crossed", check("crossed"), 1,
         [r"chain from scan_in\[2\] ends at scan_out\[3\]", r"SCAN chain 2: .* first miss", r"simulation failed"]),
        ("chain 8 skips a flop", check("shortened"), 1,
         [r"1 of 47 scan flops are on no chain, such as chain8_flop1"]),
        ("clock gate without test enable", check("gate_off"), 1,
         [r"0 structure problems", r"SCAN chain 8: 4 flops, .* 65 unknown", r"simulation failed"]),
    ]


def reset_cases():
    patch = CASES / "reset_entry_valid_unreset.patch"
    command = [PYTHON, "scripts/check_reset", "--patch", str(patch), "--work", str(WORK / "reset")]
    return [
        ("output entries without reset", command, 1,
         [r"out_valid x, out_last x unknown 8 cycles after rst_n rose", r"check_reset: FAIL"]),
    ]


def slvt_cases():
    def check(name):
        return [PYTHON, "scripts/check_slvt", str(CASES / name)]
    return [
        ("40% SLVT", check("slvt_over.def"), 1, [r"check_slvt: FAIL \(SLVT 40\.00% of 10 logic cells"]),
        ("no instance", check("slvt_empty.def"), 1, [r"check_slvt: FAIL: no instance parsed"]),
        ("missing DEF", check("slvt_missing.def"), 1, [r"check_slvt: FAIL: .*No such file"]),
    ]


def layer_cases():
    generate = [PYTHON, "scripts/make_check_cases.py", "--gds-only", "--gds-dir", str(WORK)]
    status, output = run(generate)
    if status != 0:
        raise RuntimeError("GDS cases not written: %s" % output.strip())

    def check(gds, def_file, lef):
        return [PYTHON, "scripts/check_layers", "--gds", str(gds), "--def", str(def_file), "--lef", str(lef)]
    clean = [WORK / "layers_clean.gds", CASES / "layers_clean.def", CASES / "layers_clean.lef"]
    bad = [WORK / "layers_m8.gds", CASES / "layers_m8.def", CASES / "layers_m8.lef"]
    return [
        ("clean GDS, DEF and LEF", check(*clean), 0, [r"check_layers: PASS"]),
        ("M8 in GDS, DEF and LEF", check(*bad), 1,
         [r"FAIL\s+GDS\s+1 shapes on M8 \(80/0\)", r"FAIL\s+DEF\s+layer M8", r"FAIL\s+DEF\s+via VIA78 \(M8 V7\)",
          r"FAIL\s+LEF\s+layer M8", r"check_layers: FAIL \(4 failed\)"]),
        ("DEF given as GDS", check(clean[1], clean[1], clean[2]), 1,
         [r"FAIL\s+GDS\s+.* does not start with a GDSII header"]),
        ("missing LEF", check(clean[0], clean[1], CASES / "layers_missing.lef"), 1,
         [r"FAIL\s+LEF\s+.* is missing"]),
    ]


def equivalence_cases(command):
    """An inverter added behind the in_ready driver of the synthesized
    netlist."""
    if not command:
        raise RuntimeError("no equivalence command given (--equivalence)")
    source = ROOT / "build/cbr/synth.v"
    mutant = ROOT / WORK / "synth_in_ready_inverted.v"
    text = source.read_text()
    text, count = re.subn(r"\.Y\(in_ready\)", ".Y(in_ready_mutant)", text)
    if count != 1:
        raise RuntimeError("%d drivers of in_ready in %s, expected 1" % (count, source))
    text = re.sub(r"(\n\s*output\s+in_ready\s*;)", r"\1\n  wire in_ready_mutant;", text, count=1)
    text = re.sub(r"\nendmodule", "\n  INVx1_ASAP7_75t_L in_ready_mutant_inverter (\n    .A(in_ready_mutant),\n"
                  "    .Y(in_ready)\n  );\nendmodule", text, count=1)
    mutant.parent.mkdir(parents=True, exist_ok=True)
    mutant.write_text(text)
    return [
        ("in_ready inverted", command.split() + [str(mutant)], 1, [r"equivalence: FAIL \(not equal"]),
    ]


def assertion_cases():
    def check(patch, run):
        command = [PYTHON, "scripts/check_assertions", "--only", run, "--work", str(WORK / "assertions")]
        return command + (["--patch", str(CASES / ("props_%s.patch" % patch))] if patch else [])
    return [
        ("RTL as checked in", check(None, "test=workload"), 0, [r"check_assertions: PASS \(1 of 1 runs"]),
        ("beat count kept at a header", check("parser_count_kept", "test=config"), 1,
         [r"input parser beat count \d+ in state 1", r"check_assertions: FAIL"]),
        ("parser sent to an unused state", check("parser_state_unused", "test=workload"), 1,
         [r"input parser in state code 5", r"check_assertions: FAIL"]),
        ("queue pushes counted twice", check("queue_count_doubled", "test=stalls,seed=1"), 1,
         [r"vertex queue holds \d+ entries, more than 510", r"vertex queue full with \d+ entries",
          r"check_assertions: FAIL"]),
        ("row-1 banks read on every drain beat", check("drain_extra_read", "test=workload"), 1,
         [r"macro \d+ read with no capture after it", r"check_assertions: FAIL"]),
        ("drain reads of one bank left out", check("drain_read_missing", "test=workload"), 1,
         [r"macro 0 captured without a read", r"check_assertions: FAIL"]),
        ("pixel beats taken without the buffer's ready", check("fill_ignores_ready", "test=workload"), 1,
         [r"pixel beat taken while the tile buffer is not ready", r"check_assertions: FAIL"]),
        ("first fill beat dropped", check("fill_skips_word", "test=workload"), 1,
         [r"macro \d+ read at word 0, which has not been written", r"check_assertions: FAIL"]),
        ("other buffer released after a marker", check("release_other_buffer", "test=workload"), 1,
         [r"release of buffers 10 with grants 01", r"check_assertions: FAIL"]),
    ]


def scan_assertion_cases():
    # A copy of the bench's file list whose RTL is patched, for the scan bench
    patch = CASES / "props_scan_checks_on.patch"
    copy = WORK / "scan_assertions"
    listed = [line.strip() for line in (ROOT / "tb/cbr_tb.f").read_text().splitlines()
              if line.strip() and not line.startswith("//")]
    sources = [name for name in listed if name.startswith("rtl/")]
    for name in sources:
        target = ROOT / copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((ROOT / name).read_text())
    status, output = run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(ROOT / patch)])
    if status != 0:
        raise RuntimeError("%s does not apply: %s" % (patch, output.strip()))
    file_list = copy / "files.f"
    (ROOT / file_list).write_text("".join("%s\n" % (copy / name if name in sources else name) for name in listed))
    make = ["make", "--no-print-directory", "check-scan-assertions"]
    return [
        ("RTL as checked in", make, 0, [r"check-scan-assertions: PASS"]),
        ("read-modify-write assertion kept on in shift", make + ["SCAN_BENCH_LIST=%s" % file_list], 2,
         [r"[Aa]ssertion", r"check-scan-assertions: FAIL"]),
    ]


def proof_cases():
    def check(patch, unit):
        return [PYTHON, "scripts/check_proofs", unit, "--work", str(WORK / "proofs"),
                "--patch", str(CASES / ("props_%s.patch" % patch))]
    return [
        ("beat count kept at a header", check("parser_count_kept", "cbr_input"), 1,
         [r"failed assertion cbr_input\.\\u_input_props\.parser_count_clear", r"check_proofs: FAIL"]),
        ("row-1 banks read on every drain beat", check("drain_extra_read", "cbr_tilebuf"), 1,
         [r"failed assertion cbr_tilebuf\.\\u_tilebuf_props\.g_macro\[\d+\]\.read_then_capture",
          r"check_proofs: FAIL"]),
    ]


GROUPS = {
    "scan": scan_cases,
    "reset": reset_cases,
    "slvt": slvt_cases,
    "layers": layer_cases,
    "equivalence": equivalence_cases,
    "assertions": assertion_cases,
    "scan-assertions": scan_assertion_cases,
    "proofs": proof_cases,
}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Show that the own checks and the unit properties fail on bad inputs.")
    parser.add_argument("groups", nargs="*", metavar="GROUP", help="one of %s" % ", ".join(sorted(GROUPS)))
    parser.add_argument("--equivalence", default="", help="the command that proves a netlist equal to the RTL")
    args = parser.parse_args()
    groups = args.groups or ["scan", "reset", "slvt", "layers"]
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error("unknown group %s" % ", ".join(unknown))

    (ROOT / WORK).mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for group in groups:
        try:
            cases = GROUPS[group](args.equivalence) if group == "equivalence" else GROUPS[group]()
        except (OSError, RuntimeError) as error:
            failed += 1
            print("MISS  %s: cases not prepared: %s" % (group, error))
            continue
        for title, command, code, patterns in cases:
            status, output = run(command)
            missing = [pattern for pattern in patterns if not re.search(pattern, output)]
            if status == code and not missing:
                passed += 1
                print("ok    %s, %s (exit %d)" % (group, title, status))
            else:
                failed += 1
                print("MISS  %s, %s: exit %d, expected %d; missing %s" % (group, title, status, code, missing))
                print("      " + "\n      ".join(output.strip().splitlines()[-6:]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
