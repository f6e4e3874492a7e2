#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
out=$3
shift 3
rtl=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
root=$PWD

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

echo "equiv: reference from the RTL, without scan_out"
gatesyn ref --top channel_estimator --lib "$cells" --lib "$macro" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl[@]/#/$root/}"

echo "equiv: $netlist without scan_out"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+channel_estimator\s*\((.*?)\);', text, re.S)
ports = [p for p in re.split(r'\s*,\s*', head.group(1).strip()) if p.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput\s+(\[7:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if count != 1:
    sys.exit('scan_out has no output declaration in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PY

# Show where the RTL leaves a value open, since the proof requires the netlist to match every value there
if grep -q '^x ' "$work/in/reference.findings"; then
    echo "equiv: the RTL holds x at these places:"
    grep '^x ' "$work/in/reference.findings"
fi

# Copy each folder of synthesis stages as a hint; the first one's ladder pairs the registers.
# A layout changed by an ECO holds logic of two syntheses, so it takes both, separated by a colon.
hints=""
index=0
IFS=: read -ra stage_dirs <<< "$stages"
for dir in "${stage_dirs[@]}"; do
    name=stages$([ $index -eq 0 ] || echo $index)
    cp -r "$dir" "$work/in/$name"
    hints="$hints${hints:+, }'in/$name'"
    index=$((index + 1))
done
sed -e "s|@LIBERTY@|'$cells', '$macro'|" -e "s|@THREADS@|${THREADS:-4}|" -e "s|@WALL@|${EQUIV_WALL:-1200}|" \
    -e "s|@HINTS@|$hints|" "$root/tools/equiv.yaml" > "$work/job.yaml"

echo "equiv: proving with scan_en held at 0, from rst_n and presetn asserted"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $work/equiv.log"
    exit 1
fi
echo "equiv: PASS"
