#!/usr/bin/env python3
# Functional patch between two syntheses

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import liberty_cells  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

PATTERNS = 4096
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def fail(message):
    print(f'eco_patch: FAIL {message}')
    sys.exit(1)


def function_to_python(text):
    """Turn a Liberty function into a Python expression over whole-pattern integers."""
    expression = text.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    if not re.fullmatch(r'[A-Za-z0-9_ ()~&|^]+', expression):
        raise ValueError(f'cannot read the function {text!r}')
    return expression


class Library:
    def __init__(self, path):
        self.cells = liberty_cells(path)
        self.functions = {}
        for name, cell in self.cells.items():
            outputs = {}
            for pin, attributes in cell['pins'].items():
                if attributes.get('direction') == 'output' and 'function' in attributes:
                    outputs[pin] = function_to_python(attributes['function'])
            self.functions[name] = outputs

    def direction(self, cell, pin):
        if cell not in self.cells:
            return None
        return self.cells[cell]['pins'].get(pin, {}).get('direction')

    def is_sequential(self, cell):
        if cell not in self.cells:
            return True
        pins = self.cells[cell]['pins']
        if any(attributes.get('clock') == 'true' for attributes in pins.values()):
            return True
        return any(re.fullmatch(r'I?QN?', function.strip()) for function in
                   (attributes.get('function', '') for attributes in pins.values()))

    def is_combinational(self, cell):
        return cell in self.cells and not self.is_sequential(cell) and bool(self.functions[cell])


class Design:
    """A flat netlist with each net's driver and loads."""

    def __init__(self, path, library):
        try:
            modules = read_netlist(path)
        except NetlistError as error:
            fail(str(error))
        if len(modules) != 1:
            fail(f'{path} holds {len(modules)} modules, not one flat top')
        self.module = next(iter(modules.values()))
        self.library = library
        self.driver = {}
        self.loads = {}
        # Split bus pins of macros into bits, most significant first as written
        for name, (cell, pins) in list(self.module.instances.items()):
            if any(len(nets) != 1 for nets in pins.values()):
                if cell in library.cells:
                    fail(f'{path}: {name}/{cell} has a bus pin')
                bits = {}
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        bits[f'{pin}[{len(nets) - 1 - index}]' if len(nets) > 1 else pin] = [net]
                self.module.instances[name] = (cell, bits)
        for name, (cell, pins) in self.module.instances.items():
            for pin, nets in pins.items():
                net = nets[0]
                direction = library.direction(cell, pin)
                if direction is None:
                    direction = 'output' if cell not in library.cells and pin.startswith(('A_DOUT', 'B_DOUT')) \
                        else 'input'
                if direction == 'output':
                    if net in self.driver:
                        fail(f'{path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = set()
        self.outputs = set()
        for port in self.module.ports:
            direction = self.module.directions.get(port)
            for bit in self.module.bits(port):
                if direction == 'input':
                    self.inputs.add(bit)
                    self.driver[bit] = ('port', bit)
                elif direction == 'output':
                    self.outputs.add(bit)

    def cell(self, name):
        return self.module.instances[name][0]

    def leaf(self, net):
        """Name what drives a net where the combinational logic starts: a register, macro, port or constant."""
        if net in CONSTANTS:
            return ('const', CONSTANTS[net])
        if net not in self.driver:
            fail(f'net {net} has no driver')
        name, pin = self.driver[net]
        if name == 'port':
            return ('port', pin)
        cell = self.cell(name)
        if self.library.is_combinational(cell):
            inputs = [p for p in self.module.instances[name][1] if self.library.direction(cell, p) == 'input']
            if not inputs:
                return ('const', self.constant(cell, pin))
            return None
        return ('cell', name, pin)

    def constant(self, cell, pin):
        expression = self.library.functions[cell][pin].strip()
        if expression not in ('0', '1'):
            fail(f'{cell}/{pin} has no inputs and the function {expression}')
        return int(expression)

    def endpoints(self):
        """Every pin where combinational logic ends: sequential and macro inputs, and output ports."""
        points = {}
        for name, (cell, pins) in self.module.instances.items():
            if self.library.is_combinational(cell):
                continue
            for pin, nets in pins.items():
                if self.library.direction(cell, pin) == 'output':
                    continue
                if cell not in self.library.cells and pin.startswith(('A_DOUT', 'B_DOUT')):
                    continue
                points[('pin', name, pin)] = nets[0]
        for bit in self.outputs:
            points[('port', bit)] = bit
        return points


class Simulator:
    """Random values on every leaf, the same leaf names giving the same values in both designs."""

    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def leaf_value(self, leaf):
        if leaf[0] == 'const':
            return (1 << PATTERNS) - 1 if leaf[1] else 0
        if leaf not in self.values:
            generator = random.Random(f'{self.seed}:{leaf}')
            self.values[leaf] = generator.getrandbits(PATTERNS)
        return self.values[leaf]

    def evaluate(self, design, net, cache):
        """Return the net's value, walking the combinational gates depth first without recursion."""
        mask = (1 << PATTERNS) - 1
        open_nets = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cache:
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                cache[current] = self.leaf_value(leaf)
                continue
            name, pin = design.driver[current]
            cell, pins = design.module.instances[name]
            inputs = {p: nets[0] for p, nets in pins.items() if design.library.direction(cell, p) == 'input'}
            if expanded:
                scope = {p: cache[n] for p, n in inputs.items()}
                cache[current] = eval(design.library.functions[cell][pin], {'__builtins__': {}}, scope) & mask
                open_nets.discard(current)
                continue
            if current in open_nets:
                fail(f'a combinational loop runs through {current}')
            open_nets.add(current)
            stack.append((current, True))
            for input_net in inputs.values():
                if input_net not in cache:
                    if input_net in open_nets:
                        fail(f'a combinational loop runs through {input_net}')
                    stack.append((input_net, False))
        return cache[net]


def cone(design, net):
    """Return the combinational gates behind a net and the leaf nets where they start."""
    gates = []
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.leaf(current) is not None:
            leaves.add(current)
            continue
        name, _ = design.driver[current]
        if name not in gates:
            gates.append(name)
        cell, pins = design.module.instances[name]
        for pin, nets in pins.items():
            if design.library.direction(cell, pin) == 'input':
                stack.append(nets[0])
    return gates, leaves


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description='List the cells and connections that turn one synthesis into another.')
    parser.add_argument('--base', required=True, help='netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--prefix', default='eco_', help='prefix of the new cells and nets')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--out', required=True, help='Tcl file with the patch')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    print(f'eco_patch: reading {args.base}')
    base = Design(args.base, library)
    print(f'eco_patch: reading {args.new}')
    new = Design(args.new, library)

    # Compare every endpoint's function on the same random leaf values
    simulator = Simulator(args.seed)
    base_points = base.endpoints()
    new_points = new.endpoints()
    base_cache = {}
    new_cache = {}
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        if point not in base_points:
            added.append(point)
            continue
        if simulator.evaluate(new, net, new_cache) != simulator.evaluate(base, base_points[point], base_cache):
            changed.append(point)
    removed = sorted(point for point in base_points if point not in new_points)
    print(f'eco_patch: {len(new_points)} endpoints compared on {PATTERNS} random patterns: '
          f'{len(changed)} changed, {len(added)} added, {len(removed)} removed')

    # Only registers may be added, and only register and macro inputs may change
    if removed:
        fail(f'the patched netlist lacks {len(removed)} endpoints, such as {removed[0]}')
    new_registers = sorted({point[1] for point in added if point[0] == 'pin'})
    for point in added:
        if point[0] != 'pin' or not library.is_sequential(new.cell(point[1])) or new.cell(point[1]) not in library.cells:
            fail(f'the patched netlist adds {point}, which is not a register pin')
    for point in changed:
        if point[0] == 'port':
            fail(f'output {point[1]} changes; a port change is not an ECO of this kind')
    if not changed and not added:
        fail('the two netlists are equal at every endpoint: there is nothing to patch')

    # Copy the cone behind each changed or added data pin; other pins of new registers follow a reference register
    targets = []
    for point in changed + added:
        _, name, pin = point
        cell = new.cell(name)
        if name in new_registers and pin not in ('D',):
            continue
        targets.append(point)
    gates = []
    leaves = set()
    for point in targets:
        cone_gates, cone_leaves = cone(new, new_points[point])
        for gate in cone_gates:
            if gate not in gates:
                gates.append(gate)
        leaves |= cone_leaves
    for point in changed:
        if point[2] != 'D':
            fail(f'{point[1]}/{point[2]} changes, and only data pins are patched')

    # Pick a reference register for each new one: the same clock and reset nets, in the same unit
    references = {}
    for name in new_registers:
        cell, pins = new.module.instances[name]
        unit = name.split('.')[0]
        candidates = []
        for other, (other_cell, other_pins) in new.module.instances.items():
            if other in new_registers or other not in base.module.instances or other_cell != cell:
                continue
            if other.split('.')[0] != unit:
                continue
            if all(other_pins.get(pin) == pins[pin] for pin in pins if pin not in ('D', 'Q')):
                candidates.append(other)
        if not candidates:
            fail(f'no register of {unit} shares the clock and reset of {name}')
        references[name] = sorted(candidates)

    # Name the new cells and nets
    local = {}
    for index, gate in enumerate(gates):
        local[gate] = f'{args.prefix}cell_{index}'
    for name in new_registers:
        local[name] = name
    nets = {}

    def net_of(net):
        if net not in nets:
            nets[net] = f'{args.prefix}net_{len(nets)}'
        return nets[net]

    lines = ['# Generated by scripts/eco_patch.py from the two syntheses; do not edit', '']
    lines.append(f'set eco_base_netlist {tcl_word(args.base)}')
    lines.append(f'set eco_new_netlist {tcl_word(args.new)}')
    lines.append('')
    lines.append('# New cells: name, cell, and for each pin the new net or the leaf it reads')
    lines.append('set eco_cells {')
    report = []
    for name in gates + new_registers:
        cell, pins = new.module.instances[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            net = bits[0]
            if name in new_registers and pin not in ('D', 'Q'):
                continue
            if library.direction(cell, pin) == 'output':
                connections.append(f'{pin} {{net {net_of(net)}}}')
                continue
            leaf = new.leaf(net)
            if leaf is None:
                connections.append(f'{pin} {{net {net_of(net)}}}')
            elif leaf[0] == 'const':
                connections.append(f'{pin} {{const {leaf[1]}}}')
            elif leaf[0] == 'port':
                connections.append(f'{pin} {{port {tcl_word(leaf[1])}}}')
            elif leaf[1] in new_registers:
                connections.append(f'{pin} {{net {net_of(net)}}}')
            else:
                connections.append(f'{pin} {{cell {tcl_word(leaf[1])} {leaf[2]}}}')
        lines.append(f'  {{{tcl_word(local[name])} {cell} {{{" ".join(connections)}}}}}')
        report.append(f'{local[name]} {cell} from {name}')
    lines.append('}')
    lines.append('')
    lines.append('# Register data pins that move to a new net')
    lines.append('set eco_reconnect {')
    for point in changed:
        _, name, pin = point
        lines.append(f'  {{{tcl_word(name)} {pin} {net_of(new_points[point])}}}')
        report.append(f'{name}/{pin} changes')
    lines.append('}')
    lines.append('')
    lines.append('# New registers and the registers whose clock, reset and scan connections they share')
    lines.append('set eco_registers {')
    for name in new_registers:
        lines.append(f'  {{{tcl_word(name)} {{{" ".join(tcl_word(r) for r in references[name])}}}}}')
    lines.append('}')
    Path(args.out).write_text('\n'.join(lines) + '\n')

    leaf_names = sorted(f'{new.leaf(net)[1]}/{new.leaf(net)[2]}' if new.leaf(net)[0] == 'cell'
                        else str(new.leaf(net)) for net in leaves)
    summary = [
        f'endpoints compared: {len(new_points)} on {PATTERNS} random patterns',
        f'changed data pins: {len(changed)}',
        f'new registers: {len(new_registers)}',
        f'gates copied: {len(gates)}',
        f'leaves read: {len(leaves)}',
        '',
        'changed:',
        *[f'  {point[1]}/{point[2]}' for point in changed],
        'new registers and their references:',
        *[f'  {name}: {", ".join(references[name][:4])}' for name in new_registers],
        'gates:',
        *[f'  {local[gate]} {new.cell(gate)} ({gate})' for gate in gates],
        'leaves:',
        *[f'  {name}' for name in leaf_names],
    ]
    Path(args.report).write_text('\n'.join(summary) + '\n')
    print(f'eco_patch: {len(changed)} data pins change, {len(new_registers)} registers and {len(gates)} gates are new, '
          f'reading {len(leaves)} leaves')
    print(f'eco_patch: wrote {args.out}')


if __name__ == '__main__':
    main()
