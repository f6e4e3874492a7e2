#!/usr/bin/env python3
# Cut currents by resistor network

import os

os.environ.setdefault('OMP_NUM_THREADS', '2')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '2')

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current as layout

# Sheet ohms of the routing layers and ohms a cut, as the drop analysis sets them. Read from the
# analysis' own NET.tcl when it is there, so that both solve the same network.
KIT_OHMS = {'Metal1': 0.135, 'Via1': 20.0, 'Metal2': 0.103, 'Via2': 20.0, 'Metal3': 0.103, 'Via3': 20.0,
            'Metal4': 0.103, 'Via4': 20.0, 'Metal5': 0.103, 'TopVia1': 4.0, 'TopMetal1': 0.021}
STACK_LAYERS = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5']
SNAP = 0.06
HISTOGRAM = [0.0, 0.5, 1.0, 1.5, 2.0, 3.0, 5.0, 10.0, math.inf]


class SolveError(Exception):
    pass


# Network

class Network:
    def __init__(self):
        self.labels = []
        self.index = {}
        self.ends = []
        self.ohms = []
        self.fixed = {}
        self.amperes = defaultdict(float)
        self.volts = None

    def node(self, label):
        if label not in self.index:
            self.index[label] = len(self.labels)
            self.labels.append(label)
        return self.index[label]

    def resistor(self, a, b, ohms):
        if ohms <= 0:
            raise SolveError(f'resistor of {ohms} ohm between {self.labels[a]} and {self.labels[b]}')
        self.ends.append((a, b))
        self.ohms.append(ohms)
        return len(self.ohms) - 1

    def hold(self, node, volts=0.0):
        self.fixed[node] = volts

    def inject(self, node, amperes):
        self.amperes[node] += amperes

    def solve(self, tolerance=1e-11, report=print):
        """Solve the node voltages by conjugate gradients on the conductance matrix."""
        if not self.fixed:
            raise SolveError('the network has no node of fixed voltage')
        count = len(self.labels)
        ends = np.array(self.ends, dtype=np.int64)
        conductance = 1.0 / np.array(self.ohms)
        first, second = ends[:, 0], ends[:, 1]
        diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
        held = np.zeros(count, dtype=bool)
        known = np.zeros(count)
        for node, volts in self.fixed.items():
            held[node] = True
            known[node] = volts
        source = np.zeros(count)
        for node, amperes in self.amperes.items():
            source[node] += amperes

        # Move the held nodes' voltages to the right-hand side
        right = source - (diagonal * known - np.bincount(first, conductance * known[second], count)
                          - np.bincount(second, conductance * known[first], count))
        free = ~held
        if (diagonal[free] == 0).any():
            raise SolveError('a node of the network has no resistor')

        def apply(values):
            full = np.zeros(count)
            full[free] = values
            product = diagonal * full - np.bincount(first, conductance * full[second], count) \
                - np.bincount(second, conductance * full[first], count)
            return product[free]

        # Jacobi-preconditioned conjugate gradients
        rhs = right[free]
        scale = 1.0 / diagonal[free]
        solution = np.zeros(free.sum())
        residual = rhs.copy()
        step = scale * residual
        direction = step.copy()
        product = residual @ step
        target = tolerance * np.linalg.norm(rhs)
        iterations = 0
        limit = 50 * free.sum() + 1000
        while np.linalg.norm(residual) > target:
            iterations += 1
            if iterations > limit:
                raise SolveError(f'conjugate gradients did not converge in {limit} iterations')
            applied = apply(direction)
            alpha = product / (direction @ applied)
            solution += alpha * direction
            residual -= alpha * applied
            step = scale * residual
            updated = residual @ step
            direction = step + (updated / product) * direction
            product = updated
        volts = known.copy()
        volts[free] = solution
        self.volts = volts

        # Check every free node's balance of current
        flow = (volts[first] - volts[second]) * conductance
        balance = source - np.bincount(first, flow, count) + np.bincount(second, flow, count)
        injected = max(np.abs(source).sum() / 2, 1e-30)
        worst = np.abs(balance[free]).max() / injected if free.any() else 0.0
        report(f'cut_solve: {count} nodes, {len(self.ohms)} resistors, {iterations} iterations, '
               f'worst node imbalance {worst:.1e} of the current')
        if worst > 1e-6:
            raise SolveError(f'node imbalance {worst:.1e} of the current after the solve')
        return volts

    def current(self, edge):
        a, b = self.ends[edge]
        return (self.volts[a] - self.volts[b]) / self.ohms[edge]


class Grid:
    """A rectangle of one layer, meshed as sheet segments between the given lines."""

    def __init__(self, network, layer, box, xs, ys, sheet):
        self.layer = layer
        self.box = box
        self.xs = lines(xs, box[0], box[2])
        self.ys = lines(ys, box[1], box[3])
        widths = cell_sizes(self.xs, box[0], box[2])
        heights = cell_sizes(self.ys, box[1], box[3])
        self.widths = widths
        self.nodes = [[network.node((layer, x, y)) for y in self.ys] for x in self.xs]
        for j, height in enumerate(heights):
            for i in range(len(self.xs) - 1):
                length = self.xs[i + 1] - self.xs[i]
                network.resistor(self.nodes[i][j], self.nodes[i + 1][j], sheet * length / height)
        for i, width in enumerate(widths):
            for j in range(len(self.ys) - 1):
                length = self.ys[j + 1] - self.ys[j]
                network.resistor(self.nodes[i][j], self.nodes[i][j + 1], sheet * length / width)

    def nearest(self, x, y):
        i = int(np.argmin([abs(x - value) for value in self.xs]))
        j = int(np.argmin([abs(y - value) for value in self.ys]))
        return self.nodes[i][j]


def lines(values, low, high):
    """Return sorted mesh lines inside [low, high], merging lines closer than SNAP."""
    kept = []
    for value in sorted(min(max(value, low), high) for value in values):
        if kept and value - kept[-1][-1] < SNAP:
            kept[-1].append(value)
        else:
            kept.append([value])
    return [sum(group) / len(group) for group in kept]


def cell_sizes(positions, low, high):
    """Return the length of the part of [low, high] nearest to each line."""
    if len(positions) == 1:
        return [high - low]
    bounds = [low] + [(a + b) / 2 for a, b in zip(positions, positions[1:])] + [high]
    return [bounds[k + 1] - bounds[k] for k in range(len(positions))]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(a, b, margin=0.0):
    return a[0] <= b[2] + margin and b[0] <= a[2] + margin and a[1] <= b[3] + margin and b[1] <= a[3] + margin


def inside(box, x, y, margin=layout.TOLERANCE):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# Cut statistics

def spread(milliamps):
    values = np.abs(np.array(milliamps))
    mean = values.mean()
    return values.max(), mean, values.max() / mean if mean > 0 else 0.0


def histogram_line(milliamps):
    values = np.abs(np.array(milliamps))
    ratios = values / values.mean()
    counts = []
    for low, high in zip(HISTOGRAM, HISTOGRAM[1:]):
        counts.append(int(((ratios >= low) & (ratios < high)).sum()))
    labels = [f'{low:g}-{high:g}' if high != math.inf else f'>{low:g}' for low, high in zip(HISTOGRAM, HISTOGRAM[1:])]
    return '  '.join(f'{label}: {count}' for label, count in zip(labels, counts))


# Hand cases

def ladder_case(case):
    """A 1 x N ladder of cuts between two strips, fed at one end of each."""
    network = Network()
    count = case['cuts']
    pitch = case['pitch']
    length = (count - 1) * pitch
    xs = [k * pitch for k in range(count)]
    bottom = Grid(network, 'bottom', (0.0, -case['bottom_width'] / 2, length, case['bottom_width'] / 2), xs, [0.0],
                  case['bottom_sheet'])
    top = Grid(network, 'top', (0.0, -case['top_width'] / 2, length, case['top_width'] / 2), xs, [0.0],
               case['top_sheet'])
    cuts = [network.resistor(bottom.nearest(x, 0.0), top.nearest(x, 0.0), case['cut_ohms']) for x in xs]
    network.inject(bottom.nearest(0.0, 0.0), case['milliamps'] * 1e-3)
    network.hold(top.nearest(0.0, 0.0))
    network.solve()
    return [network.current(edge) * 1e3 for edge in cuts]


def plates_case(case):
    """Cuts of given ohms between two ideal plates."""
    network = Network()
    low = network.node('low')
    high = network.node('high')
    cuts = [network.resistor(low, high, ohms) for ohms in case['cut_ohms']]
    network.inject(low, case['milliamps'] * 1e-3)
    network.hold(high)
    network.solve()
    return [network.current(edge) * 1e3 for edge in cuts]


def run_tests(paths):
    failures = 0
    checked = 0
    for path in paths:
        print(f'cut_solve: reading {path}')
        try:
            cases = json.loads(Path(path).read_text())['cases']
        except (OSError, ValueError, KeyError) as error:
            print(f'cut_solve: cannot read the cases of {path}: {error}')
            return 1
        for case in cases:
            builder = {'ladder': ladder_case, 'plates': plates_case}.get(case.get('kind'))
            if builder is None:
                print(f'cut_solve: case {case.get("name")} has no known kind')
                return 1
            print(f'cut_solve: case {case["name"]}')
            cuts = builder(case)
            largest, mean, ratio = spread(cuts)
            figures = {f'cut {k + 1}': value for k, value in enumerate(cuts)}
            figures.update(largest=largest, mean=mean, ratio=ratio)
            tolerance = case.get('tolerance', 1e-6)
            if not case.get('expected'):
                print(f'cut_solve: case {case["name"]} gives no expected figure')
                return 1
            for name, expected in case['expected'].items():
                if name not in figures:
                    print(f'cut_solve:   {name:8} is not a figure of the solve  FAIL')
                    failures += 1
                    continue
                solved = figures[name]
                ok = abs(solved - expected) <= tolerance * max(abs(expected), 1e-12)
                failures += 0 if ok else 1
                checked += 1
                print(f'cut_solve:   {name:8} expected {expected:.8f}  solved {solved:.8f}  {"ok" if ok else "FAIL"}')
    print(f'cut_solve: {checked - failures} passed, {failures} failed')
    return 1 if failures or not checked else 0


# Layout

def read_ohms(ir_dir, net):
    path = Path(ir_dir) / f'{net}.tcl'
    try:
        text = path.read_text()
    except OSError:
        print(f'cut_solve: no {path}, so the kit\'s resistances are used')
        return dict(KIT_OHMS)
    found = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not found:
        print(f'cut_solve: {path} sets no resistances, so the kit\'s are used')
        return dict(KIT_OHMS)
    words = re.findall(r'"([^"]*)"', found.group(1))
    ohms = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    print(f'cut_solve: resistances from {path}')
    return ohms


class Via:
    def __init__(self, name, boxes, layers):
        self.name = name
        self.cut_layer = next(layer for layer, _ in boxes if layers[layer]['type'] == 'CUT')
        self.cuts = [box for layer, box in boxes if layer == self.cut_layer]
        self.metal = {layer: box for layer, box in boxes if layers[layer]['type'] == 'ROUTING'}
        self.bound = (min(b[0] for b in self.cuts), min(b[1] for b in self.cuts),
                      max(b[2] for b in self.cuts), max(b[3] for b in self.cuts))
        self.rows = []

    def centres(self):
        return [centre(box) for box in self.cuts]

    def resized(self, count):
        """Return this 1 x N via with count cuts at the same pitch, centred where it was."""
        xs = sorted({box[0] for box in self.cuts})
        if len({box[1] for box in self.cuts}) != 1 or len(xs) < 2:
            raise SolveError(f'{self.name} is not a single row of cuts')
        pitch = xs[1] - xs[0]
        size = self.cuts[0][2] - self.cuts[0][0]
        middle, y0, y1 = (self.bound[0] + self.bound[2]) / 2, self.bound[1], self.bound[3]
        start = middle - ((count - 1) * pitch + size) / 2
        copy = Via.__new__(Via)
        copy.name = re.sub(r'_1_\d+_', f'_1_{count}_', self.name)
        copy.cut_layer = self.cut_layer
        copy.cuts = [(start + k * pitch, y0, start + k * pitch + size, y1) for k in range(count)]
        copy.bound = (start, y0, start + (count - 1) * pitch + size, y1)
        copy.metal = {}
        for layer, box in self.metal.items():
            copy.metal[layer] = (copy.bound[0] - (self.bound[0] - box[0]), box[1],
                                 copy.bound[2] + (box[2] - self.bound[2]), box[3])
        copy.rows = []
        return copy


class Layout:
    """The supply net's shapes, vias and analysis currents around one place of the layout."""

    def __init__(self, args, net, window):
        self.net = net
        self.window = window
        self.layers, lef_vias, self.macros = {}, {}, {}
        for path in [args.tech_lef] + args.lef:
            print(f'cut_solve: reading {path}')
            layout.read_lef(path, self.layers, lef_vias, self.macros)
        print(f'cut_solve: reading {args.def_file} for {net}')
        shapes, placed = layout.read_def(args.def_file, [net], lef_vias, self.macros)
        self.shapes = [(layer, box, source) for layer, box, source in shapes[net] if overlaps(box, window)]
        self.vias = []
        for name, boxes in placed[net]:
            if not any(self.layers.get(layer, {}).get('type') == 'CUT' for layer, _ in boxes):
                continue
            via = Via(name, boxes, self.layers)
            if overlaps(via.bound, window):
                self.vias.append(via)
        self.components = self.read_components(args.def_file)
        print(f'cut_solve: {len(self.shapes)} shapes and {len(self.vias)} vias of {net} near the case')

        # Keep the analysis' segments and vias that lie in the window
        path = Path(args.ir) / f'{net}.current.csv'
        print(f'cut_solve: reading {path}')
        self.segments = [row for row in layout.read_currents(path)
                         if inside(window, row[1], row[2], 0) or inside(window, row[4], row[5], 0)]
        self.match_rows()

    def read_components(self, path):
        """Return the placement of every macro instance, by name."""
        found = {}
        units = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = float(words[3])
                elif len(words) > 2 and words[0] == '-' and words[2] in self.macros and '(' in words:
                    at = words.index('(')
                    found[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units,
                                       words[at + 4])
                elif line.startswith('END COMPONENTS'):
                    break
        return found

    def match_rows(self):
        wires = defaultdict(layout.Index)
        for layer, box, source in self.shapes:
            if self.layers.get(layer, {}).get('type') == 'ROUTING':
                wires[layer].add(box, source)
        index = defaultdict(layout.Index)
        for via in self.vias:
            index[via.cut_layer].add(via.bound, {'via': via, 'metal': via.metal, 'cuts': via.cuts})
        cut_between = {}
        ordered = sorted(self.layers, key=lambda name: self.layers[name]['order'])
        for position, name in enumerate(ordered):
            if self.layers[name]['type'] != 'CUT':
                continue
            below = next((n for n in reversed(ordered[:position]) if self.layers[n]['type'] == 'ROUTING'), None)
            above = next((n for n in ordered[position + 1:] if self.layers[n]['type'] == 'ROUTING'), None)
            cut_between[(below, above)] = cut_between[(above, below)] = name
        matched = 0
        for row in self.segments:
            if row[0] == row[3]:
                continue
            cut = cut_between.get((row[0], row[3]))
            found = layout.match_via(index[cut], wires, row) if cut else None
            if found is not None:
                found['via'].rows.append(row)
                matched += 1
        print(f'cut_solve: {matched} via rows of the analysis matched to vias near the case')

    def wires(self, layer):
        return [(box, source) for name, box, source in self.shapes if name == layer]

    def via_at(self, cut_layer, x, y, reach=0.5):
        found = [via for via in self.vias if via.cut_layer == cut_layer and inside(via.bound, x, y, reach)]
        if not found:
            raise SolveError(f'no {cut_layer} via of {self.net} at ({x}, {y})')
        return min(found, key=lambda via: math.dist(centre(via.bound), (x, y)))

    def widest_wire(self, layer, x, y):
        found = [(box, source) for box, source in self.wires(layer) if inside(box, x, y)]
        if not found:
            raise SolveError(f'no {layer} wire of {self.net} at ({x:.2f}, {y:.2f})')
        return max(found, key=lambda item: (item[0][2] - item[0][0]) * (item[0][3] - item[0][1]))[0]

    def pin_shape(self, layer, box):
        """Return the macro pin shape that holds a via's metal on a layer, or the metal itself."""
        x, y = centre(box)
        found = [(shape, source) for shape, source in self.wires(layer)
                 if '/' in source and inside(shape, x, y)]
        if not found:
            return box, None
        return found[0]

    def pin_band(self, source, pin):
        """Return the placed box of a macro's pin band, where its short supply stripes lie."""
        instance = source.split('/')[0]
        if instance not in self.components:
            return None
        master, x, y, orient = self.components[instance]
        lef = self.macros[master]
        shapes = [box for layer, box in lef['pins'].get(pin, [])]
        if not shapes:
            return None
        height = lef['size'][1]
        short = [box for box in shapes if box[3] - box[1] < height - 1.0]
        if not short:
            return None
        band = (0.0, min(box[1] for box in short), lef['size'][0], max(box[3] for box in short))
        bx0, by0, bx1, by1 = layout.place(band, orient, *lef['size'])
        return (bx0 + x, by0 + y, bx1 + x, by1 + y)


# Analysis rows

def row_milliamps(via):
    return [row[6] * 1e3 for row in via.rows]


def analysis_line(via, scale):
    rows = row_milliamps(via)
    if not rows:
        return None
    cuts_per_row = len(via.cuts) / len(rows)
    worst = max(rows) / cuts_per_row * scale
    mean = sum(rows) / len(via.cuts) * scale
    return worst, mean, len(rows)


def row_node(row, layer):
    """Return the node of a via row that lies on the given layer."""
    return (row[1], row[2]) if row[0] == layer else (row[4], row[5])


# Macro array case

class ArrayModel:
    def __init__(self, network, via, stripe, ohms, draw_total):
        self.via = via
        self.stripe = stripe
        self.draw_total = draw_total
        centres = via.centres()
        self.grid = Grid(network, f'Metal4 {via.name} {centre(via.bound)}', stripe,
                         [x for x, _ in centres], [y for _, y in centres], ohms['Metal4'])
        self.centres = centres
        self.edges = []

    def draw(self, network, profile, band, share, point):
        """Draw the macro's current from the stripe's nodes as the profile gives it."""
        grid = self.grid
        total = self.draw_total
        if profile == 'point':
            x, y = point if point else centre(self.stripe)
            network.inject(grid.nearest(x, y), -total * 1e-3)
            return f'{total:.4f} mA at ({x:.2f}, {y:.2f})'
        lengths = np.array(grid.widths)
        weights = lengths.copy()
        text = 'uniform along the stripe'
        if profile == 'periphery' and band is not None:
            inner = np.array([band[0] <= x <= band[2] for x in grid.xs])
            if inner.any() and not inner.all():
                weights = np.where(inner, share / lengths[inner].sum(), (1 - share) / lengths[~inner].sum()) * lengths
                text = f'{share:.0%} over the pin band ({band[0]:.2f} to {band[2]:.2f}), the rest uniform'
        weights = weights / weights.sum()
        for i, weight in enumerate(weights):
            for node in grid.nodes[i]:
                network.inject(node, -total * 1e-3 * weight / len(grid.nodes[i]))
        return f'{total:.4f} mA, {text}'


def solve_array(args, place):
    x, y = float(args.array[1]), float(args.array[2])
    ohms = place.ohms
    target = place.via_at('Via4', x, y)
    strap = place.widest_wire('Metal5', *centre(target.metal['Metal5']))
    print(f'cut_solve: array {target.name} at {centre(target.bound)}, {len(target.cuts)} cuts, '
          f'{len(target.rows)} analysis rows')
    print(f'cut_solve: Metal5 strap {strap}, {min(strap[2] - strap[0], strap[3] - strap[1]):.2f} um wide')
    horizontal = strap[2] - strap[0] >= strap[3] - strap[1]
    if not horizontal:
        raise SolveError('only straps that run east to west are modelled')

    network = Network()
    arrays, contacts, feeds = [], [], []
    for via in place.vias:
        if not overlaps(via.metal.get('Metal5', (0, 0, -1, -1)), strap):
            continue
        if via.cut_layer == 'Via4':
            if len(via.cuts) > 8:
                arrays.append(via)
            else:
                contacts.append((via, centre(via.bound), sum(row_milliamps(via))))
        elif via.cut_layer == 'TopVia1':
            feeds.append(via)

    # Current that joins the strap along other Metal5 shapes
    for row in place.segments:
        if row[0] != 'Metal5' or row[3] != 'Metal5':
            continue
        first = inside(strap, row[1], row[2], 0)
        second = inside(strap, row[4], row[5], 0)
        if first != second:
            point = (row[1], row[2]) if first else (row[4], row[5])
            contacts.append((None, point, row[6] * 1e3))

    # Mesh the strap over every cut that lands on it
    xs = [strap[0], strap[2]]
    ys = []
    for via in arrays + feeds:
        xs += [cx for cx, _ in via.centres()]
        ys += [cy for _, cy in via.centres()]
    xs += [point[0] for _, point, _ in contacts]
    top = Grid(network, 'Metal5', strap, xs, ys, ohms['Metal5'])
    print(f'cut_solve: strap mesh {len(top.xs)} x {len(top.ys)} nodes')

    # Stripes and their cuts
    models = []
    for via in arrays:
        stripe, source = place.pin_shape('Metal4', via.metal['Metal4'])
        total = sum(row_milliamps(via))
        if via is target and args.current is not None:
            total = args.current
        model = ArrayModel(network, via, stripe, ohms, total)
        for cx, cy in model.centres:
            edge = network.resistor(model.grid.nearest(cx, cy), top.nearest(cx, cy), ohms['Via4'])
            model.edges.append(edge)
        band = place.pin_band(source, args.band_pin) if source else None
        profile = args.draw if via is target else 'uniform'
        point = (args.point[0], args.point[1]) if args.point and via is target else None
        text = model.draw(network, profile, band, args.periphery, point)
        print(f'cut_solve: {via.name} at ({centre(via.bound)[0]:.2f}, {centre(via.bound)[1]:.2f}) on '
              f'{source or "its own pad"}: draws {text}')
        models.append(model)

    # Other contacts draw from the strap. A bridge to a strap that a spine crosses feeds it instead, and the
    # analysis gives no sign, so such a contact is named with --feed-at.
    feed_points = [tuple(point) for point in args.feed_at or []]
    signed = []
    for via, point, milliamps in contacts:
        feeding = any(math.dist(point, other) <= 3.0 for other in feed_points)
        signed.append(milliamps if feeding else -milliamps)
        network.inject(top.nearest(*point), signed[-1] * 1e-3)
        what = f'{via.name}' if via else 'Metal5 segment of the analysis'
        print(f'cut_solve: {"feed" if feeding else "draw"} {milliamps:.4f} mA at ({point[0]:.2f}, {point[1]:.2f}) '
              f'through {what}')

    # Feeds from TopMetal1, the largest held at 0 V
    if not feeds:
        raise SolveError('no TopVia1 array feeds the strap')
    feeds.sort(key=lambda via: -sum(row_milliamps(via)))
    feed_edges = {}
    for rank, via in enumerate(feeds):
        plate = network.node(('TopMetal1', via.name, centre(via.bound)))
        feed_edges[id(via)] = [
            network.resistor(top.nearest(cx, cy), plate, ohms['TopVia1']) for cx, cy in via.centres()]
        milliamps = sum(row_milliamps(via))
        if rank == 0 or args.feeds == 'ideal':
            network.hold(plate)
            print(f'cut_solve: feed {via.name} at ({centre(via.bound)[0]:.2f}, {centre(via.bound)[1]:.2f}) '
                  f'held at 0 V (analysis {milliamps:.4f} mA)')
        else:
            network.inject(plate, milliamps * 1e-3)
            print(f'cut_solve: feed {via.name} at ({centre(via.bound)[0]:.2f}, {centre(via.bound)[1]:.2f}) '
                  f'gives {milliamps:.4f} mA as in the analysis')

    # The analysis' feeds less its other draws give what it draws from the target array
    balance = sum(sum(row_milliamps(via)) for via in feeds) + sum(signed) \
        - sum(model.draw_total for model in models if model.via is not target)
    print(f'cut_solve: the analysis\' feeds less its other draws leave {balance:.4f} mA for {target.name}, '
          f'whose rows add up to {sum(row_milliamps(target)):.4f} mA')
    if balance < 0:
        print('cut_solve: warning: the balance is negative, so a contact taken as a draw may feed the strap '
              '(give it with --feed-at)')

    network.solve()

    # Report each array beside the analysis
    results = []
    for model in models:
        via = model.via
        cuts = [abs(network.current(edge)) * 1e3 * args.scale for edge in model.edges]
        largest, mean, ratio = spread(cuts)
        worst = model.centres[int(np.argmax(cuts))]
        print(f'cut_solve: {via.name} at ({centre(via.bound)[0]:.2f}, {centre(via.bound)[1]:.2f}), '
              f'{len(cuts)} cuts, mA a cut at {args.scale} times')
        print(f'cut_solve:   solve     largest {largest:.4f} at ({worst[0]:.2f}, {worst[1]:.2f}), '
              f'mean {mean:.4f}, ratio {ratio:.2f}, sum {sum(cuts) / args.scale:.4f} mA at 1 times')
        print(f'cut_solve:   histogram of cut / mean  {histogram_line(cuts)}')
        seen = analysis_line(via, args.scale)
        if seen:
            print(f'cut_solve:   analysis  largest row {seen[0]:.4f} a cut, mean {seen[1]:.4f}, '
                  f'ratio {seen[0] / seen[1]:.2f}, {seen[2]} rows, sum {sum(row_milliamps(via)):.4f} mA at 1 times')
        profile_table(model, cuts, via, args)
        results.append((via, largest, mean, ratio))
    for via in feeds:
        edges = feed_edges[id(via)]
        cuts = [abs(network.current(edge)) * 1e3 * args.scale for edge in edges]
        largest, mean, ratio = spread(cuts)
        worst = via.centres()[int(np.argmax(cuts))]
        print(f'cut_solve: feed {via.name} at ({centre(via.bound)[0]:.2f}, {centre(via.bound)[1]:.2f}), '
              f'{len(cuts)} cuts, mA a cut at {args.scale} times')
        print(f'cut_solve:   solve     largest {largest:.4f} at ({worst[0]:.2f}, {worst[1]:.2f}), '
              f'mean {mean:.4f}, ratio {ratio:.2f}, sum {sum(cuts) / args.scale:.4f} mA at 1 times')
        seen = analysis_line(via, args.scale)
        if seen:
            print(f'cut_solve:   analysis  largest row {seen[0]:.4f} a cut, mean {seen[1]:.4f}, '
                  f'ratio {seen[0] / seen[1]:.2f}, {seen[2]} rows, sum {sum(row_milliamps(via)):.4f} mA at 1 times')
        results.append((via, largest, mean, ratio))
    return results


def profile_table(model, cuts, via, args):
    """Print the cut currents and the analysis' rows in bins along the stripe."""
    width = args.bin
    x0 = via.bound[0]
    bins = defaultdict(list)
    for (cx, _), value in zip(model.centres, cuts):
        bins[int((cx - x0) // width)].append(value)
    rows = defaultdict(list)
    for row in via.rows:
        x, _ = row_node(row, 'Metal4')
        rows[min(max(int((x - x0) // width), 0), max(bins))].append(row[6] * 1e3 * args.scale)
    cuts_per_row = len(via.cuts) / max(len(via.rows), 1)
    print(f'cut_solve:   {"from x":>9} {"cuts":>5} {"solve mean":>10} {"solve max":>10} '
          f'{"rows":>5} {"analysis mean":>13} {"analysis max row":>16}')
    for key in sorted(bins):
        values = bins[key]
        seen = rows.get(key, [])
        seen_mean = sum(seen) / len(values)
        seen_max = max(seen) / cuts_per_row if seen else 0.0
        print(f'cut_solve:   {x0 + key * width:9.2f} {len(values):5d} {np.mean(values):10.4f} {max(values):10.4f} '
              f'{len(seen):5d} {seen_mean:13.4f} {seen_max:16.4f}')


# Rail stack case

def solve_stack(args, place):
    x, y = float(args.stack[1]), float(args.stack[2])
    ohms = place.ohms
    stack = [place.via_at(cut, x, y) for cut in ('Via1', 'Via2', 'Via3', 'Via4')]
    seen = {via.cut_layer: sum(row_milliamps(via)) for via in stack}
    original = stack
    if args.cuts:
        stack = [via.resized(args.cuts) for via in stack]
    for via in stack:
        print(f'cut_solve: {via.cut_layer} {via.name}, {len(via.cuts)} cuts from {via.bound[0]:.3f} '
              f'to {via.bound[2]:.3f}, analysis {seen[via.cut_layer]:.4f} mA')
    rail = place.widest_wire('Metal1', x, y)
    strap = place.widest_wire('Metal5', *centre(stack[-1].metal['Metal5']))
    feeds = [via for via in place.vias if via.cut_layer == 'TopVia1'
             and overlaps(via.metal['Metal5'], strap) and via.bound[0] - 1 <= x <= via.bound[2] + 1]
    if not feeds:
        raise SolveError('no TopVia1 array above the stack')
    feed = feeds[0]
    print(f'cut_solve: Metal1 rail {rail}, Metal5 strap {strap}, feed {feed.name} at {centre(feed.bound)}')

    # Rail current on each side, from the analysis' Metal1 segments that end at the stack's Via1 node
    pad = stack[0].metal['Metal1']
    nodes = {row_node(row, 'Metal1') for row in original[0].rows}
    if not nodes:
        raise SolveError(f'the analysis has no Via1 row at the stack')
    sides = {'west': [], 'east': []}
    for row in place.segments:
        if row[0] != 'Metal1' or row[3] != 'Metal1':
            continue
        ends = [(row[1], row[2]), (row[4], row[5])]
        near = [any(math.dist(end, node) <= layout.TOLERANCE for node in nodes) for end in ends]
        if near[0] == near[1]:
            continue
        far = ends[1] if near[0] else ends[0]
        sides['west' if far[0] < x else 'east'].append((far, row[6] * 1e3))
    if not sides['west'] and not sides['east']:
        raise SolveError('no rail segment of the analysis ends at the stack')
    for side, found in sides.items():
        if found:
            print(f'cut_solve: rail from the {side}: {sum(m for _, m in found):.4f} mA '
                  f'(analysis segment to {found[0][0][0]:.2f})')

    network = Network()
    west = min([far[0] for far, _ in sides['west']] + [pad[0]])
    east = max([far[0] for far, _ in sides['east']] + [pad[2]])
    entries = [((west if side == 'west' else east), milliamps) for side, found in sides.items()
               for _, milliamps in found]
    grids = {}
    grids['Metal1'] = Grid(network, 'Metal1', (west, rail[1], east, rail[3]),
                           [west, east] + [cx for cx, _ in stack[0].centres()], [(rail[1] + rail[3]) / 2],
                           ohms['Metal1'])
    for lower, upper in zip(stack, stack[1:]):
        layer = STACK_LAYERS[STACK_LAYERS.index(lower.cut_layer) + 1]
        a, b = lower.metal[layer], upper.metal[layer]
        box = (min(a[0], b[0]), max(a[1], b[1]), max(a[2], b[2]), min(a[3], b[3]))
        xs = [cx for cx, _ in lower.centres() + upper.centres()]
        grids[layer] = Grid(network, layer, box, xs, [(box[1] + box[3]) / 2], ohms[layer])
    window = (min(feed.bound[0], stack[-1].bound[0]) - 1.0, strap[1],
              max(feed.bound[2], stack[-1].bound[2]) + 1.0, strap[3])
    grids['Metal5'] = Grid(network, 'Metal5', window,
                           [cx for cx, _ in stack[-1].centres() + feed.centres()] + [window[0], window[2]],
                           [cy for _, cy in stack[-1].centres() + feed.centres()], ohms['Metal5'])
    plate = network.node(('TopMetal1', 'spine'))
    network.hold(plate)
    for cx, cy in feed.centres():
        network.resistor(grids['Metal5'].nearest(cx, cy), plate, ohms['TopVia1'])
    edges = {}
    for via in stack:
        below = STACK_LAYERS[STACK_LAYERS.index(via.cut_layer) - 1]
        above = STACK_LAYERS[STACK_LAYERS.index(via.cut_layer) + 1]
        edges[via.cut_layer] = [network.resistor(grids[below].nearest(cx, cy), grids[above].nearest(cx, cy),
                                                 ohms[via.cut_layer]) for cx, cy in via.centres()]
    # Rail current comes from beyond the pad, so a segment end inside the pad is moved to its edge
    for end, milliamps in entries:
        network.inject(grids['Metal1'].nearest(end, (rail[1] + rail[3]) / 2), -milliamps * 1e-3)
    network.solve()

    results = []
    print(f'cut_solve: cut currents in mA at {args.scale} times, west to east')
    for via in stack:
        cuts = [abs(network.current(edge)) * 1e3 * args.scale for edge in edges[via.cut_layer]]
        largest, mean, ratio = spread(cuts)
        listed = ' '.join(f'{value:.4f}' for value in cuts) if len(cuts) <= 16 else histogram_line(cuts)
        print(f'cut_solve:   {via.cut_layer:7} {listed}  largest {largest:.4f} mean {mean:.4f} '
              f'ratio {ratio:.3f}, analysis {seen[via.cut_layer] * args.scale / len(via.cuts):.4f} a cut')
        results.append((via, largest, mean, ratio))
    return results


def main():
    parser = argparse.ArgumentParser(description='Current of every cut of a via array or rail stack, '
                                     'from a resistor network at the kit\'s resistances')
    parser.add_argument('--test', nargs='+', help='hand-worked case files to solve and compare')
    parser.add_argument('--array', nargs=3, metavar=('NET', 'X', 'Y'), help='a Via4 array on a macro stripe')
    parser.add_argument('--stack', nargs=3, metavar=('NET', 'X', 'Y'), help='a rail stack from Metal1 to Metal5')
    parser.add_argument('--ir', help='folder of the drop analysis, with NET.current.csv')
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--tech-lef')
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--draw', choices=('uniform', 'periphery', 'point'), default='periphery',
                        help='how the macro draws its current along the array\'s stripe')
    parser.add_argument('--periphery', type=float, default=0.5, help='share of the stripe\'s current in the pin band')
    parser.add_argument('--band-pin', default='VDD!', help='macro pin whose short stripes mark the pin band')
    parser.add_argument('--point', nargs=2, type=float, help='where a point draw is, default the stripe\'s centre')
    parser.add_argument('--current', type=float, help='mA the array draws, default the sum of its analysis rows')
    parser.add_argument('--feeds', choices=('analysis', 'ideal'), default='analysis',
                        help='other TopVia1 arrays give the analysis\' current, or are held at 0 V')
    parser.add_argument('--feed-at', nargs=2, type=float, action='append', metavar=('X', 'Y'),
                        help='a Metal5 or via contact within 3 um of this point feeds the strap instead of drawing')
    parser.add_argument('--cuts', type=int, help='rebuild each via of the stack with this many cuts')
    parser.add_argument('--scale', type=float, default=1.25)
    parser.add_argument('--bin', type=float, default=9.6, help='um of stripe in each line of the profile')
    args = parser.parse_args()

    try:
        if args.test:
            sys.exit(run_tests(args.test))
        if bool(args.array) == bool(args.stack):
            raise SolveError('give exactly one of --test, --array and --stack')
        for name in ('ir', 'def_file', 'tech_lef'):
            if getattr(args, name) is None:
                raise SolveError(f'--{name.replace("_file", "").replace("_", "-")} is needed')
        net, x, y = args.array or args.stack
        x, y = float(x), float(y)

        # Read the layout within a window that holds a whole macro strap or a spine's width
        reach = 260.0 if args.array else 40.0
        place = Layout(args, net, (x - reach, y - 20.0, x + reach, y + 20.0))
        place.ohms = read_ohms(args.ir, net)
        results = solve_array(args, place) if args.array else solve_stack(args, place)
        for layer in sorted({via.cut_layer for via, *_ in results}):
            worst = max((item for item in results if item[0].cut_layer == layer), key=lambda item: item[3])
            print(f'cut_solve: largest cut-to-mean ratio in {layer}: {worst[3]:.2f}, {worst[0].name} at '
                  f'({centre(worst[0].bound)[0]:.2f}, {centre(worst[0].bound)[1]:.2f})')
    except layout.CheckError as error:
        print(f'cut_solve: {error}')
        sys.exit(1)
    except SolveError as error:
        print(f'cut_solve: {error}')
        sys.exit(1)


if __name__ == '__main__':
    main()
