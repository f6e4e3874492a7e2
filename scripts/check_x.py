#!/usr/bin/env python3
# Power-up unknown check

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CONTROL = ('fft_ready', 'dec_ready', 'eq_valid', 'eq_first', 'tm_valid', 'tm_first', 'apb_pready', 'apb_pslverr')


def fail(message):
    print(f'xcheck: {message}')
    print('xcheck: FAIL')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description='Run a netlist from unknown state through reset and look for X')
    parser.add_argument('netlist')
    parser.add_argument('--simulate', required=True, help='command that takes the netlist, testbench and folder')
    parser.add_argument('--testbench', default=str(Path(__file__).resolve().parent / 'xcheck_tb.sv'))
    parser.add_argument('--out', default='build/checks/xcheck')
    args = parser.parse_args()

    for path in (args.netlist, args.testbench):
        if not Path(path).is_file():
            fail(f'cannot read {path}')
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / 'sim.log'
    if log.exists():
        log.unlink()

    # Run the simulation
    command = shlex.split(args.simulate) + [args.netlist, args.testbench, str(out)]
    print(f'xcheck: simulating {args.netlist} from power-up, four states')
    result = subprocess.run(command)
    if not log.is_file():
        fail(f'the simulation wrote no {log}')
    text = log.read_text(errors='replace')
    if result.returncode != 0:
        print('\n'.join(text.splitlines()[-30:]))
        fail(f'the simulation ended with exit code {result.returncode}, see {log}')

    # Read the testbench's lines
    unknown_lines = []
    reads = {}
    events = []
    ready = None
    summary = None
    warnings = 0
    for line in text.splitlines():
        if re.fullmatch(r'simulator exit 0', line):
            continue
        if re.match(r'\S+:\d+: warning: ', line):
            warnings += 1
            if warnings <= 5:
                print(f'xcheck: note: {line[:200]}')
            continue
        if match := re.fullmatch(r'XCHECK X (\d+) (\w+)', line):
            unknown_lines.append((int(match.group(1)), match.group(2)))
        elif match := re.fullmatch(r'XCHECK RESET (asserted|released) at (\d+)', line):
            events.append(f'{match.group(1)} at {match.group(2)}')
        elif match := re.fullmatch(r'XCHECK READ (\w+) ready=([01xz]) error=([01xz]) data=(\S+) after (\d+) cycles',
                                   line):
            reads[match.group(1)] = match.groups()[1:]
        elif match := re.fullmatch(r'XCHECK READY (-?\d+)', line):
            ready = int(match.group(1))
        elif match := re.fullmatch(r'XCHECK END samples=(\d+) unknown=(\d+)', line):
            summary = (int(match.group(1)), int(match.group(2)))
        else:
            fail(f'unparsed line in {log}: {line[:200]}')
    if summary is None:
        fail(f'the testbench did not finish, see {log}')
    for event in events:
        print(f'xcheck: reset {event} ps')
    if len(events) != 2:
        fail(f'{len(events)} reset events instead of 2')

    # Judge
    problems = []
    samples, unknown = summary
    print(f'xcheck: {samples} core cycles sampled after the reset acted, on {", ".join(CONTROL)}')
    if samples == 0:
        problems.append('no cycle was sampled')
    for time, name in unknown_lines:
        if name not in CONTROL:
            fail(f'unparsed signal {name} in {log}')
        print(f'xcheck: {name} is X at {time} ps')
    if unknown:
        problems.append(f'{unknown} samples of control outputs are X')
    if ready is None or ready < 0:
        problems.append('fft_ready never rose after the reset')
    else:
        print(f'xcheck: fft_ready rose at core cycle {ready}, after the table sweep and replay')
    for name in ('ID', 'STATUS'):
        if name not in reads:
            problems.append(f'no read of {name}')
            continue
        ready_bit, error_bit, data, waited = reads[name]
        print(f'xcheck: read {name}: ready {ready_bit}, error {error_bit}, data {data}, {waited} pclk cycles')
        if ready_bit != '1':
            problems.append(f'the read of {name} did not complete')

    if problems:
        for problem in problems:
            print(f'xcheck: {problem}')
        print(f'xcheck: FAIL, {args.netlist}')
        sys.exit(1)
    print(f'xcheck: PASS, no control output is X after the reset in {args.netlist}')


if __name__ == '__main__':
    main()
