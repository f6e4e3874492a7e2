# Channel estimator synthesis

set top channel_estimator
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Slow corner, macro last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib

# Wires from the kit's layers, not the wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef

# Keep every flop swappable to sg13g2_sdfrbpq_1 and leave clock gates to the RTL
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_*}

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit for the report, optimising across the borders
set_keep_hierarchy -all -across

read_rtl -top $top -parameter LANES=$lanes {*}$::env(RTL_FILES)

# Keep the cell of every clock_gate wrapper, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical u_cell]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

set constraint_mode func
read_sdc -read_dir /opt/signoff constraints/channel_estimator.sdc

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_netlist -flat -paths $out/$top.v
