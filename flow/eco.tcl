# Functional ECO on the routed layout

source [file join [file dirname [info script]] load.tcl]
set start [flow_path ECO_START build/flow/final.odb]
set patch [flow_path ECO_PATCH build/eco/patch.tcl]
set output [file join $build_dir route.odb]

# Lift the fill cells within this reach of a new cell's position, so that it can be placed near it. A reach of
# 15 um left one cell 65 um from its place in the crowded rows beside u_crossing.
set eco_fill_window 30.0
# Give the changed paths the flow's hold margin, with delay cells
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_hold_rounds 4
# Ask the router to hold the nets of cells within this reach of the new cells
set eco_hold_reach 30.0

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start
puts "ECO: opened $start"
source $patch
source_hook eco
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $detail_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Write brackets in instance names escaped, as the layout keeps them
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_of {name} {
  set inst [[block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the layout"
  }
  return $inst
}

proc center {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Nets that carry the same signal as a net: the net and what plain buffers drive from it
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $copies} {
            lappend copies [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

# The root of a buffer tree above a net
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# The nets of a buffer tree that drive the pin named pin of registers
proc tree_leaves {net pin} {
  set leaves {}
  foreach copy [buffered_copies [tree_root $net]] {
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm Q] ne "NULL"} {
        lappend leaves $copy
        break
      }
    }
  }
  return $leaves
}

# Pick the net nearest a point whose driver has room for one more load
proc nearest_with_room {nets point} {
  set best NULL
  set best_distance 1e9
  foreach net $nets {
    if {[load_count $net] >= $::clock_max_fanout} {
      continue
    }
    set driver [driver_of $net]
    set place [expr {$driver eq "NULL" ? $point : [center [$driver getInst]]}]
    set d [distance $place $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Name the new cells as the layout does
set eco_cells [lmap entry $eco_cells {lreplace $entry 0 0 [layout_name [lindex $entry 0]]}]
set eco_registers [lmap entry $eco_registers {lreplace $entry 0 0 [layout_name [lindex $entry 0]]}]

# Count what changes, for the run record
set added_cells {}
set removed_cells {}
set touched_nets {}
proc touch {net} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

# Create the new nets and cells, with flops as their scan twins
set scan_twin [dict create {*}$flop_scan_twins]
set new_nets [dict create]
proc eco_net {name} {
  if {![dict exists $::new_nets $name]} {
    if {[[block] findNet $name] ne "NULL"} {
      error "ECO: net $name already exists"
    }
    dict set ::new_nets $name [odb::dbNet_create [block] $name]
  }
  return [dict get $::new_nets $name]
}

set new_insts [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name -
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  if {[[block] findInst $name] ne "NULL"} {
    error "ECO: instance $name already exists"
  }
  set inst [odb::dbInst_create [block] $master $name]
  dict set new_insts $name $inst
  lappend added_cells $inst
}
puts "ECO: [dict size $new_insts] cells created"

# Place each new cell first where the pins it joins are, then at the mean of its neighbours
set anchors [dict create]
set links [dict create]
proc anchor {name point} {
  dict lappend ::anchors $name $point
}
foreach entry $eco_cells {
  lassign $entry name - connections
  foreach {pin source} $connections {
    lassign $source kind what what_pin
    switch $kind {
      net {
        dict lappend links $what $name
      }
      cell {
        anchor $name [center [inst_of $what]]
      }
      port {
        set bterm [[block] findBTerm $what]
        anchor $name [lrange [box_um [$bterm getBBox]] 0 1]
      }
    }
  }
}
foreach entry $eco_reconnect {
  lassign $entry register pin net_name
  dict lappend links $net_name [list fixed [center [inst_of $register]]]
}
set position [dict create]
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name points} $anchors {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
dict for {name inst} $new_insts {
  dict set position $name $middle
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  dict for {name inst} $new_insts {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    dict for {net members} $links {
      if {$name ni $members} {
        continue
      }
      foreach member $members {
        if {[llength $member] == 2 && [lindex $member 0] eq "fixed"} {
          lappend points [lindex $member 1]
        } elseif {$member ne $name} {
          lappend points [dict get $position $member]
        }
      }
    }
    if {![llength $points]} {
      dict set next $name [dict get $position $name]
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set position $next
}

# Connect the new cells, giving each register output that they read from a copy with room for the load
proc leaf_net {source point} {
  lassign $source kind what what_pin
  switch $kind {
    cell {
      set iterm [[inst_of $what] findITerm $what_pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "ECO: $what/$what_pin drives no net"
      }
      set pick [nearest_with_room [buffered_copies $net] $point]
      if {$pick eq "NULL"} {
        error "ECO: every copy of [$net getName] has $::clock_max_fanout loads"
      }
      return $pick
    }
    port {
      set net [[[block] findBTerm $what] getNet]
      set pick [nearest_with_room [buffered_copies $net] $point]
      if {$pick eq "NULL"} {
        error "ECO: every copy of port $what has $::clock_max_fanout loads"
      }
      return $pick
    }
    const {
      set master [[ord::get_db] findMaster [expr {$what ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create [block] $master eco_tie_[llength $::added_cells]]
      lappend ::added_cells $tie
      dict set ::position [$tie getName] $point
      set net [odb::dbNet_create [block] [$tie getName]_net]
      [$tie findITerm [expr {$what ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "ECO: cannot read the source $source"
}

foreach entry $eco_cells {
  lassign $entry name - connections
  set inst [dict get $new_insts $name]
  foreach {pin source} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    if {[lindex $source 0] eq "net"} {
      set net [eco_net [lindex $source 1]]
    } else {
      set net [leaf_net $source [dict get $position $name]]
      touch $net
    }
    $iterm connect $net
  }
}

# Move the changed data pins to their new nets, and keep the old nets' logic for the sweep
set orphans {}
foreach entry $eco_reconnect {
  lassign $entry register pin net_name
  set iterm [[inst_of $register] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  lappend orphans $old
  puts "ECO: $register/$pin moved from [$old getName] to $net_name"
}

# Remove the logic that drives nothing any more
set orphans [lmap net $orphans {$net getName}]
while {[llength $orphans]} {
  set orphans [lassign $orphans net_name]
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[load_count $net] > 0} {
    touch $net
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      error "ECO: [$inst getName] drives only the old net [$net getName] and is not logic to sweep"
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [load_count [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend orphans [[$iterm getNet] getName]
      }
    }
    puts "ECO: removed [$inst getName] ([$master getName]), which drove only [$net getName]"
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  odb::dbNet_destroy $net
}

# Hang the new flops on the clock, reset and scan-enable trees of their reference registers, on a net with room
foreach entry $eco_registers {
  lassign $entry name references
  set inst [dict get $new_insts $name]
  set point [dict get $position $name]
  foreach pin {CLK RESET_B SCE} {
    set leaves {}
    foreach reference $references {
      set net [[[inst_of $reference] findITerm $pin] getNet]
      foreach leaf [tree_leaves $net $pin] {
        if {$leaf ni $leaves} {
          lappend leaves $leaf
        }
      }
    }
    set net [nearest_with_room $leaves $point]
    if {$net eq "NULL"} {
      error "ECO: no net of the $pin tree of $name has room"
    }
    [$inst findITerm $pin] connect $net
    touch $net
    puts [format "ECO: %s/%s joins %s (%d loads), %.1f um from its driver" $name $pin [$net getName] \
      [load_count $net] [distance [center [[driver_of $net] getInst]] $point]]
  }
}

# Insert the new flops into the scan chain link nearest them: before a flop of the same clock tree
set chain_flops {}
foreach entry $eco_registers {
  lappend chain_flops [dict get $new_insts [lindex $entry 0]]
}
set first [lindex $chain_flops 0]
set clock_leaves [tree_leaves [[$first findITerm CLK] getNet] CLK]
set middle_point {0 0}
foreach inst $chain_flops {
  set p [dict get $position [$inst getName]]
  set middle_point [list [expr {[lindex $middle_point 0] + [lindex $p 0] / [llength $chain_flops]}] \
    [expr {[lindex $middle_point 1] + [lindex $p 1] / [llength $chain_flops]}]]
}
set next_flop NULL
set best 1e9
foreach leaf $clock_leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst in $chain_flops || [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [driver_of $scan_net] eq "NULL"} {
      continue
    }
    set d [distance [center $inst] $middle_point]
    if {$d < $best} {
      set best $d
      set next_flop $inst
    }
  }
}
if {$next_flop eq "NULL"} {
  error "ECO: no scan link on the clock tree of the new flops"
}
set link [[$next_flop findITerm SCD] getNet]
set previous [[driver_of $link] getInst]

# Order the new flops from the link's driver towards the flop after it
set order {}
set here [center $previous]
set left $chain_flops
while {[llength $left]} {
  set pick [lindex $left 0]
  set pick_distance 1e9
  foreach inst $left {
    set d [distance [dict get $position [$inst getName]] $here]
    if {$d < $pick_distance} {
      set pick $inst
      set pick_distance $d
    }
  }
  lappend order $pick
  set here [dict get $position [$pick getName]]
  set left [lsearch -all -inline -not -exact $left $pick]
}
[$next_flop findITerm SCD] disconnect
set scan_source $link
foreach inst $order {
  [$inst findITerm SCD] connect $scan_source
  set scan_source [[$inst findITerm Q] getNet]
}
[$next_flop findITerm SCD] connect $scan_source
touch $link
puts "ECO: [llength $order] flops join the scan chain between [$previous getName] and [$next_flop getName]"

# Set the new cells at their positions, so that the estimates see their wires
proc set_position {inst} {
  set point [dict get $::position [$inst getName]]
  set x [expr {[lindex $point 0] - [to_um [[$inst getMaster] getWidth]] / 2.0}]
  set y [expr {[lindex $point 1] - $::row_height / 2.0}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}
foreach inst $added_cells {
  set_position $inst
}

# Find a pin by the full name of its instance, whose brackets are not patterns
proc sta_pin {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "ECO: no single pin $name"
  }
  return $pin
}

# Read the slack of one pin's worst path from the end report
proc pin_slack {pin delay scene} {
  with_output_to_variable text {report_checks -to [sta_pin $pin] -path_delay $delay -scenes $scene -format end -digits 4}
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> - - slack]} {
      return $slack
    }
  }
  error "ECO: no $delay path reaches $pin"
}

# The pins where the changed paths end
set changed_pins {}
foreach entry $eco_reconnect {
  lassign $entry register pin
  lappend changed_pins "$register/$pin"
}
foreach inst $chain_flops {
  lappend changed_pins "[$inst getName]/D" "[$inst getName]/SCD"
}
lappend changed_pins "[$next_flop getName]/SCD"

proc report_changed {title} {
  set lines {}
  foreach pin $::changed_pins {
    lappend lines [format "%-60s setup %8.3f  hold %8.3f" $pin [pin_slack $pin max slow] [pin_slack $pin min fast]]
  }
  puts "ECO: $title"
  foreach line $lines {
    puts "  $line"
  }
  return $lines
}

# Give every changed path the hold margin at the fast corner, one delay cell at a time
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set placed_report [report_changed "changed paths on the placement estimate"]
set delay_count 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set short {}
  foreach pin $changed_pins {
    if {[pin_slack $pin min fast] < $hold_margin} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set db_pin [sta::sta_to_db_pin [sta_pin $pin]]
    lassign [center [$db_pin getInst]] x y
    set name eco_hold_$delay_count
    incr delay_count
    set buffer [insert_buffer -load_pins [list [sta_pin $pin]] -buffer_cell $eco_delay_cell -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    lappend added_cells $inst
    dict set position [$inst getName] [list $x $y]
    set_position $inst
    set net [[$inst findITerm X] getNet]
    dict set new_nets [$net getName] $net
    puts "ECO: [$inst getName] ($eco_delay_cell) before $pin in round $round"
  }
  estimate_parasitics -placement
}
set hold_report [report_changed "changed paths after $delay_count delay cells"]

# Legalize the new cells alone, in the room that lifted fill cells free
set windows {}
foreach inst $added_cells {
  lassign [center $inst] x y
  lappend windows [list [expr {$x - $eco_fill_window}] [expr {$y - $eco_fill_window}] \
    [expr {$x + $eco_fill_window}] [expr {$y + $eco_fill_window}]]
}
set fillers {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $filler_cells} {
    continue
  }
  lassign [center $inst] x y
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend fillers [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "ECO: [llength $fillers] fill cells lifted around the new cells"

# Mark the sites that unchanged wires cross. A Metal1 wire or a Via1 over a site would sit on a new cell's pins,
# and Metal2 over it blocks their access, so the router would move such a wire and its net would count as rerouted.
set changed_names [lmap net [concat $touched_nets [dict values $new_nets]] {$net getName}]
set region [list 1e12 1e12 -1e12 -1e12]
set margin [expr {2 * $eco_fill_window}]
foreach window $windows {
  lassign $window x0 y0 x1 y1
  set region [list [expr {min([lindex $region 0], [to_dbu [expr {$x0 - $margin}]])}] \
    [expr {min([lindex $region 1], [to_dbu [expr {$y0 - $margin}]])}] \
    [expr {max([lindex $region 2], [to_dbu [expr {$x1 + $margin}]])}] \
    [expr {max([lindex $region 3], [to_dbu [expr {$y1 + $margin}]])}]]
}
lassign $region region_x0 region_y0 region_x1 region_y1
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $region_y0 || [$box yMin] >= $region_y1 || [$box xMax] <= $region_x0 || [$box xMin] >= $region_x1} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  lappend rows [list $row_y $row_x [$row getSpacing] [$row getSiteCount] [$row getOrient]]
}
set site_width [lindex $rows 0 2]
set site_height [to_dbu $row_height]

# Mark every site in rows within reach of a box, on the x range given
proc mark_sites {map_name box_x0 box_y0 box_x1 box_y1 {inset 0}} {
  upvar $map_name map
  foreach row $::rows {
    lassign $row row_y row_x spacing count
    if {$box_y1 <= $row_y + $inset || $box_y0 >= $row_y + $::site_height - $inset} {
      continue
    }
    set first [expr {max(0, ($box_x0 - $row_x) / $spacing)}]
    set last [expr {min($count - 1, ($box_x1 - $row_x - 1) / $spacing)}]
    for {set site $first} {$site <= $last} {incr site} {
      dict incr map "$row_y,$site"
    }
  }
}

set occupied [dict create]
foreach inst [[block] getInsts] {
  if {$inst in $added_cells} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $region_y0 || [$box yMin] >= $region_y1} {
    continue
  }
  mark_sites occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Metal1 shapes block within their spacing; a rail's own edge is kept out by the inset
set spacing_margin [to_dbu 0.2]
set rail_inset [to_dbu 0.3]
set metal1_blocked [dict create]
set metal2_used [dict create]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_names} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    set box [$shape getBox]
    if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $region_y0 || [$box yMin] >= $region_y1} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"Metal1" in $layers} {
      mark_sites metal1_blocked [expr {[$box xMin] - $spacing_margin}] [$box yMin] \
        [expr {[$box xMax] + $spacing_margin}] [$box yMax] $rail_inset
    } elseif {"Metal2" in $layers} {
      mark_sites metal2_used [$box xMin] [$box yMin] [$box xMax] [$box yMax] $rail_inset
    }
  }
}
puts "ECO: [dict size $metal1_blocked] sites under unchanged Metal1 and [dict size $metal2_used] under unchanged Metal2\
  near the new cells"

# Place each new cell on the nearest free sites, where a site under Metal2 counts as 10 um further and a site
# under Metal1 is taken only if no other is within reach. Plain legalization put 20 cells under unchanged wires,
# and the router then moved 14 unchanged nets (run r22); this choice moved none, with cells up to 50 um (x plus y)
# from their positions (run r23).
set metal2_cost 10.0
set metal1_cost 1000.0
set crossed 0
set moved 0
foreach inst $added_cells {
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  lassign [dict get $position [$inst getName]] px py
  set want_x [to_dbu [expr {$px - [to_um [[$inst getMaster] getWidth]] / 2.0}]]
  set want_y [to_dbu [expr {$py - $row_height / 2.0}]]
  set reach [to_dbu $eco_fill_window]
  set best ""
  set best_cost 1e12
  foreach row $rows {
    lassign $row row_y row_x spacing count orient
    if {abs($row_y - $want_y) > $reach} {
      continue
    }
    set first [expr {max(0, ($want_x - $reach - $row_x) / $spacing)}]
    set last [expr {min($count - $width, ($want_x + $reach - $row_x) / $spacing)}]
    for {set site $first} {$site <= $last} {incr site} {
      set cost [expr {double(abs($row_x + $site * $spacing - $want_x) + abs($row_y - $want_y)) / [to_dbu 1.0]}]
      if {$cost >= $best_cost} {
        continue
      }
      set free 1
      for {set k 0} {$k < $width} {incr k} {
        set key "$row_y,[expr {$site + $k}]"
        if {[dict exists $occupied $key]} {
          set free 0
          break
        }
        if {[dict exists $metal1_blocked $key]} {
          set cost [expr {$cost + $metal1_cost}]
        }
        if {[dict exists $metal2_used $key]} {
          set cost [expr {$cost + $metal2_cost}]
        }
      }
      if {$free && $cost < $best_cost} {
        set best [list $row_x $row_y $site $orient]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites within $eco_fill_window um of [$inst getName]"
  }
  lassign $best row_x row_y site orient
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
  $inst setPlacementStatus PLACED
  for {set k 0} {$k < $width} {incr k} {
    dict set occupied "$row_y,[expr {$site + $k}]" 1
    if {[dict exists $metal1_blocked "$row_y,[expr {$site + $k}]"]} {
      incr crossed
    }
  }
}
puts "ECO: $crossed sites of new cells lie under unchanged Metal1"
foreach inst $added_cells {
  lassign [center $inst] x y
  lassign [dict get $position [$inst getName]] px py
  set moved [expr {max($moved, abs($x - $px) + abs($y - $py))}]
}
puts [format "ECO: new cells legalized at most %.1f um from their positions" $moved]

# Put back every lifted fill cell that no new cell overlaps
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name orient x y
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clash 0
  foreach inst $added_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
lappend removed_cells {*}$dropped
puts "ECO: $restored fill cells put back, [llength $dropped] removed under new cells"
check_placement
global_connect

# Route the changed nets alone
foreach net [concat $touched_nets [dict values $new_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# List the unchanged nets of the cells around the new ones. The router's hook has them give way last, so that
# the router moves as few unchanged wires as it can to make room.
set box [list 1e9 1e9 -1e9 -1e9]
foreach inst $added_cells {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
    [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
}
lassign $box box_x0 box_y0 box_x1 box_y1
set held {}
foreach inst [[block] getInsts] {
  lassign [center $inst] x y
  if {$x < $box_x0 - $eco_hold_reach || $x > $box_x1 + $eco_hold_reach || \
      $y < $box_y0 - $eco_hold_reach || $y > $box_y1 + $eco_hold_reach} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {$name ni $changed_names && $name ni $held} {
      lappend held $name
    }
  }
}
puts "ECO: [llength $held] unchanged nets around the new cells"
set eco_route_args {}
source_hook eco_route
set_thread_count $route_threads
detailed_route -output_drc [file join $build_dir eco_drc.rpt] -verbose 1 {*}$eco_route_args
set_thread_count $threads
set antennas [check_antennas -report_file [file join $build_dir eco_antenna.rpt]]

# Time the changed paths on the extracted layout
extract_parasitics -ext_model_file $rcx_rules
set routed_report [report_changed "changed paths on the extracted layout"]
set file [open [file join $build_dir eco_timing.rpt] w]
foreach {title lines} [list "placement estimate" $placed_report "after delay cells" $hold_report \
    "extracted after routing" $routed_report] {
  puts $file $title
  foreach line $lines {
    puts $file "  $line"
  }
}
close $file

# List what changed
set file [open [file join $build_dir eco_changes.rpt] w]
puts $file "cells added [llength $added_cells]"
foreach inst $added_cells {
  puts $file "  added [$inst getName] [[$inst getMaster] getName] [format {%.2f %.2f} {*}[center $inst]]"
}
puts $file "cells removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $file "  removed $name"
}
puts $file "nets routed again [expr {[llength $touched_nets] + [dict size $new_nets]}]"
foreach net $touched_nets {
  puts $file "  changed [$net getName]"
}
dict for {name net} $new_nets {
  puts $file "  new $name"
}
close $file
puts "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed,\
  [expr {[llength $touched_nets] + [dict size $new_nets]}] nets routed again, $antennas antenna violations"
write_db $output
puts "Saved $output"
