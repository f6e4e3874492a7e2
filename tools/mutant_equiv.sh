#!/usr/bin/env bash
# Equivalence of an RTL mutant with the RTL
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 5 ]; then
    echo "usage: tools/mutant_equiv.sh FILE PATCH OUT [TOP [VIEW]]" >&2
    exit 3
fi

file=$1
patch=$2
out=$3
top=${4:-channel_estimator}
view=${5:-}
root=$PWD

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

for input in design.json "$file" "$patch" ${view:+"$view"}; do
    if [ ! -f "$input" ]; then
        echo "mutant_equiv: ERROR, $input is missing (run from the repository root)"
        exit 3
    fi
done

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/equiv.log" "$work/difference.vcd"
mkdir -p "$work/in" "$work/mutant"

# Apply the patch to a copy of the RTL
echo "mutant_equiv: applying $patch"
cp -r rtl "$work/mutant/"
if ! patch -s -p1 --no-backup-if-mismatch -d "$work/mutant" < "$patch"; then
    echo "mutant_equiv: ERROR, $patch does not apply to rtl/"
    exit 3
fi
if cmp -s "$file" "$work/mutant/$file"; then
    echo "mutant_equiv: ERROR, $patch leaves $file unchanged"
    exit 3
fi
diff -u "$file" "$work/mutant/$file" | grep '^[-+][^-+]' | sed 's/^/mutant_equiv:   /' || true

golden=()
mutated=()
for name in "${files[@]}"; do
    golden+=("$root/$name")
    mutated+=("$work/mutant/$name")
done
if [ -n "$view" ]; then
    golden+=("$root/$view")
    mutated+=("$root/$view")
fi

echo "mutant_equiv: reference of $top from the RTL"
if ! gatesyn ref --top "$top" --lib "$cells" --lib "$macro" \
        --findings "$work/in/golden.findings" -o "$work/in/golden.v" "${golden[@]}" > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    echo "mutant_equiv: ERROR, no reference"
    exit 3
fi

echo "mutant_equiv: netlist of $top from the mutant"
if ! gatesyn --top "$top" --lib "$cells" --lib "$macro" --same-polarity --threads "${THREADS:-4}" \
        --stages "$work/in/stages" -o "$work/in/mutant.v" "${mutated[@]}" > "$work/synth.log" 2>&1; then
    tail -20 "$work/synth.log"
    echo "mutant_equiv: ERROR, no netlist"
    exit 3
fi

# Show where the RTL leaves a value open, since the mutant must match every value there
if grep -q '^x ' "$work/in/golden.findings"; then
    echo "mutant_equiv: the RTL holds x at these places:"
    grep '^x ' "$work/in/golden.findings" | sed 's/^/mutant_equiv:   /'
fi

# Take the clocks and resets that the top has, and hold the scan controls at 0 as in functional mode
if ! settings=$(python3 - "$work/in/golden.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+' + re.escape(sys.argv[2]) + r'\s*\((.*?)\);', text, re.S)
if not head:
    sys.exit('no module ' + sys.argv[2] + ' in ' + sys.argv[1])
ports = {p.strip() for p in head.group(1).split(',')}
inputs = {name for name in ports if re.search(r'^\s*input\s+(\[[^\]]*\]\s*)?' + re.escape(name) + r'\s*;', text, re.M)}
clocks = [c for c in ('clk', 'pclk') if c in inputs]
resets = [r for r in ('rst_n', 'presetn') if r in inputs]
if not clocks or not resets:
    sys.exit('the top has no clock or no reset input')
held = [name + ': 0' for name in ('scan_en', 'scan_mode') if name in inputs]
print('[' + ', '.join(clocks) + ']', '{' + ', '.join(r + ': 0' for r in resets) + '}',
      '{' + ', '.join(held) + '}', sep='|')
PY
); then
    echo "mutant_equiv: ERROR, no clock or reset found on $top"
    exit 3
fi
IFS='|' read -r clocks resets constants <<< "$settings"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$macro']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: $constants
reset: $resets
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
trace_vcd: 'difference.vcd'
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-600}
EOF

echo "mutant_equiv: proving $top of the mutant against the RTL, clocks $clocks, reset $resets, held $constants"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|diagnosis' run.log | sed 's/^.*\] //; s/^/mutant_equiv:   /' || true
case $status in
    0) echo "mutant_equiv: EQUIVALENT"; exit 0 ;;
    1) echo "mutant_equiv: DIFFERENT, see $work/difference.vcd"; exit 1 ;;
    2) echo "mutant_equiv: UNDECIDED, not proven"; exit 2 ;;
    *) echo "mutant_equiv: ERROR (exit $status), see $work/equiv.log"; exit 3 ;;
esac
