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


class Edit:
    """A netlist edit: gates and registers of the spare pool's kinds, and pins that move to them."""

    def __init__(self, path):
        self.gates = []
        self.registers = []
        self.moves = []
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.split('#', 1)[0].strip() if raw.lstrip().startswith('#') else raw.strip()
            if not line:
                continue
            words = line.split()
            where = f'{path}:{number}'
            if words[0] == 'gate' and len(words) >= 4:
                self.gates.append((words[1], words[2], self.pins(words[3:], where)))
            elif words[0] == 'register' and len(words) == 5:
                pins = self.pins(words[3:], where)
                if set(pins) != {'D', 'like'}:
                    fail(f'{where}: a register takes D= and like=')
                self.registers.append((words[1], words[2], pins))
            elif words[0] == 'move' and len(words) == 5 and words[3] == 'from':
                self.moves.append((words[1], words[2], words[4]))
            else:
                fail(f'{where}: cannot read the line {raw.strip()!r}')
        names = [gate[0] for gate in self.gates] + [register[0] for register in self.registers]
        if len(set(names)) != len(names):
            fail(f'{path} names a cell twice')

    @staticmethod
    def pins(words, where):
        pins = {}
        for word in words:
            if '=' not in word:
                fail(f'{where}: {word!r} is not PIN=SOURCE')
            pin, source = word.split('=', 1)
            pins[pin] = source
        return pins

    def kinds(self):
        counts = {}
        for _, cell, _ in self.gates + self.registers:
            counts[cell] = counts.get(cell, 0) + 1
        return dict(sorted(counts.items()))


def split_reference(text):
    if '/' not in text:
        fail(f'{text!r} is not INSTANCE/PIN')
    name, pin = text.rsplit('/', 1)
    return name, pin


def trace_polarity(design, net, target):
    """Follow a net up through buffers and inverters to a driver pin; return 0 or 1 inversions, or None."""
    inversions = 0
    for _ in range(64):
        if net not in design.driver:
            return None
        name, pin = design.driver[net]
        if (name, pin) == target:
            return inversions % 2
        if name == 'port':
            return None
        cell, pins = design.module.instances[name]
        if re.fullmatch(r'sg13g2_buf_\d+', cell):
            net = pins['A'][0]
        elif re.fullmatch(r'sg13g2_inv_\d+', cell):
            net = pins['A'][0]
            inversions += 1
        else:
            return None
    return None


def apply_edit(design, edit, library):
    """Add the edit's cells to a design and move its pins; return the moves made."""
    instances = design.module.instances

    def output_pin(cell):
        outputs = [pin for pin, attributes in library.cells[cell]['pins'].items()
                   if attributes.get('direction') == 'output']
        if len(outputs) != 1:
            fail(f'{cell} has {len(outputs)} outputs')
        return outputs[0]

    # Name each new cell's output net after the cell
    for name, cell, _ in edit.gates + edit.registers:
        if cell not in library.cells:
            fail(f'{name}: no cell {cell} in the library')
        if name in instances:
            fail(f'{name} already exists in the frozen netlist')
        pin = 'Q' if (name, cell) in [(r[0], r[1]) for r in edit.registers] else output_pin(cell)
        instances[name] = (cell, {pin: [f'{name}_net']})
        design.driver[f'{name}_net'] = (name, pin)

    def source_net(text):
        name, pin = split_reference(text)
        if name not in instances:
            fail(f'{text}: no cell {name}')
        pins = instances[name][1]
        if pin not in pins:
            fail(f'{text}: {name} has no pin {pin} connected')
        return pins[pin][0]

    for name, cell, pins in edit.gates:
        for pin, source in pins.items():
            if library.direction(cell, pin) != 'input':
                fail(f'{name}: {cell} has no input {pin}')
            instances[name][1][pin] = [source_net(source)]
        missing = [pin for pin, attributes in library.cells[cell]['pins'].items()
                   if attributes.get('direction') == 'input' and pin not in pins]
        if missing:
            fail(f'{name}: inputs {missing} of {cell} are not connected')
    for name, cell, pins in edit.registers:
        reference = pins['like']
        if reference not in instances:
            fail(f'{name}: no reference register {reference}')
        for pin, nets in instances[reference][1].items():
            if pin not in ('D', 'Q', 'SCD', 'SCE'):
                instances[name][1][pin] = list(nets)
        instances[name][1]['D'] = [source_net(pins['D'])]

    # Move each pin after checking the signal that it reads now
    moved = []
    for pin_text, source, was in edit.moves:
        name, pin = split_reference(pin_text)
        if name not in instances or pin not in instances[name][1]:
            fail(f'move {pin_text}: no such pin')
        inverted = was.startswith('-')
        was_name, was_pin = split_reference(was.lstrip('-'))
        polarity = trace_polarity(design, instances[name][1][pin][0], (was_name, was_pin))
        if polarity is None or polarity != int(inverted):
            fail(f'move {pin_text}: it does not read {was}')
        instances[name][1][pin] = [source_net(source)]
        moved.append(pin_text)
    return moved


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
    parser.add_argument('--edit', help='netlist edit to check against the patched netlist, instead of copying cones')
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
    if args.edit:
        check_edit(args, library, base, new, changed, added, new_points)
        return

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


def check_edit(args, library, base, new, changed, added, new_points):
    """Apply a netlist edit to the frozen synthesis and compare every endpoint with the patched one."""
    edit = Edit(args.edit)
    print(f'eco_patch: applying {args.edit}: {len(edit.gates)} gates, {len(edit.registers)} registers, '
          f'{len(edit.moves)} pins moved')
    moved = apply_edit(base, edit, library)
    simulator = Simulator(args.seed)
    base_points = base.endpoints()
    base_cache = {}
    new_cache = {}
    differ = []
    for point, net in sorted(new_points.items()):
        if point not in base_points:
            differ.append((point, 'missing after the edit'))
            continue
        if simulator.evaluate(new, net, new_cache) != simulator.evaluate(base, base_points[point], base_cache):
            differ.append((point, 'differs'))
    extra = sorted(point for point in base_points if point not in new_points)
    for point in extra:
        differ.append((point, 'not in the patched netlist'))
    summary = [
        f'edit: {args.edit}',
        f'endpoints compared: {len(new_points)} on {PATTERNS} random patterns',
        f'endpoints that the patch changes: {len(changed)} changed, {len(added)} added',
        f'endpoints that differ after the edit: {len(differ)}',
        f'gates: {len(edit.gates)}',
        f'registers: {len(edit.registers)}',
        f'pins moved: {len(moved)}',
        '',
        'cells by kind:',
        *[f'  {cell} {count}' for cell, count in edit.kinds().items()],
        'pins moved:',
        *[f'  {pin}' for pin in moved],
        'differences:',
        *[f'  {point[1]}/{point[2] if len(point) > 2 else ""} {why}' for point, why in differ],
    ]
    Path(args.report).write_text('\n'.join(summary) + '\n')
    for cell, count in edit.kinds().items():
        print(f'eco_patch: {count} x {cell}')
    if differ:
        for point, why in differ[:10]:
            print(f'eco_patch: {point} {why}')
        fail(f'{len(differ)} endpoints differ from the patched netlist after the edit')
    Path(args.out).write_text(f'# Generated by scripts/eco_patch.py; the edit {args.edit} matches the patched netlist\n')
    print(f'eco_patch: PASS, every one of {len(new_points)} endpoints of the edited netlist equals the patched one')


if __name__ == '__main__':
    main()
