#!/usr/bin/env python3
# ============================================================================
# platform.py : seven-layer ASAP7 platform, derived and checked
# ============================================================================

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

TOP_LAYER = "M7"
ROUTING_LEVELS = 7

# The requirements remove these four layers and change nothing else. Pad
# stays as the kit defines it. The kit uses V9 only in vias and via rules
# that also use M9, so those go, nothing joins M7 to Pad, and V9 is left a
# cut layer with no via, which OpenROAD's detailed router, run by sign-off's
# routing check, refuses ("[ERROR DRT-0233] V9 does not have any vias.").
# V9 therefore goes too; it has no shape or via anywhere in the set-up.
REMOVED = ["M8", "V7", "V8", "M9"]
TOOL_REMOVED = ["V9"]
KEPT_ABOVE = ["Pad"]

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
LAYER_RC = "setRC.tcl"
RC_RULES = "rcx_patterns.rules"

FLAVOURS = {"LVT": "L", "SLVT": "SL"}
MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x34"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIB_GROUPS = [
    ("AO", "211120", ".gz"),
    ("INVBUF", "220122", ".gz"),
    ("OA", "211120", ".gz"),
    ("SEQ", "220123", ""),
    ("SIMPLE", "211120", ".gz"),
]


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE|SITE|PROPERTYDEFINITIONS|UNITS|NONDEFAULTRULE)\b\s*(\S*)")


def lef_blocks(text):
    """Split a LEF into ('text', lines) runs and ('KIND', name, lines) blocks."""
    items = []
    loose = []
    block = None
    for line in text.splitlines(keepends=True):
        if block is None:
            match = BLOCK_START.match(line)
            if match:
                if loose:
                    items.append(("text", "", loose))
                    loose = []
                kind, name = match.group(1), match.group(2)
                end_name = name if name else kind
                block = [kind, name, [line], end_name]
            else:
                loose.append(line)
            continue
        block[2].append(line)
        if re.match(r"^\s*END\s+%s\s*$" % re.escape(block[3]), line):
            items.append((block[0], block[1], block[2]))
            block = None
    if block is not None:
        raise CheckError("LEF block %s %s has no END" % (block[0], block[1]))
    if loose:
        items.append(("text", "", loose))
    return items


def layer_order(items):
    return [name for kind, name, _ in items if kind == "LAYER"]


def removed_layers(items):
    order = layer_order(items)
    for name in [TOP_LAYER] + REMOVED + TOOL_REMOVED + KEPT_ABOVE:
        if name not in order:
            raise CheckError("layer %s is missing from the kit's technology LEF" % name)
    removed = [name for name in order if name in REMOVED + TOOL_REMOVED]
    # A layer removed for the tool's sake must have no via left in the kit's
    # set-up once the four layers are gone
    for kind, name, lines in items:
        if kind in ("VIA", "VIARULE") and block_layers(lines) & set(TOOL_REMOVED) \
                and not block_layers(lines) & set(REMOVED):
            raise CheckError("%s %s uses %s without a removed layer" % (kind, name, " ".join(TOOL_REMOVED)))
    return removed


def block_layers(lines):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(lines), re.M))


def uses_removed(item, removed):
    kind, name, lines = item
    if kind == "LAYER":
        return name in removed
    if kind in ("VIA", "VIARULE"):
        return bool(block_layers(lines) & removed)
    return False


def derive_lef(source_text):
    items = lef_blocks(source_text)
    removed = set(removed_layers(items))
    kept = [item for item in items if not uses_removed(item, removed)]
    return "".join("".join(lines) for _, _, lines in kept), sorted(removed)


def check_lef(source_text, derived_text):
    source = lef_blocks(source_text)
    derived = lef_blocks(derived_text)
    removed = set(removed_layers(source))

    # Removed layers
    for kind, name, lines in derived:
        if kind == "LAYER" and name in removed:
            raise CheckError("technology LEF still defines layer %s" % name)
        if kind in ("VIA", "VIARULE") and block_layers(lines) & removed:
            raise CheckError("%s %s still uses %s" % (kind, name, ", ".join(sorted(block_layers(lines) & removed))))
    for word in sorted(removed):
        if re.search(r"\b%s\b" % re.escape(word), "".join("".join(lines) for kind, _, lines in derived if kind != "text")):
            raise CheckError("technology LEF still names %s" % word)

    # Kept blocks unchanged
    expected = [item for item in source if not uses_removed(item, removed) and item[0] != "text"]
    actual = [item for item in derived if item[0] != "text"]
    expected_keys = [(kind, name) for kind, name, _ in expected]
    actual_keys = [(kind, name) for kind, name, _ in actual]
    for key in actual_keys:
        if key not in expected_keys:
            raise CheckError("technology LEF has %s %s, which the kit's has not" % key)
    for key in expected_keys:
        if key not in actual_keys:
            raise CheckError("technology LEF lost %s %s" % key)
    if actual_keys != expected_keys:
        raise CheckError("technology LEF blocks are out of the kit's order")
    for (kind, name, want), (_, _, got) in zip(expected, actual):
        if want != got:
            raise CheckError("%s %s differs from the kit's" % (kind, name))

    # Routing stack: M1 to M7 for signals and supplies, then the kit's Pad
    routing = [name for kind, name, lines in derived
               if kind == "LAYER" and re.search(r"^\s*TYPE\s+ROUTING\s*;", "".join(lines), re.M)]
    expected_routing = ["M%d" % level for level in range(1, ROUTING_LEVELS + 1)] + ["Pad"]
    if routing != expected_routing:
        raise CheckError("routing layers are %s, expected %s" % (" ".join(routing), " ".join(expected_routing)))

    # Nothing joins M7 to the layers kept above it
    for kind, name, lines in derived:
        if kind in ("VIA", "VIARULE") and block_layers(lines) & set(KEPT_ABOVE):
            raise CheckError("%s %s joins %s to the stack" % (kind, name, " ".join(sorted(block_layers(lines) & set(KEPT_ABOVE)))))
    return routing


# ---------------------------------------------------------------------------
# Tracks and layer RC
# ---------------------------------------------------------------------------

def names_any(line, words):
    return any(re.search(r"\b%s\b" % re.escape(word), line) for word in words)


def derive_lines(source_text, removed):
    return "".join(line for line in source_text.splitlines(keepends=True) if not names_any(line, removed))


def check_lines(source_text, derived_text, removed, what):
    for number, line in enumerate(derived_text.splitlines(), 1):
        if names_any(line, removed):
            raise CheckError("%s line %d still names a removed layer: %s" % (what, number, line.strip()))
    expected = derive_lines(source_text, removed)
    if expected != derived_text:
        raise CheckError("%s differs from the kit's beyond the removed layers" % what)


# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------

RULE_HEADER = re.compile(r"^Metal\s+(\d+)\s+(\S+)(.*)$")


def rule_sections(text):
    """Preamble lines, then sections that each start at a 'Metal N ...' header."""
    preamble = []
    sections = []
    current = None
    for line in text.splitlines(keepends=True):
        if RULE_HEADER.match(line):
            current = [line]
            sections.append(current)
        elif current is None:
            preamble.append(line)
        else:
            current.append(line)
    return preamble, sections


def section_levels(section):
    match = RULE_HEADER.match(section[0])
    return [int(match.group(1))] + [int(level) for level in re.findall(r"\d+", match.group(3))]


def rules_level_count(preamble):
    for line in preamble:
        match = re.match(r"^LayerCount\s+(\d+)\s*$", line)
        if match:
            return int(match.group(1))
    raise CheckError("extraction rules have no LayerCount line")


def derive_rules(source_text):
    preamble, sections = rule_sections(source_text)
    rules_level_count(preamble)
    out = [re.sub(r"^LayerCount\s+\d+", "LayerCount %d" % ROUTING_LEVELS, line) for line in preamble]
    for section in sections:
        if max(section_levels(section)) <= ROUTING_LEVELS:
            out.extend(section)
    return "".join(out)


def check_rules(source_text, derived_text):
    preamble, sections = rule_sections(derived_text)
    count = rules_level_count(preamble)
    if count != ROUTING_LEVELS:
        raise CheckError("extraction rules count %d layers, expected %d" % (count, ROUTING_LEVELS))
    for section in sections:
        if max(section_levels(section)) > ROUTING_LEVELS:
            raise CheckError("extraction rules still hold '%s'" % section[0].strip())
    if derive_rules(source_text) != derived_text:
        raise CheckError("extraction rules differ from the kit's beyond the removed layers")


# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

def liberty_files(kit, corner):
    files = []
    for flavour, tag in FLAVOURS.items():
        for group, stamp, suffix in LIB_GROUPS:
            files.append(str(kit / "lib/NLDM" / ("asap7sc7p5t_%s_%s_%s_nldm_%s.lib%s" % (group, flavour, corner, stamp, suffix))))
    files += [str(kit / "lib/NLDM" / (macro + ".lib")) for macro in MACROS]
    return files


def manifest(kit, out):
    data = {
        "kit": str(kit),
        "top_layer": TOP_LAYER,
        "tech_lef": str(out / "tech.lef"),
        "cell_lefs": [str(kit / "lef" / ("asap7sc7p5t_28_%s_1x_220121a.lef" % tag)) for tag in FLAVOURS.values()],
        "macro_lefs": [str(kit / "lef" / (macro + ".lef")) for macro in MACROS],
        "macros": MACROS,
        "tracks": str(out / "make_tracks.tcl"),
        "layer_rc": str(out / "setRC.tcl"),
        "rc_rules": str(out / "rcx_patterns.rules"),
        "gds": [str(kit / "gds" / ("asap7sc7p5t_28_%s_220121a.gds" % tag)) for tag in FLAVOURS.values()],
        "klayout_tech": str(kit / "KLayout/asap7.lyt"),
        "site": "asap7sc7p5t",
        "tap_cell": "TAPCELL_ASAP7_75t_L",
    }
    for role, corner in CORNERS.items():
        data["liberty_" + role] = liberty_files(kit, corner)
    for key, value in data.items():
        for path in value if isinstance(value, list) else [value]:
            if path.startswith("/") and not os.path.exists(path) and not path.startswith(str(out)):
                raise CheckError("kit file %s is missing" % path)
    return data


def tcl_value(value):
    if isinstance(value, list):
        return "[list %s]" % " ".join("{%s}" % item for item in value)
    return "{%s}" % value


def write_manifest(data, out):
    (out / "platform.json").write_text(json.dumps(data, indent=2) + "\n")
    lines = ["# Generated by scripts/platform.py from the installed ASAP7 platform\n"]
    width = max(len(key) for key in data)
    for key, value in data.items():
        lines.append("set platform_%-*s %s\n" % (width, key, tcl_value(value)))
    (out / "platform.tcl").write_text("".join(lines))


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def read(path):
    return Path(path).read_text()


def check_all(kit, lef, tracks, layer_rc, rules):
    source = read(kit / TECH_LEF)
    removed = removed_layers(lef_blocks(source))
    routing = check_lef(source, read(lef))
    check_lines(read(kit / TRACKS), read(tracks), removed, "track definitions")
    check_lines(read(kit / LAYER_RC), read(layer_rc), removed, "layer RC settings")
    check_rules(read(kit / RC_RULES), read(rules))
    return routing, removed


def derive(kit, out):
    out.mkdir(parents=True, exist_ok=True)
    lef_text, removed = derive_lef(read(kit / TECH_LEF))
    (out / "tech.lef").write_text(lef_text)
    (out / "make_tracks.tcl").write_text(derive_lines(read(kit / TRACKS), removed))
    (out / "setRC.tcl").write_text(derive_lines(read(kit / LAYER_RC), removed))
    (out / "rcx_patterns.rules").write_text(derive_rules(read(kit / RC_RULES)))
    write_manifest(manifest(kit, out), out)
    return removed


def main():
    parser = argparse.ArgumentParser(description="Derive or check the seven-layer ASAP7 platform.")
    parser.add_argument("command", choices=["derive", "check"])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/platform")
    parser.add_argument("--lef")
    parser.add_argument("--tracks")
    parser.add_argument("--layer-rc")
    parser.add_argument("--rules")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    try:
        if args.command == "derive":
            if out.exists():
                shutil.rmtree(out)
            derive(kit, out)
        routing, removed = check_all(
            kit,
            args.lef or out / "tech.lef",
            args.tracks or out / "make_tracks.tcl",
            args.layer_rc or out / "setRC.tcl",
            args.rules or out / "rcx_patterns.rules",
        )
    except (CheckError, OSError) as error:
        print("platform: FAIL: %s" % error, file=sys.stderr)
        return 1
    print("platform: PASS: routing layers %s; removed %s (%s for the router, left with no via); kept %s, "
          "joined to nothing" % (" ".join(routing), " ".join(removed), " ".join(TOOL_REMOVED), " ".join(KEPT_ABOVE)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
