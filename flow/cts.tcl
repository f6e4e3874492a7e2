# Clock tree

source [file join [file dirname [info script]] load.tcl]
open_corners place_detail
read_timing
source_hook cts

# Put a buffer between each switching port and the logic
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement
lassign [floorplan_regions] regions columns

# Place a chain of trunk buffers from a net's driver to a point, one every trunk_step, and return the last
proc trunk_chain {net name from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set buffer [insert_buffer -net $net -buffer_cell $::trunk_buffer -location [list $x $y] \
      -buffer_name ${name}_$i -net_name ${name}_$i]
    set net [output_net $buffer]
    lappend ::trunk_cells $buffer
  }
  return $net
}

proc output_net {buffer} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

# Split the clock's sinks between the center and the column groups
proc clock_sinks {net} {
  lassign [dict get $::regions center] center_x0 - center_x1 -
  set sinks [dict create west {} east {} center {}]
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set x [to_um $x]
    set side [expr {$x < $center_x0 ? "west" : ($x >= $center_x1 ? "east" : "center")}]
    dict lappend sinks $side $pin
  }
  return $sinks
}

# Build the trunk from the south pin to the middle of the core
set trunk_cells {}
lassign [box_um [[[block] findBTerm $clock_pin] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set pin_x [expr {($pin_x0 + $pin_x1) / 2.0}]
lassign [dict get $regions west_mid_channel] - mid_y0 - mid_y1
set split_y [expr {($mid_y0 + $mid_y1) / 2.0}]
set sinks [clock_sinks $clock_pin]
trunk_chain $clock_pin clk_trunk [list $pin_x $pin_y1] [list $pin_x $split_y]

# Branch to each column group, tapping at the middle column
set taps {}
foreach side {west east} {
  lassign [dict get $columns ${side}_middle] column_x0 - column_x1 -
  set tap_x [expr {$side eq "west" ? $column_x1 + $column_channel / 2.0 : $column_x0 - $column_channel / 2.0}]
  set first [insert_buffer -load_pins [dict get $sinks $side] -buffer_cell $trunk_buffer \
    -location [list $pin_x $split_y] -buffer_name clk_${side}_0 -net_name clk_${side}_0]
  lappend trunk_cells $first
  set branch [output_net $first]
  lappend taps [trunk_chain $branch clk_$side [list $pin_x $split_y] [list $tap_x $split_y]]
}

# Tap the center at the split
set center [insert_buffer -load_pins [dict get $sinks center] -buffer_cell $trunk_buffer \
  -location [list $pin_x $split_y] -buffer_name clk_center -net_name clk_center]
lappend trunk_cells $center
lappend taps [output_net $center]
set_dont_touch $trunk_cells
puts "Trunk of [llength $trunk_cells] buffers, taps $taps"

# Take the SRAM clock pins off the taps. They are hung on the finished tree, where it arrives just ahead of the
# registers' mean, because the tree builder balances them with the registers.
set sram_clocks {}
set sram_taps [dict create]
dict for {name inst} [find_macros] {
  set pin [get_pins [$inst getName]/$macro_clock_pin]
  set net [get_nets -of_objects $pin]
  dict set sram_taps [get_full_name $pin] [get_full_name $net]
  disconnect_pin $net $pin
  lappend sram_clocks $pin
}

# Build the leaf trees below the taps, balanced through the trunk, and the pclk tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# Time the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
source_hook cts
estimate_parasitics -placement
report_clock_tree cts_tree

# Give each SRAM clock pin a chain of its own from a net of its group's trunk, along the mid-height channel and
# up or down the channel in front of the pins. The first buffer stands at the trunk, so that the trunk carries no
# long wire.
proc sram_clock_path {pin source stages} {
  set driver [get_pins -of_objects [get_nets $source] -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - source_x source_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - pin_x pin_y
  lassign [list [to_um $source_x] [to_um $source_y] [to_um $pin_x] [to_um $pin_y]] source_x source_y pin_x pin_y
  set facing [expr {$pin_x < [lindex [dict get $::regions center] 0] + 1.0 ? 1 : -1}]
  set channel_x [expr {$pin_x + $facing * $::column_channel / 2.0}]
  set across [expr {abs($channel_x - $source_x)}]
  set along [expr {abs($pin_y - $source_y)}]
  if {[[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  connect_pin [get_nets $source] $pin
  set buffers {}
  for {set i 0} {$i < $stages} {incr i} {
    set walk [expr {($across + $along) * $i / $stages}]
    if {$walk <= $across} {
      set x [expr {$source_x + ($channel_x > $source_x ? 1 : -1) * $walk}]
      set y $source_y
    } else {
      set x $channel_x
      set y [expr {$source_y + ($pin_y > $source_y ? 1 : -1) * ($walk - $across)}]
    }
    lappend buffers [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::sram_clock_buffers 1] \
      -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  }
  return $buffers
}

# List the nets from a tap back to the port, latest first, each with the arrival at its driver
proc trunk_nets {tap} {
  set found {}
  set net [get_nets $tap]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $driver]
    if {![regexp "\\($::clock_pin \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      break
    }
    lappend found [list [get_full_name $net] [expr {($early + $late) / 2.0}]]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return $found
}

foreach pin $sram_clocks {
  set aim [expr {[arrival_mean [dict get [clock_arrivals $clock_pin] register]] + $sram_lead_aim}]
  set sources [trunk_nets [dict get $sram_taps [get_full_name $pin]]]
  set index 0
  set stages 0

  # Take a buffer off or put one on while the pin misses the middle of its window, and start higher up the trunk
  # where even one buffer is too late or the net has no room under the fanout limit
  foreach try {1 2 3 4} {
    while {$stages < 1 && $index < [llength $sources]} {
      lassign [lindex $sources $index] source arrival
      set loads [get_pins -of_objects [get_nets $source] -filter "direction == input"]
      set stages [expr {round(($aim - $arrival) / $sram_stage_delay)}]
      if {[llength [lsearch -all -inline -not $loads $pin]] >= $clock_max_fanout} {
        set stages 0
      }
      incr index
    }
    set stages [expr {max(1, $stages)}]
    set buffers [sram_clock_path $pin $source $stages]
    estimate_parasitics -placement
    set mean [expr {$aim - $sram_lead_aim}]
    set offset [lindex [size_sram_clock_chain $pin [lreverse [lrange $buffers end-1 end]] $mean] 1]
    if {$offset > $sram_lead_aim / 2.0} {
      set step -1
    } elseif {$offset < 1.5 * $sram_lead_aim} {
      set step 1
    } else {
      break
    }

    # Keep the last chain when every try misses, so that the pin never stays on the trunk itself
    if {$try == 4} {
      break
    }
    remove_buffers $buffers
    incr stages $step
  }
  puts [format "SRAM clock %s: %d buffers from %s, %+.3f ns" [get_full_name $pin] [llength $buffers] $source $offset]
}

# Size the SRAM clock buffers into their window before the registers' mean
estimate_parasitics -placement
trim_sram_clocks

# Buffer long and heavy nets again, scan enable among them
repair_design

# Repair setup, then hold with a margin for the SRAM inputs
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Buffer again the inputs whose port buffer the repairs took away
buffer_bare_inputs

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree cts
report_design_area
report_stage_timing cts
save_stage cts
