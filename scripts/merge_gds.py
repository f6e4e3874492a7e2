#!/usr/bin/env python3
"""GDS of the routed block."""

import argparse
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro GDS files")
    parser.add_argument("--map", dest="layer_map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # Read the DEF with absolute LEF paths, so that its vias are found whatever folder it lies in
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.layer_map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    print(f"merge_gds: read {args.def_file}")

    # Replace the abstracts of the cells and macros with their layout
    used = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(gds, merge)
        print(f"merge_gds: merged {gds}")

    # Fail on a used cell that no GDS draws, the vias of the DEF aside
    missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

    # Drop the library cells that the block does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Count the routing's vias, which a wrong LEF path would lose with warnings only
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
    print(f"merge_gds: {vias} vias in the routing")
    if vias == 0:
        sys.exit("merge_gds: the routing has no via")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
