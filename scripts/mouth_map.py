#!/usr/bin/env python3
# Worst rail segments at the channels' mouths

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current as cc  # noqa: E402


def read_layout(path, macro_sizes):
    """Return the placed macros' boxes and the core's row span from a DEF file."""
    boxes = []
    rows = []
    scale = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                scale = float(match.group(1))
            match = re.match(r'\s*ROW \S+ \S+ (-?\d+) (-?\d+)', line)
            if match:
                rows.append((int(match.group(1)), int(match.group(2))))
            match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match and match.group(2) in macro_sizes:
                width, height = macro_sizes[match.group(2)]
                if match.group(5) in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                x, y = int(match.group(3)), int(match.group(4))
                boxes.append((match.group(1), x, y, x + width * scale, y + height * scale))
    if scale is None or not rows or not boxes:
        raise cc.CheckError(f'{path}: no units, rows or placed macros')
    boxes = [(name, x0 / scale, y0 / scale, x1 / scale, y1 / scale) for name, x0, y0, x1, y1 in boxes]
    row_ys = sorted(y / scale for _, y in rows)
    return boxes, row_ys[0], row_ys[-1]


def mouths(boxes, core_y0, core_y1, reach):
    """Return each channel mouth as (name, x0, y0, x1, y1), both strips, widened by the reach."""
    channels = set()
    for _, ax0, ay0, ax1, ay1 in boxes:
        for _, bx0, by0, bx1, by1 in boxes:
            if bx0 > ax1 and bx0 - ax1 < 60.0 and abs(by0 - ay0) < 0.01:
                channels.add((round(ax1, 3), round(bx0, 3)))
    low = min(box[2] for box in boxes)
    high = max(box[4] for box in boxes)
    found = []
    for cx0, cx1 in sorted(channels):
        found.append((f'south {cx0:.0f}-{cx1:.0f}', cx0 - reach, core_y0, cx1 + reach, low))
        found.append((f'north {cx0:.0f}-{cx1:.0f}', cx0 - reach, high, cx1 + reach, core_y1 + 10.0))
    return found


def main():
    parser = argparse.ArgumentParser(description='Worst Metal1 segment of each rail at each channel mouth')
    parser.add_argument('--segments', required=True, nargs='+', metavar='LABEL=TABLE',
                        help='segment tables of the current check, each under a label')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='macro LEF files')
    parser.add_argument('--layer', default='Metal1')
    parser.add_argument('--reach', type=float, default=8.0)
    args = parser.parse_args()

    try:
        layers, vias, macros = {}, {}, {}
        for path in args.lef:
            cc.read_lef(path, layers, vias, macros)
        sizes = {name: macro['size'] for name, macro in macros.items() if 'size' in macro}
        boxes, core_y0, core_y1 = read_layout(args.def_file, sizes)
        places = mouths(boxes, core_y0, core_y1, args.reach)
        if not places:
            raise cc.CheckError('no channel between macro columns')
        print(f'mouth_map: {len(places)} mouths, {args.layer} at most {args.reach} um outside each channel')

        labels = []
        worst = defaultdict(lambda: (0.0, ''))
        for spec in args.segments:
            label, _, table = spec.partition('=')
            if not table:
                raise cc.CheckError(f'{spec}: give LABEL=TABLE')
            labels.append(label)
            with open(table, newline='') as handle:
                reader = csv.DictReader(handle, delimiter='\t')
                for number, row in enumerate(reader, 2):
                    try:
                        if row['layer'] != args.layer:
                            continue
                        x = (float(row['x0']) + float(row['x1'])) / 2.0
                        y = (float(row['y0']) + float(row['y1'])) / 2.0
                        ratio = float(row['ratio'])
                    except (KeyError, TypeError, ValueError):
                        raise cc.CheckError(f'{table}:{number}: unparsed line')
                    for name, x0, y0, x1, y1 in places:
                        if x0 <= x <= x1 and y0 <= y <= y1 and ratio > worst[(label, name, row['net'])][0]:
                            worst[(label, name, row['net'])] = (ratio, f'({x:.1f}, {y:.1f}) {row["mA"]} mA on {row["width"]}')

        print(f'{"mouth":18} {"net":4} ' + ' '.join(f'{label:>30}' for label in labels))
        for name, *_ in places:
            for net in ('VDD', 'VSS'):
                cells = []
                for label in labels:
                    ratio, where = worst.get((label, name, net), (0.0, ''))
                    cells.append(f'{ratio:6.3f} {where:>23}' if where else f'{"-":>30}')
                print(f'{name:18} {net:4} ' + ' '.join(cells))
    except (cc.CheckError, OSError) as error:
        print(f'mouth_map: {error}')
        print('mouth_map: FAIL')
        sys.exit(1)


if __name__ == '__main__':
    main()
