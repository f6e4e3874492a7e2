#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import re
import subprocess
import sys
from pathlib import Path


def liberty_cells(path):
    """Return each cell's name, attributes and pins from a Liberty file."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', line)
        if match and cell is None:
            cell = {'name': match.group(1), 'attributes': {}, 'pins': {}}
            cells[cell['name']] = cell
            cell_depth = depth
        match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', line)
        if match and cell is not None and pin is None:
            pin = cell['pins'].setdefault(match.group(1), {})
            pin_depth = depth
        match = re.match(r'\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;', line)
        if match and cell is not None:
            target = pin if pin is not None and depth == pin_depth + 1 else None
            if target is None and depth == cell_depth + 1:
                target = cell['attributes']
            if target is not None:
                target[match.group(1)] = match.group(2).strip()
        depth += line.count('{') - line.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
        if depth < 0:
            sys.exit(f'cell models: unbalanced braces in {path} at line {number}')
    if depth != 0:
        sys.exit(f'cell models: {path} ends inside a group')
    return cells


def clock_gate_model(cell):
    """Write a latch-based model of an integrated clock gate."""
    style = cell['attributes'].get('clock_gating_integrated_cell', '')
    if style not in ('latch_posedge', 'latch_posedge_precontrol'):
        return None
    roles = {}
    for name, pin in cell['pins'].items():
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin.get(role, '').lower() == 'true':
                roles[role] = name
    needed = ['clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_out_pin']
    if style == 'latch_posedge_precontrol':
        needed.append('clock_gate_test_pin')
    missing = [role for role in needed if role not in roles]
    if missing:
        sys.exit(f"cell models: {cell['name']} has no {', '.join(missing)}")
    clock = roles['clock_gate_clock_pin']
    enable = roles['clock_gate_enable_pin']
    out = roles['clock_gate_out_pin']
    inputs = [clock, enable] + ([roles['clock_gate_test_pin']] if 'clock_gate_test_pin' in roles else [])
    opened = ' | '.join(inputs[1:])
    return '\n'.join([
        f"module {cell['name']} ({', '.join(inputs + [out])});",
        f"  input {', '.join(inputs)};",
        f'  output {out};',
        '  reg enabled;',
        f'  always_latch if (!{clock}) enabled = {opened};',
        f'  assign {out} = {clock} & enabled;',
        'endmodule',
        '',
    ])


def main():
    parser = argparse.ArgumentParser(description='Verilog models of the kit cells from their Liberty functions')
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('--yosys', default='yosys')
    args = parser.parse_args()

    print(f'cell models: reading {args.liberty}')
    if not Path(args.liberty).is_file():
        sys.exit(f'cell models: cannot read {args.liberty}')
    cells = liberty_cells(args.liberty)
    if not cells:
        sys.exit(f'cell models: no cell in {args.liberty}')

    # Model the cells whose Liberty has a function
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    functions = output.with_suffix('.liberty.v')
    command = [args.yosys, '-q', '-p',
               f'read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {functions}']
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'cell models: read_liberty failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
    text = functions.read_text()
    modeled = set(re.findall(r'^module\s+([A-Za-z0-9_]+)', text, re.M))
    print(f'cell models: {len(modeled)} of {len(cells)} cells from their functions')

    # Add the clock gates, which read_liberty leaves out
    added = []
    for name in sorted(set(cells) - modeled):
        model = clock_gate_model(cells[name])
        if model is not None:
            text += '\n' + model
            added.append(name)
    print(f"cell models: clock gates added: {' '.join(added) or 'none'}")

    missing = sorted(set(cells) - modeled - set(added))
    if missing:
        sys.exit(f"cell models: FAIL, no model for {' '.join(missing)}")
    output.write_text(text)
    functions.unlink()
    print(f'cell models: wrote {len(cells)} models to {output}')


if __name__ == '__main__':
    main()
