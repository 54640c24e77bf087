#!/usr/bin/env python3
# ============================================================================
# check_cases.py : platform, floorplan, view and hand-off checks on bad inputs
# ============================================================================

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CASES = Path("tests/cases")
WORK = Path("build/cbr/check_cases")
PLATFORM = Path("build/platform")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def insert_before_end(text, addition):
    at = text.rindex("END LIBRARY")
    return text[:at] + addition + text[at:]


def replace_block(text, name, block):
    pattern = re.compile(r"^LAYER %s\s*$.*?^END %s\s*$\n" % (name, name), re.M | re.S)
    if not pattern.search(text):
        raise RuntimeError("layer %s not found in the derived LEF" % name)
    return pattern.sub(lambda match: block, text, count=1)


def remove_block(text, name):
    pattern = re.compile(r"^LAYER %s\s*$.*?^END %s\s*$\n" % (name, name), re.M | re.S)
    if not pattern.search(text):
        raise RuntimeError("layer %s not found in the derived LEF" % name)
    return pattern.sub("", text, count=1)


def platform_cases():
    lef = (PLATFORM / "tech.lef").read_text()
    tracks = (PLATFORM / "make_tracks.tcl").read_text()
    rules = (PLATFORM / "rcx_patterns.rules").read_text()
    bad_rules = rules + (CASES / "platform_rules_m9.txt").read_text()

    files = {
        "keeps_m8.lef": insert_before_end(lef, (CASES / "platform_keeps_m8.lef").read_text()),
        "m7_changed.lef": replace_block(lef, "M7", (CASES / "platform_m7_changed.lef").read_text()),
        "keeps_v8.lef": insert_before_end(lef, (CASES / "platform_keeps_v8.lef").read_text()),
        "keeps_v9.lef": insert_before_end(lef, (CASES / "platform_keeps_v9.lef").read_text()),
        "drops_pad.lef": remove_block(lef, "Pad"),
        "tracks_m8.tcl": tracks + (CASES / "platform_tracks_m8.tcl").read_text(),
        "rules_m9.rules": bad_rules,
    }
    for name, text in files.items():
        (WORK / name).write_text(text)

    check = [sys.executable, "scripts/platform.py", "check", "--out", str(PLATFORM)]
    return [
        ("derived platform passes", check, 0, "PASS"),
        ("technology LEF that keeps M8", check + ["--lef", str(WORK / "keeps_m8.lef")], 1,
         "still defines layer M8"),
        ("technology LEF that keeps V8", check + ["--lef", str(WORK / "keeps_v8.lef")], 1,
         "still defines layer V8"),
        ("technology LEF that keeps V9, a cut layer with no via", check + ["--lef", str(WORK / "keeps_v9.lef")], 1,
         "still defines layer V9"),
        ("technology LEF that drops Pad", check + ["--lef", str(WORK / "drops_pad.lef")], 1,
         "technology LEF lost LAYER Pad"),
        ("technology LEF with M7 changed", check + ["--lef", str(WORK / "m7_changed.lef")], 1,
         "LAYER M7 differs from the kit's"),
        ("tracks that name M8", check + ["--tracks", str(WORK / "tracks_m8.tcl")], 1,
         "track definitions line .* still names a removed layer"),
        ("extraction rules that keep M9", check + ["--rules", str(WORK / "rules_m9.rules")], 1,
         "extraction rules still hold 'Metal 9 OVER 7'"),
    ]


def floorplan_cases():
    check = [sys.executable, "scripts/check_floorplan", "--def", str(CASES / "floorplan_bad.def")]
    expected = [
        ("outline off the frozen die", r"FAIL  outline .* die 426.600 x 85.320 at \(0.000, 0.000\) is not the frozen"),
        ("macro turned by 90 degrees", r"FAIL  macros .* turned by 90 degrees"),
        ("cell in a keep-out", r"FAIL  keep-outs .* keep_out_violator"),
        ("input pin on the south edge", r"FAIL  pin sides .* in_valid is on the south edge"),
        ("flop left unscanned", r"FAIL  scan flops .* not scan flops"),
        ("track on M8", r"FAIL  routing layers the layout uses M8"),
    ]
    cases = [("bad floorplan, %s" % title, check, 1, pattern) for title, pattern in expected]

    sizing = [sys.executable, "scripts/check_floorplan", "--def", str(CASES / "floorplan_sizing.def")]
    cases.append(("frozen outline within the sizing rule", sizing, 0,
                  r"PASS  sizing +freeze cells 12208\.0 um2 x 1\.07 and macros 10862\.4 um2 fill 61\.76% "
                  r"of the 326-row core, within 62%; 325 rows would give 62\.14%"))
    cases.append(("freeze netlist too large for the outline",
                  sizing + ["--settings", str(CASES / "floorplan_freeze_large.tcl")], 1,
                  r"FAIL  sizing +freeze cells 12400\.0 um2 .* fill 62\.29% of the 326-row core, over the starting 62%"))
    cases.append(("outline a row larger than the freeze netlist needs",
                  sizing + ["--settings", str(CASES / "floorplan_freeze_small.tcl")], 1,
                  r"FAIL  sizing +freeze cells 12100\.0 um2 .* and 61\.84% of 325 rows, also within 62%"))
    cases.append(("outline at the macros' floor", check + ["--settings", str(CASES / "floorplan_floor.tcl")], 1,
                  r"PASS  sizing +.* of the 312-row core, within 62%; 312 rows is the macros' floor"))
    cases.append(("no macros to size the outline with",
                  [sys.executable, "scripts/check_floorplan", "--def", str(CASES / "scan_chains_bad.def")], 1,
                  r"FAIL  sizing +the DEF has no macros to size the outline with"))

    chains = [sys.executable, "scripts/check_floorplan", "--def", str(CASES / "scan_chains_bad.def")]
    cases.append(("scan chain that forks", chains, 1, r"FAIL  scan chains .* reaches 2 ends"))
    return cases


def views_cases():
    check = [sys.executable, "scripts/check_views", "--lef", str(CASES / "views_lef_m8.lef")]
    return [("abstract with a pin on M8", check, 1, r"FAIL  lef .* has shapes on M8, above M7")]


def handoff_cases():
    status, output = run([sys.executable, "scripts/make_check_cases.py", "--gds-only", "--gds-dir", str(WORK)])
    if status != 0:
        raise RuntimeError("GDS cases not written: %s" % output.strip())

    status, output = run([sys.executable, "scripts/scan_chains", str(CASES / "scan_good.v"),
                          "--summary", str(WORK / "case_scan_chains.tsv"), "--flops", str(WORK / "case_scan_flops.tsv")])
    if status != 0:
        raise RuntimeError("scan tables of the case not written: %s" % output.strip())

    good = WORK / "handoff_good"
    bad = WORK / "handoff_bad"
    netlists = WORK / "handoff_netlists"
    netlists_bad = WORK / "handoff_netlists_bad"
    scan = WORK / "handoff_scan"
    scan_bad = WORK / "handoff_scan_bad"
    platform = WORK / "handoff_platform"
    tables = {good: "handoff_good", bad: "handoff_bad", netlists: "handoff_netlists",
              netlists_bad: "handoff_netlists_bad", scan: "handoff_scan", scan_bad: "handoff_scan",
              platform: "handoff_platform"}
    for folder, table in tables.items():
        status, output = run([sys.executable, "scripts/handoff", "--table", str(CASES / ("%s.tsv" % table)),
                              "--out", str(folder)])
        if status != 0:
            raise RuntimeError("%s not assembled: %s" % (folder, output.strip()))

    # Changes after the manifest was written
    with open(bad / "cbr_shift.sdc", "a") as stream:
        stream.write("set_load -pin_load 8.0000 [get_ports {out_valid}]\n")
    (bad / "cbr_tt.lib").unlink()
    (bad / "cbr_ss.spef").write_text("")
    (bad / "stray.v").write_text("module stray; endmodule\n")
    flops = scan_bad / "cbr_scan_flops.tsv"
    flops.write_text("".join(flops.read_text().splitlines(keepends=True)[:-1]))
    with open(platform / "platform" / "make_tracks.tcl", "a") as stream:
        stream.write((CASES / "platform_tracks_m8.tcl").read_text())
    manifest = netlists_bad / "MANIFEST.tsv"
    manifest.write_text(re.sub(r"\t[0-9a-f]{40}( modified)?\t", "\tunknown\t", manifest.read_text()))

    check = [sys.executable, "scripts/check_handoff", "--require", "gds,lef,sdc", "--dir"]
    assemble = [sys.executable, "scripts/handoff", "--table", str(CASES / "handoff_missing.tsv"),
                "--out", str(WORK / "handoff_missing")]
    chains = [sys.executable, "scripts/scan_chains", "--summary", str(WORK / "scan_chains.tsv"),
              "--flops", str(WORK / "scan_flops.tsv")]
    return [
        ("hand-off of clean views passes", check + [str(good)], 0, r"check_handoff: PASS"),
        ("hand-off file changed after the manifest", check + [str(bad)], 1,
         r"FAIL  file .* cbr_shift.sdc has \d+ bytes and SHA-256"),
        ("hand-off file deleted", check + [str(bad)], 1, r"FAIL  file .* cbr_tt.lib is listed but missing"),
        ("hand-off file emptied", check + [str(bad)], 1, r"FAIL  file .* cbr_ss.spef is empty"),
        ("hand-off file not in the manifest", check + [str(bad)], 1, r"FAIL  file .* 1 files not in the manifest, such as stray.v"),
        ("hand-off SDC that sources a helper", check + [str(bad)], 1,
         r"FAIL  sdc .* cbr_func.sdc: line \d+ runs source"),
        ("hand-off SDC that names a path", check + [str(bad)], 1,
         r"FAIL  sdc .* cbr_func.sdc: line \d+ names the file /opt/signoff/sdc.tcl"),
        ("hand-off SDC with a helper command", check + [str(bad)], 1,
         r"FAIL  sdc .* cbr_func.sdc: line \d+ runs at_mean_arrival"),
        ("hand-off GDS with M8", check + [str(bad)], 1, r"FAIL\s+GDS\s+1 shapes on M8"),
        ("hand-off abstract with M8", check + [str(bad)], 1, r"FAIL\s+LEF\s+layer M8"),
        ("hand-off without its netlist", check + [str(good), "--require", "gds,lef,sdc,netlist"], 1,
         r"FAIL  kinds .* no file of kind netlist"),
        ("hand-off folder missing", check + [str(WORK / "handoff_none")], 1, r"FAIL  manifest .* is not a folder"),
        ("hand-off netlists with and without taps", check + [str(netlists), "--require", "netlist",
                                                          "--def", str(CASES / "handoff_lvs.def")], 0,
         r"PASS  netlist .* cbr_lvs.v: 4 instances as in the DEF, 2 of them taps and fillers"),
        ("hand-off netlist for LVS without a flop", check + [str(netlists_bad), "--require", "netlist"], 1,
         r"FAIL  netlist .* 1 instances differ between cbr.v and cbr_lvs.v .* such as u_flop"),
        ("hand-off netlist for LVS short of the DEF", check + [str(netlists), "--require", "netlist",
                                                            "--def", str(CASES / "slvt_over.def")], 1,
         r"FAIL  netlist .* cbr_lvs.v holds 4 instances, .*slvt_over.def 17 components"),
        ("hand-off manifest without a commit", check + [str(netlists_bad), "--require", "netlist"], 1,
         r"FAIL  commit .* not a commit: 'unknown'"),
        ("hand-off scan tables of the case", check + [str(scan), "--require", "scan"], 0,
         r"PASS  scan .* 16 chains, 47 flops"),
        ("hand-off scan tables short of a flop", check + [str(scan_bad), "--require", "scan"], 1,
         r"FAIL  scan .* lengths disagree with the flop table"),
        ("hand-off platform with an M8 track", check + [str(platform), "--require", "platform"], 1,
         r"FAIL  platform .* still names a removed layer"),
        ("hand-off from a missing source", assemble, 1, r"handoff: FAIL: 1 sources missing or empty"),
        ("scan chains of a good netlist", chains + [str(CASES / "scan_good.v")], 0,
         r"scan_chains: 16 chains of 2 to 4 flops, 47 flops, 1 inverting links"),
        ("scan chains crossed", chains + [str(CASES / "scan_crossed.v")], 1,
         r"chain from scan_in\[2\] ends at scan_out\[3\][\s\S]*scan_chains: FAIL .* nothing written"),
        ("scan chain that skips a flop", chains + [str(CASES / "scan_shortened.v")], 1,
         r"1 of 47 scan flops are on no chain[\s\S]*scan_chains: FAIL"),
    ]


def feed_cases():
    check = [sys.executable, "scripts/feed_points", "check", "--def", str(CASES / "feed_grid.def"), "--feed"]
    return [
        ("feed with every strap fed at both ends", check + [str(CASES / "feed_good.toml")], 0,
         r"PASS .* each strap fed at both die edges"),
        ("feed point between straps", check + [str(CASES / "feed_off_strap.toml")], 1,
         r"FAIL .* VDD point \(5.000, 0.288\) is on the middle of no M7 strap"),
        ("strap fed at one end", check + [str(CASES / "feed_one_end.toml")], 1,
         r"FAIL .* VSS strap at x = 7.712 is fed at south"),
    ]


POWER_VIEWS = Path("build/power_views")


def power_view_cases():
    kit = Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    name = "fakeram7_256x34.lib"
    view = (POWER_VIEWS / name).read_text()
    arc = re.compile(r'(cell_rise\([^)]*\)\s*\{.*?values\s*\(\s*\\\s*")([\d.]+)', re.S)
    if not arc.search(view):
        raise RuntimeError("no cell_rise table found in %s" % name)
    files = {
        "arc_changed.lib": arc.sub(lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.001), view, count=1),
        "pin_changed.lib": view.replace("capacitance : 0.025;", "capacitance : 0.026;", 1),
        "kept_power.lib": (kit / name).read_text(),
    }
    for file_name, text in files.items():
        (WORK / file_name).write_text(text)
    check = [sys.executable, "scripts/macro_view", "compare", str(kit / name)]
    return [
        ("derived power view passes", check + [str(POWER_VIEWS / name)], 0, r"PASS .* 9 timing arcs equal"),
        ("power view with one arc changed", check + [str(WORK / "arc_changed.lib")], 1,
         r"FAIL .* arc clk -> bus\(rd_out\) \(rising_edge\) differs"),
        ("power view with a pin capacitance changed", check + [str(WORK / "pin_changed.lib")], 1,
         r"FAIL .* pin \S+ has other attributes"),
        ("power view that keeps internal power", check + [str(WORK / "kept_power.lib")], 1,
         r"FAIL .* still has 6 internal_power groups"),
    ]


# ---------------------------------------------------------------------------
# Spare cells: faults planted in copies of the final layout
# ---------------------------------------------------------------------------

FINAL_DEF = Path("build/cbr/final.def")
BASE_DEF = Path("build/cbr/eco.def")


def net_record(text, net):
    """Start and end of a net's record in the NETS section."""
    nets = text.index("\nNETS ")
    match = re.compile(r"^\s*- %s\s.*?;\s*$" % re.escape(net), re.M | re.S).search(text, nets)
    if not match:
        raise RuntimeError("net %s not found in %s" % (net, FINAL_DEF))
    return match.start(), match.end()


def net_with(text, inst, pin):
    """Name of the net that holds a pin, from the NETS section."""
    nets = text.index("\nNETS ")
    for match in re.finditer(r"^\s*- (\S+)\s(.*?);\s*$", text[nets:], re.M | re.S):
        if re.search(r"\(\s*%s\s+%s\s*\)" % (re.escape(inst), re.escape(pin)), match.group(2).split("+")[0]):
            return match.group(1)
    raise RuntimeError("pin %s/%s is on no net of %s" % (inst, pin, FINAL_DEF))


def drop_pin(text, net, inst, pin):
    start, end = net_record(text, net)
    record, count = re.subn(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(inst), re.escape(pin)), "", text[start:end], count=1)
    if not count:
        raise RuntimeError("%s/%s is not on net %s" % (inst, pin, net))
    return text[:start] + record + text[end:]


def add_pin(text, net, inst, pin):
    start, end = net_record(text, net)
    head = text.index(net, start) + len(net)
    return text[:head] + " ( %s %s )" % (inst, pin) + text[head:]


def spare_cases():
    text = FINAL_DEF.read_text()
    # a group of the grid (odd column and row) that holds flops
    groups = sorted(set(re.findall(r"^\s*- (spare_\d*[13579]_\d*[13579])_sdf0 ", text, re.M)))
    if not groups:
        raise RuntimeError("%s has no spare group of the grid with flops" % FINAL_DEF)
    group = groups[0]
    faults = {}

    # A gate input taken off its tie cell's net
    tie_net = net_with(text, group + "_tie0", "L")
    faults["floating"] = drop_pin(text, tie_net, group + "_aoi0", "A1")

    # The group of the grid's first point, at the core's south-west corner,
    # removed: its lattice node is half a grid pitch in from the corner
    divisions = re.search(r"^set spare_node_divisions\s+(\d+)", Path("flow/spare_settings.tcl").read_text(), re.M)
    if divisions is None:
        raise RuntimeError("flow/spare_settings.tcl sets no spare_node_divisions")
    first = int(divisions.group(1)) // 2
    faults["missing_group"] = re.sub(r"^\s*- spare_%d_%d_[a-z]+\d+ [^;]*;\s*\n" % (first, first), "", text, flags=re.M)

    # A spare flop cut out of its chain: the link runs past it again
    flop = group + "_sdf0"
    link = net_with(text, flop, "SI")
    out = net_with(text, flop, "QN")
    loads = re.findall(r"\(\s*(\S+)\s+SI\s*\)", text[slice(*net_record(text, out))])
    if len(loads) != 1:
        raise RuntimeError("%s drives %d scan inputs, not one" % (flop, len(loads)))
    cut = drop_pin(text, out, loads[0], "SI")
    cut = drop_pin(cut, link, flop, "SI")
    faults["outside_chains"] = add_pin(cut, link, loads[0], "SI")

    # A spare flop whose scan output feeds a design register, clocked behind
    # a clock gate: its held value would reach that register
    feeder = None
    for name in sorted(set(re.findall(r"^\s*- (spare_\d+_\d+_sdf\d+) ", text, re.M))):
        record = text[slice(*net_record(text, net_with(text, name, "QN")))]
        loads = re.findall(r"\(\s*(\S+)\s+SI\s*\)", record)
        if len(loads) == 1 and not loads[0].startswith("spare_"):
            feeder = name
            break
    if feeder is None:
        raise RuntimeError("%s has no spare flop that feeds a design register directly" % FINAL_DEF)
    gate = re.search(r"^\s*- (\S+) ICG\S+ ", text, re.M)
    if gate is None:
        raise RuntimeError("%s has no clock gate" % FINAL_DEF)
    gated_net = net_with(text, gate.group(1), "GCLK")
    faults["behind_gate"] = add_pin(drop_pin(text, net_with(text, feeder, "CLK"), feeder, "CLK"), gated_net, feeder, "CLK")

    # A spare gate's output loaded by a design net
    faults["loaded"] = add_pin(text, link, group + "_inv0", "Y")

    # A design instance moved by one site
    victim = re.search(r"^\s*- (u_\S+) (\S+) \+ PLACED \( (\d+) (\d+) \)", text, re.M)
    moved_x = int(victim.group(3)) + 54
    faults["moved"] = text.replace(victim.group(0), victim.group(0).replace("( %s %s )" % (victim.group(3), victim.group(4)),
                                                                            "( %d %s )" % (moved_x, victim.group(4))), 1)

    for name, fault in faults.items():
        (WORK / ("spares_%s.def" % name)).write_text(fault)

    def check(name):
        return [sys.executable, "scripts/check_floorplan", "--routed", "--def", str(WORK / ("spares_%s.def" % name)),
                "--spares", str(BASE_DEF)]

    return [
        ("final layout with spares passes", [sys.executable, "scripts/check_floorplan", "--routed", "--def", str(FINAL_DEF),
                                             "--spares", str(BASE_DEF)], 0, r"check_floorplan: PASS"),
        ("spare gate input off its tie", check("floating"), 1, r"FAIL  spare inputs .* floating inputs, such as %s_aoi0/A1" % group),
        ("grid point without its group", check("missing_group"), 1,
         r"FAIL  spare grid .* have no group, such as .* column %d row %d" % (first, first)),
        ("spare flop outside the chains", check("outside_chains"), 1, r"FAIL  spare chains .* in no scan chain, such as %s" % flop),
        ("spare flop behind a clock gate feeding a design register", check("behind_gate"), 1,
         r"FAIL  spare runs .* feed a design register's scan input, such as %s" % feeder),
        ("spare gate output loaded", check("loaded"), 1, r"FAIL  spare outputs .* %s_inv0/Y drives" % group),
        ("design instance moved", check("moved"), 1, r"FAIL  unmoved .* %s" % re.escape(victim.group(1).replace("\\", ""))),
    ]


def main():
    parser = argparse.ArgumentParser(description="Show that the project's checks fail on bad inputs.")
    parser.add_argument("group", choices=["platform", "floorplan", "views", "handoff", "power-views", "feed", "spares"])
    args = parser.parse_args()

    WORK.mkdir(parents=True, exist_ok=True)
    groups = {"platform": platform_cases, "floorplan": floorplan_cases, "views": views_cases,
              "handoff": handoff_cases, "power-views": power_view_cases,
              "feed": feed_cases, "spares": spare_cases}
    try:
        cases = groups[args.group]()
    except (OSError, RuntimeError) as error:
        print("MISS  %s: cases not prepared: %s" % (args.group, error))
        print("0 passed, 1 failed")
        return 1

    # The spare cases each read the whole final layout: they run side by side
    workers = len(cases) if args.group == "spares" else 1
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda case: run(case[1]), cases))

    passed = failed = 0
    for (title, command, code, pattern), (status, output) in zip(cases, results):
        if status == code and re.search(pattern, output):
            passed += 1
            print("ok    %s (exit %d)" % (title, status))
        else:
            failed += 1
            print("MISS  %s: exit %d, expected %d and /%s/" % (title, status, code, pattern))
            print("      " + "\n      ".join(output.strip().splitlines()[-5:]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
