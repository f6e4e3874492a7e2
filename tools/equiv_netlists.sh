#!/usr/bin/env bash
# Equivalence of every register of two netlists
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
    echo "usage: tools/equiv_netlists.sh GOLDEN_NETLIST NETLIST OUT [SPARE_MAP]" >&2
    exit 3
fi
golden=$1
netlist=$2
out=$3
spare_map=${4:-}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
for input in "$golden" "$netlist" "$cells" "$macro"; do
    if [ ! -f "$input" ]; then
        echo "equiv_netlists: ERROR, $input is missing"
        exit 3
    fi
done

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/probes.tsv" "$work/job.yaml"
mkdir -p "$work/in"

# Take scan_out off both, and give each flop an output, paired by instance name
echo "equiv_netlists: one output for each flop of $golden and $netlist, paired by name"
python3 - "$golden" "$netlist" "$work/in/golden.v" "$work/in/netlist.v" "$work/probes.tsv" "$spare_map" <<'PY'
import re, sys
golden, netlist, golden_out, netlist_out, table, spare_map = sys.argv[1:]

# A used spare flop keeps its name in the layout; the change's map names the register that it stands for
stands_for = {}
if spare_map:
    for line in open(spare_map):
        fields = line.rstrip('\n').split('\t')
        if line.strip() and not line.startswith('#') and 'dfrbpq' in fields[1]:
            stands_for[fields[2]] = fields[0]

def read(path):
    text = open(path).read()
    head = re.search(r'module\s+channel_estimator\s*\((.*?)\);', text, re.S)
    ports = [p for p in re.split(r'\s*,\s*', head.group(1).strip()) if p.strip() != 'scan_out']
    text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
    text, count = re.subn(r'\boutput\s+(\[7:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
    if count != 1:
        sys.exit('equiv_netlists: scan_out has no output declaration in ' + path)
    flops = {}
    for match in re.finditer(r'^\s*sg13g2_s?dfrbpq_\d+\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.M | re.S):
        q = re.search(r'\.Q\((.*?)\)\s*(?:,|$)', match.group(2), re.S).group(1).strip()
        name = match.group(1)
        if path == netlist and name in stands_for:
            name = '\\' + stands_for[name]
            print('equiv_netlists: %s paired as %s through %s' % (match.group(1), name, spare_map))
        flops[name] = q + ' ' if q.startswith('\\') else q
    if not flops:
        sys.exit('equiv_netlists: no flop in ' + path)
    return text, flops

golden_text, golden_flops = read(golden)
netlist_text, netlist_flops = read(netlist)
only_golden = sorted(set(golden_flops) - set(netlist_flops))
# Unused spare flops have no namesake; with scan_en at 0 they drive only the next flop's scan input
spares = sorted(name for name in set(netlist_flops) - set(golden_flops) if name.lstrip('\\').startswith('spare_'))
only_netlist = sorted(set(netlist_flops) - set(golden_flops) - set(spares))
if spares:
    print('equiv_netlists: %d unused spare flops of %s left unpaired' % (len(spares), netlist))
if only_golden or only_netlist:
    sys.exit('equiv_netlists: flops without a namesake: %d in the golden netlist (%s), %d in the other (%s)'
             % (len(only_golden), ' '.join(only_golden[:4]), len(only_netlist), ' '.join(only_netlist[:4])))
names = sorted(golden_flops)

def add_probes(text, flops, path):
    head = re.search(r'module\s+channel_estimator\s*\((.*?)\);', text, re.S)
    text = text[:head.end(1)] + ', ' + ', '.join('probe_%d' % i for i in range(len(names))) + text[head.end(1):]
    lines = ''.join('  output probe_%d;\n  assign probe_%d = %s;\n' % (i, i, flops[name]) for i, name in enumerate(names))
    end = text.rindex('endmodule')
    open(path, 'w').write(text[:end] + lines + text[end:])

add_probes(golden_text, golden_flops, golden_out)
add_probes(netlist_text, netlist_flops, netlist_out)
with open(table, 'w') as handle:
    for index, name in enumerate(names):
        handle.write('probe_%d\t%s\n' % (index, name))
print('equiv_netlists: %d flops probed' % len(names))
PY
probes=$(wc -l < "$work/probes.tsv")
outputs=$(python3 -c 'import re, sys; print(sum(int(m[0] or 0) - int(m[1] or 0) + 1 for m in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(?!probe_)\S+\s*;", open(sys.argv[1]).read(), re.M)))' "$work/in/golden.v")

cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/netlist.v']
verilog_design1_top: 'channel_estimator'
verilog_design2_top: 'channel_estimator'
liberty_files: ['$cells', '$macro']
mode: replace
golden_x: free
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1200}
EOF

echo "equiv_netlists: proving $probes flops and $outputs outputs with scan_en held at 0, from rst_n and presetn asserted"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) ;;
    1|2) echo "equiv_netlists: FAIL (exit $status), see $work/equiv.log"; exit $status ;;
    *) echo "equiv_netlists: ERROR, the checker did not run (exit $status), see $work/equiv.log"; exit 3 ;;
esac

# Count the compared outputs, so that a job that dropped the probes cannot pass
compared=$(python3 -c 'import json; print(json.load(open("report.json"))["counted"]["outputs_compared"])')
if [ "$compared" -ne $(( outputs + probes )) ]; then
    echo "equiv_netlists: FAIL, $compared outputs compared, expected $outputs and $probes probes"
    exit 2
fi
echo "equiv_netlists: PASS, $probes flops and $outputs outputs equal in every cycle from reset"
