#!/usr/bin/env python3
# ============================================================================
# clock_record.py : clock tree figures, Liberty check and record tables
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

import generated_block

MODES = ("func", "shift")
CORNERS = ("ss", "ff")

# The Liberty views are written from the functional constraints, so the
# functional figures are held against them
VIEW_MODE = "func"
TOLERANCE_PS = 2.0
TOLERANCE_PCT = 2.0


def fail(text):
    raise SystemExit("clock record: %s" % text)


def read_figures(path):
    if not path.is_file():
        fail("%s is missing; run make clock-report" % path)
    figures = {"cell_rows": [], "macro_rows": [], "level_rows": [], "path_rows": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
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
        tsv = reports / ("%s_%s.tsv" % (VIEW_MODE, corner))
        figures = read_figures(tsv)
        slew = number(figures, "port_slew", tsv)
        tables = liberty_clock_tree(views / ("cbr_%s.lib" % corner), "clk")
        for kind, key in (("min_clock_tree_path", "register_insertion_min"),
                          ("max_clock_tree_path", "register_insertion_max")):
            view = lookup(tables[kind], slew)
            measured = number(figures, key, tsv)
            tolerance = max(TOLERANCE_PS, TOLERANCE_PCT / 100.0 * abs(view))
            verdict = "pass" if abs(measured - view) <= tolerance else "FAIL"
            rows.append((corner, kind, slew, view, measured, measured - view, tolerance, verdict))
    return rows


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines)


def clock_tables(reports):
    summary = []
    cells = {}
    sram = []
    for mode in MODES:
        for corner in CORNERS:
            tsv = reports / ("%s_%s.tsv" % (mode, corner))
            figures = read_figures(tsv)
            get = lambda key: number(figures, key, tsv)
            summary.append([mode, corner.upper(),
                            "%.1f" % get("register_insertion_min"), "%.1f" % get("register_insertion_max"),
                            "%.1f" % get("register_mean"),
                            "%.1f" % get("register_skew_late"), "%.1f" % get("register_skew_early"),
                            "%.1f" % get("setup_skew"), "%.1f" % get("hold_skew"),
                            "%.1f" % get("macro_insertion_min"), "%.1f" % get("macro_insertion_max"),
                            "%d" % get("tree_buffers"), "%d" % get("tree_gates"), "%d" % get("levels")])
            for kind, master, count in figures["cell_rows"]:
                cells.setdefault((kind, master), {})[(mode, corner)] = count
            if mode == VIEW_MODE:
                for pin, early, late, level in figures["macro_rows"]:
                    sram.append((corner, pin, early, late, level))

    text = []
    text.append("Insertion delay runs from the ``clk`` port to the register clock pins, as the early minimum and the "
                "late maximum with the OCV derates of the mode. Skew is the spread of the late, and of the early, "
                "arrivals over the register clock pins. The timer's skew is the worst setup and hold skew that "
                "``report_clock_skew`` finds, clock gates included. All times are in ps.")
    text.append("")
    text.append(list_table("Clock tree", ["Mode", "Corner", "Insertion min", "Insertion max", "Mean",
                                          "Skew late", "Skew early", "Timer setup skew", "Timer hold skew",
                                          "SRAM min", "SRAM max", "Buffers", "Gates", "Levels"], summary))
    text.append("")

    tree_rows = []
    for (kind, master), counts in sorted(cells.items()):
        tree_rows.append([kind, "``%s``" % master] +
                         ["%d" % counts.get((mode, corner), 0) for mode in MODES for corner in CORNERS])
    text.append("The tree holds these cells, counted from the port through buffers and clock gates.")
    text.append("")
    text.append(list_table("Tree cells", ["Kind", "Cell"] + ["%s %s" % (mode, corner.upper())
                                                           for mode in MODES for corner in CORNERS], tree_rows))
    text.append("")

    by_pin = {}
    for corner, pin, early, late, level in sram:
        by_pin.setdefault(pin, {})[corner] = (early, late, level)
    sram_rows = []
    for pin in sorted(by_pin):
        row = ["``%s``" % pin.replace("\\", "")]
        for corner in CORNERS:
            early, late, level = by_pin[pin].get(corner, (float("nan"), float("nan"), 0))
            row += ["%.1f" % early, "%.1f" % late]
        row.append("%d" % by_pin[pin][CORNERS[0]][2])
        sram_rows.append(row)
    text.append("Each SRAM clock pin, in the %s mode, has the arrivals below." % VIEW_MODE)
    text.append("")
    text.append(list_table("SRAM clock pins", ["Pin"] + ["%s %s" % (corner.upper(), edge) for corner in CORNERS
                                                         for edge in ("early", "late")] + ["Level"], sram_rows))
    return "\n".join(text)


def liberty_table(rows):
    text = ["The rise tables of the ``clk`` pin are read at the port slew of the report, by linear interpolation. "
            "The tolerance is %.0f ps or %.0f%% of the view's value, whichever is larger." % (TOLERANCE_PS, TOLERANCE_PCT),
            ""]
    table_rows = [[corner.upper(), "``%s``" % kind, "%.1f" % slew, "%.1f" % view, "%.1f" % measured,
                   "%+.1f" % difference, "%.1f" % tolerance, verdict]
                  for corner, kind, slew, view, measured, difference, tolerance, verdict in rows]
    text.append(list_table("Liberty clock tree arcs", ["Corner", "Arc", "Port slew", "View", "Report",
                                                       "Difference", "Tolerance", "Verdict"], table_rows))
    return "\n".join(text)


def sram_table(reports):
    rows = []
    for corner in CORNERS:
        tsv = reports / ("sram_%s_%s.tsv" % (VIEW_MODE, corner))
        figures = read_figures(tsv)
        if len(figures["path_rows"]) != 6:
            fail("%s holds %d paths, 6 expected" % (tsv, len(figures["path_rows"])))
        for check, group, start, end, slack in figures["path_rows"]:
            rows.append([corner.upper(), check, group.replace("_", " "), "%.1f" % slack,
                         "``%s``" % start, "``%s``" % end])
    text = ["Paths at the SRAM pins rest on the macros' typical view, with the 10%% derate of the "
            "specification (section 7), so their slack is an estimate. Each row is the worst path of its group "
            "in the %s mode." % VIEW_MODE, ""]
    text.append(list_table("SRAM paths", ["Corner", "Check", "Group", "Slack (ps)", "Start point", "End point"],
                           rows))
    return "\n".join(text)


def integration_table(reports):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            tsv = reports / ("%s_%s.tsv" % (mode, corner))
            figures = read_figures(tsv)
            get = lambda key: number(figures, key, tsv)
            rows.append([mode, corner.upper(), "%.0f" % get("register_insertion_min"),
                         "%.0f" % get("register_insertion_max"), "%.0f" % get("register_mean"),
                         "%.0f" % get("register_skew_late"),
                         "%.0f" % get("macro_insertion_min"), "%.0f" % get("macro_insertion_max")])
    return list_table("Clock insertion delay and skew", ["Mode", "Corner", "Minimum (ps)", "Maximum (ps)",
                                                         "Mean (ps)", "Skew (ps)", "SRAM minimum (ps)",
                                                         "SRAM maximum (ps)"], rows)


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock tree record and Liberty check from make clock-report.")
    parser.add_argument("command", choices=("record", "check-views"))
    parser.add_argument("--reports", default="build/cbr/reports/clock")
    parser.add_argument("--views", default="build/cbr/views")
    parser.add_argument("--record", default="runs/clock_tree.rst")
    args = parser.parse_args()

    reports = Path(args.reports)
    views = Path(args.views)
    rows = liberty_rows(reports, views)

    if args.command == "record":
        generator = "scripts/clock_record.py (make clock-record)"
        generated_block.replace(args.record, "clock tree", clock_tables(reports), generator)
        generated_block.replace(args.record, "liberty", liberty_table(rows), generator)
        generated_block.replace(args.record, "sram paths", sram_table(reports), generator)
        generated_block.replace(args.record, "integration", integration_table(reports), generator)
        print("clock record: %s rewritten" % args.record)
        return 0

    failed = 0
    for corner, kind, slew, view, measured, difference, tolerance, verdict in rows:
        print("%-4s %-3s %-20s view %7.1f  report %7.1f  difference %+6.1f  tolerance %4.1f ps" %
              (verdict.upper(), corner.upper(), kind, view, measured, difference, tolerance))
        failed += verdict != "pass"
    if failed:
        print("clock record: %d clock tree arcs of the Liberty views lie outside the tolerance" % failed)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
