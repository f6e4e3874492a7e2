#!/usr/bin/env bash
# Four-state run of a netlist from power-up
set -euo pipefail

netlist=$1
testbench=$2
out=$3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memory=$kit/sg13g2_sram/verilog
log_limit=${XCHECK_LOG_LIMIT:-20000000}

mkdir -p "$out"
command=(poppy sim --top xcheck_tb -nospecify +define+FUNCTIONAL --threads "${THREADS:-2}" --seed 1
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
    "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memory/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$testbench" "$netlist")
printf '%q ' "${command[@]}" > "$out/sim.cmd"
echo >> "$out/sim.cmd"

# Cap the log, since a run that loops can print without end
set +e
"${command[@]}" 2>&1 | head -c "$log_limit" > "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
echo "simulator exit $status" >> "$out/sim.log"
exit "$status"
