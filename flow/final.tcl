# Finishing

source [file join [file dirname [info script]] load.tcl]
open_corners antenna_eco
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
source_hook final

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# Check the routing again with the fill in place
set_thread_count $route_threads
detailed_route -check_only -output_drc [file join $build_dir final_drc.rpt]
set_thread_count $threads
set antennas [check_antennas -report_file [file join $build_dir final_antenna.rpt]]
puts "Antenna violations $antennas"

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def [file join $build_dir final.def]
write_verilog -remove_cells $filler_cells [file join $build_dir final.v]

# Time the extracted layout at both corners
set spef [file join $build_dir final.spef]
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef
report_clock_tree final
report_stage_timing final
