#!/usr/bin/env bash
# Miter proof of an RTL mutant against the RTL
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: tests/cases/mutants/miter_proof.sh FILE PATCH OUT TOP [VIEW]" >&2
    exit 3
fi

file=$1
patch=$2
out=$3
top=$4
view=${5:-}
root=$PWD
here=tests/cases/mutants

for input in design.json "$file" "$patch" "$here/kit_cells.sv" ${view:+"$view"}; do
    if [ ! -f "$input" ]; then
        echo "miter_proof: ERROR, $input is missing (run from the repository root)"
        exit 3
    fi
done

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/mutant" "$work/proof" "$work/miter.il" "$work/miter.json" "$work/proof.sv" "$work/proof.sby"
mkdir -p "$work/mutant"

# Apply the patch to a copy of the RTL
echo "miter_proof: applying $patch"
cp -r rtl "$work/mutant/"
if ! patch -s -p1 --no-backup-if-mismatch -d "$work/mutant" < "$patch"; then
    echo "miter_proof: ERROR, $patch does not apply to rtl/"
    exit 3
fi
if cmp -s "$file" "$work/mutant/$file"; then
    echo "miter_proof: ERROR, $patch leaves $file unchanged"
    exit 3
fi

golden=("$root/$here/kit_cells.sv")
mutated=("$root/$here/kit_cells.sv")
for name in "${files[@]}"; do
    golden+=("$root/$name")
    mutated+=("$work/mutant/$name")
done
if [ -n "$view" ]; then
    golden+=("$root/$view")
    mutated+=("$root/$view")
fi

# Compare internal points instead of the outputs where POINTS names them
# This serves a mutant whose logic reaches the rest of the design only through those points, which the RTL must show.
points_step=""
if [ -n "${POINTS:-}" ]; then
    points_step="delete -port o:*"
    for point in $POINTS; do
        points_step+="
expose w:$point"
    done
fi

# Build the miter of both designs
# Identical logic of the two halves is merged before the proof. This takes registers that have no reset in
# either design to start equal, and leaves the search with the logic behind the mutant alone.
echo "miter_proof: building the miter of $top${POINTS:+, compared at $POINTS}"
cat > "$work/miter.ys" <<EOF
read_slang --ignore-assertions --top $top ${golden[*]}
hierarchy -top $top
proc
flatten
$points_step
setundef -zero
rename $top gold
design -stash gold
read_slang --ignore-assertions --top $top ${mutated[*]}
hierarchy -top $top
proc
flatten
$points_step
setundef -zero
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast -full
opt_merge -share_all
opt_clean
stat
write_rtlil $work/miter.il
write_json $work/miter.json
EOF
if ! yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1; then
    grep -i error "$work/miter.log" | head -5
    echo "miter_proof: ERROR, no miter"
    exit 3
fi
grep -E '^ +[0-9]+ +(cells|\$[a-z]*dff[a-z]*|\$dlatch)$' "$work/miter.log" | sed 's/^ */miter_proof:   /'

# Hold the resets for four steps of the formal clock, then compare the outputs in every later step
# scan_en and scan_mode stay at 0, as in functional mode.
# EDGES="A B N" bounds the clocks: at most N rising edges of A between two of B
if ! python3 - "$work/miter.json" "$work/proof.sv" "${EDGES:-}" <<'PY'
import json, sys
edges = sys.argv[3].split()
ports = json.load(open(sys.argv[1]))['modules']['miter']['ports']
inputs = [(name[3:], len(port['bits'])) for name, port in ports.items() if port['direction'] == 'input']
names = [name for name, width in inputs]
resets = [name for name in ('rst_n', 'presetn') if name in names]
if not resets or 'trigger' not in ports:
    sys.exit('the miter has no reset input or no trigger')
lines = ['module proof (']
lines.append(',\n'.join('  input ' + (f'[{width - 1}:0] ' if width > 1 else '') + name for name, width in inputs))
lines.append(');')
lines.append("  reg [2:0] step = 3'd0;")
lines.append('  wire trigger;')
lines.append("  always @($global_clock) if (step != 3'd4) step <= step + 3'd1;")
lines.append('  miter u_miter (')
lines.append(',\n'.join(f'    .in_{name}({name})' for name in names) + ',')
lines.append('    .trigger(trigger)')
lines.append('  );')
if edges:
    fast, slow, most = edges[0], edges[1], int(edges[2])
    if fast not in names or slow not in names:
        sys.exit('no clock ' + fast + ' or ' + slow)
    lines.append(f'  reg {fast}_last = 1\'b0, {slow}_last = 1\'b0;')
    lines.append(f'  reg [3:0] {fast}_edges = 4\'d0;')
    lines.append(f'  wire {fast}_rise = {fast} & !{fast}_last;')
    lines.append(f'  wire {slow}_rise = {slow} & !{slow}_last;')
    lines.append('  always @($global_clock) begin')
    lines.append(f'    {fast}_last <= {fast};')
    lines.append(f'    {slow}_last <= {slow};')
    lines.append(f'    {fast}_edges <= {slow}_rise ? 4\'d0 : {fast}_edges + {{3\'d0, {fast}_rise}};')
    lines.append('  end')
lines.append('  always @* begin')
if edges:
    lines.append(f'    assume ({fast}_edges <= 4\'d{most});')
for name in resets:
    lines.append(f"    if (step != 3'd4) assume (!{name});")
for name in ('scan_en', 'scan_mode'):
    if name in names:
        lines.append(f'    assume (!{name});')
lines.append("    if (step == 3'd4) assert (!trigger);")
lines.append('  end')
lines.append('endmodule')
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
PY
then
    echo "miter_proof: ERROR, no proof harness"
    exit 3
fi

cat > "$work/proof.sby" <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_rtlil miter.il
read_verilog -formal -sv proof.sv
prep -top proof

[files]
$work/miter.il
$work/proof.sv
EOF

echo "miter_proof: proving with the resets held for the first four steps, ${EDGES:+clock edges bounded by $EDGES, }any inputs after"
cd "$work"
set +e
timeout "${PROOF_WALL:-900}" sby -f proof.sby > sby.log 2>&1
status=$?
set -e
grep -E 'summary|DONE' sby.log | sed 's/^SBY [0-9:]* \[proof\] /miter_proof:   /' || true
if [ $status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then
    echo "miter_proof: EQUIVALENT"
    exit 0
fi
if grep -q 'DONE (FAIL' sby.log; then
    echo "miter_proof: DIFFERENT, see $(ls "$work"/proof/engine_0/*.vcd 2>/dev/null | head -1)"
    exit 1
fi
echo "miter_proof: UNDECIDED (exit $status), not proven"
exit 2
