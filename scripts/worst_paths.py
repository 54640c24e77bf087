#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst sign-off paths and their main contributor
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

import generated_block

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
PATHS = 5
SRAM_MASTERS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x34")

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
EVENT = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?([a-z].*?)\s*$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ParseError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def header_name(block, key):
    found = re.search(r"^%s: (\S+)" % key, block, re.M)
    if not found:
        raise ParseError("no %s line" % key)
    return found.group(1)


def parse_path(block, delay):
    start = header_name(block, "Startpoint")
    end = header_name(block, "Endpoint")
    kind = re.search(r"^Path Type: (\S+)", block, re.M)
    if not kind or kind.group(1) != delay:
        raise ParseError("path type is not %s" % delay)
    start_is_port = "(input port" in block.split("\n", 1)[0]

    table = re.split(r"^-{20,}\s*$", block, flags=re.M)
    if len(table) < 4:
        raise ParseError("no point table")
    lines = [line for line in table[1].splitlines() if line.strip()]

    path = {"start": start, "end": end, "slack": None, "launch": None, "capture": None,
            "edge": None, "capture_edge": None, "external": 0.0, "cell": 0.0, "wire": 0.0,
            "sram": 0.0, "crpr": 0.0, "check": 0.0, "uncertainty": 0.0, "data": 0.0}
    section = "launch"
    data_start = None
    previous_time = None
    end_time = None
    for line in lines:
        if section == "summary":
            break
        point = POINT.match(line)
        total = TOTAL.match(line)
        event = EVENT.match(line)
        if total:
            section = "capture" if total.group(2) == "data arrival time" else "summary"
            continue
        if point:
            step, time, _, pin, cell = point.groups()
            step, time = float(step), float(time)
            if section == "launch":
                if data_start is None:
                    if path["edge"] is None:
                        raise ParseError("a point before the launch clock edge")
                    if pin.startswith(start + "/") and not start_is_port:
                        path["launch"] = time - path["edge"]
                        data_start = time
                    previous_time = time
                    continue
                # A driver's line holds its own delay and the wire into it
                if cell in ("in", "out") or pin.startswith(end + "/"):
                    path["wire"] += step
                elif cell in SRAM_MASTERS:
                    path["sram"] += step
                else:
                    path["cell"] += step
                end_time = time
            else:
                if path["capture_edge"] is None:
                    raise ParseError("a point before the capture clock edge")
                if pin.startswith(end + "/") and path["capture"] is None:
                    path["capture"] = time - path["capture_edge"]
                    if cell in SRAM_MASTERS:
                        path["end_sram"] = True
            previous_time = time
            continue
        if event:
            step, time, text = float(event.group(1)), float(event.group(2)), event.group(3)
            if text.startswith("clock ") and text.endswith("edge)"):
                if section == "launch":
                    path["edge"] = time
                else:
                    path["capture_edge"] = time
            elif text == "clock source latency" or text == "clock network delay (propagated)":
                pass
            elif text == "input external delay":
                if previous_time is None or path["edge"] is None:
                    raise ParseError("an input external delay before the launch clock")
                path["external"] += abs(step)
                if path["launch"] is None:
                    path["launch"] = previous_time - path["edge"]
                data_start = time - step
                previous_time = time
            elif text == "output external delay":
                if previous_time is None or path["capture_edge"] is None:
                    raise ParseError("an output external delay before the capture clock")
                path["external"] += abs(step)
                if path["capture"] is None:
                    path["capture"] = previous_time - path["capture_edge"]
            elif text == "clock uncertainty":
                path["uncertainty"] = abs(step)
            elif text == "clock reconvergence pessimism":
                path["crpr"] = step
            elif text in ("library setup time", "library hold time"):
                path["check"] = step
            else:
                raise ParseError("unknown line '%s'" % line.strip())
            continue
        raise ParseError("unparsed line '%s'" % line.strip())

    for line in block.splitlines():
        found = SLACK.match(line)
        if found:
            path["slack"] = float(found.group(1))
    for key in ("slack", "launch", "capture", "edge", "capture_edge"):
        if path[key] is None:
            raise ParseError("no %s found" % key)
    if data_start is None or end_time is None:
        raise ParseError("no data path")
    path["data"] = end_time - data_start
    path["end_sram"] = path.get("end_sram", False)
    return path


def skew_against(path, delay):
    # Positive where the clocks take margin from the path
    if delay == "max":
        return path["launch"] - path["capture"] - path["crpr"]
    return path["capture"] + path["crpr"] - path["launch"]


def contributor(path, delay):
    skew = skew_against(path, delay)
    if path["external"] > 0:
        return "port budget"
    if path["sram"] > 0 or path["end_sram"]:
        return "SRAM arc"
    if delay == "max" and skew > 0.1 * path["data"]:
        return "clock skew"
    if delay == "min" and skew > max(path["check"], 0.0):
        return "clock skew"
    if path["wire"] > path["cell"]:
        return "wire"
    return "cell"


def read_all(folder):
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, delay in CHECKS:
                report = folder / mode / corner / ("%s.rpt" % check)
                if not report.is_file():
                    raise SystemExit("worst paths: %s is missing" % report)
                blocks = split_paths(report.read_text())
                if len(blocks) < PATHS:
                    raise SystemExit("worst paths: %s holds %d paths, %d expected" % (report, len(blocks), PATHS))
                paths = []
                for number, block in enumerate(blocks[:PATHS], 1):
                    try:
                        path = parse_path(block, delay)
                    except ParseError as error:
                        raise SystemExit("worst paths: %s, path %d: %s" % (report, number, error))
                    path["skew"] = skew_against(path, delay)
                    path["main"] = contributor(path, delay)
                    paths.append(path)
                results[(mode, corner, check)] = paths
    return results


def ps(value):
    return "%.1f" % (value * 1000.0)


def table(results, mode, corner, check):
    rows = [".. list-table:: %s, %s, %s" % (mode, corner, check),
            "   :header-rows: 1",
            "",
            "   * - Start point",
            "     - End point",
            "     - Slack (ps)",
            "     - Data path (ps)",
            "     - Skew against (ps)",
            "     - Main contributor"]
    for path in results[(mode, corner, check)]:
        rows += ["   * - ``%s``" % path["start"],
                 "     - ``%s``" % path["end"],
                 "     - %s" % ps(path["slack"]),
                 "     - %s" % ps(path["data"]),
                 "     - %s" % ps(path["skew"]),
                 "     - %s" % path["main"]]
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Five worst setup and hold paths of a sign-off run's timing reports.")
    parser.add_argument("folder", nargs="?", default="build/signoff/cbr/timing")
    parser.add_argument("--record", help="document whose generated block 'worst paths' is rewritten")
    parser.add_argument("--label", default="", help="name of the run, for the document")
    args = parser.parse_args()

    folder = Path(args.folder)
    if not folder.is_dir():
        raise SystemExit("worst paths: %s is not a folder" % folder)
    results = read_all(folder)

    for (mode, corner, check), paths in results.items():
        for path in paths:
            print("%-5s %-2s %-5s %8s  %-12s %s -> %s" % (mode, corner, check, ps(path["slack"]), path["main"],
                                                         path["start"], path["end"]))

    if args.record:
        text = [textwrap.fill(
            "Worst paths of %s, read from ``%s``. The data path runs from the launch clock's arrival to the end "
            "point, external delay included. Skew against is the clock skew, after pessimism removal, that takes "
            "margin from the path. The main contributor is the port budget where an external delay lies on the "
            "path, then the SRAM arc where the path starts or ends at an SRAM, then clock skew where the skew "
            "against exceeds a tenth of the data path (setup) or the library hold time (hold), then wire or cell, "
            "whichever has more delay. Each line of the report holds a cell's delay together with the wire into "
            "it, so wire counts only the last wire and the ports' lines and is understated. Times are in ps."
            % (args.label or "the run", folder), 78, break_on_hyphens=False, break_long_words=False), ""]
        for mode in MODES:
            for corner in CORNERS:
                for check, _ in CHECKS:
                    text += [table(results, mode, corner, check), ""]
        generated_block.replace(args.record, "worst paths", "\n".join(text), "scripts/worst_paths.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
