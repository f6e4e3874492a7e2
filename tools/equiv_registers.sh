#!/usr/bin/env bash
# Equivalence of every register of a layout netlist with the RTL
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tools/equiv_registers.sh EQUIV_DIR OUT [PATTERN]" >&2
    exit 3
fi

source_dir=$(realpath "$1")
out=$2
pattern=${3:-}
root=$PWD

for input in in/reference.v in/netlist.v in/stages/ladder.txt job.yaml; do
    if [ ! -e "$source_dir/$input" ]; then
        echo "equiv_registers: ERROR, $source_dir/$input is missing (run tools/equiv.sh first)"
        exit 3
    fi
done

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/probes.tsv" "$work/job.yaml"
mkdir -p "$work/in"
for stages in "$source_dir"/in/stages*; do
    cp -r "$stages" "$work/in/"
done
cp "$source_dir/in/reference.v.boxes" "$work/in/"

echo "equiv_registers: one output for each register, in the reference and in the netlist of $source_dir"
if ! python3 "$root/tools/equiv_probes.py" "$source_dir/in/reference.v" "$source_dir/in/netlist.v" \
        "$source_dir/in/stages/ladder.txt" "$pattern" "$work/in/reference.v" "$work/in/netlist.v" "$work/probes.tsv"; then
    echo "equiv_registers: ERROR, no probes"
    exit 3
fi
probes=$(wc -l < "$work/probes.tsv")

# Count the output bits of the block, to check later that every probe was compared
outputs=$(python3 -c 'import re, sys; print(sum(int(m[0] or 0) - int(m[1] or 0) + 1 for m in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;", open(sys.argv[1]).read(), re.M)))' "$source_dir/in/reference.v")

# Keep the block job as it is, apart from threads and budget
sed -e "s|^threads:.*|threads: ${THREADS:-4}|" -e "s|^budget_wall_s:.*|budget_wall_s: ${EQUIV_WALL:-1200}|" \
    "$source_dir/job.yaml" > "$work/job.yaml"

echo "equiv_registers: proving $probes registers and $outputs outputs with scan_en held at 0, from rst_n and presetn asserted"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e

# Name the registers behind the points that differ
if [ -f report.json ]; then
    python3 - report.json probes.tsv in/reference.v <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
names = dict(line.rstrip('\n').split('\t') for line in open(sys.argv[2]))
cells = dict(re.findall(r'\\\$(?:adff|dff)\s+#\(.*?\)\s+(\S+)\s+\(.*?\.Q\(\\(\S+) \)', open(sys.argv[3]).read(), re.S))
failing = [item['golden'] for item in (report.get('diagnosis') or {}).get('failing', [])]
failing += [item['golden'] for item in report['comparison']['differences']]
for point in sorted(set(failing)):
    name = names.get(point, point)
    match = re.fullmatch(r'(_\d+_)\[(\d+)\](.*)', point)
    if match and match.group(1) in cells:
        name = '%s[%s]%s' % (cells[match.group(1)], match.group(2), match.group(3))
    print('equiv_registers: differs at %s (%s)' % (point, name))
PY
fi

case $status in
    0) ;;
    1|2) echo "equiv_registers: FAIL (exit $status), see $work/equiv.log"; exit $status ;;
    *) echo "equiv_registers: ERROR, the checker did not run (exit $status), see $work/equiv.log"; exit 3 ;;
esac

# Count the compared outputs, so that a job that dropped the probes cannot pass
compared=$(python3 -c 'import json; print(json.load(open("report.json"))["counted"]["outputs_compared"])')
if [ "$compared" -ne $(( outputs + probes )) ]; then
    echo "equiv_registers: FAIL, $compared outputs compared, expected $outputs and $probes probes"
    exit 2
fi
echo "equiv_registers: PASS, $probes registers and $outputs outputs equal to the RTL in every cycle from reset"
