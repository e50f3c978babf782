#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER
    # Cells come from their own layouts, never from LEF shapes, so that each one is the
    # library's and a cell with no layout stays empty.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    # One library for all layouts. A cell that a block brings along again is taken from the
    # first file, so the GDS holds each cell once.
    library = db.Layout()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        library.read(path, merge)
    config.macro_layouts = [library]
    options.lefdef_config = config

    # MERGE
    layout = db.Layout()
    layout.read(args.def_file, options)
    if layout.dbu != technology.dbu:
        sys.exit(f"gds: the layout's unit is {layout.dbu} um, the kit's {technology.dbu} um")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} holds no cell {args.top}")
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    allowed = [name for name in empty if args.allow_empty and re.fullmatch(args.allow_empty, name)]
    missing = sorted(set(empty) - set(allowed))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {' '.join(missing[:5])}")

    # No dates in the headers, so that the same DEF always streams the same GDS, which a
    # partition's sign-off result is tied to.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.top} with {len(used)} cells written to {args.out}"
          + (f", empty by design: {' '.join(allowed)}" if allowed else ""))


if __name__ == "__main__":
    main()
