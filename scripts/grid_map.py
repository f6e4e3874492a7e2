#!/usr/bin/env python3
# Current map of the grid's rail stacks and macro via arrays

import argparse
import bisect
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current as cc  # noqa: E402

RAIL_STACK_CUTS = 4
CUT_RATIO_NOTE = 'ratio to 70% of the LEF limit per um2 of cut at 1.25 times the current'


def read_power(path):
    """Return the power of each instance in watts, from the power analysis' instance table."""
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise cc.CheckError(f'cannot read {path}: {error.strerror}')
    with handle:
        header = handle.readline().rstrip('\n').split('\t')
        if 'instance' not in header or 'total_w' not in header:
            raise cc.CheckError(f'{path}: no instance and total_w columns in {header}')
        name_at = header.index('instance')
        total_at = header.index('total_w')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                power[fields[name_at].replace('\\', '')] = float(fields[total_at])
            except (IndexError, ValueError):
                raise cc.CheckError(f'{path}:{number}: unparsed line {line[:100]}')
    if not power:
        raise cc.CheckError(f'{path} holds no instance')
    return power


def read_pins(path, power, volts):
    """Return the cells' currents at their supply pins and the macros' currents, from the solver's pin table."""
    sinks = []
    macros = defaultdict(float)
    try:
        handle = open(path, newline='')
    except OSError as error:
        raise cc.CheckError(f'cannot read {path}: {error.strerror}')
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header][:5] != ['Instance', 'Terminal', 'Layer',
                                                                         'X location', 'Y location']:
            raise cc.CheckError(f'{path}: unexpected header {header}')
        for row in reader:
            try:
                name, terminal, x, y = row[0].replace('\\', ''), row[1], float(row[3]), float(row[4])
            except (IndexError, ValueError):
                raise cc.CheckError(f'{path}:{reader.line_num}: unparsed line {",".join(row)[:100]}')
            amperes = power.get(name, 0.0) / volts
            if terminal.endswith('!'):
                macros[name] += amperes
            else:
                sinks.append((x, y, amperes))
    return sinks, macros


def chain_flow(magnitudes, sinks):
    """Return the signed current leaving the first node of a rail chain, taking the sign that fits."""
    best = None
    for sign in (1.0, -1.0):
        flow = sign * magnitudes[0]
        error = 0.0
        for magnitude, sink in zip(magnitudes, sinks):
            error += abs(abs(flow) - magnitude)
            flow -= sink
        if best is None or error < best[1]:
            best = (sign * magnitudes[0], error)
    return best[0]


def main():
    parser = argparse.ArgumentParser(description='Current map of rail stacks and macro via arrays')
    parser.add_argument('--ir', required=True, help='folder with NET.current.csv and NET.voltage.csv')
    parser.add_argument('--power', required=True, help='instance power table of the power analysis')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    parser.add_argument('--volts', type=float, default=1.2)
    parser.add_argument('--scale', type=float, default=1.25)
    parser.add_argument('--share', type=float, default=0.70)
    parser.add_argument('--top', type=int, default=20)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        layers, lef_vias, macros_lef = {}, {}, {}
        cc.read_lef(args.tech_lef, layers, lef_vias, macros_lef)
        for path in args.lef:
            cc.read_lef(path, layers, lef_vias, macros_lef)
        print(f'grid_map: reading {args.def_file}')
        shapes, placed_vias = cc.read_def(args.def_file, args.nets, lef_vias, macros_lef)
        power = read_power(args.power)
        cut_area = 0.19 * 0.19
        via_limit = args.share * layers['Via1']['density'] * cut_area
        lines = [f'Rail stacks and macro Via4 arrays, {CUT_RATIO_NOTE}', '']

        for net in args.nets:
            rows = cc.read_currents(Path(args.ir) / f'{net}.current.csv')
            sinks, macro_current = read_pins(Path(args.ir) / f'{net}.voltage.csv', power, args.volts)
            print(f'grid_map: {net}: {len(rows)} rows, {sum(s[2] for s in sinks) * 1e3:.2f} mA of cells, '
                  f'{sum(macro_current.values()) * 1e3:.2f} mA of macros')

            # Rails: Metal1 segments by height, and the stacks' Via1 rows on them
            rails = defaultdict(list)
            stacks = {}
            cut_nodes = {}
            for layer0, x0, y0, layer1, x1, y1, amperes in rows:
                if layer0 == 'Metal1' and layer1 == 'Metal1' and abs(y0 - y1) < 1e-6:
                    rails[round(y0, 3)].append((min(x0, x1), max(x0, x1), amperes))
                elif {layer0, layer1} == {'Metal1', 'Metal2'}:
                    # Place the row at its Metal2 node, which lies in the stack's cuts, on its Metal1 node's rail
                    x, cut_y = (x1, y1) if layer0 == 'Metal1' else (x0, y0)
                    y = y0 if layer0 == 'Metal1' else y1
                    key = (round(x, 3), round(y, 3))
                    stacks[key] = stacks.get(key, 0.0) + amperes
                    cut_nodes[key] = (x, cut_y)

            # Count the Via1 cuts of each stack, since some have more than the rail's four
            stack_cuts = cc.Index()
            for name, boxes in placed_vias[net]:
                cut_boxes = [box for layer, box in boxes if layer == 'Via1']
                if cut_boxes:
                    bound = (min(b[0] for b in cut_boxes), min(b[1] for b in cut_boxes),
                             max(b[2] for b in cut_boxes), max(b[3] for b in cut_boxes))
                    stack_cuts.add(bound, len(cut_boxes))

            # Add up the rows of each stack, since the analysis joins a wide stack to its rail in more than one row
            grouped = defaultdict(float)
            grouped_cuts = {}
            for (x, y), amperes in stacks.items():
                found = stack_cuts.at(*cut_nodes[(x, y)], 0.6)
                cuts = RAIL_STACK_CUTS
                if found:
                    box, cuts = found[0]
                    x = round((box[0] + box[2]) / 2.0, 3)
                grouped[(x, y)] += amperes
                grouped_cuts[(x, y)] = cuts
            stacks = grouped

            def cuts_at(x, y):
                return grouped_cuts[(x, y)]

            # Put each cell's current on the nearest node of the nearest rail
            rail_ys = sorted(rails)
            rail_nodes = {y: sorted({round(s[0], 3) for s in segs} | {round(s[1], 3) for s in segs})
                          for y, segs in rails.items()}
            node_sinks = defaultdict(float)
            unplaced = 0.0
            for x, y, amperes in sinks:
                at = bisect.bisect_left(rail_ys, y)
                near = min(rail_ys[max(0, at - 1):at + 1], key=lambda rail: abs(rail - y))
                if abs(near - y) > 2.0:
                    unplaced += amperes
                    continue
                nodes = rail_nodes[near]
                at = bisect.bisect_left(nodes, x)
                node = min(nodes[max(0, at - 1):at + 1], key=lambda value: abs(value - x))
                node_sinks[(node, near)] += amperes
            if unplaced > 0.001 * sum(s[2] for s in sinks):
                raise cc.CheckError(f'{net}: {unplaced * 1e3:.3f} mA of cells lie on no rail')
            sinks = node_sinks

            # TopMetal1 shape above each stack
            top = cc.Index()
            for layer, box, source in shapes[net]:
                if layer == 'TopMetal1':
                    top.add(box, box)

            # Bound what each stack can feed by the cells between its neighbours on the rail. The solver's rail
            # is no simple chain, since cell pin shapes join it in parallel, so the rail currents are not
            # split by direction. Whatever the stack carries beyond those cells passes along the rail to
            # another stack.
            split = {}
            by_rail = defaultdict(list)
            for (x, y) in stacks:
                by_rail[y].append(x)
            rail_cells = defaultdict(list)
            for (x, y), amperes in sinks.items():
                rail_cells[y].append((x, amperes))
            for y, xs in by_rail.items():
                xs.sort()
                cells = sorted(rail_cells.get(y, []))
                positions = [x for x, _ in cells]
                running = [0.0]
                for _, amperes in cells:
                    running.append(running[-1] + amperes)
                for position, x in enumerate(xs):
                    west = xs[position - 1] if position > 0 else -1e9
                    east = xs[position + 1] if position + 1 < len(xs) else 1e9
                    low = bisect.bisect_right(positions, west)
                    high = bisect.bisect_left(positions, east)
                    fed = running[high] - running[low]
                    split[(x, y)] = {'cells': fed, 'west': x - west, 'east': east - x}

            worst = sorted(stacks.items(), key=lambda entry: -entry[1] / cuts_at(*entry[0]))[:args.top]
            lines.append(f'{net}: the {len(worst)} rail stacks with the most current (mA at 1.0 times the power)')
            lines.append(f'{"x":>9} {"y":>9} {"under":>16} {"cuts":>4} {"stack":>7} {"ratio":>6} {"cells":>7} {"passed":>7} '
                         f'{"to west":>8} {"to east":>8}')
            for (x, y), amperes in worst:
                item = split[(x, y)]
                under = [box for box, _ in top.at(x, y)]
                label = f'{under[0][2] - under[0][0]:.0f} um at {(under[0][0] + under[0][2]) / 2:.0f}' if under else '-'
                cuts = cuts_at(x, y)
                ratio = amperes * 1e3 * args.scale / cuts / via_limit
                passed = max(0.0, amperes - item['cells'])
                lines.append(f'{x:9.2f} {y:9.2f} {label:>16} {cuts:4d} {amperes * 1e3:7.4f} {ratio:6.2f} '
                             f'{item["cells"] * 1e3:7.4f} {passed * 1e3:7.4f} '
                             f'{min(item["west"], 9999):8.1f} {min(item["east"], 9999):8.1f}')
            total_stack = sum(stacks.values())
            total_passed = sum(max(0.0, amperes - split[key]['cells']) for key, amperes in stacks.items())
            lines.append(f'{net}: {len(stacks)} rail stacks carry {total_stack * 1e3:.2f} mA, of which '
                         f'at least {total_passed * 1e3:.2f} mA pass along a rail to another stack')
            lines.append('')

            # Macro Via4 arrays: cuts in the layout against the rows that the solver joins to them
            arrays = []
            for name, boxes in placed_vias[net]:
                cut_boxes = [box for layer, box in boxes if layer == 'Via4']
                if len(cut_boxes) <= 8:
                    continue
                bound = (min(b[0] for b in cut_boxes), min(b[1] for b in cut_boxes),
                         max(b[2] for b in cut_boxes), max(b[3] for b in cut_boxes))
                arrays.append({'name': name, 'cuts': len(cut_boxes), 'box': bound, 'rows': []})
            index = cc.Index()
            for array in arrays:
                index.add(array['box'], array)
            for layer0, x0, y0, layer1, x1, y1, amperes in rows:
                if {layer0, layer1} != {'Metal4', 'Metal5'}:
                    continue
                x, y = (x0, y0) if layer0 == 'Metal4' else (x1, y1)
                found = index.at(x, y)
                if found:
                    found[0][1]['rows'].append(amperes)
                    found[0][1].setdefault('at', []).append((amperes, x, y))
            arrays = [array for array in arrays if array['rows']]
            arrays.sort(key=lambda array: -max(array['rows']) / (array['cuts'] / len(array['rows'])))
            lines.append(f'{net}: macro Via4 arrays by their most loaded row')
            lines.append(f'{"array":34} {"x0":>8} {"y0":>8} {"x1":>8} {"y1":>8} {"cuts":>5} {"rows":>5} '
                         f'{"total":>7} {"row":>7} {"ratio":>6}  peak row at')
            for array in arrays[:10]:
                per_row = array['cuts'] / len(array['rows'])
                peak = max(array['rows'])
                ratio = peak * 1e3 * args.scale / per_row / via_limit
                x0, y0, x1, y1 = array['box']
                lines.append(f'{array["name"]:34} {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f} {array["cuts"]:5d} '
                             f'{len(array["rows"]):5d} {sum(array["rows"]) * 1e3:7.4f} {peak * 1e3:7.4f} {ratio:6.2f}  '
                             f'({max(array["at"])[1]:.2f}, {max(array["at"])[2]:.2f})')
            lines.append('')

        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text('\n'.join(lines) + '\n')
        print('\n'.join(lines))
    except (cc.CheckError, StopIteration) as error:
        print(f'grid_map: {error}')
        print('grid_map: FAIL')
        sys.exit(1)


if __name__ == '__main__':
    main()
