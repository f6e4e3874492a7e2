# Detailed placement

source [file join [file dirname [info script]] load.tcl]
open_stage scan_stitch
read_timing
source_hook place_detail

# Buffer long and heavy nets, scan enable and resets among them
estimate_parasitics -placement
repair_design

# Report the worst paths before timing repair
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > [file join $build_dir place_detail_timing_unrepaired.rpt]
puts "Worst setup slack before repair [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"

# Repair setup on ideal clocks
if {$place_repair_setup} {
  repair_timing -setup -skip_pin_swap
}

# Turn the channels' partial blockages soft, since legalization takes a partial one for a hard one
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
set timing [file join $build_dir place_detail_timing.rpt]
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "Worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"

save_stage place_detail
write_def [file join $build_dir place_detail.def]
write_verilog [file join $build_dir place_detail.v]
