#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ['Node0 Layer', 'Node0 X location', 'Node0 Y location',
          'Node1 Layer', 'Node1 X location', 'Node1 Y location', 'Current']
BUCKET = 10.0
TOLERANCE = 0.01
VIA_REACH = 5.0
NODE_REACH = 1.5
JOINT_REACH = 2.5
JOINT_MATCH = 0.05

# Cut limits are read per um2 of cut, which is how the LEF reference defines DCCURRENTDENSITY on a cut
# layer. The kit's process specification gives the same numbers per via, up to 28 times looser.
CUT_READINGS = ('area', 'cut')


class CheckError(Exception):
    pass


def words(path):
    """Yield the words of a LEF or DEF file with their line numbers, without comments."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#', 1)[0]
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                yield word, number


# Technology and cell LEF

def skip_block(stream, name):
    for word, _ in stream:
        if word == 'END':
            end, _ = next(stream)
            if end == name:
                return

def read_lef(path, layers, vias, macros):
    stream = words(path)
    for word, number in stream:
        upper = word.upper()
        if upper in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
            skip_block(stream, word)
        elif upper in ('VIARULE', 'SITE', 'NONDEFAULTRULE'):
            skip_block(stream, next(stream)[0])
        elif upper == 'LAYER':
            name, _ = next(stream)
            layer = layers.setdefault(name, {'type': None, 'density': None, 'order': len(layers)})
            for word, number in stream:
                if word == 'END':
                    end, _ = next(stream)
                    if end == name:
                        break
                elif word == 'TYPE':
                    layer['type'] = next(stream)[0]
                elif word == 'DCCURRENTDENSITY':
                    kind, _ = next(stream)
                    value, _ = next(stream)
                    if kind != 'AVERAGE':
                        continue
                    try:
                        layer['density'] = float(value)
                    except ValueError:
                        raise CheckError(f'{path}:{number}: DCCURRENTDENSITY table on {name} is not read')
        elif upper == 'VIA':
            name, _ = next(stream)
            boxes = []
            current = None
            for word, number in stream:
                if word == 'END':
                    end, _ = next(stream)
                    if end == name:
                        break
                elif word == 'LAYER':
                    current = next(stream)[0]
                elif word == 'RECT':
                    x0, y0, x1, y1 = (float(next(stream)[0]) for _ in range(4))
                    boxes.append((current, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            vias[name] = boxes
        elif upper == 'MACRO':
            name, _ = next(stream)
            macro = {'size': (0.0, 0.0), 'origin': (0.0, 0.0), 'pins': {}}
            macros[name] = macro
            for word, number in stream:
                if word == 'END':
                    end, _ = next(stream)
                    if end == name:
                        break
                elif word == 'SIZE':
                    width, _ = next(stream)
                    next(stream)
                    height, _ = next(stream)
                    macro['size'] = (float(width), float(height))
                elif word == 'ORIGIN':
                    macro['origin'] = (float(next(stream)[0]), float(next(stream)[0]))
                elif word == 'PIN':
                    pin, _ = next(stream)
                    shapes = macro['pins'].setdefault(pin, [])
                    for word, number in stream:
                        if word == 'END':
                            if next(stream)[0] != pin:
                                raise CheckError(f'{path}:{number}: pin {pin} of {name} ends wrongly')
                            break
                        if word == 'PORT':
                            read_port(stream, path, shapes)
                elif word == 'OBS':
                    for word, number in stream:
                        if word == 'END':
                            break


def read_port(stream, path, shapes):
    layer = None
    for word, number in stream:
        if word == 'END':
            return
        if word == 'LAYER':
            layer = next(stream)[0]
        elif word == 'RECT':
            values = [next(stream)[0] for _ in range(4)]
            if values[0] == 'MASK':
                values = values[2:] + [next(stream)[0] for _ in range(2)]
            x0, y0, x1, y1 = (float(value) for value in values)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif word == 'POLYGON':
            points = []
            for word, number in stream:
                if word == ';':
                    break
                points.append(float(word))
            xs, ys = points[0::2], points[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif word == 'VIA':
            raise CheckError(f'{path}:{number}: a VIA in a pin port is not read')


def place(box, orient, width, height):
    """Move a box from master coordinates into the placed instance's frame, origin at its lower left."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({
            'N': (x, y), 'S': (width - x, height - y), 'W': (height - y, x), 'E': (y, width - x),
            'FN': (width - x, y), 'FS': (x, height - y), 'FW': (y, x), 'FE': (height - y, width - x),
        }[orient])
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def turn(box, orient):
    """Turn a box about the origin, as DEF does for a pin's shapes."""
    x0, y0, x1, y1 = box
    moved = []
    for x, y in ((x0, y0), (x1, y1)):
        moved.append({
            'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x),
        }[orient])
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# Layout DEF

def generated_via(params):
    """Return the boxes of a DEF via made from a via rule."""
    cut_x, cut_y = params['CUTSIZE']
    space_x, space_y = params['CUTSPACING']
    rows, columns = params.get('ROWCOL', (1, 1))
    bottom, cut, top = params['LAYERS']
    enclosure = params['ENCLOSURE']
    origin = params.get('ORIGIN', (0.0, 0.0))
    offset = params.get('OFFSET', (0.0, 0.0, 0.0, 0.0))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    boxes = []
    for row in range(rows):
        for column in range(columns):
            x = -width / 2 + column * (cut_x + space_x)
            y = -height / 2 + row * (cut_y + space_y)
            boxes.append((cut, (x + origin[0], y + origin[1], x + cut_x + origin[0], y + cut_y + origin[1])))
    for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        boxes.append((layer, (-width / 2 - ex + origin[0] + dx, -height / 2 - ey + origin[1] + dy,
                              width / 2 + ex + origin[0] + dx, height / 2 + ey + origin[1] + dy)))
    return boxes


def read_def(path, nets, lef_vias, macros):
    """Return the units, the supply shapes by net and the via placements by net."""
    stream = words(path)
    units = None
    vias = dict(lef_vias)
    components = {}
    shapes = {net: [] for net in nets}
    placed_vias = {net: [] for net in nets}
    pin_names = {net: [] for net in nets}
    sections = set()

    def number(word, where):
        try:
            return float(word) / units
        except (TypeError, ValueError):
            raise CheckError(f'{path}:{where}: expected a number, found {word!r}')

    for word, line in stream:
        if word == 'UNITS':
            next(stream)
            next(stream)
            units = float(next(stream)[0])
        elif word == 'VIAS':
            sections.add('VIAS')
            for word, line in stream:
                if word == 'END':
                    next(stream)
                    break
                if word != '-':
                    continue
                name, _ = next(stream)
                params = {}
                boxes = []
                for word, line in stream:
                    if word == ';':
                        break
                    if word == '+':
                        key, _ = next(stream)
                        if key == 'VIARULE':
                            next(stream)
                        elif key in ('CUTSIZE', 'CUTSPACING', 'ORIGIN'):
                            params[key] = (number(next(stream)[0], line), number(next(stream)[0], line))
                        elif key in ('ENCLOSURE', 'OFFSET'):
                            params[key] = tuple(number(next(stream)[0], line) for _ in range(4))
                        elif key == 'ROWCOL':
                            params[key] = (int(next(stream)[0]), int(next(stream)[0]))
                        elif key == 'LAYERS':
                            params[key] = tuple(next(stream)[0] for _ in range(3))
                        elif key in ('RECT', 'POLYGON'):
                            layer, _ = next(stream)
                            points = []
                            for word, line in stream:
                                if word in ('(', ')'):
                                    continue
                                if word in ('+', ';') or not re.fullmatch(r'-?\d+(\.\d+)?', word):
                                    break
                                points.append(number(word, line))
                            xs, ys = points[0::2], points[1::2]
                            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                            if word == ';':
                                break
                            if word == '+':
                                raise CheckError(f'{path}:{line}: via {name} mixes shapes and options')
                        else:
                            raise CheckError(f'{path}:{line}: via option {key} is not read')
                vias[name] = generated_via(params) if 'CUTSIZE' in params else boxes
        elif word == 'COMPONENTS':
            sections.add('COMPONENTS')
            for word, line in stream:
                if word == 'END':
                    next(stream)
                    break
                if word != '-':
                    continue
                name, _ = next(stream)
                master, _ = next(stream)
                for word, line in stream:
                    if word == ';':
                        break
                    if word in ('PLACED', 'FIXED', 'COVER'):
                        next(stream)
                        x = number(next(stream)[0], line)
                        y = number(next(stream)[0], line)
                        next(stream)
                        orient, _ = next(stream)
                        components[name] = (master, x, y, orient)
        elif word == 'PINS':
            sections.add('PINS')
            for word, line in stream:
                if word == 'END':
                    next(stream)
                    break
                if word != '-':
                    continue
                next(stream)
                net = None
                boxes = []
                for word, line in stream:
                    if word == ';':
                        break
                    if word == 'NET':
                        net, _ = next(stream)
                    elif net not in shapes:
                        continue
                    elif word == 'LAYER':
                        layer, _ = next(stream)
                        values = []
                        for word, line in stream:
                            if word in ('(', ')'):
                                if len(values) == 4:
                                    break
                                continue
                            if re.fullmatch(r'-?\d+', word):
                                values.append(number(word, line))
                            else:
                                raise CheckError(f'{path}:{line}: pin shape option {word} is not read')
                        boxes.append((layer, tuple(values)))
                    elif word in ('PLACED', 'FIXED', 'COVER'):
                        next(stream)
                        x = number(next(stream)[0], line)
                        y = number(next(stream)[0], line)
                        next(stream)
                        orient, _ = next(stream)
                        if net in shapes:
                            for layer, (x0, y0, x1, y1) in boxes:
                                bx0, by0, bx1, by1 = turn((x0, y0, x1, y1), orient)
                                shapes[net].append((layer, (bx0 + x, by0 + y, bx1 + x, by1 + y), f'pin {net}'))
                        boxes = []
        elif word == 'NETS':
            skip_block(stream, 'NETS')
        elif word == 'SPECIALNETS':
            sections.add('SPECIALNETS')
            for word, line in stream:
                if word == 'END':
                    next(stream)
                    break
                if word != '-':
                    continue
                net, _ = next(stream)
                read_special_net(stream, path, net, nets, vias, shapes, placed_vias, pin_names, number)

    if units is None:
        raise CheckError(f'{path} has no UNITS')
    for section in ('COMPONENTS', 'SPECIALNETS'):
        if section not in sections:
            raise CheckError(f'{path} has no {section} section')
    for net in nets:
        if not pin_names[net] and not shapes[net]:
            raise CheckError(f'{path} has no special net {net}')

    # Add the supply pins of the placed cells and macros
    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            raise CheckError(f'{path}: {name} is a {master}, which no LEF defines')
        lef = macros[master]
        for net in nets:
            for instance, pin in pin_names[net]:
                if instance not in ('*', name) or pin not in lef['pins']:
                    continue
                for layer, box in lef['pins'][pin]:
                    ox, oy = lef['origin']
                    shifted = (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)
                    bx0, by0, bx1, by1 = place(shifted, orient, *lef['size'])
                    shapes[net].append((layer, (bx0 + x, by0 + y, bx1 + x, by1 + y), f'{name}/{pin}'))
    return shapes, placed_vias


def read_special_net(stream, path, net, nets, vias, shapes, placed_vias, pin_names, number):
    keep = net in nets
    layer = None
    width = 0.0
    last = None
    for word, line in stream:
        if word == ';':
            return
        if word == '(':
            inside = []
            for word, line in stream:
                if word == ')':
                    break
                inside.append(word)
            if layer is None:
                if keep and len(inside) >= 2 and inside[0] != 'PIN':
                    pin_names[net].append((inside[0], inside[1]))
                continue
            if len(inside) < 2:
                raise CheckError(f'{path}:{line}: point without x and y in special net {net}')
            x = last[0] if inside[0] == '*' else number(inside[0], line)
            y = last[1] if inside[1] == '*' else number(inside[1], line)
            if last is not None and keep:
                extension = width / 2
                box = (min(last[0], x) - extension, min(last[1], y) - extension,
                       max(last[0], x) + extension, max(last[1], y) + extension)
                shapes[net].append((layer, box, 'wire'))
            last = (x, y)
        elif word == '+':
            key, _ = next(stream)
            if key in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
                if key == 'SHIELD':
                    next(stream)
                layer, _ = next(stream)
                width = number(next(stream)[0], line)
                last = None
            elif key == 'SHAPE' or key == 'STYLE' or key == 'MASK' or key == 'USE' or key == 'SOURCE' \
                    or key == 'WEIGHT' or key == 'VOLTAGE':
                next(stream)
            elif key == 'RECT':
                rect_layer, _ = next(stream)
                values = [next(stream)[0] for _ in range(8)]
                if values[0::4] != ['(', '('] or values[3::4] != [')', ')']:
                    raise CheckError(f'{path}:{line}: cannot read a RECT in special net {net}')
                values = [number(value, line) for value in values[1:3] + values[5:7]]
                if keep:
                    x0, y0, x1, y1 = values
                    shapes[net].append((rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), 'rect'))
            elif key in ('POLYGON', 'VIA'):
                raise CheckError(f'{path}:{line}: special wiring + {key} is not read')
            else:
                raise CheckError(f'{path}:{line}: special net option + {key} is not read')
        elif word == 'NEW':
            layer, _ = next(stream)
            width = number(next(stream)[0], line)
            last = None
        elif word in vias:
            if last is None:
                raise CheckError(f'{path}:{line}: via {word} without a point')
            if keep:
                placed = [(via_layer, (box[0] + last[0], box[1] + last[1], box[2] + last[0], box[3] + last[1]))
                          for via_layer, box in vias[word]]
                placed_vias[net].append((word, placed))
                for via_layer, box in placed:
                    shapes[net].append((via_layer, box, f'via {word}'))
        elif word == 'DO':
            raise CheckError(f'{path}:{line}: via arrays with DO are not read')
        else:
            raise CheckError(f'{path}:{line}: cannot read {word!r} in special net {net}')


# Geometry

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, box, item):
        number = len(self.items)
        self.items.append((box, item))
        x0, y0, x1, y1 = (math.floor((value + offset) / BUCKET)
                          for value, offset in zip(box, (-TOLERANCE, -TOLERANCE, TOLERANCE, TOLERANCE)))
        for bx in range(x0, x1 + 1):
            for by in range(y0, y1 + 1):
                self.buckets[(bx, by)].append(number)

    def at(self, x, y, reach=TOLERANCE):
        found = []
        numbers = set()
        for bx in range(math.floor((x - reach) / BUCKET), math.floor((x + reach) / BUCKET) + 1):
            for by in range(math.floor((y - reach) / BUCKET), math.floor((y + reach) / BUCKET) + 1):
                numbers.update(self.buckets.get((bx, by), []))
        for number in sorted(numbers):
            box, item = self.items[number]
            if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                found.append((box, item))
        return found


def sides_at(box, x, y):
    """Return the long sides of a shape that a node lies on."""
    sides = set()
    if box[2] - box[0] <= box[3] - box[1]:
        sides.update(('x', edge) for edge in (box[0], box[2]) if abs(x - edge) <= TOLERANCE)
    if box[3] - box[1] <= box[2] - box[0]:
        sides.update(('y', edge) for edge in (box[1], box[3]) if abs(y - edge) <= TOLERANCE)
    return sides


def leaves(box, x, y, far_x, far_y, found):
    """Tell whether a segment leaves a shape across a long side at (x, y), into another shape."""
    sides = sides_at(box, x, y)
    if not sides or sides & sides_at(box, far_x, far_y):
        return False
    return any(other[0] + TOLERANCE < x < other[2] - TOLERANCE and other[1] + TOLERANCE < y < other[3] - TOLERANCE
               for other, _ in found)


def wire_width(index, x0, y0, x1, y1):
    """Return the drawn width of the widest wire that holds both ends of a segment, or None."""
    first = index.at(x0, y0)
    second = index.at(x1, y1)
    both = [box for box, _ in first if box[0] - TOLERANCE <= x1 <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= y1 <= box[3] + TOLERANCE]

    # Leave out a wire that the segment leaves across a long side into another shape. The drop analysis puts
    # a rail's nodes on the edges of the fingers that cross it, and a row from such a node into a finger is a joint.
    held = [box for box in both
            if not leaves(box, x0, y0, x1, y1, first) and not leaves(box, x1, y1, x0, y0, second)]
    if held:
        return max(min(box[2] - box[0], box[3] - box[1]) for box in held)
    return None


def end_width(index, x, y):
    """Return the width of the widest shape at a node, or None."""
    boxes = index.at(x, y)
    if boxes:
        return max(min(box[2] - box[0], box[3] - box[1]) for box, _ in boxes)
    return None


# Where no single wire holds both ends, the segment is a joint between two shapes. A row of the same layer and
# net that shares an end node with the joint, that one wire holds wholly and that carries at least half of the
# joint's current takes that current on along its wire. The joint is read at the narrowest wire that takes its
# current on at either end. The analysis' table leaves out some of the rows between overlapping shapes, so that
# a joint's current can end at a node where no row takes it on. The current then goes on in a row within
# JOINT_REACH of that end that one wire holds and that carries the joint's current to JOINT_MATCH, and the joint
# is read at the narrowest such wire. Failing that, a row within JOINT_REACH that lies wholly on the wider shape
# at the joint's ends (the rail that a finger crosses) and carries at least half of the joint's current takes it
# on, as a row that shares the node would. Vias and crossing fingers between the two change the rail's current
# by more than JOINT_MATCH. Where none is found, the joint is read at its narrower end.
def segment_width(index, row, rows_at, whole, rows_near=None, onward_reading=True):
    """Return the drawn width that carries a segment's current, or None."""
    layer, x0, y0, _, x1, y1, amperes = row
    width = whole(row)
    if width is not None:
        return width
    if not onward_reading:
        return narrower_end(index, x0, y0, x1, y1)

    # Follow the current on from each end of the joint
    onward = []
    for node in ((layer, x0, y0), (layer, x1, y1)):
        for other in rows_at.get(node, ()):
            if other is row or abs(other[6]) < abs(amperes) / 2:
                continue
            other_width = whole(other)
            if other_width is not None:
                onward.append(other_width)
    if onward:
        return min(onward)

    # Find where the table takes it on
    if rows_near is not None and amperes != 0:
        for x, y in ((x0, y0), (x1, y1)):
            for other in rows_near(layer, x, y):
                if other is row or abs(abs(other[6]) - abs(amperes)) > JOINT_MATCH * abs(amperes):
                    continue
                other_width = whole(other)
                if other_width is not None:
                    onward.append(other_width)
        if onward:
            return min(onward)

        # Find a row of the rail at the wider end that takes on most of the current
        wider = wider_shape(index, x0, y0, x1, y1)
        if wider is not None:
            for x, y in ((x0, y0), (x1, y1)):
                for other in rows_near(layer, x, y):
                    if other is row or abs(other[6]) < abs(amperes) / 2 \
                            or not all(inside(wider, px, py) for px, py in (other[1:3], other[4:6])):
                        continue
                    other_width = whole(other)
                    if other_width is not None:
                        onward.append(other_width)
            if onward:
                return min(onward)

    return narrower_end(index, x0, y0, x1, y1)


def wider_shape(index, x0, y0, x1, y1):
    """Return the widest shape at either end of a joint, the longest of those, or None."""
    boxes = [box for box, _ in index.at(x0, y0) + index.at(x1, y1)]
    if not boxes:
        return None
    return max(boxes, key=lambda box: (round(min(box[2] - box[0], box[3] - box[1]), 3),
                                       max(box[2] - box[0], box[3] - box[1])))


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def narrower_end(index, x0, y0, x1, y1):
    first = end_width(index, x0, y0)
    second = end_width(index, x1, y1)
    if first is not None and second is not None:
        return min(first, second)
    return None


def landing_gap(index, metal, x, y):
    """Return how far a node lies from a via's metal along a shape that both touch, or None."""
    best = None
    for box, _ in index.at(x, y):
        if box[0] > metal[2] + TOLERANCE or box[2] < metal[0] - TOLERANCE \
                or box[1] > metal[3] + TOLERANCE or box[3] < metal[1] - TOLERANCE:
            continue
        dx = max(metal[0] - x, 0.0, x - metal[2])
        dy = max(metal[1] - y, 0.0, y - metal[3])
        along, across = (dx, dy) if box[2] - box[0] >= box[3] - box[1] else (dy, dx)
        if across > min(box[2] - box[0], box[3] - box[1]) / 2 + TOLERANCE or along > VIA_REACH:
            continue
        if best is None or along < best:
            best = along
    if best is None:
        best = bridged_gap(index, metal, x, y)
    return best


def bridged_gap(index, metal, x, y):
    """Return how far a node lies from a via's metal over two shapes that join, or None."""
    touching = []
    for bx in range(math.floor((metal[0] - TOLERANCE) / BUCKET), math.floor((metal[2] + TOLERANCE) / BUCKET) + 1):
        for by in range(math.floor((metal[1] - TOLERANCE) / BUCKET), math.floor((metal[3] + TOLERANCE) / BUCKET) + 1):
            for number in index.buckets.get((bx, by), []):
                box = index.items[number][0]
                if box[0] <= metal[2] + TOLERANCE and box[2] >= metal[0] - TOLERANCE \
                        and box[1] <= metal[3] + TOLERANCE and box[3] >= metal[1] - TOLERANCE:
                    touching.append(box)
    for box, _ in index.at(x, y):
        for joint in touching:
            if box[0] <= joint[2] + TOLERANCE and box[2] >= joint[0] - TOLERANCE \
                    and box[1] <= joint[3] + TOLERANCE and box[3] >= joint[1] - TOLERANCE:
                distance = max(metal[0] - x, 0.0, x - metal[2]) + max(metal[1] - y, 0.0, y - metal[3])
                if distance <= VIA_REACH:
                    return distance
    return None


def match_via(index, wires, row):
    """Return the via that carries a row of the analysis, or None."""
    layer0, x0, y0, layer1, x1, y1, _ = row
    found = []
    # The analysis may put a via's node at the corner of a strap that merges with the via's pad, just
    # outside the cuts, so look a little farther when no cut array holds the node
    for reach in (TOLERANCE, NODE_REACH):
        for x, y, far_layer, far_x, far_y in ((x0, y0, layer1, x1, y1), (x1, y1, layer0, x0, y0)):
            for _, via in index.at(x, y, reach):
                metal = via['metal'].get(far_layer)
                gap = None if metal is None else landing_gap(wires[far_layer], metal, far_x, far_y)
                if gap is not None:
                    found.append((gap, id(via), via))
        if found:
            break
    return min(found)[2] if found else None


# Currents

def read_currents(path):
    try:
        handle = open(path, newline='')
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f'{path}: the header is not {",".join(HEADER)}')
        for row in reader:
            if len(row) != len(HEADER):
                raise CheckError(f'{path}:{reader.line_num}: unparsed line {",".join(row)[:120]}')
            try:
                rows.append((row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]),
                             float(row[5]), float(row[6])))
            except ValueError:
                raise CheckError(f'{path}:{reader.line_num}: unparsed line {",".join(row)[:120]}')
    if not rows:
        raise CheckError(f'{path} holds no segment')
    return rows


def read_spread(specs):
    """Return the cut-to-mean ratios by key: None for every via, a cut layer's name, or 'row'."""
    spread = {}
    for spec in specs:
        key, _, value = spec.rpartition('=')
        try:
            ratio = float(value)
        except ValueError:
            raise CheckError(f'--cut-spread {spec}: {value!r} is not a ratio')
        if ratio < 1.0:
            raise CheckError(f'--cut-spread {spec}: the largest cut never carries less than the mean, '
                             f'so the ratio is 1 or more')
        spread[key or None] = ratio
    return spread


def spread_of(via, cut, net, spread):
    """Return the cut-to-mean ratio for a via, or None where its rows are to be judged one by one."""
    for key, ratio in spread.items():
        if key is not None and ':' in key:
            key_net, pattern = key.split(':', 1)
            if key_net == net and fnmatch.fnmatchcase(via['name'], pattern):
                return ratio
    single_row = len({box[1] for box in via['cuts']}) == 1
    if single_row and 'row' in spread:
        return spread['row']
    return spread.get(cut, spread.get(None))


def judge_spread(via, cut, average, ratio_of_kind, args, density, results, worst, net):
    """Judge a via by its mean cut current times the largest cut-to-mean ratio of its kind."""
    per_cut = average * ratio_of_kind
    cut_box = via['cuts'][0]
    area = (cut_box[2] - cut_box[0]) * (cut_box[3] - cut_box[1])
    limit = args.share * density * (area if args.cut_reading == 'area' else 1.0)
    ratio = per_cut / limit
    x = sum(box[0] + box[2] for box in via['cuts']) / 2 / len(via['cuts'])
    y = sum(box[1] + box[3] for box in via['cuts']) / 2 / len(via['cuts'])
    where = f'{cut} {via["name"]} at ({x:.2f}, {y:.2f}), {per_cut:.4f} mA a cut ' \
            f'({average:.4f} over all {len(via["cuts"])} times {ratio_of_kind:g}), limit {limit:.4f} mA'
    entry = results[cut]
    entry['count'] += 1
    if ratio > entry['ratio']:
        entry.update(ratio=ratio, where=where)
    worst.append((ratio, net, where))


def main():
    parser = argparse.ArgumentParser(description='Current density of the supply grid against the LEF limits')
    parser.add_argument('--ir', required=True, help='folder of the drop analysis, with NET.current.csv')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEF files')
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    parser.add_argument('--scale', type=float, default=1.25)
    parser.add_argument('--share', type=float, default=0.70)
    parser.add_argument('--cut-reading', choices=CUT_READINGS, default='area')
    parser.add_argument('--cut-spread', nargs='+', metavar='RATIO',
                        help='judge each via by its mean cut current times RATIO instead of by its rows; '
                             'LAYER=RATIO sets one cut layer, row=RATIO the vias of a single row of cuts and '
                             'NET:PATTERN=RATIO the vias of a net whose name matches the pattern, the others '
                             'being read row by row where no plain RATIO is given')
    parser.add_argument('--joint-reading', choices=('onward', 'narrower'), default='onward',
                        help="read a joint at the wire that takes its current on, or at its narrower end as "
                             "release 1.1 did")
    parser.add_argument('--report', default='build/checks/current/worst.rpt')
    parser.add_argument('--segments', help='also write every metal segment with its width and ratio to this table')
    args = parser.parse_args()

    try:
        spread = read_spread(args.cut_spread) if args.cut_spread else None

        # Read the limits and the layout
        layers, lef_vias, macros = {}, {}, {}
        print(f'current: reading {args.tech_lef}')
        read_lef(args.tech_lef, layers, lef_vias, macros)
        for path in args.lef:
            print(f'current: reading {path}')
            read_lef(path, layers, lef_vias, macros)
        limited = {name: layer for name, layer in layers.items() if layer['density'] is not None}
        if not limited:
            raise CheckError(f'{args.tech_lef} has no DCCURRENTDENSITY')
        for name, layer in sorted(limited.items(), key=lambda item: item[1]['order']):
            unit = 'mA/um of width' if layer['type'] == 'ROUTING' else \
                'mA/um2 of cut' if args.cut_reading == 'area' else 'mA a cut'
            print(f'current: limit {name:10} {layer["density"]:6.2f} {unit}, '
                  f'{args.share:.0%} of it at {args.scale} times the current')
        if spread is not None:
            named = ', '.join(f'{key} {value:g}' for key, value in spread.items() if key is not None)
            default = spread.get(None)
            print(f'current: ' + (f'each via read as its mean cut current times {default:g}' if default is not None
                                  else 'each via read row by row') + (f', except {named}' if named else ''))
        print(f'current: reading {args.def_file}')
        shapes, placed_vias = read_def(args.def_file, args.nets, lef_vias, macros)

        # Sort the layers into routing layers and the cut between each pair
        ordered = sorted(layers, key=lambda name: layers[name]['order'])
        cut_between = {}
        for position, name in enumerate(ordered):
            if layers[name]['type'] != 'CUT':
                continue
            below = next((n for n in reversed(ordered[:position]) if layers[n]['type'] == 'ROUTING'), None)
            above = next((n for n in ordered[position + 1:] if layers[n]['type'] == 'ROUTING'), None)
            cut_between[(below, above)] = name
            cut_between[(above, below)] = name

        worst = []
        segments = []
        failures = 0
        summary = []
        for net in args.nets:
            path = Path(args.ir) / f'{net}.current.csv'
            print(f'current: reading {path}')
            rows = read_currents(path)

            # Index the net's wires and vias
            wires = defaultdict(Index)
            for layer, box, source in shapes[net]:
                if layers.get(layer, {}).get('type') == 'ROUTING':
                    wires[layer].add(box, source)
            via_index = defaultdict(Index)
            for name, boxes in placed_vias[net]:
                cuts = [box for layer, box in boxes if layers.get(layer, {}).get('type') == 'CUT']
                if not cuts:
                    continue
                cut_layer = next(layer for layer, box in boxes if layers.get(layer, {}).get('type') == 'CUT')
                metal = {layer: box for layer, box in boxes if layers.get(layer, {}).get('type') == 'ROUTING'}
                bound = (min(b[0] for b in cuts), min(b[1] for b in cuts), max(b[2] for b in cuts),
                         max(b[3] for b in cuts))
                via_index[cut_layer].add(bound, {'name': name, 'cuts': cuts, 'metal': metal, 'rows': []})
            print(f'current: {net}: {len(rows)} segments and vias, {len(shapes[net])} shapes, '
                  f'{len(placed_vias[net])} vias in the layout')

            # Index the segments by their end nodes
            rows_at = defaultdict(list)
            for row in rows:
                if row[0] == row[3]:
                    rows_at[row[0:3]].append(row)
                    rows_at[row[3:6]].append(row)
            held = {}

            # Index the segments by place, for joints whose current the table takes on elsewhere
            near_buckets = defaultdict(list)
            for row in rows:
                if row[0] == row[3]:
                    for x, y in (row[1:3], row[4:6]):
                        near_buckets[(row[0], math.floor(x / JOINT_REACH), math.floor(y / JOINT_REACH))].append(row)

            def rows_near(layer, x, y):
                found = {}
                for bx in range(math.floor(x / JOINT_REACH) - 1, math.floor(x / JOINT_REACH) + 2):
                    for by in range(math.floor(y / JOINT_REACH) - 1, math.floor(y / JOINT_REACH) + 2):
                        for other in near_buckets.get((layer, bx, by), ()):
                            if min(math.hypot(other[1] - x, other[2] - y),
                                   math.hypot(other[4] - x, other[5] - y)) <= JOINT_REACH:
                                found[id(other)] = other
                return found.values()

            def whole(row):
                if id(row) not in held:
                    held[id(row)] = wire_width(wires[row[0]], *row[1:3], *row[4:6])
                return held[id(row)]

            # Judge each wire segment, and give each via its rows
            results = defaultdict(lambda: {'ratio': 0.0, 'count': 0, 'where': ''})
            unmatched = []
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                milliamps = abs(amperes) * 1000.0 * args.scale
                if layer0 == layer1:
                    layer = layers.get(layer0)
                    if layer is None or layer['type'] != 'ROUTING':
                        raise CheckError(f'{path}: {layer0} is not a routing layer of the LEF')
                    width = segment_width(wires[layer0], row, rows_at, whole, rows_near,
                                          args.joint_reading == 'onward')
                    if width is None:
                        if milliamps > 0:
                            unmatched.append(f'{layer0} ({x0}, {y0}) to ({x1}, {y1})')
                        continue
                    if layer['density'] is None:
                        continue
                    ratio = milliamps / width / (args.share * layer['density'])
                    where = f'{layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), ' \
                            f'{milliamps:.3f} mA on {width:.2f} um'
                    entry = results[layer0]
                    entry['count'] += 1
                    if ratio > entry['ratio']:
                        entry.update(ratio=ratio, where=where)
                    worst.append((ratio, net, where))
                    segments.append(f'{net}\t{layer0}\t{x0}\t{y0}\t{x1}\t{y1}\t{milliamps:.5f}\t{width:.3f}\t{ratio:.4f}')
                else:
                    cut = cut_between.get((layer0, layer1))
                    if cut is None:
                        raise CheckError(f'{path}: no cut layer between {layer0} and {layer1}')
                    # A via's row has one node inside its cut array. The analysis ties the other end to
                    # a node of the shape that the via lands on, which on a wide strap lies on the centre
                    # line. So that node must lie on a shape of its layer that touches the via's metal,
                    # no farther across it than the centre line and within VIA_REACH along it.
                    via = match_via(via_index[cut], wires, row)
                    if via is None:
                        if milliamps > 0:
                            unmatched.append(f'{cut} ({x0}, {y0}) to ({x1}, {y1})')
                        continue
                    via['rows'].append((milliamps, x1, y1))

            # Share each via's rows over its cuts
            for cut, index in via_index.items():
                density = layers[cut]['density']
                if density is None:
                    continue
                for box, via in index.items:
                    if not via['rows']:
                        continue
                    # Share each row's current over an equal part of the cuts, since the analysis joins a
                    # large via at several nodes and gives no cut count
                    cuts_per_row = len(via['cuts']) / len(via['rows'])
                    average = sum(row[0] for row in via['rows']) / len(via['cuts'])
                    ratio_of_kind = spread_of(via, cut, net, spread) if spread is not None else None
                    if ratio_of_kind is not None:
                        judge_spread(via, cut, average, ratio_of_kind, args, density, results, worst, net)
                        continue
                    for milliamps, x, y in via['rows']:
                        per_cut = milliamps / cuts_per_row
                        cut_box = via['cuts'][0]
                        area = (cut_box[2] - cut_box[0]) * (cut_box[3] - cut_box[1])
                        limit = args.share * density * (area if args.cut_reading == 'area' else 1.0)
                        ratio = per_cut / limit
                        where = f'{cut} {via["name"]} at ({x:.2f}, {y:.2f}), {per_cut:.4f} mA a cut ' \
                                f'({average:.4f} over all {len(via["cuts"])}), limit {limit:.4f} mA'
                        entry = results[cut]
                        entry['count'] += 1
                        if ratio > entry['ratio']:
                            entry.update(ratio=ratio, where=where)
                        worst.append((ratio, net, where))

            if unmatched:
                raise CheckError(f'{net}: {len(unmatched)} segments or vias with current match no shape of '
                                 f'the layout, such as {unmatched[0]}')
            for layer in sorted(results, key=lambda name: layers[name]['order']):
                entry = results[layer]
                ok = entry['ratio'] <= 1.0
                failures += 0 if ok else 1
                summary.append((net, layer, entry))
            if not results:
                raise CheckError(f'{net}: no segment on a layer with a limit')

        # Report the worst ratio by rail and layer
        print(f'current: {"rail":4} {"layer":10} {"items":>7} {"worst":>7}  where')
        for net, layer, entry in summary:
            mark = 'ok  ' if entry['ratio'] <= 1.0 else 'FAIL'
            print(f'current: {net:4} {layer:10} {entry["count"]:7d} {entry["ratio"]:7.3f}  {mark} {entry["where"]}')
        report = Path(args.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        with open(report, 'w') as handle:
            for ratio, net, where in sorted(worst, reverse=True)[:200]:
                handle.write(f'{ratio:8.3f} {net} {where}\n')
        print(f'current: the 200 worst items in {report}')
        if args.segments:
            Path(args.segments).write_text('net\tlayer\tx0\ty0\tx1\ty1\tmA\twidth\tratio\n' + '\n'.join(segments) + '\n')
            print(f'current: {len(segments)} metal segments in {args.segments}')
    except StopIteration:
        print('current: a LEF or DEF file ends inside a statement')
        print('current: FAIL')
        sys.exit(1)
    except CheckError as error:
        print(f'current: {error}')
        print('current: FAIL')
        sys.exit(1)

    if failures:
        print(f'current: FAIL, {failures} rail and layer pairs over {args.share:.0%} of the limit '
              f'at {args.scale} times the current')
        sys.exit(1)
    print(f'current: PASS, every segment and via within {args.share:.0%} of the LEF limit '
          f'at {args.scale} times the current')


if __name__ == '__main__':
    main()
