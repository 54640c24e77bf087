# ============================================================================
# defread.py : reader of placed DEF files and LEF cell sizes
# ============================================================================

import json
import re
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class DefError(Exception):
    pass


def lef_masters(paths):
    """Class and size in um of every MACRO of the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise DefError("LEF macro %s in %s has no SIZE or CLASS" % (name, path))
            masters[name] = {
                "class": " ".join(kind.group(1).split()),
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": lef_pin_layers(body),
            }
    return masters


def lef_pin_layers(body):
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[match.group(1)] = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2))))
    return pins


def lef_pin_directions(paths):
    """Direction of each pin of every MACRO of the LEF files."""
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", match.group(2), re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[match.group(1)] = pins
    return directions


def platform_lefs(manifest="build/platform/platform.json"):
    data = json.loads(Path(manifest).read_text())
    return [data["tech_lef"]] + data["cell_lefs"] + data["macro_lefs"]


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return ""
    end = re.compile(r"^END\s+%s\s*$" % name, re.M).search(text, start.end())
    return text[start.end():end.start()] if end else ""


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise DefError("%s has no UNITS or rectangular DIEAREA" % path)
    dbu = float(units.group(1))
    design = {
        "dbu": dbu,
        "die": tuple(int(value) / dbu for value in die.groups()),
        "rows": [],
        "components": [],
        "pins": [],
        "tracks": [],
        "nets": {},
        "layers": set(),
    }

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({
            "site": site,
            "x": int(x) / dbu,
            "y": int(y) / dbu,
            "width": int(count_x) * int(step_x) / dbu,
            "orient": orient,
        })

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in match.group(5).split():
            design["tracks"].append(layer)

    for record in re.split(r"\n\s*-\s+", "\n" + section(text, "COMPONENTS"))[1:]:
        head = record.split()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        design["components"].append({
            "name": head[0].replace("\\", ""),
            "master": head[1],
            "status": status.group(1) if status else "UNPLACED",
            "x": int(status.group(2)) / dbu if status else None,
            "y": int(status.group(3)) / dbu if status else None,
            "orient": status.group(4) if status else None,
        })

    for record in re.split(r"\n\s*-\s+", "\n" + section(text, "PINS"))[1:]:
        name = record.split()[0].replace("\\", "")
        net = re.search(r"\+\s+NET\s+(\S+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        use = re.search(r"\+\s+USE\s+(\S+)", record)
        for found in re.findall(r"\+\s+LAYER\s+(\S+)", record):
            design["layers"].add(found)
        design["pins"].append({
            "name": name,
            "net": net.group(1).replace("\\", "") if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", body):
            design["layers"].add(layer)
        if name == "NETS":
            for record in re.split(r"\n\s*-\s+", "\n" + body)[1:]:
                net = record.split()[0].replace("\\", "")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
                design["nets"][net] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def lef_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def core_box(design, sites):
    """The core as the floorplan draws it: inset from the die by the margin of
    the lowest and westmost rows, the same on opposite sides. Macros that run
    to the east or north edge leave no row there to read the edge from."""
    rows = design["rows"]
    if not rows:
        raise DefError("the DEF has no rows")
    for row in rows:
        if row["site"] not in sites:
            raise DefError("no LEF size for site %s" % row["site"])
    die_llx, die_lly, die_urx, die_ury = design["die"]
    llx = min(row["x"] for row in rows)
    lly = min(row["y"] for row in rows)
    urx = die_urx - (llx - die_llx)
    ury = die_ury - (lly - die_lly)
    row_urx = max(row["x"] + row["width"] for row in rows)
    row_ury = max(row["y"] + sites[row["site"]][1] for row in rows)
    if row_urx > urx + 1e-6 or row_ury > ury + 1e-6:
        raise DefError("rows reach beyond a core with equal margins")
    return llx, lly, urx, ury


def areas(design, masters):
    cells = 0.0
    taps = 0.0
    macros = 0.0
    missing = set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] == "CORE WELLTAP":
            taps += area
        elif master["class"] == "CORE SPACER":
            continue
        else:
            cells += area
    if missing:
        raise DefError("no LEF size for %s" % ", ".join(sorted(missing)))
    return cells, taps, macros
