#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : stream a routed DEF to GDS with the library cells' layouts merged
# ----------------------------------------------------------------------------
"""Write the block's GDS from its DEF.

The DEF is read with the platform's KLayout technology (its layer map) and the
LEF files given here by absolute path, so that the result does not depend on
the folder the DEF lies in. Library cells are then replaced by their layouts
from the kit's GDS files, and cells kept as instances. A cell left empty fails
the run unless its name matches --allow-empty (macros that the kit ships
without a layout).
"""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="library cell GDS files")
    parser.add_argument("--allow-empty", default="", help="regular expression")
    args = parser.parse_args()

    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # LEF abstracts of the library cells give way to the real layouts. Vias
    # that the DEF reader builds stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allow is not None and allow.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays a black box")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"gds: {result.cells()} cells, {vias} via cells")
    if vias == 0:
        print("gds: ERROR no via cells; the LEF files were not found")
        errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors")
    result.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
