# Routing

source [file join [file dirname [info script]] load.tcl]
open_corners cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
source_hook route

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $detail_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and return the count of overflowing gcell edges. The old markers are removed first, because a
# route without overflow would otherwise write the last route's markers into its report.
set congestion [file join $build_dir route_congestion.rpt]
proc route_globally {args} {
  set markers [[block] findMarkerCategory "Global route"]
  if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $::congestion
  global_route -congestion_report_file $::congestion -allow_congestion {*}$args
  set overflow 0
  if {[file exists $::congestion]} {
    set file [open $::congestion]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  return $overflow
}
puts "Global route: [route_globally] congested gcell edges"

# Repair on the global routes twice, rerouting only the nets that change, so that the clock nets keep their routes
foreach round {1 2} {
  estimate_parasitics -global_routing
  report_stage_timing route_global_$round
  global_route -start_incremental
  trim_sram_clocks
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  buffer_bare_inputs
  detailed_placement
  puts "Global route after repair $round: [route_globally -end_incremental] congested gcell edges"
}

# Close the spare flops to later changes, now that the last repair has rewired their clock, reset and scan pins
set spare_flops 0
foreach inst [[block] getInsts] {
  if {[string match ${spare_prefix}_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops kept from change: $spare_flops"

# Protect the gates of long nets with diodes
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
global_connect
set overflow [route_globally -end_incremental]

# Judge the final global route before detailed routing
set antennas [check_antennas -report_file [file join $build_dir route_global_antenna.rpt]]
estimate_parasitics -global_routing
report_clock_tree route_global
report_design_area
report_stage_timing route_global
set setup [sta::worst_slack -max -scene slow]
puts [format "Global route: %d congested gcell edges, %d antenna violations, setup WNS %.3f ns" \
  $overflow $antennas $setup]
if {$overflow > $route_overflow_limit || $setup < $route_setup_floor} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > [file join $build_dir route_blocked_paths.rpt]
  save_stage route_blocked
  error "Detailed routing not started: see route_blocked_paths.rpt and route_congestion.rpt"
}

# Route in detail
set_thread_count $route_threads
detailed_route -output_drc [file join $build_dir route_drc.rpt] -verbose 1
set_thread_count $threads
set antennas [check_antennas -report_file [file join $build_dir route_antenna.rpt]]
puts "Antenna violations after detailed route $antennas"

save_stage route
