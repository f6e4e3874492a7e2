#!/usr/bin/env python3
"""GDS of the routed block."""

import argparse
import sys

import klayout.db as db


# TopMetal1 (GDS 126/0) wider than 30 um needs slits (126/24) at least 2.8 um wide and at most 20 um long,
# enclosed by 1 um of metal and 1 um from every TopVia1 (125/0) cut, every edge on the 5 nm drawing grid
TOPMETAL1 = (126, 0)
TOPMETAL1_SLIT = (126, 24)
TOPVIA1 = (125, 0)
SLIT_WIDTH = 2.8
SLIT_LENGTH = 20.0
SLIT_CLEARANCE = 1.0
SLIT_BRIDGE = 2.0
WIDE_LIMIT = 30.0
DRAWING_GRID = 0.005


def intervals_free(low, high, blocked):
    """Return the parts of [low, high] outside the blocked intervals."""
    free = []
    start = low
    for b0, b1 in sorted(blocked):
        if b1 <= start:
            continue
        if b0 >= high:
            break
        if b0 > start:
            free.append((start, b0))
        start = max(start, b1)
    if start < high:
        free.append((start, high))
    return free


def wide_metal(region, dbu):
    """Return the parts of a region wider than the limit in both directions, as the kit's deck finds them."""
    shrink = round(3.0 / dbu), round(12.0 / dbu), round(15.0 / dbu)
    return region.sized(-shrink[0]).sized(-shrink[1]).sized(shrink[2])


def add_slits(layout, top):
    """Cut a column of slits along the middle of every north-south TopMetal1 shape wider than the limit."""
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL1))).merged()
    cuts = db.Region(top.begin_shapes_rec(layout.layer(*TOPVIA1))).merged()
    slits = db.Region()
    wide = wide_metal(metal, dbu)
    for area in wide.each():
        box = area.bbox()
        if box.height() < box.width():
            sys.exit(f"merge_gds: wide TopMetal1 at {box.to_dtype(dbu)} runs east-west; only north-south straps get slits")
        # the strap that holds the wide area, and the column of slits along its middle
        strap = metal.interacting(db.Region(box)).bbox()
        grid = round(DRAWING_GRID / dbu)
        center = (strap.left + strap.right) // 2 // grid * grid
        half = round(SLIT_WIDTH / 2 / dbu)
        if half % grid:
            sys.exit(f"merge_gds: a slit of {SLIT_WIDTH} um does not fit the {DRAWING_GRID} um grid")
        clear = round(SLIT_CLEARANCE / dbu)
        window = db.Region(db.Box(center - half - clear, strap.bottom, center + half + clear, strap.top))
        blocked = [(cut.bbox().bottom - clear, cut.bbox().top + clear) for cut in (cuts & window).each()]
        low = strap.bottom + round(SLIT_CLEARANCE / dbu)
        high = strap.top - round(SLIT_CLEARANCE / dbu)
        length = round(SLIT_LENGTH / dbu)
        bridge = round(SLIT_BRIDGE / dbu)
        least = round(SLIT_WIDTH / dbu)
        for a, b in intervals_free(low, high, blocked):
            span = b - a
            if span < least:
                continue
            count = -(-(span + bridge) // (length + bridge))
            each = (span - (count - 1) * bridge) // count
            for i in range(count):
                # keep every edge on the drawing grid, inside the free gap
                y0 = -(-(a + i * (each + bridge)) // grid) * grid
                y1 = (a + i * (each + bridge) + each) // grid * grid
                if y1 - y0 >= least:
                    slits.insert(db.Box(center - half, y0, center + half, y1))
    # the metal without its slits must hold no area wider than the limit
    left = wide_metal(metal - slits, dbu)
    if not left.is_empty():
        where = next(left.each()).bbox().to_dtype(dbu)
        sys.exit(f"merge_gds: TopMetal1 at {where} stays wider than {WIDE_LIMIT} um between its slits")
    target = top.shapes(layout.layer(*TOPMETAL1_SLIT))
    for polygon in slits.each():
        target.insert(polygon)
    return slits.count(), wide.count()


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

    slits, straps = add_slits(layout, top)
    print(f"merge_gds: {slits} TopMetal1 slits in {straps} straps wider than {WIDE_LIMIT:g} um")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
