#!/usr/bin/env python3
# Stream the routed layout to GDS
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the seven-layer stack")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, after the lyt's own")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the stack's layer map
    # The lyt names the technology LEF; the cells' LEFs give their pins and
    # outlines until their layouts replace them.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(config.lef_files) + args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: {args.def_file} has no cell {args.top}")
        return 1
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty the cells that the cell layouts fill
    # Via cells come from the DEF itself and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layouts into the same cells by name
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Keep the design's own tree
    # Cells of the kit's files that the design does not use are left behind.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Refuse cells without a layout
    # The fakeram macros have no layout in the kit: they stay empty, as black
    # boxes drawn by their LEF at sign-off.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} is empty, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is an orphan cell")
            errors += 1
    if errors:
        print(f"gds: {errors} faults, no GDS written")
        return 1

    # Write the GDS
    result.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
