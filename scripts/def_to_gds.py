#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the kit's cell layouts, in the platform's layer map.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, the technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    # cell layouts stand in for the cells' LEF views
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_path} has no cell {args.top}")

    # A block pin is drawn on the pin datatype alone, which the DRC deck and the wire trace do not read as
    # metal. Each is copied onto the drawn layer of its metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    # every placed cell has a layout, or is allowed none
    allowed = re.compile(args.allow_empty)
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty() and not layout.cell(instance.cell_index).child_cells()})
    refused = [name for name in empty if not allowed.search(name)]
    if refused:
        sys.exit(f"cells without a layout: {', '.join(refused[:10])}")

    layout.write(args.out)
    print(f"{args.out}: {top.child_instances()} instances, {copied} pin shapes drawn, "
          f"empty cells {', '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
