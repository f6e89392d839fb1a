"""Merge a routed DEF with the cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, pins on their pin datatype
    # The LEF files are given with full paths, because the technology file
    # counts its own from the DEF's folder and would drop the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    print(f"merge_gds: read {args.def_file}, {top.child_cells()} masters and vias under {args.top}")

    # Empty the masters, so that the cell layouts replace their LEF views
    masters = macro_names(args.lef)
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
            cleared += 1
    print(f"merge_gds: {cleared} masters emptied")

    # Merge the cell layouts
    for path in args.gds:
        layout.read(path)
        print(f"merge_gds: merged {path}")

    # Keep the top's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Stop on a master without a layout, unless it may stay a black box
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing, boxes = [], []
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if boxes:
        print(f"merge_gds: without layout, kept as black boxes: {' '.join(sorted(boxes))}")
    if missing:
        sys.exit(f"merge_gds: cells without layout: {' '.join(sorted(missing))}")

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"

    # Leave the write time out, so that the same layout gives the same file
    writer.gds2_write_timestamps = False
    merged.write(args.out, writer)
    print(f"merge_gds: wrote {args.out}, database unit {merged.dbu:g} um")


if __name__ == "__main__":
    main()
