#!/usr/bin/env python3
# Supply shapes laid twice: every special wire or via of a supply net that repeats another exactly

import argparse
import re
import sys
from collections import Counter


class CheckError(Exception):
    pass


def elements(path):
    """Yield (net, element text, line number) for each routed element of the special nets."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    with handle:
        inside = False
        net = None
        current = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith('SPECIALNETS'):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith('END SPECIALNETS'):
                if current:
                    yield net, current[0], current[1]
                return
            match = re.match(r'- (\S+)', text)
            if match:
                if current:
                    yield net, current[0], current[1]
                    current = None
                net = match.group(1)
                rest = text[match.end():]
                routed = rest.find('+ ROUTED')
                if routed >= 0:
                    current = (rest[routed + len('+ ROUTED'):].strip(), number)
                continue
            match = re.match(r'(\+ ROUTED|NEW)\s+(.*)', text)
            if match:
                if current:
                    yield net, current[0], current[1]
                current = (match.group(2), number)
            elif current is not None:
                current = (current[0] + ' ' + text, current[1])
        raise CheckError(f'{path}: no END SPECIALNETS')


WIRE = re.compile(r'^(\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*;?$')
VIA = re.compile(r'^(\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\S+)\s*;?$')
RECT = re.compile(r'^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?$')


def key_of(net, text, path, number):
    """Return the element's kind and a key that two copies of it share."""
    text = text.rstrip(';').strip()
    match = WIRE.match(text)
    if match:
        layer, width, _, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == '*' else x1
        y1 = y0 if y1 == '*' else y1
        ends = sorted([(int(x0), int(y0)), (int(x1), int(y1))])
        return layer, (net, 'wire', layer, int(width), *ends[0], *ends[1])
    match = VIA.match(text)
    if match:
        _, _, _, x, y, via = match.groups()
        return via, (net, 'via', via, int(x), int(y))
    match = RECT.match(text)
    if match:
        layer, x, y, *box = match.groups()
        return layer, (net, 'rect', layer, int(x), int(y), *map(int, box))
    raise CheckError(f'{path}:{number}: cannot read the special wiring {text!r}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='layout in DEF')
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'], help='supply nets to read')
    args = parser.parse_args()
    try:
        seen = Counter()
        kinds = {}
        counted = Counter()
        for net, text, number in elements(args.def_file):
            if net not in args.nets:
                continue
            kind, key = key_of(net, text, args.def_file, number)
            seen[key] += 1
            kinds[key] = kind
            counted[net] += 1
        missing = [net for net in args.nets if not counted[net]]
        if missing:
            raise CheckError(f'{args.def_file}: no special wiring for {", ".join(missing)}')
        copies = Counter()
        for key, count in seen.items():
            if count > 1:
                copies[(key[0], kinds[key])] += count - 1
        for net in args.nets:
            print(f'copies: {net}: {counted[net]} wires and vias read')
        for (net, kind), count in sorted(copies.items()):
            print(f'copies: {net} {kind}: {count} laid twice')
        total = sum(copies.values())
        if total:
            print(f'copies: FAIL, {total} supply wires and vias repeat another exactly')
            return 1
        print('copies: PASS, no supply wire or via repeats another')
        return 0
    except CheckError as error:
        print(f'copies: FAIL, {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
