#!/usr/bin/env python3
# Scan shift check

import argparse
import random
import re
import shlex
import subprocess
import sys
import threading
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import liberty_cells  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

CHAINS = 8
TOP = 'channel_estimator'
LOG_LIMIT = 20_000_000


def fail(message):
    print(f'scan: {message}')
    print('scan: FAIL')
    sys.exit(1)


def run_logged(command, log, what, seconds):
    """Run a command with its output cut at LOG_LIMIT bytes and its time at seconds, and return the text kept."""
    print(f'scan: {what}')
    with open(log, 'wb') as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        timer = threading.Timer(seconds, process.kill)
        timer.start()
        kept = 0
        for chunk in iter(lambda: process.stdout.read(65536), b''):
            out.write(chunk[:LOG_LIMIT - kept])
            kept += len(chunk)
            if kept > LOG_LIMIT:
                process.kill()
                break
        process.wait()
        timer.cancel()
    text = Path(log).read_text(errors='replace')
    if kept > LOG_LIMIT:
        fail(f'{what} wrote more than {LOG_LIMIT} bytes, see {log}')
    if process.returncode != 0:
        print(text[-3000:])
        fail(f'{what} failed with exit code {process.returncode}, see {log}')
    return text


class Tracer:
    def __init__(self, module, cells):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)

        # Classify the cells by their Liberty pins and functions
        self.flops = {}
        self.through = {}
        for name, (cell, pins) in module.instances.items():
            if cell not in cells:
                continue
            pin_info = cells[cell]['pins']
            if all(p in pin_info for p in ('SCD', 'SCE', 'CLK', 'Q')):
                self.flops[name] = pins
                continue
            inputs = [p for p, info in pin_info.items() if info.get('direction') == 'input']
            outputs = [p for p, info in pin_info.items() if info.get('direction') == 'output']
            if len(inputs) == 1 and len(outputs) == 1:
                function = pin_info[outputs[0]].get('function', '').replace(' ', '')
                if function in (inputs[0], f'({inputs[0]})'):
                    self.through[name] = (pins.get(inputs[0], []), pins.get(outputs[0], []), 0)
                elif function in (f'!{inputs[0]}', f'!({inputs[0]})', f"{inputs[0]}'"):
                    self.through[name] = (pins.get(inputs[0], []), pins.get(outputs[0], []), 1)

        # Index the scan inputs and the pass-through inputs by net
        self.scan_loads = defaultdict(list)
        for name, pins in self.flops.items():
            for bit in pins.get('SCD', []):
                self.scan_loads[self.find(bit)].append(name)
        self.through_loads = defaultdict(list)
        for name, (inputs, outputs, invert) in self.through.items():
            if len(inputs) == 1 and len(outputs) == 1:
                self.through_loads[self.find(inputs[0])].append((self.find(outputs[0]), invert))
        self.port_of = {}
        for port in module.ports:
            if module.directions.get(port) == 'output':
                for bit in module.bits(port):
                    self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def reach(self, net):
        """Return the scan inputs and output ports that a net reaches through buffers and inverters."""
        flops, ports = [], []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            flops.extend((flop, parity) for flop in self.scan_loads.get(net, []))
            ports.extend((port, parity) for port in self.port_of.get(net, []))
            for output, invert in self.through_loads.get(net, []):
                queue.append((output, parity ^ invert))
        return flops, ports

    def trace(self, index):
        """Follow chain index from scan_in to scan_out; return its flops, inversion and an error or None."""
        order = []
        on_chain = set()
        net = f'scan_in[{index}]'
        parity = 0
        while True:
            flops, ports = self.reach(net)
            ports = [(p, v) for p, v in ports if p.startswith('scan_out[')]
            if len(flops) > 1:
                names = ', '.join(f for f, _ in flops[:3])
                return order, parity, f'forks after {len(order)} flops into {len(flops)} scan inputs ({names})'
            if flops and ports:
                return order, parity, f'reaches both {flops[0][0]} and {ports[0][0]} after {len(order)} flops'
            if ports:
                port, invert = ports[0]
                if port != f'scan_out[{index}]':
                    return order, parity, f'ends on {port} after {len(order)} flops'
                return order, parity ^ invert, None
            if not flops:
                where = order[-1] if order else f'scan_in[{index}]'
                return order, parity, f'stops at {where} after {len(order)} flops'
            flop, invert = flops[0]
            if flop in on_chain:
                return order, parity, f'loops back to {flop} after {len(order)} flops'
            order.append(flop)
            on_chain.add(flop)
            parity ^= invert
            outputs = self.flops[flop].get('Q', [])
            if len(outputs) != 1:
                return order, parity, f'{flop} has no Q net'
            net = outputs[0]


def patterns_for(longest, seed):
    """Return each chain's bits: a walking one and a walking zero, a toggle run, then random bits."""
    generator = random.Random(seed)
    head = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8 + [0, 1] * 16
    count = len(head) + longest + 64 + longest
    streams = []
    for _ in range(CHAINS):
        bits = head + [generator.getrandbits(1) for _ in range(count - len(head))]
        streams.append(bits)
    return streams, count


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', required=True, help='cell Liberty, for pin functions')
    parser.add_argument('--models', nargs='+', required=True, help='cell and macro models for the simulator')
    parser.add_argument('--testbench', default=str(Path(__file__).resolve().parent / 'scan_shift_tb.sv'))
    parser.add_argument('--out', default='build/checks/scan')
    parser.add_argument('--verilator', default='verilator')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlist and the cells
    print(f'scan: reading {args.netlist}')
    try:
        modules = read_netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    if TOP not in modules:
        fail(f'{args.netlist} has no module {TOP}')
    module = modules[TOP]
    for port in ('scan_in', 'scan_out', 'scan_en', 'scan_mode'):
        if port not in module.ports:
            fail(f'{TOP} has no port {port}')
    if not Path(args.liberty).is_file():
        fail(f'cannot read {args.liberty}')
    cells = liberty_cells(args.liberty)
    for path in args.models + [args.testbench]:
        if not Path(path).is_file():
            fail(f'cannot read {path}')
    unknown = sorted({cell for cell, _ in module.instances.values() if cell not in cells} - {m for m in modules})
    print(f'scan: {len(module.instances)} instances, {len(unknown)} cells not in the Liberty: {" ".join(unknown)}')

    # Trace every chain from scan_in to scan_out
    tracer = Tracer(module, cells)
    print(f'scan: {len(tracer.flops)} scan flops, {len(tracer.through)} buffers and inverters')
    if not tracer.flops:
        fail('the netlist has no scan flop')
    traced = {}
    problems = []
    on_chains = set()
    for index in range(CHAINS):
        order, parity, error = tracer.trace(index)
        traced[index] = (order, parity, error)
        on_chains.update(order)
        if error:
            problems.append(f'chain {index} {error}')
            print(f'scan: chain {index}: FAIL, {error}')
        else:
            inverted = ', inverting' if parity else ''
            print(f'scan: chain {index}: {len(order)} flops{inverted}, {order[0]} to {order[-1]}')
    off = sorted(set(tracer.flops) - on_chains)
    if off:
        problems.append(f'{len(off)} scan flops on no chain, such as {off[0]}')
        print(f'scan: {len(off)} scan flops on no chain, such as {", ".join(off[:3])}')
    lengths = [len(traced[i][0]) for i in range(CHAINS)]

    # Write the patterns
    streams, cycles = patterns_for(max(lengths + [1]), args.seed)
    pattern_file = out / 'patterns.mem'
    with open(pattern_file, 'w') as handle:
        for n in range(cycles):
            handle.write(''.join(str(streams[i][n]) for i in reversed(range(CHAINS))) + '\n')
    print(f'scan: {cycles} shift cycles, the longest chain traced at {max(lengths)} flops')

    # Build the simulation
    build = out / 'obj'
    command = [args.verilator, '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--x-assign', 'unique', '--x-initial', 'unique', '+define+FUNCTIONAL',
               '-j', str(args.threads), '--build-jobs', str(args.threads),
               '--top-module', 'scan_shift_tb', '-Mdir', str(build), '-o', 'scan_shift',
               args.testbench, *args.models, args.netlist]
    (out / 'build.cmd').write_text(shlex.join(command) + '\n')
    run_logged(command, out / 'build.log', 'building the simulation', 3600)

    # Shift with each clock first
    samples_by_order = {}
    for order in ('clk_first', 'pclk_first'):
        command = [str(build / 'scan_shift'), f'+patterns={pattern_file}', f'+cycles={cycles}',
                   '+verilator+rand+reset+2', f'+verilator+seed+{args.seed}', '+verilator+quiet']
        if order == 'pclk_first':
            command.append('+pclk_first')
        text = run_logged(command, out / f'run_{order}.log', f'shifting with {order.replace("_", " ")}', 600)

        # Read the samples
        samples = {}
        ended = False
        for line in text.splitlines():
            match = re.fullmatch(r'SHIFT (\d+) ([01]{8})', line)
            if match:
                samples[int(match.group(1))] = match.group(2)
            elif re.fullmatch(rf'SHIFT END {cycles}', line):
                ended = True
            elif re.fullmatch(r'- \S+: Verilog \$finish', line):
                pass
            else:
                fail(f'unparsed line in {out / f"run_{order}.log"}: {line[:200]}')
        if not ended or sorted(samples) != list(range(cycles)):
            fail(f'the simulation gave {len(samples)} of {cycles} samples')
        samples_by_order[order] = samples

    # Compare each chain's output with its input, delayed by the chain's length
    for order, samples in samples_by_order.items():
        print(f'scan: with {order.replace("_", " ")}')
        print(f'scan: {"chain":>5} {"traced":>7} {"measured":>8} {"bits":>6} {"errors":>6}')
        for index in range(CHAINS):
            chain, parity, error = traced[index]
            sent = streams[index]
            got = [int(samples[n][CHAINS - 1 - index]) for n in range(cycles)]
            window = cycles - max(lengths) - 1
            found = ''.join(str(bit ^ parity) for bit in got).find(''.join(map(str, sent[:window])))
            measured = None if found < 0 else found
            length = len(chain)
            errors = sum(got[n] ^ parity != sent[n - length] for n in range(length, cycles))
            bits = cycles - length
            ok = error is None and measured == length and errors == 0
            shown = '-' if measured is None else str(measured)
            print(f'scan: {index:>5} {length:>7} {shown:>8} {bits:>6} {errors:>6}  {"ok" if ok else "FAIL"}')
            if not ok and error is None:
                seen = 'never came out whole' if measured is None else f'came out after {measured} cycles'
                problems.append(f'chain {index} with {order.replace("_", " ")} gave {errors} wrong bits of '
                                f'{bits}, and the pattern {seen}, against {length} flops traced')

    if problems:
        for problem in problems:
            print(f'scan: {problem}')
        print(f'scan: FAIL, {len(problems)} problems in {args.netlist}')
        sys.exit(1)
    print(f'scan: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift intact')


if __name__ == '__main__':
    main()
