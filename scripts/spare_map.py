#!/usr/bin/env python3
# Spare cell mapping of a netlist edit

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Edit, split_reference  # noqa: E402

# The pool's reach, from the specification's spare plan: an X1 output may take 0.15 pF of wire at 0.173 fF/um
REACH_UM = 433.0
WIRE_FF_PER_UM = 0.173
WIRE_LIMIT_PF = {'1': 0.15, '2': 0.6}
# Each load is taken at an X1 input's capacitance, and the output's transition at this input slew
PIN_PF = 0.0031
INPUT_SLEW_NS = 0.3
SPARE_NAME = re.compile(r'^spare_(\d+)_(\w+)_(\d+)$')
ROUNDS = 20


def say(text):
    print(f'spare_map: {text}', flush=True)


def stop(text):
    say(f'FAIL {text}')
    sys.exit(1)


def read_sizes(lef):
    sizes = {}
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == 'MACRO':
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == 'SIZE':
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path, sizes):
    """Return each component's cell and center in microns."""
    text = Path(def_path).read_text()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        stop(f'{def_path} has no UNITS line')
    scale = float(units.group(1))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        stop(f'{def_path} has no COMPONENTS section')
    components = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                             section.group(1)):
        name = match.group(1).replace('\\', '')
        cell = match.group(2)
        width, height = sizes.get(cell, (0.0, 0.0))
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x = int(match.group(3)) / scale + width / 2
        y = int(match.group(4)) / scale + height / 2
        components[name] = (cell, x, y)
    if not components:
        stop(f'{def_path} lists no placed component')
    return components


def transition_limits(liberty):
    """Return each cell's output load, in pF, at which its slowest transition reaches the library's limit."""
    text = Path(liberty).read_text()
    limit = float(re.search(r'default_max_transition\s*:\s*([\d.]+)', text).group(1))
    loads = {}
    for cell in re.finditer(r'\n  cell \("?(\w+)"?\) \{(.*?)\n  \}', text, re.S):
        worst = None
        for table in re.finditer(r'(?:rise|fall)_transition \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*'
                                 r'index_2 \("([^"]+)"\);\s*values \((.*?)\);', cell.group(2), re.S):
            slews = [float(v) for v in table.group(1).split(',')]
            caps = [float(v) for v in table.group(2).split(',')]
            rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]+)"', table.group(3))]
            row = next(i for i, s in enumerate(slews) if s >= INPUT_SLEW_NS)
            low = max(row - 1, 0)
            share = 0.0 if row == low else (INPUT_SLEW_NS - slews[low]) / (slews[row] - slews[low])
            values = [rows[low][j] + share * (rows[row][j] - rows[low][j]) for j in range(len(caps))]
            load = caps[-1]
            for j in range(1, len(caps)):
                if values[j] >= limit:
                    load = caps[j - 1] + (limit - values[j - 1]) / (values[j] - values[j - 1]) * (caps[j] - caps[j - 1])
                    break
            worst = load if worst is None else min(worst, load)
        if worst is not None:
            loads[cell.group(1)] = worst
    return limit, loads


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description='Map the cells of a netlist edit to spare cells of the layout.')
    parser.add_argument('--edit', required=True)
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the frozen layout')
    parser.add_argument('--lef', default=os.path.expandvars(
        '$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef'))
    parser.add_argument('--used', help='map of an earlier change, whose spares are taken')
    parser.add_argument('--keep-out', nargs='*', default=[], help='islands that the change must not take')
    parser.add_argument('--liberty', default=os.path.expandvars(
        '$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    edit = Edit(args.edit)
    slew_limit, slew_loads = transition_limits(args.liberty)
    say(f'reading {args.def_path}')
    components = read_components(args.def_path, read_sizes(args.lef))
    cells = edit.gates + edit.registers
    names = {name for name, _, _ in cells}

    # Collect the pool, less the spares that an earlier change took
    taken = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            if line and not line.startswith('#'):
                taken.add(line.split('\t')[2])
    islands = {}
    for name, (cell, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if match and name not in taken and match.group(1) not in args.keep_out:
            islands.setdefault(match.group(1), []).append((name, cell, x, y))
    if not islands:
        stop('the layout holds no spare cell')
    centers = {}
    for island, members in islands.items():
        centers[island] = (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
    say(f'{sum(len(m) for m in islands.values())} spare cells in {len(islands)} islands')

    # Find the frozen cells that each new cell reads, and the loads that the moves give it
    def place_of(reference):
        name = split_reference(reference)[0]
        if name in names:
            return ('new', name)
        if name not in components:
            stop(f'{reference}: no cell {name} in the layout')
        return ('fixed', components[name][1:])

    nets = {name: [] for name in names}
    for name, _, pins in cells:
        for pin, source in pins.items():
            if pin == 'like':
                continue
            driver = split_reference(source)[0]
            place = place_of(source)
            if driver in names:
                nets[driver].append(('new', name))
            else:
                nets.setdefault(source, [place]).append(('new', name))
    for pin, source, _ in edit.moves:
        driver = split_reference(source)[0]
        nets[driver].append(place_of(pin))
    for name in names:
        nets[name].insert(0, ('new', name))

    # The frozen cells that a new cell joins directly bound its island by the reach
    joined = {name: [] for name in names}
    for net, members in nets.items():
        fixed = [m[1] for m in members if m[0] == 'fixed']
        for member in members:
            if member[0] == 'new':
                joined[member[1]].extend(fixed)
    logic = [point for points in joined.values() for point in points]
    reach = sorted(island for island, center in centers.items()
                   if any(distance(center, point) <= REACH_UM for point in logic))
    say(f'islands within {REACH_UM:.0f} um of the logic that the change joins: {" ".join(reach)}')

    # Count the kinds that the change needs against those in reach
    needed = edit.kinds()
    free = {}
    for island in reach:
        for _, cell, _, _ in islands[island]:
            free[cell] = free.get(cell, 0) + 1
    short = {cell: count - free.get(cell, 0) for cell, count in needed.items() if count > free.get(cell, 0)}
    for cell, count in needed.items():
        say(f'{cell}: {count} needed, {free.get(cell, 0)} free in reach')
    if short:
        stop(f'the islands within reach lack {short}')

    def allowed(name, island):
        return all(distance(centers[island], point) <= REACH_UM for point in joined[name])

    # Assign the cells one at a time, scarcest kind first, to the island of the least wire; then improve
    position = {}
    start = (sum(p[0] for p in logic) / len(logic), sum(p[1] for p in logic) / len(logic))
    for name in names:
        position[name] = start
    kind = {name: cell for name, cell, _ in cells}
    room = {(island, cell): sum(1 for m in islands[island] if m[1] == cell) for island in reach for cell in needed}
    choice = {}

    def wire(points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def net_points(net, trial=None):
        points = []
        for member in nets[net]:
            if member[0] == 'fixed':
                points.append(member[1])
            elif trial and member[1] == trial[0]:
                points.append(centers[trial[1]])
            elif member[1] in choice:
                points.append(centers[choice[member[1]]])
            else:
                points.append(position[member[1]])
        return points

    def cost(name, island):
        return sum(wire(net_points(net, (name, island))) for net, members in nets.items()
                   if ('new', name) in members)

    # Take the cells with the fewest islands in reach first
    def options_of(name):
        return sum(room[(island, kind[name])] for island in reach if allowed(name, island))

    def total_wire():
        return sum(wire(net_points(net)) for net in nets)

    order = sorted(names, key=lambda name: (options_of(name), free[kind[name]] - needed[kind[name]], name))
    for name in order:
        options = [island for island in reach if room[(island, kind[name])] > 0 and allowed(name, island)]
        if not options:
            stop(f'no island within reach has a free {kind[name]} for {name}')
        best = min(options, key=lambda island: (cost(name, island), island))
        choice[name] = best
        room[(best, kind[name])] -= 1
    for _ in range(ROUNDS):
        changed = False
        for name in sorted(names):
            here = choice[name]
            for island in reach:
                if island == here or room[(island, kind[name])] == 0 or not allowed(name, island):
                    continue
                if cost(name, island) + 1e-6 < cost(name, here):
                    room[(here, kind[name])] += 1
                    room[(island, kind[name])] -= 1
                    choice[name] = island
                    here = island
                    changed = True
        # Swap two cells of one kind between their islands where that saves wire
        for first in sorted(names):
            for second in sorted(names):
                a, b = choice[first], choice[second]
                if first >= second or kind[first] != kind[second] or a == b:
                    continue
                if not (allowed(first, b) and allowed(second, a)):
                    continue
                before = total_wire()
                choice[first], choice[second] = b, a
                if total_wire() + 1e-6 < before:
                    changed = True
                else:
                    choice[first], choice[second] = a, b
        if not changed:
            break

    # Pick the spare nearest its loads within the island, and check each new net's wire against the output's limit
    used = set()
    rows = []
    failures = 0
    for name, cell, _ in cells:
        island = choice[name]
        points = net_points(name)
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spares = sorted((m for m in islands[island] if m[1] == cell and m[0] not in used),
                        key=lambda m: (distance((m[2], m[3]), target), m[0]))
        spare = spares[0]
        used.add(spare[0])
        strength = re.search(r'_(\d+)$', cell).group(1)
        length = wire(net_points(name))
        load = length * WIRE_FF_PER_UM / 1000.0
        pins = len(nets[name]) - 1
        if cell not in slew_loads:
            stop(f'no transition table of {cell} in {args.liberty}')
        farthest = max((distance(centers[island], point) for point in joined[name]), default=0.0)
        verdict = 'ok'
        if load > WIRE_LIMIT_PF.get(strength, 0.15):
            verdict = 'over'
        elif load + pins * PIN_PF > slew_loads[cell]:
            verdict = 'slew'
        if verdict != 'ok':
            failures += 1
        rows.append((name, cell, spare[0], island, spare[2], spare[3], farthest, length, load, verdict))
        say(f'{name} {cell} -> {spare[0]}, {farthest:.0f} um from its logic, {length:.0f} um of wire '
            f'({load:.3f} pF and {pins} loads against {slew_loads[cell]:.3f} pF at the {slew_limit} ns transition '
            f'limit, {verdict})')

    # Estimate the wire that each net of the frozen layout gains to reach its new loads
    for net, members in sorted(nets.items()):
        if net in names:
            continue
        driver = members[0][1]
        points = [driver] + [centers[choice[m[1]]] for m in members[1:] if m[0] == 'new']
        added = wire(points) * WIRE_FF_PER_UM / 1000.0
        cell = components[split_reference(net)[0]][0]
        limit = min(WIRE_LIMIT_PF.get(re.search(r'_(\d+)$', cell).group(1), 0.15), slew_loads.get(cell, 0.15))
        verdict = 'ok' if added <= limit else 'over'
        if verdict != 'ok':
            failures += 1
        say(f'{net} ({cell}) gains {len(points) - 1} loads and about {wire(points):.0f} um of wire '
            f'({added:.3f} pF against {limit:.3f} pF, {verdict})')

    lines = [
        f'# Generated by scripts/spare_map.py from {args.edit} and the final DEF of the frozen layout; do not edit',
        '# cell\tkind\tspare\tisland\tx_um\ty_um\tfarthest_logic_um\toutput_wire_um\twire_pf\twire_check',
    ]
    for row in rows:
        name, cell, spare, island, x, y, farthest, length, load, verdict = row
        lines.append(f'{name}\t{cell}\t{spare}\t{island}\t{x:.2f}\t{y:.2f}\t{farthest:.0f}\t{length:.0f}\t'
                     f'{load:.3f}\t{verdict}')
    Path(args.out).write_text('\n'.join(lines) + '\n')
    say(f'wrote {args.out}: {len(rows)} cells in islands {" ".join(sorted(set(choice.values())))}')
    if failures:
        stop(f'{failures} outputs would drive more wire or load than their limits')
    say('PASS')


if __name__ == '__main__':
    main()
