#!/usr/bin/env python3
# Hand mutants of the release 1.3 change

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT_MEMORY = 'ihp-sg13g2/libs.ref/sg13g2_sram/verilog'
MEMORY_MODELS = ['RM_IHPSG13_1P_core_behavioral_bm_bist.v', 'RM_IHPSG13_1P_512x64_c2_bm_bist.v']
CELL_LIBERTY = 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'


def say(text):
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


def verilate(design, tree, models, obj, log):
    obj.mkdir(parents=True, exist_ok=True)
    command = ['verilator', '--timing', '--timescale', design['timescale'], '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '--x-initial', 'unique',
               '--x-assign', 'unique', '--cc', '--main', '--exe', '--top-module', design['top'], '-o', 'bench',
               '--Mdir', str(obj), '--output-groups', '4', '--output-split-cfuncs', '1000']
    command += [str(model) for model in models] + [str(tree / name) for name in design['files']]
    with open(log, 'w') as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode == 0


def reuse_objects(reference, obj, start):
    """Take the reference build's products of every generated source that came out the same."""
    sources = [path for path in obj.iterdir() if path.suffix in ('.cpp', '.h', '.mk', '.dat')]
    same = {path.name for path in sources
            if (reference / path.name).exists() and filecmp.cmp(path, reference / path.name, shallow=False)}

    # Date the unchanged sources and the products taken over just before Verilator ran, so that only the changed
    # sources and their dependants are compiled again. Both stay newer than Verilator's own headers.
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


def build(design, tree, models, obj, jobs, reference=None):
    log = obj.parent / 'build.log'
    # Leave a second between the dates given to unchanged files and the files that Verilator writes
    start = time.time()
    time.sleep(1)
    if not verilate(design, tree, models, obj, log):
        return False, 0, 0
    taken, total = reuse_objects(reference, obj, start) if reference else (0, 0)
    with open(log, 'a') as output:
        result = subprocess.run(['make', '-s', '-C', str(obj), '-f', f'V{design["top"]}.mk', f'-j{jobs}',
                                 'OPT_FAST=-O1', 'OPT_GLOBAL=-O1'], stdout=output, stderr=subprocess.STDOUT)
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


def main():
    parser = argparse.ArgumentParser(description='Apply each hand mutant to a copy of the patched sources and run '
                                                 'the bench on it; every mutant must be caught')
    parser.add_argument('patches', nargs='+', type=Path)
    parser.add_argument('--source', type=Path, default=Path('build/eco/src'))
    parser.add_argument('--out', type=Path, default=Path('build/eco-mutants'))
    parser.add_argument('--runs', default='core_reset,apb_reset,training',
                        help='runs of the design file, by test name, in the order they are tried')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    # Check the inputs
    if not (args.source / 'design.json').is_file():
        stop(f'{args.source}/design.json is missing (make eco-source)')
    for patch in args.patches:
        if not patch.is_file():
            stop(f'{patch} is missing')
    if shutil.which('verilator') is None:
        stop('verilator is not on the path')
    kit = Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
    memories = [kit / KIT_MEMORY / name for name in MEMORY_MODELS]
    for path in memories + [kit / CELL_LIBERTY]:
        if not path.is_file():
            stop(f'{path} is missing')
    design = read_design(args.source)
    runs = []
    for name in args.runs.split(','):
        match = [entry for entry in design['plusargs'] if f'+test={name}' in entry.split()]
        if not match:
            stop(f'no run +test={name} in {args.source}/design.json')
        runs.append(match[0])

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

    # Build every copy in one place, because Verilator writes the source paths into the code it generates, and a
    # path that differs would compile the whole bench again
    tree = out / 'src'

    # Build and run the unmutated copy, which every run must pass
    reference = out / 'reference'
    if same_tree(args.source, reference / 'src') and (reference / 'obj' / 'bench').is_file():
        say(f'taking the bench built before on an unmutated copy of {args.source}')
    else:
        say(f'building the bench on an unmutated copy of {args.source}')
        shutil.rmtree(reference, ignore_errors=True)
        copy_source(args.source, tree)
        built, _, _ = build(design, tree, models, reference / 'obj', args.jobs)
        if not built:
            shutil.rmtree(reference / 'obj', ignore_errors=True)
            stop(f'the unmutated bench does not build, see {reference}/build.log')
        copy_source(tree, reference / 'src')
    limits = {}
    for plusargs in runs:
        name = plusargs.replace('+', '').replace(' ', ',')
        failure, seconds = run(design, reference / 'obj', plusargs, reference / f'run.{name}.log', 600)
        if failure:
            stop(f'{name} fails without a mutant: {failure}')
        limits[plusargs] = 10 * seconds + 30
        say(f'{name} passes without a mutant in {seconds:.1f} s')

    # Apply each mutant to a fresh copy and run until one run fails
    missed = []
    broken = []
    for patch in args.patches:
        name = patch.stem
        work = out / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        copy_source(args.source, tree)
        problem = apply_patch(patch, tree)
        if problem:
            say(f'{name}: ERROR, does not apply: {problem.strip()}')
            broken.append(name)
            continue
        copy_source(tree, work / 'src')
        start = time.monotonic()
        built, taken, total = build(design, tree, models, work / 'obj', args.jobs, reference / 'obj')
        if not built:
            say(f'{name}: ERROR, does not build, see {work}/build.log')
            broken.append(name)
            continue
        say(f'{name}: built in {time.monotonic() - start:.0f} s, {taken} of {total} generated sources unchanged')
        caught = None
        for plusargs in runs:
            run_name = plusargs.replace('+', '').replace(' ', ',')
            failure, seconds = run(design, work / 'obj', plusargs, work / f'run.{run_name}.log', limits[plusargs])
            if failure:
                caught = f'{run_name} fails after {seconds:.1f} s: {failure}'
                break
        if caught:
            say(f'{name}: caught, {caught}')
        else:
            say(f'{name}: NOT CAUGHT, every run passes')
            missed.append(name)

    # Report
    total = len(args.patches)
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
