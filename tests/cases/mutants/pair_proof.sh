#!/usr/bin/env bash
# Pair proof of an RTL mutant beside the RTL
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tests/cases/mutants/pair_proof.sh FILE PATCH OUT HARNESS [VIEW...]" >&2
    exit 3
fi

file=$1
patch=$2
out=$3
harness=$4
shift 4
views=("$@")
root=$PWD
here=tests/cases/mutants

for input in design.json "$file" "$patch" "$harness" "$here/kit_cells.sv" "$here/macro_model.sv" "$here/formal_clock.v" "${views[@]}"; do
    if [ ! -f "$input" ]; then
        echo "pair_proof: ERROR, $input is missing (run from the repository root)"
        exit 3
    fi
done

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

unit=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$file" | head -1)
top=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$harness" | head -1)
if [ -z "$unit" ] || [ -z "$top" ]; then
    echo "pair_proof: ERROR, no module found in $file or $harness"
    exit 3
fi

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/mutant" "$work/proof" "$work/proof.sby" "$work/${unit}_mutant.sv"
mkdir -p "$work/mutant"

# Apply the patch to a copy of the RTL
echo "pair_proof: applying $patch"
cp -r rtl "$work/mutant/"
if ! patch -s -p1 --no-backup-if-mismatch -d "$work/mutant" < "$patch"; then
    echo "pair_proof: ERROR, $patch does not apply to rtl/"
    exit 3
fi
if cmp -s "$file" "$work/mutant/$file"; then
    echo "pair_proof: ERROR, $patch leaves $file unchanged"
    exit 3
fi
diff -u "$file" "$work/mutant/$file" | grep '^[-+][^-+]' | sed 's/^/pair_proof:   /' || true

# Rename the mutated unit so that both versions elaborate together
sed "s/^module $unit\b/module ${unit}_mutant/" "$work/mutant/$file" > "$work/${unit}_mutant.sv"

sources=("$root/$here/kit_cells.sv" "$root/$here/macro_model.sv")
clock=("$root/$here/formal_clock.v")
for name in "${files[@]}"; do
    sources+=("$root/$name")
done
sources+=("$work/${unit}_mutant.sv")
for view in "${views[@]}"; do
    sources+=("$root/$view")
done
sources+=("$root/$harness")

# Keep the lemmas of the harness and its views, and drop the assertions of the design
drop=""
for name in "${files[@]}" "${unit}_mutant.sv"; do
    drop+=" a:src=$(basename "$name")*"
done

# Prove by induction over DEPTH steps of the formal clock, two to a clock cycle
# MODE=bmc only searches DEPTH steps for a difference, which serves to show that a lemma can fail.
# DEFINES names macros of the harness.
mode=${MODE:-prove}
depth=${DEPTH:-8}
cat > "$work/proof.sby" <<EOF
[options]
mode $mode
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang $(for define in ${DEFINES:-}; do printf -- '-D %s ' "$define"; done)--top $top $(for source in "${sources[@]}"; do printf '%s ' "$(basename "$source")"; done)
hierarchy -top $top
proc
flatten
chformal -remove$drop
setundef -undriven -anyseq
prep -top $top

[files]
$(printf '%s\n' "${clock[@]}" "${sources[@]}")
EOF

echo "pair_proof: proving $top, the RTL's $unit beside its mutant, ${mode} over $depth steps"
cd "$work"
set +e
timeout "${PROOF_WALL:-1800}" sby -f proof.sby > sby.log 2>&1
status=$?
set -e
grep -E 'summary|DONE' sby.log | sed 's/^SBY [0-9:]* \[proof\] /pair_proof:   /' || true
if [ "$mode" != prove ] && [ $status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then
    echo "pair_proof: NO DIFFERENCE within $depth steps, not proven"
    exit 2
fi
if [ $status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then
    echo "pair_proof: EQUIVALENT"
    exit 0
fi
if grep -q 'DONE (FAIL' sby.log; then
    echo "pair_proof: DIFFERENT, see $(ls "$work"/proof/engine_0/*.vcd 2>/dev/null | head -1)"
    exit 1
fi
echo "pair_proof: UNDECIDED (exit $status), not proven"
exit 2
