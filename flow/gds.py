#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cells as instances."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cell libraries")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # The technology gives the layer map. Its LEF paths count from the DEF's
    # folder, so they are replaced by the ones given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell placed in the DEF must come from the kit's GDS, not from its
    # LEF outline
    library_cells = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in library_cells and not name.startswith("VIA"):
            missing.add(name)
    via_cells = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA")]
    if missing:
        sys.exit(f"gds: cells without a layout in the kit: {' '.join(sorted(missing))}")

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} cells "
          f"({len(via_cells)} vias), {top.child_instances()} instances")


if __name__ == "__main__":
    main()
