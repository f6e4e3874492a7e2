#!/usr/bin/env python3
# Copy of a GDS with one cell moved

import argparse
import re
import sys
import time

import klayout.db as db


def say(message):
    print(f"gds_move_cell: {message}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one standard cell of the top cell moved")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--cell", default=r"sg13g2_(?!fill|decap|tiel|tieh|antennanp)\w+",
                        help="pattern of the cell names to pick from")
    parser.add_argument("--dx", type=float, default=2.0, help="um")
    parser.add_argument("--dy", type=float, default=1.0, help="um")
    return parser.parse_args()


def main():
    args = parse_args()
    started = time.time()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        say(f"ERROR cannot read {args.gds}: {error}")
        sys.exit(2)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        say(f"ERROR {args.gds} has no cell {args.top}")
        sys.exit(2)
    say(f"read {args.gds} in {time.time() - started:.1f} s")

    # Pick the cell with transistors nearest the middle of the block
    active = layout.find_layer(1, 0)
    gate = layout.find_layer(5, 0)
    if active is None or gate is None:
        say("ERROR the layout has no Activ or GatPoly shapes")
        sys.exit(2)
    pattern = re.compile(args.cell)
    middle = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if not pattern.fullmatch(cell.name) or instance.is_regular_array():
            continue
        if cell.bbox_per_layer(active).empty() or cell.bbox_per_layer(gate).empty():
            continue
        distance = instance.bbox().center().distance(middle)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        say(f"ERROR no instance of a cell matching {args.cell} in {top.name}")
        sys.exit(2)

    # Move it and write the copy
    instance = chosen[1]
    origin = instance.dcplx_trans.disp
    instance.transform(db.DTrans(args.dx, args.dy))
    say(f"moved {instance.cell.name} at {origin.x:.2f},{origin.y:.2f} um by {args.dx:.2f},{args.dy:.2f} um")
    layout.write(args.out)
    say(f"wrote {args.out} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
