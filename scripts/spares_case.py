#!/usr/bin/env python3
# Broken copy of a layout's spare cells

import argparse
import re
import sys


def say(text):
    print(f'spares_case: {text}', flush=True)


def fail(text):
    say(text)
    say('FAIL')
    sys.exit(1)


def split_section(lines, name):
    """Return the first and last line of a DEF section and its statements, each as one string."""
    start = next((i for i, line in enumerate(lines) if re.match(rf'{name} \d+ ;', line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f'END {name}'), None)
    if start is None or end is None or end < start:
        fail(f'no {name} section')
    statements = []
    text = ''
    for line in lines[start + 1:end]:
        text += line
        if line.rstrip().endswith(';'):
            statements.append(text)
            text = ''
    if text.strip():
        fail(f'the {name} section ends inside a statement')
    return start, end, statements


def join_section(lines, name, statements):
    start, end, _ = split_section(lines, name)
    body = ''.join(statements).splitlines(keepends=True)
    return lines[:start] + [f'{name} {len(statements)} ;\n'] + body + lines[end:]


def statement_name(statement):
    match = re.match(r'\s*-\s+(\S+)', statement)
    return match.group(1) if match else None


parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('out')
parser.add_argument('--swap', help='instance=master')
parser.add_argument('--remove', help='instance')
parser.add_argument('--join', help='instance/pin of a spare output')
parser.add_argument('--retie', help='instance/pin=net, a used spare input to put back on a tie net')
parser.add_argument('--prefix', default='spare')
args = parser.parse_args()

try:
    with open(args.source) as file:
        lines = file.readlines()
except OSError as error:
    fail(f'cannot read {args.source}: {error.strerror}')

# Swap one master and take one cell out of the components
_, _, components = split_section(lines, 'COMPONENTS')
names = [statement_name(statement) for statement in components]
for name in [args.swap.split('=')[0] if args.swap else None, args.remove, args.join.split('/')[0] if args.join else None,
             args.retie.split('/')[0] if args.retie else None]:
    if name is not None and names.count(name) != 1:
        fail(f'{args.source} has {names.count(name)} components named {name}')
if args.swap:
    swap_name, swap_master = args.swap.split('=')
    index = names.index(swap_name)
    components[index] = re.sub(r'^(\s*-\s+\S+\s+)\S+', rf'\g<1>{swap_master}', components[index])
    say(f'{swap_name} made a {swap_master}')
if args.remove:
    del components[names.index(args.remove)]
    say(f'{args.remove} removed')
lines = join_section(lines, 'COMPONENTS', components)

# Drop the removed cell's pins from every net
if args.remove:
    pin = re.compile(rf'\(\s*{re.escape(args.remove)}\s+\S+\s*\)\s*')
    for section in ('SPECIALNETS', 'NETS'):
        if any(re.match(rf'{section} \d+ ;', line) for line in lines):
            _, _, nets = split_section(lines, section)
            lines = join_section(lines, section, [pin.sub('', net) for net in nets])

# Put the spare output on the first functional net that joins two cells
if args.join:
    join_inst, join_pin = args.join.split('/')
    _, _, nets = split_section(lines, 'NETS')
    for index, net in enumerate(nets):
        name = statement_name(net)
        cells = re.findall(r'\(\s*(\S+)\s+\S+\s*\)', net)
        if name is None or name.startswith(f'{args.prefix}_') or cells.count('PIN') > 0 or len(cells) < 2 \
                or any(cell.startswith(f'{args.prefix}_') for cell in cells):
            continue
        nets[index] = re.sub(r'^(\s*-\s+\S+)', rf'\g<1> ( {join_inst} {join_pin} )', net)
        say(f'{args.join} joined to {name}')
        break
    else:
        fail('no functional net to join')
    lines = join_section(lines, 'NETS', nets)

# Move a used spare's input from its net back to a tie net
if args.retie:
    target, tie = args.retie.split('=')
    retie_inst, retie_pin = target.split('/')
    pin = re.compile(rf'\(\s*{re.escape(retie_inst)}\s+{re.escape(retie_pin)}\s*\)\s*')
    _, _, nets = split_section(lines, 'NETS')
    found = [index for index, net in enumerate(nets) if pin.search(net)]
    ties = [index for index, net in enumerate(nets) if statement_name(net) == tie]
    if len(found) != 1 or len(ties) != 1:
        fail(f'{target} is on {len(found)} nets and {tie} names {len(ties)}')
    old = statement_name(nets[found[0]])
    nets[found[0]] = pin.sub('', nets[found[0]], count=1)
    nets[ties[0]] = re.sub(r'^(\s*-\s+\S+)', rf'\g<1> ( {retie_inst} {retie_pin} )', nets[ties[0]])
    lines = join_section(lines, 'NETS', nets)
    say(f'{target} moved from {old} back to {tie}')

with open(args.out, 'w') as file:
    file.writelines(lines)
say(f'wrote {args.out}')
