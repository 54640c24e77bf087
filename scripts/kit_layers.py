# ============================================================================
# kit_layers.py : GDS layer numbers from the kit's KLayout technology
# ============================================================================

import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

REMOVED = ["M8", "M9", "V7", "V8"]


class LayerMapError(Exception):
    pass


def technology_file(kit):
    files = sorted(Path(kit, "KLayout").glob("*.lyt"))
    if len(files) != 1:
        raise LayerMapError("expected one .lyt file in %s/KLayout, found %d" % (kit, len(files)))
    return files[0]


def gds_layers(lyt_path):
    """GDS layer and datatype of each drawn layer, from the LEF/DEF reader's
    layer map of the technology file."""
    try:
        root = ElementTree.parse(lyt_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerMapError("%s unreadable: %s" % (lyt_path, error))
    entry = root.find("reader-options/lefdef/layer-map")
    if entry is None or not entry.text:
        raise LayerMapError("%s has no LEF/DEF layer map" % lyt_path)
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entry.text):
        layers[name] = (int(layer), int(datatype))
    return layers


def removed_layer_numbers(kit):
    """GDS layer number of each removed layer; every datatype on it counts."""
    path = technology_file(kit)
    layers = gds_layers(path)
    missing = [name for name in REMOVED if name not in layers]
    if missing:
        raise LayerMapError("%s maps no GDS layer for %s" % (path, " ".join(missing)))
    return {name: layers[name][0] for name in REMOVED}
