#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cells as instances."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cell libraries")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, its top cell named as the block")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="pattern of macros that have no layout and stay empty cells")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # The technology gives the layer map. Its LEF paths count from the DEF's
    # folder, so they are replaced by the ones given here, made absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells + args.block]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell placed in the DEF must come from the kit's GDS or a block's,
    # not from its LEF outline
    library_cells = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    block_cells = set()
    for path in args.block:
        block = db.Layout()
        block.read(path)
        block_cells.add(block.top_cell().name)

    # A block's GDS brings its own copies of the kit's cells, which the reader
    # renames (INVx1_ASAP7_75t_R$1). Their instances go back to the kit's
    # cells, so that every kit cell stands once.
    copies = {}
    for cell in layout.each_cell():
        base, _, number = cell.name.rpartition("$")
        if number.isdigit() and base in library_cells and layout.has_cell(base):
            if cell.bbox() != layout.cell(base).bbox():
                sys.exit(f"gds: {cell.name} differs from the kit's {base}")
            copies[cell.cell_index()] = layout.cell(base).cell_index()
    parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
    for index in parents:
        parent = layout.cell(index)
        arrays = []
        for inst in parent.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = copies.get(array.cell_index, array.cell_index)
            arrays.append(array)
        parent.clear_insts()
        for array in arrays:
            parent.insert(array)
    for index in copies:
        layout.delete_cell(index)
    merged = len(copies)
    library_cells |= block_cells
    missing = set()
    boxes = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in library_cells or cell.name.startswith("VIA"):
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.blackbox):
            # The reader draws a macro without a layout from its LEF; only
            # the empty cell stays, for the macro's own layout to fill
            cell.clear()
            boxes.add(cell.name)
        else:
            missing.add(cell.name)
    via_cells = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA")]
    if missing:
        sys.exit(f"gds: cells without a layout in the kit: {' '.join(sorted(missing))}")

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} cells "
          f"({len(via_cells)} vias), {top.child_instances()} instances")
    if block_cells:
        print(f"gds: blocks {' '.join(sorted(block_cells))}, {merged} of their kit cells joined to the kit's")
    if boxes:
        print(f"gds: empty cells for {' '.join(sorted(boxes))}")


if __name__ == "__main__":
    main()
