#!/usr/bin/env python3
# Hand mutants of the changes after sign-off

import argparse
import filecmp
import json
import os
import queue
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

KIT_MEMORY = 'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'
MEMORY_MODELS = ['RM_IHPSG13_1P_core_behavioral_bm_bist.v', 'RM_IHPSG13_1P_512x64_c2_bm_bist.v']
CELL_LIBERTY = 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f'eco_mutants: {text}', flush=True)


def stop(text):
    say(f'ERROR, {text}')
    sys.exit(2)


def read_design(source):
    """Return the bench's top, timescale, run plusargs, clock period and the files relative to the copy."""
    design = json.loads((source / 'design.json').read_text())
    root = Path.cwd()

    def relative(name):
        path = (root / name).resolve()
        try:
            return path.relative_to(source.resolve())
        except ValueError:
            stop(f'{name} of {source}/design.json lies outside the copy')

    files = [relative(name) for name in design['files'] + design['bench']['files']]
    return {
        'top': design['bench']['top'],
        'timescale': design['bench'].get('timescale') or '1ns/1ps',
        'plusargs': design['bench']['plusargs'],
        'period_ns': design['clocks'][0]['period_ns'],
        'files': files,
    }


def pick_runs(design, names, source):
    """Find each run of the design file by its test name, with +key=value words to tell apart runs of one test."""
    runs = []
    for entry in names.split(','):
        test, *extra = entry.split('+')
        wanted = [f'+test={test}'] + [f'+{word}' for word in extra]
        match = [plusargs for plusargs in design['plusargs'] if all(word in plusargs.split() for word in wanted)]
        if not match:
            stop(f'no run {" ".join(wanted)} in {source}/design.json')
        runs.append(match[0])
    return runs


def copy_source(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)


def same_tree(first, second):
    if not second.is_dir():
        return False
    names = sorted(str(path.relative_to(first)) for path in first.rglob('*') if path.is_file())
    if names != sorted(str(path.relative_to(second)) for path in second.rglob('*') if path.is_file()):
        return False
    return all(filecmp.cmp(first / name, second / name, shallow=False) for name in names)


def apply_patch(patch, tree):
    for check in (['--dry-run'], []):
        result = subprocess.run(['patch', '--batch', '--no-backup-if-mismatch', '-s', '-p1', '-d', str(tree)] + check,
                                stdin=open(patch), capture_output=True, text=True)
        if result.returncode != 0:
            return result.stdout + result.stderr
    return None


def verilate_command(design, models, obj):
    """Name the copy's files relative to the folder that holds it as src, so that every folder gives the same code."""
    command = ['verilator', '--timing', '--timescale', design['timescale'], '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '--x-initial', 'unique',
               '--x-assign', 'unique', '--cc', '--main', '--exe', '--top-module', design['top'], '-o', 'bench',
               '--Mdir', str(obj.resolve()), '--output-groups', '4', '--output-split-cfuncs', '1000']
    return command + [str(model.resolve()) for model in models] + [str(Path('src') / name) for name in design['files']]


def reuse_objects(reference, obj, start):
    """Take the reference build's products of every generated source that came out the same."""
    sources = [path for path in obj.iterdir() if path.suffix in ('.cpp', '.h', '.mk', '.dat')]
    same = {path.name for path in sources
            if (reference / path.name).exists() and filecmp.cmp(path, reference / path.name, shallow=False)}

    # Date the unchanged sources and the products taken over just before the simulator ran, so that only the
    # changed sources and their dependants are compiled again. Both stay newer than the simulator's own headers.
    old = (start - 20, start - 20)
    built = (start - 10, start - 10)
    for name in same:
        os.utime(obj / name, old)
    for product in reference.iterdir():
        if product.suffix not in ('.o', '.d', '.gch'):
            continue
        stem = product.name[:-len(product.suffix)]
        for mode in ('.fast', '.slow'):
            if stem.endswith(mode):
                stem = stem[:-len(mode)]
        source = stem if stem.endswith('.h') else stem + '.cpp'
        if source in same or stem.startswith('verilated'):
            shutil.copy2(product, obj / product.name)
            os.utime(obj / product.name, built)
    cpp = [path.name for path in sources if path.suffix == '.cpp']
    return len([name for name in cpp if name in same]), len(cpp)


def build(design, folder, models, obj, jobs, reference=None):
    """Build the bench on folder/src into obj, taking what it can from the reference build."""
    log = obj.parent / 'build.log'
    obj.mkdir(parents=True, exist_ok=True)
    # Leave a second between the dates given to unchanged files and the files that the simulator writes
    start = time.time()
    time.sleep(1)
    with open(log, 'w') as output:
        if subprocess.run(verilate_command(design, models, obj), cwd=folder, stdout=output,
                          stderr=subprocess.STDOUT).returncode != 0:
            return False, 0, 0
    taken, total = reuse_objects(reference, obj, start) if reference else (0, 0)

    # Compile without optimization. The simulator inlines the design into one large source that every mutant
    # compiles again, which takes about ten times as long at -O1, while the runs take only five times as long at -O0.
    with open(log, 'a') as output:
        result = subprocess.run(['make', '-s', '-C', str(obj), '-f', f'V{design["top"]}.mk', f'-j{jobs}',
                                 'OPT_FAST=-O0', 'OPT_SLOW=-O0', 'OPT_GLOBAL=-O0'], stdout=output,
                                stderr=subprocess.STDOUT)
    return result.returncode == 0 and (obj / 'bench').exists(), taken, total


def run(design, obj, plusargs, log, timeout):
    """Run the bench once; return None for a pass, else the first line that shows the failure."""
    command = [str(obj / 'bench')] + plusargs.split() + [f'+period_ns={design["period_ns"]:g}']
    start = time.monotonic()
    try:
        with open(log, 'w') as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=Path.cwd(),
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f'no end within {timeout:.0f} s', time.monotonic() - start
    seconds = time.monotonic() - start
    lines = Path(log).read_text(errors='replace').splitlines()
    for line in lines:
        if line.startswith('ERROR') or 'BENCH FAIL' in line or '%Error' in line or 'Assertion failed' in line:
            return line.strip(), seconds
    last = [line for line in lines if line.strip() and not line.startswith('- ')]
    if status != 0 or not last or last[-1].strip() != 'BENCH PASS':
        return f'exit {status}, last line {last[-1].strip() if last else "none"}', seconds
    return None, seconds


def run_name(plusargs):
    return plusargs.replace('+', '').replace(' ', ',')


def main():
    parser = argparse.ArgumentParser(description='Apply each hand mutant to a copy of the patched sources and run '
                                                 'the bench on it; every mutant must be caught')
    parser.add_argument('patches', nargs='+', type=Path)
    parser.add_argument('--source', type=Path, default=Path('build/eco/src'))
    parser.add_argument('--out', type=Path, default=Path('build/eco-mutants'))
    parser.add_argument('--runs', default='core_reset,banks,apb_reset,training',
                        help='runs of the design file in the order they are tried, by test name, with +key=value '
                             'to pick one run of a test (random+seed=3)')
    parser.add_argument('--jobs', type=int, default=4, help='threads in all, shared by the mutants built at once')
    args = parser.parse_args()

    # Check the inputs
    if not (args.source / 'design.json').is_file():
        stop(f'{args.source}/design.json is missing (make eco-source)')
    for patch in args.patches:
        if not patch.is_file():
            stop(f'{patch} is missing')
    if shutil.which('verilator') is None:
        stop('the simulator is not on the path')
    kit = Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
    memories = [kit / KIT_MEMORY / name for name in MEMORY_MODELS]
    for path in memories + [kit / CELL_LIBERTY]:
        if not path.is_file():
            stop(f'{path} is missing')
    design = read_design(args.source)
    runs = pick_runs(design, args.runs, args.source)
    say(f'runs, in the order tried: {" ".join(run_name(plusargs) for plusargs in runs)}')

    # Model the kit's cells from Liberty
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    cells = out / 'models' / 'cells.v'
    if not cells.is_file():
        result = subprocess.run([sys.executable, 'scripts/cell_models.py', str(kit / CELL_LIBERTY), str(cells)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            stop(f'no cell models\n{result.stdout}{result.stderr}')
    models = [cells] + memories

    # Build and run the unmutated copy, which every run must pass
    # Each copy is built from a folder of its own under the name src, because the simulator writes the source paths
    # into the code it generates, and a path that differs would compile the whole bench again.
    reference = out / 'reference'
    command = ' '.join(verilate_command(design, models, reference / 'obj'))
    if (same_tree(args.source, reference / 'src') and (reference / 'obj' / 'bench').is_file()
            and (reference / 'command').is_file() and (reference / 'command').read_text() == command):
        say(f'taking the bench built before on an unmutated copy of {args.source}')
    else:
        say(f'building the bench on an unmutated copy of {args.source}')
        shutil.rmtree(reference, ignore_errors=True)
        copy_source(args.source, reference / 'src')
        built, _, _ = build(design, reference, models, reference / 'obj', args.jobs)
        if not built:
            shutil.rmtree(reference / 'obj', ignore_errors=True)
            stop(f'the unmutated bench does not build, see {reference}/build.log')
        (reference / 'command').write_text(command)
    limits = {}
    for plusargs in runs:
        failure, seconds = run(design, reference / 'obj', plusargs, reference / f'run.{run_name(plusargs)}.log', 600)
        if failure:
            stop(f'{run_name(plusargs)} fails without a mutant: {failure}')
        limits[plusargs] = 10 * seconds + 30
        say(f'{run_name(plusargs)} passes without a mutant in {seconds:.1f} s')

    # Apply each mutant to a fresh copy and run until one run fails, several mutants at once
    workers = max(1, min(args.jobs, len(args.patches)))
    build_jobs = max(1, args.jobs // workers)
    say(f'{len(args.patches)} mutants, {workers} at once')
    pending = queue.Queue()
    for patch in args.patches:
        pending.put(patch)
    outcome = {}

    def try_mutants(worker):
        folder = out / f'worker{worker}'
        while True:
            try:
                patch = pending.get_nowait()
            except queue.Empty:
                return
            name = patch.stem
            work = out / name
            shutil.rmtree(work, ignore_errors=True)
            work.mkdir(parents=True)
            copy_source(args.source, folder / 'src')
            problem = apply_patch(patch, folder / 'src')
            if problem:
                say(f'{name}: ERROR, does not apply: {problem.strip()}')
                outcome[name] = 'broken'
                continue
            copy_source(folder / 'src', work / 'src')
            start = time.monotonic()
            built, taken, total = build(design, folder, models, work / 'obj', build_jobs, reference / 'obj')
            if not built:
                say(f'{name}: ERROR, does not build, see {work}/build.log')
                outcome[name] = 'broken'
                continue
            say(f'{name}: built in {time.monotonic() - start:.0f} s, {taken} of {total} generated sources unchanged')
            caught = None
            for plusargs in runs:
                failure, seconds = run(design, work / 'obj', plusargs, work / f'run.{run_name(plusargs)}.log',
                                       limits[plusargs])
                if failure:
                    caught = f'{run_name(plusargs)} fails after {seconds:.1f} s: {failure}'
                    break
            if caught:
                say(f'{name}: caught, {caught}')
                outcome[name] = 'caught'
            else:
                say(f'{name}: NOT CAUGHT, every run passes')
                outcome[name] = 'missed'

    threads = [threading.Thread(target=try_mutants, args=(worker,)) for worker in range(workers)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Report
    names = [patch.stem for patch in args.patches]
    missed = [name for name in names if outcome.get(name) == 'missed']
    broken = [name for name in names if outcome.get(name, 'broken') == 'broken']
    total = len(names)
    say(f'{total - len(missed) - len(broken)} of {total} mutants caught')
    if missed:
        say(f'not caught: {" ".join(missed)}')
    if broken:
        say(f'could not run: {" ".join(broken)}')
    if broken:
        sys.exit(2)
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
