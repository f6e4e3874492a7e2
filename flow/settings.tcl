# Layout settings

# Design and files
set design channel_estimator
set flow_root [file normalize [file join [file dirname [info script]] ..]]
proc flow_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return [file join $::flow_root $default]
}
set netlist [flow_path FLOW_NETLIST build/synth/channel_estimator.v]
set sdc_file [flow_path FLOW_SDC constraints/channel_estimator_flow.sdc]
set build_dir [flow_path FLOW_BUILD build/flow]
set hooks_dir [file join $flow_root tools hooks]
set threads 4

# Kit, with the LEF files of the stock flow's platform, since sign-off reads the layout with those
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lef [file join $platform_dir lef $macro_master.lef]
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set slow_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $kit_dir sg13g2_sram lib ${macro_master}_slow_1p08V_125C.lib]]
set rc_file [file join $platform_dir setRC.tcl]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Floorplan
set target_utilization 0.53
set cell_growth 1.15
set aspect_ratio [expr {4.0 / 3.0}]
# Keep the margins in the outline's ratio, on the track grid, so that the die stays 4:3.
set die_margin_x 20.16
set die_margin_y 15.12
# Freeze the core at RTL freeze from the routed cell area of run r03 (599,478 um2 with scan, tree and repair):
# (599,478 + 1,801,229) / 0.53 = 4,529,636 um2, rounded up to whole sites and rows at 4:3.
set frozen_core_width 2459.52
set frozen_core_height 1844.64
set macro_name_pattern {u_memories[./]([A-Za-z0-9_]+)[./]u_macro$}
set west_columns {{u_rx3 u_rx2} {u_rx1 u_rx0} {u_var u_tone}}
set east_columns {{u_pend3 u_pend2} {u_pend1 u_pend0} {u_est1 u_est0}}
set west_orient R90
set east_orient R270
set column_channel 30.0
set mid_channel 180.0
set macro_edge_gap 0.0
set macro_halo 4.0
set channel_max_density 40
set mid_channel_max_density 70

# Tracks and routing layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set route_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Pins
set west_pins {fft_* dec_*}
set east_pins {eq_*}
set south_pins {tm_* apb_* rst_n pclk presetn scan_*}
set clock_pin clk
# Order the signal pins of each edge, south to north on the west and east edges and west to east on the south
# edge. name[0:63] stands for bit 0 up to bit 63. clk stays at the middle of the south edge, with the pins listed
# before it to its west and those after it to its east.
set pin_order {
  west {
    fft_valid fft_ready fft_first fft_type[0:1] fft_symbol[0:3] fft_data[0:63]
    dec_valid dec_ready dec_last dec_symbol[0:3] dec_bits[0:63]
  }
  east {
    eq_valid eq_ready eq_first eq_data[0:95]
  }
  south {
    apb_psel apb_penable apb_pwrite apb_paddr[0:11] apb_pwdata[0:31] apb_prdata[0:31] apb_pready apb_pslverr
    pclk presetn clk rst_n scan_en scan_mode scan_in[0:7] scan_out[0:7]
    tm_valid tm_ready tm_first tm_snr[0:15]
  }
}
# Release 1.2's pin positions, written by scripts/pin_positions.py from its final DEF
set pin_positions [file join $flow_root flow pin_positions.tsv]
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}

# Power grid
set spine_width 30.0
set spine_offset 20.0
set strap_width 10.0
set strap_spacing 2.0
set strap_clearance 5.0
set strap_pitch 100.0
set band_strap_width 10.0
# Beside the VDD spine of these taps (fraction of the die's width), this far west of it and this wide, a second
# VDD strap: at 5W/6, between the channel's VSS strap and the regular pair over the inner column
set spine_companions {0.83333333333 13.22 37.5}
set rail_width 0.44
set m5_width 3.3
set m5_pitch 52.92
set m5_macro_width 4.0
set m5_macro_pitch 44.96
set rail_via_columns 4
# Space the cuts of a via array with more than one row and column by this
set array_cut_spacing 0.29
# Lay more rail stacks under each spine at this pitch from the first, as many as the spine holds
set spine_stack_pitch 5.0
# and one more each side of a strap's stack in the mid-height band, this far from it
set strap_stack_offset 3.5
# Strap every rail of the strips beside the spines over the middle columns on Metal5. The west strips keep half
# their tracks for the wires of the west pins; the east strips carry almost no Metal5 wires and get the core
# straps' width.
set strip_strap_width {west 1.6 east 3.3}
# but the core straps' width across the mouths of the channels beside the spines
set mouth_strap_width 3.3
# over this reach each side of the spine
set strip_reach 700.0
# Strap the pin band's VDD! stripes of the middle columns within this reach of the core's edge, further in the
# east, whose columns carry few Metal5 wires
set band_reach {west 80.0 east 140.0}
set band_groups {west east}
# and leave every pin-band VDD! stripe of these groups' middle columns beyond this reach without an array
set band_array_reach {east 140.0}
# Strap every full-length stripe of these nets within the reach of the core's edge, on the east columns
set edge_strap_reach {east_middle {VSS 100.0 VDD 100.0} east_inner {VSS 100.0 VDD 100.0}}
# and every stripe of these nets that spans the whole macro, the four VDD! stripes over its middle
set full_stripe_straps {east_middle VDD}
# Tie the strips' rails to those straps at this pitch
set strip_stack_pitch 5.0
# and inside the mouths of the channels under a spine at these offsets from the channel's center, every 5 um as
# outside the mouths: with three the rails between them carried up to 0.97 of their limit at 126 mW
set mouth_stack_offsets {-10.0 -5.0 0.0 5.0 10.0}
# Give the rail stacks in the channels between macro columns this many cuts a layer
set channel_via_columns 8
# and those of the strips outside the channels' mouths, and of the mid-height band within reach of a strap
set strip_via_columns 8
set strap_reach 6.0
# Treat this reach outside a channel as its mouth, and this reach around a spine as the spine's
set mouth_reach 8.0
set spine_reach 20.0
# Join macro straps across the channels on a rail within reach, at the core straps' Metal5 spacing
set bridge_clearance 0.48
set bridge_reach 12.0
# but not within this reach of the core's north and south edges. The drop analysis joins all the stripes of a
# macro pin at one node, so a strap bridged near a tap fed the whole macro through one array, at 1.08 of the limit.
set bridge_edge_gap 100.0
set bridge_overlap 1.0
# Enclose TopVia1 by the kit's minimums on Metal5 and TopMetal1 (TV1.c, TV1.d), not by the via rule's
# 0.61 um, and end a rail stack on a Metal5 strap of its net that lies within the reach.
set topvia1_enclosure {0.1 0.42}
set rail_stack_reach 1.0
# Leave this gap between the TopMetal1 bars of the two nets in the margins beyond the core's north and south edges
set bar_gap 10.0

# Scan
set flop_scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set scan_balance 0.10
set sync_first_stage {*u_stage1}
set scan_lane_width 40.0
set scan_out_buffer sg13g2_buf_2

# Spare cells
# One island's gates, weighted by the kinds that release 1.3's change took so that any three islands hold that change,
# and its scan flops on clk. Every input is tied low, at most spare_tie_fanout inputs on each tie cell, within the
# kit's fanout limit of 8.
set spare_prefix spare
set spare_gates {
  sg13g2_inv_2 5 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_a21oi_1 1 sg13g2_a22oi_1 3 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 2 sg13g2_mux2_1 1
  sg13g2_antennanp 2
}
set spare_flop sg13g2_sdfrbpq_1
set spare_island_flops 3
set spare_tie sg13g2_tielo
set spare_tie_fanout 7
# The pclk flops stand in an island of their own at the APB pins, this far into the core, with the gates of a new
# 8-bit register: a load mux on each bit and the terms of its read mux
set spare_pclk_flops 8
set spare_pclk_gates {sg13g2_mux2_1 8 sg13g2_a22oi_1 8 sg13g2_inv_2 4 sg13g2_antennanp 2}
set spare_pclk_offset 90.0
# Islands in the center on a grid of columns by rows, and one in each channel half, strip and mid-height channel
set spare_center_grid {3 5}
set spare_row_width 36.0
# Farthest that a standard cell may stand from its nearest island, by the specification's floorplan section
set spare_reach 433.0
# The synchronized reset of each clock comes from its reset synchronizer's second stage
set reset_syncs {clk u_core_reset.u_sync.u_stage2 pclk u_apb_reset.u_sync.u_stage2}

# Placement
set place_density 0.55
set place_timing_driven 0
set place_repair_setup 1
set timing_derate 0.05

# Corners
set fast_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $kit_dir sg13g2_sram lib ${macro_master}_fast_1p32V_m55C.lib]]

# Clock tree
set apb_clock_pin pclk
set trunk_buffer sg13g2_buf_16
set port_buffer sg13g2_buf_1
set trunk_step 300.0
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set clock_max_fanout 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set insertion_limit 3.0
set skew_limit 0.6
set sram_lead_limit 0.15
set sram_lead_aim -0.075
set sram_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_pin A_CLK
set sram_stage_delay 0.18
set hold_margin 0.1

# Routing
# Leave more of Metal2 to Metal4 to global routing than before placement. The mouths of the 30 um channels
# overflow at 0.65, 0.5 and 0.15 although their tracks are free.
set detail_route_adjustments {Metal1 0.65 Metal2 0.3 Metal3 0.3 Metal4 0.05 Metal5 0.1}
set diode_cell sg13g2_antennanp
set antenna_margin 20
set route_setup_floor -0.1
# Accept the gcell edges over the adjusted capacity that global routing counts at the west pins near the core's
# corners and at the ends of the west channels, where the strips' Metal5 straps take half the tracks and all of
# them across the mouths beside the spines. With this grid it counted 59 and 68 in two placements, each one to
# four tracks over, and the detailed router routed both with no violation.
set route_overflow_limit 80
set route_threads 8

# Antenna repair after routing
# The router's own check starts at Metal3 on a macro pin, so the diodes for sign-off's check are added after
# detailed routing, from the list that OpenROAD writes for the routed layout.
set antenna_list route_antennas.txt
set diode_pin A
set eco_diode_prefix antenna_eco_diode

# Finishing
# Fill with fill cells alone, since decap cells break rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules [file join $platform_dir rcx_patterns.rules]

# Open a stage with the slow and the fast corner
proc open_corners {name} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db [file join $::build_dir $name.odb]
  puts "Opened stage $name at the slow and fast corners"
}

# Measure a clock's arrivals at the slow corner: {pin early late} of its registers and of its SRAM clock pins
proc clock_arrivals {clock} {
  set arrivals [dict create register {} macro {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "register"}]
    dict lappend arrivals $kind [list [get_full_name $pin] $early $late]
  }
  return $arrivals
}

# Take the mean of the registers' midpoints between early and late arrival, which the port budgets count from
proc arrival_mean {registers} {
  set sum 0.0
  foreach item $registers {
    set sum [expr {$sum + ([lindex $item 1] + [lindex $item 2]) / 2.0}]
  }
  return [expr {$sum / max(1, [llength $registers])}]
}

# Report insertion, spread and the SRAM clocks' offset from the registers' mean
proc report_clock_tree {name} {
  set file [open [file join $::build_dir ${name}_clock.rpt] w]
  foreach clock [list $::clock_pin $::apb_clock_pin] {
    set arrivals [clock_arrivals $clock]
    set registers [dict get $arrivals register]
    set macros [dict get $arrivals macro]
    if {![llength $registers]} {
      puts "Clock $clock has no propagated arrival"
      continue
    }
    set mean [arrival_mean $registers]
    set register_late [lmap item $registers {lindex $item 2}]
    set late [concat $register_late [lmap item $macros {lindex $item 2}]]
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    set lines {}
    lappend lines [format "Clock %s: %d registers, late arrival %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
      $clock [llength $registers] [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late] \
      [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_late]}] $mean]
    if {[llength $macros]} {
      set offsets {}
      foreach item [lsort -index 0 $macros] {
        lassign $item pin early late
        set offset [expr {($early + $late) / 2.0 - $mean}]
        lappend offsets $offset
        puts $file [format "  %-40s late %.3f ns, %+.3f ns from the mean" $pin $late $offset]
      }
      set macro_late [lmap item $macros {lindex $item 2}]
      lappend lines [format "Clock %s: %d SRAM clocks, late arrival %.3f to %.3f ns, %+.3f to %+.3f ns from the mean" \
        $clock [llength $macros] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      set within [expr {$insertion <= $::insertion_limit && $skew <= $::skew_limit \
        && [tcl::mathfunc::min {*}$offsets] >= -$::sram_lead_limit && [tcl::mathfunc::max {*}$offsets] <= 0.0}]
      lappend lines [format "Clock %s: insertion %.3f ns, skew %.3f ns over registers and SRAMs, %s" $clock \
        $insertion $skew [expr {$within ? "within limits" : "OVER LIMITS"}]]
    }
    foreach line $lines {
      puts $line
      puts $file $line
    }

    # List the earliest and latest registers
    set sorted [lsort -real -index 2 $registers]
    foreach item [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
      puts $file [format "  %-60s late %.3f ns" [lindex $item 0] [lindex $item 2]]
    }
  }
  close $file
}

# Size the buffers that drive an SRAM clock pin and nothing else, up to two in a row, so that the pin arrives
# nearest the aim before the registers' mean
proc sram_offset {pin mean} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  regexp "\\($::clock_pin \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
  return [expr {($early + $late) / 2.0 - $mean}]
}

# Follow an SRAM clock pin back through the buffers that drive it alone, up to two
proc sram_clock_chain {pin} {
  set chain {}
  set load $pin
  while {[llength $chain] < 2} {
    set net [get_nets -of_objects $load]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1 || [[sta::sta_to_db_inst $driver] isDoNotTouch]
        || [get_property $driver ref_name] ni $::sram_clock_buffers} {
      break
    }
    lappend chain $driver
    set load [get_pins -of_objects $driver -filter "direction == input"]
  }
  return $chain
}

# Try every size of each buffer in the chain and keep the sizes that land the pin nearest the aim
proc size_sram_clock_chain {pin chain mean} {
  set choices {{}}
  foreach driver $chain {
    set longer {}
    foreach choice $choices {
      foreach size $::sram_clock_buffers {
        lappend longer [concat $choice $size]
      }
    }
    set choices $longer
  }
  set best {}
  foreach choice $choices {
    foreach driver $chain size $choice {
      replace_cell $driver $size
    }
    set offset [sram_offset $pin $mean]
    if {![llength $best] || abs($offset - $::sram_lead_aim) < abs([lindex $best 1] - $::sram_lead_aim)} {
      set best [list $choice $offset]
    }
  }
  foreach driver $chain size [lindex $best 0] {
    replace_cell $driver $size
  }
  return $best
}

proc trim_sram_clocks {} {
  set arrivals [clock_arrivals $::clock_pin]
  set mean [arrival_mean [dict get $arrivals register]]
  set pins [lmap item [dict get $arrivals macro] {get_pins [lindex $item 0]}]

  # Size twice, since the SRAMs of a column share the buffers above their chains
  foreach pass {1 2} {
    foreach pin $pins {
      set chain [sram_clock_chain $pin]
      if {![llength $chain]} {
        continue
      }
      size_sram_clock_chain $pin $chain $mean
    }
  }
  foreach pin $pins {
    puts [format "SRAM clock %s at %+.3f ns, driven by %s" [get_full_name $pin] [sram_offset $pin $mean] \
      [join [lmap driver [sram_clock_chain $pin] {get_property $driver ref_name}] " after "]]
  }
}

# Buffer each functional input whose port buffer a repair took away. In one run setup repair removed the buffer of
# presetn, whose only path is its 8 ns bound to the reset synchronizer.
proc buffer_bare_inputs {} {
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[string match scan_* $name]} {
      continue
    }
    set logic 0
    foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      if {![regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $load] ref_name]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    insert_buffer -net $name -buffer_cell $::port_buffer -buffer_name input_$name -net_name ${name}_buffered
    puts "Buffered input $name"
  }
}

# Report setup and hold at both corners
proc report_stage_timing {name} {
  set file [file join $::build_dir ${name}_timing.rpt]
  set report [open $file w]
  foreach scene {slow fast} {
    set line [format "Timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts $line
    puts $report $line
  }
  set line [format "Limits: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $line
  puts $report $line
  close $report
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -format end >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -format end >> $file
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
