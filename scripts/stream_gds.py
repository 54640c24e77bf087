#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : final GDS from the routed DEF and the cell layouts
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db


class StreamError(Exception):
    pass


def reader_options(platform):
    technology = db.Technology()
    technology.load(platform["klayout_tech"])
    options = technology.load_layout_options

    # The technology names its LEF relative to the DEF's folder, which would
    # drop every via with only a warning; the platform's LEF go in by path.
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve())
                        for path in [platform["tech_lef"]] + platform["cell_lefs"] + platform["macro_lefs"]]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def stream(platform, def_path, top_name, out_path):
    layout = db.Layout()
    layout.read(def_path, reader_options(platform))
    if not layout.has_cell(top_name):
        raise StreamError("the DEF has no cell %s" % top_name)
    top = layout.cell(top_name)

    # Cells take their drawn layout from the kit's GDS in place of the LEF
    # abstract; vias stay as the DEF reader made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in platform["gds"]:
        layout.read(gds)

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top_name)
    final_top.copy_tree(top)

    black_boxes = []
    for cell in final.each_cell():
        if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
            continue
        if cell.name in platform["macros"]:
            black_boxes.append(cell.name)
        else:
            raise StreamError("cell %s has no layout in the kit's GDS" % cell.name)
    orphans = [cell.name for cell in final.top_cells() if cell.cell_index() != final_top.cell_index()]
    if orphans:
        raise StreamError("cells outside the top cell: %s" % ", ".join(sorted(orphans)))

    final.write(out_path)
    return black_boxes, final_top.bbox().to_dtype(final.dbu)


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--platform", required=True, help="platform.json of the derived platform")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = json.loads(Path(args.platform).read_text())
    try:
        black_boxes, box = stream(platform, args.def_path, args.top, args.out)
    except (StreamError, RuntimeError) as error:
        print("stream_gds: FAIL: %s" % error, file=sys.stderr)
        Path(args.out).unlink(missing_ok=True)
        return 1
    print("stream_gds: wrote %s, %.3f x %.3f um" % (args.out, box.width(), box.height()))
    print("stream_gds: black boxes without layout: %s" % (", ".join(sorted(set(black_boxes))) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
