#!/usr/bin/env bash
# Sequential proof of a harness's assertions by signal correspondence
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tests/cases/mutants/dprove_proof.sh OUT TOP FILE..." >&2
    exit 3
fi

out=$1
top=$2
shift 2
here=$(realpath tests/cases/mutants)

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "dprove_proof: ERROR, $input is missing (run from the repository root)"
        exit 3
    fi
done

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/src" "$work/proof.ys" "$work/proof.aig" "$work/yosys.log" "$work/dprove.log"
mkdir -p "$work/src"

# Copy the sources, and drop the assertions of every file that is not proof material
verilog=()
slang=()
drop=""
for input in "$@"; do
    cp "$input" "$work/src/"
    name=$(basename "$input")
    case $name in
        *.v) verilog+=("$name") ;;
        *) slang+=("$name") ;;
    esac
    if [ "$(dirname "$(realpath "$input")")" != "$here" ]; then
        drop+=" a:src=$name*"
    fi
done

# Start every register at 0 under the reset that the harness drives, so that both copies start alike
# x values of the RTL become 0, as in the miter proofs. The clock starts low, so the samples that the clock
# conversion adds are not used in the first step and may start at 0 too.
{
    for name in "${verilog[@]}"; do
        echo "read_verilog -formal $name"
    done
    echo "read_slang $(for define in ${DEFINES:-}; do printf -- '-D %s ' "$define"; done)--top $top ${slang[*]}"
    cat <<EOF
hierarchy -top $top
proc
flatten
${drop:+chformal -remove$drop}
setundef -undriven -anyseq
setundef -zero -init
prep -top $top
memory_nordff
clk2fflogic
setundef -zero -init
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -lower
setundef -undriven -anyseq
opt -fast
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset ../proof.aig
EOF
} > "$work/proof.ys"

echo "dprove_proof: building $top"
cd "$work/src"
if ! yosys -q -l ../yosys.log ../proof.ys > /dev/null 2>&1; then
    grep -i error ../yosys.log | head -5
    echo "dprove_proof: ERROR, no model"
    exit 3
fi
if grep -q '\$anyinit' ../yosys.log; then
    echo "dprove_proof: ERROR, registers without a start value remain"
    exit 3
fi
cd "$work"

echo "dprove_proof: proving the assertions of $top"
set +e
timeout "${PROOF_WALL:-900}" yosys-abc -c "read_aiger proof.aig; print_stats; fold; dprove -v" > dprove.log 2>&1
status=$?
set -e
grep -E 'i/o =|Latches =|Networks are' dprove.log | sed 's/\x1b\[[0-9;]*m//g; s/^/dprove_proof:   /' | tail -4 || true
if [ $status -eq 0 ] && grep -q 'Networks are equivalent' dprove.log; then
    echo "dprove_proof: PROVEN"
    exit 0
fi
if grep -q 'Networks are not equivalent' dprove.log; then
    echo "dprove_proof: FAILS, see $work/dprove.log"
    exit 1
fi
echo "dprove_proof: UNDECIDED (exit $status), not proven"
exit 2
