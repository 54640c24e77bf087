#!/usr/bin/env python3
# ============================================================================
# clock_record.py : clock tree figures, Liberty check and record tables
# ============================================================================

import argparse
import bisect
import json
import re
import sys
import textwrap
from pathlib import Path

import generated_block

# The functional mode of each speed grade (func at 1.45 GHz, func_1g6 at
# 1.6 GHz), then scan shift: one tree, timed under each mode's constraints
MODES = ("func", "func_1g6", "shift")
# Sign-off run and its mode name for each mode here
SIGNOFF_MODE = {"func": ("cbr", "func"), "func_1g6": ("cbr_1g6", "func"), "shift": ("cbr", "shift")}
CORNERS = ("ss", "ff")

# The Liberty views are written from the functional constraints, so the
# functional figures are held against them
VIEW_MODE = "func"
TOLERANCE_PS = 2.0
TOLERANCE_PCT = 2.0

GROUPS = {"from_sram": "from an SRAM", "to_sram": "to an SRAM", "elsewhere": "elsewhere"}


def fail(text):
    raise SystemExit("clock record: %s" % text)


def read_figures(path):
    if not path.is_file():
        fail("%s is missing; run make clock-report" % path)
    figures = {"cell_rows": [], "macro_rows": [], "level_rows": [], "path_rows": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if fields[0] in ("cells_buffer", "cells_gate") and len(fields) == 3:
            figures["cell_rows"].append((fields[0][6:], fields[1], int(fields[2])))
        elif fields[0] == "macro" and len(fields) == 5:
            figures["macro_rows"].append((fields[1], float(fields[2]), float(fields[3]), int(fields[4])))
        elif fields[0] == "level" and len(fields) == 4:
            figures["level_rows"].append((fields[1], int(fields[2]), int(fields[3])))
        elif fields[0] == "path" and len(fields) == 6:
            figures["path_rows"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
        elif len(fields) == 2:
            figures[fields[0]] = fields[1]
        else:
            fail("%s:%d: unparsed line '%s'" % (path, number, line))
    return figures


def number(figures, key, path):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        fail("%s has no figure %s" % (path, key))


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def liberty_clock_tree(path, pin):
    if not path.is_file():
        fail("%s is missing; run make views" % path)
    text = path.read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not found:
        fail("%s has no pin %s" % (path, pin))
    body = text[found.end():]
    following = re.search(r"\bpin\s*\(", body)
    if following:
        body = body[:following.start()]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(r"timing_type\s*:\s*%s\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"" % kind, body)
        if not arc:
            fail("%s: pin %s has no %s rise table" % (path, pin, kind))
        if arc.group(1) not in templates:
            fail("%s: template %s has no index" % (path, arc.group(1)))
        values = [float(value) for value in arc.group(2).split(",")]
        index = templates[arc.group(1)]
        if len(values) != len(index):
            fail("%s: %s has %d values for %d slews" % (path, kind, len(values), len(index)))
        tables[kind] = (index, values)
    return tables


def lookup(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[-1]
    upper = bisect.bisect_right(index, slew)
    low, high = index[upper - 1], index[upper]
    share = (slew - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def liberty_rows(reports, views):
    rows = []
    for corner in CORNERS:
        tables = liberty_clock_tree(views / ("cbr_%s.lib" % corner), "clk")
        for conditions, tsv in (("view", reports / "model" / ("%s_%s.tsv" % (VIEW_MODE, corner))),
                                (VIEW_MODE, reports / ("%s_%s.tsv" % (VIEW_MODE, corner)))):
            figures = read_figures(tsv)
            slew = number(figures, "port_slew", tsv)
            # The arcs span every clock sink, SRAM clock pins included
            for kind, keys, pick in (("min_clock_tree_path", ("register_insertion_min", "macro_insertion_min"), min),
                                     ("max_clock_tree_path", ("register_insertion_max", "macro_insertion_max"), max)):
                view = lookup(tables[kind], slew)
                measured = pick(number(figures, key, tsv) for key in keys)
                tolerance = max(TOLERANCE_PS, TOLERANCE_PCT / 100.0 * abs(view))
                if conditions != "view":
                    verdict = "not judged"
                else:
                    verdict = "pass" if abs(measured - view) <= tolerance else "FAIL"
                rows.append((corner, conditions, kind, slew, view, measured, measured - view, tolerance, verdict))
    return rows


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False, break_long_words=False)


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines)


def clock_tables(reports):
    timing = []
    tree = []
    cells = None
    sram = {}
    for mode in MODES:
        for corner in CORNERS:
            tsv = reports / ("%s_%s.tsv" % (mode, corner))
            figures = read_figures(tsv)
            get = lambda key: number(figures, key, tsv)
            timing.append([mode, corner.upper()] +
                          ["%.1f" % get(key) for key in ("root_arrival_late", "register_insertion_min",
                                                         "register_insertion_max",
                                                         "register_mean", "register_skew_late",
                                                         "register_skew_early", "setup_skew", "hold_skew")])
            tree.append([mode, corner.upper(), "%d" % get("registers"), "%d" % get("macro_pins"),
                         "%d" % get("tree_buffers"), "%d" % get("tree_gates"),
                         "%d to %d" % (get("register_levels_min"), get("register_levels_max")),
                         "%d" % get("levels"), "%.1f" % get("register_slew_max")])
            counts = sorted(figures["cell_rows"])
            if cells is None:
                cells = counts
            elif counts != cells:
                fail("%s counts other tree cells than the first report" % tsv)
            if mode == VIEW_MODE:
                for pin, early, late, level in figures["macro_rows"]:
                    macro = pin.rsplit("/", 1)[0].replace("\\", "")
                    entry = sram.setdefault(macro, {"pins": set(), "levels": set()})
                    entry["pins"].add(pin.rsplit("/", 1)[1])
                    entry["levels"].add(level)
                    entry[corner + "_early"] = min(early, entry.get(corner + "_early", early))
                    entry[corner + "_late"] = max(late, entry.get(corner + "_late", late))

    text = []
    text.append(paragraph("Insertion delay runs from the ``clk`` port to the register clock pins. Port to tree is "
                          "the latest arrival at the first tree cell's input, the share of the driving cell that "
                          "the constraints put on ``clk``. The minimum is the "
                "earliest arrival and the maximum the latest, with the OCV derates of the mode, and the mean is "
                "taken midway between the early and late arrival of each register. Skew is the spread of the "
                "late, and of the early, arrivals over the register clock pins. The timer's skew is the worst "
                "setup and hold skew of ``report_clock_skew``, which counts the clock gates' clock pins as "
                "targets. All times are in ps."))
    text.append("")
    text.append(list_table("Insertion delay and skew",
                           ["Mode", "Corner", "Port to tree", "Minimum", "Maximum", "Mean", "Skew, late",
                            "Skew, early",
                            "Timer setup skew", "Timer hold skew"], timing))
    text.append("")
    text.append(paragraph("Levels count the buffers and clock gates from the port to a sink. The slew is the largest at "
                "a register clock pin."))
    text.append("")
    text.append(list_table("Tree", ["Mode", "Corner", "Registers", "SRAM clock pins", "Buffers", "Clock gates",
                                    "Register levels", "Deepest sink", "Slew (ps)"], tree))
    text.append("")
    text.append(paragraph("The tree holds these cells."))
    text.append("")
    text.append(list_table("Tree cells", ["Kind", "Cell", "Count"],
                           [[kind, "``%s``" % master, "%d" % count] for kind, master, count in cells]))
    text.append("")
    text.append(paragraph("Each SRAM has the clock arrivals below in the %s mode, the earliest and the latest over its "
                "clock pins." % VIEW_MODE))
    text.append("")
    rows = []
    for macro in sorted(sram):
        entry = sram[macro]
        rows.append(["``%s``" % macro, ", ".join(sorted(entry["pins"]))] +
                    ["%.1f" % entry[corner + edge] for corner in CORNERS for edge in ("_early", "_late")] +
                    [", ".join("%d" % level for level in sorted(entry["levels"]))])
    text.append(list_table("SRAM clock pins", ["Macro", "Pins"] +
                           ["%s %s" % (corner.upper(), edge) for corner in CORNERS for edge in ("early", "late")] +
                           ["Level"], rows))
    return "\n".join(text)


def signoff_table(reports, paths):
    runs = {}
    for name, path in paths.items():
        if not path.is_file():
            fail("%s is missing" % path)
        runs[name] = (path, json.loads(path.read_text()).get("figures", {}))
    rows = []
    for mode in MODES:
        run, run_mode = SIGNOFF_MODE[mode]
        path, figures = runs[run]
        for corner in CORNERS:
            key = "clock_arrival_clk_%s_%s_ns" % (run_mode, corner.upper())
            if key not in figures:
                fail("%s has no figure %s" % (path, key))
            tsv = reports / ("%s_%s.tsv" % (mode, corner))
            mean = number(read_figures(tsv), "register_mean", tsv)
            signoff = 1000.0 * figures[key]
            rows.append([mode, corner.upper(), "%.1f" % mean, "%.1f" % signoff, "%+.1f" % (mean - signoff)])
    text = [paragraph("The sign-off run extracts the layout afresh and times it in its own sessions. Its mean "
                      "clock arrival at the registers, read from its figures (``%s``), stands beside the "
                      "report's mean below. Its clock skew figure is %.1f ps and its clock-pin slew at TT "
                      "%.1f ps." % (path, 1000.0 * figures.get("clock_skew_ns", float("nan")),
                                     figures.get("clock_slew_ps", float("nan")))), ""]
    text.append(list_table("Mean clock arrival against sign-off", ["Mode", "Corner", "Report (ps)",
                                                                   "Sign-off (ps)", "Difference (ps)"], rows))
    return "\n".join(text)


def liberty_table(rows):
    text = [paragraph("The rise tables of the ``clk`` pin are read at the port slew of the report, by linear "
                      "interpolation, and held to the earliest and latest arrival at any clock sink, registers and SRAM "
                      "clock pins together. The view rows come from a report under "
                      "the constraints that the views were written from, without their derates, since the arcs hold "
                      "the tree's latency without them. Those constraints leave ``clk`` undriven, so that "
                      "the table's first point is read. The %s rows come from the hand-off constraints of the "
                      "mode, with the driving cell on ``clk`` and the derates, and are shown, not judged. The "
                      "tolerance is %.0f ps or %.0f%% of the view's "
                      "value, whichever is larger." % (VIEW_MODE, TOLERANCE_PS, TOLERANCE_PCT)), ""]
    table_rows = [[corner.upper(), conditions, "``%s``" % kind, "%.1f" % slew, "%.1f" % view, "%.1f" % measured,
                   "%+.1f" % difference, "%.1f" % tolerance, verdict]
                  for corner, conditions, kind, slew, view, measured, difference, tolerance, verdict in rows]
    text.append(list_table("Liberty clock tree arcs", ["Corner", "Constraints", "Arc", "Port slew", "View",
                                                       "Report", "Difference", "Tolerance", "Verdict"], table_rows))
    return "\n".join(text)


def sram_table(reports):
    rows = []
    for corner in CORNERS:
        tsv = reports / ("sram_%s_%s.tsv" % (VIEW_MODE, corner))
        figures = read_figures(tsv)
        if len(figures["path_rows"]) != 6:
            fail("%s holds %d paths, 6 expected" % (tsv, len(figures["path_rows"])))
        for check, group, start, end, slack in figures["path_rows"]:
            rows.append([corner.upper(), check, GROUPS[group], "%.1f" % slack,
                         "``%s``" % start, "``%s``" % end])
    text = [paragraph("Paths at the SRAM pins rest on the macros' typical view, with the 10%% derate of the "
                      "specification (section 7), so their slack is an estimate. Each row is the worst path of its "
                      "group in the %s mode: from an SRAM output, to an SRAM input, and elsewhere, which is neither."
                      % VIEW_MODE), ""]
    text.append(list_table("SRAM paths", ["Corner", "Check", "Group", "Slack (ps)", "Start point", "End point"],
                           rows))
    return "\n".join(text)


def integration_table(reports):
    rows = []
    for corner in CORNERS:
        by_mode = {}
        for mode in MODES:
            tsv = reports / ("%s_%s.tsv" % (mode, corner))
            figures = read_figures(tsv)
            by_mode[mode] = ["%.0f" % number(figures, key, tsv)
                             for key in ("register_insertion_min", "register_insertion_max", "register_mean",
                                         "register_skew_late", "macro_insertion_min", "macro_insertion_max",
                                         "root_arrival_late")]
        if all(values == by_mode[MODES[0]] for values in by_mode.values()):
            rows.append([corner.upper(), ", ".join("``%s``" % mode for mode in MODES)] + by_mode[MODES[0]])
        else:
            rows += [[corner.upper(), "``%s``" % mode] + values for mode, values in by_mode.items()]
    return list_table("Clock insertion delay and skew", ["Corner", "Modes", "Minimum (ps)", "Maximum (ps)",
                                                         "Mean (ps)", "Skew (ps)", "SRAM minimum (ps)",
                                                         "SRAM maximum (ps)", "Port to tree (ps)"], rows)


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock tree record and Liberty check from make clock-report.")
    parser.add_argument("command", choices=("record", "check-views"))
    parser.add_argument("--reports", default="build/cbr/reports/clock")
    parser.add_argument("--views", default="build/cbr/views")
    parser.add_argument("--record", default="runs/clock_tree.rst")
    parser.add_argument("--signoff", default="build/signoff/cbr/report.json",
                        help="report.json of a sign-off run of the 1.45 GHz grade")
    parser.add_argument("--signoff-1g6", default="build/signoff/cbr_1g6/report.json",
                        help="report.json of a sign-off run of the 1.6 GHz grade on the same layout")
    args = parser.parse_args()

    reports = Path(args.reports)
    views = Path(args.views)
    rows = liberty_rows(reports, views)

    if args.command == "record":
        generator = "scripts/clock_record.py (make clock-record)"
        generated_block.replace(args.record, "clock tree", clock_tables(reports), generator)
        generated_block.replace(args.record, "sign-off", signoff_table(reports, {"cbr": Path(args.signoff), "cbr_1g6": Path(args.signoff_1g6)}), generator)
        generated_block.replace(args.record, "liberty", liberty_table(rows), generator)
        generated_block.replace(args.record, "sram paths", sram_table(reports), generator)
        generated_block.replace(args.record, "integration", integration_table(reports), generator)
        print("clock record: %s rewritten" % args.record)
        return 0

    failed = 0
    for corner, conditions, kind, slew, view, measured, difference, tolerance, verdict in rows:
        print("%-4s %-3s %-5s %-20s slew %5.1f  view %7.1f  report %7.1f  difference %+6.1f  tolerance %4.1f ps" %
              (verdict.upper(), corner.upper(), conditions, kind, slew, view, measured, difference, tolerance))
        failed += verdict == "FAIL"
    if failed:
        print("clock record: %d clock tree arcs of the Liberty views lie outside the tolerance" % failed)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
