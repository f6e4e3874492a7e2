# Power grid

source [file join [file dirname [info script]] load.tcl]
open_stage scan_swap
source_hook grid

# Tie every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [box_um [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [floorplan_regions] regions columns
set macros [find_macros]

# Map a box of a master into the block by the instance's placement
proc place_box {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    R90 { set corners [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
    R180 { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    R270 { set corners [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
    MX { set corners [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MY { set corners [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    MXR90 { set corners [list $y0 $x0 $y1 $x1] }
    MYR90 { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
  }
  lassign $corners cx0 cy0 cx1 cy1
  return [list [to_um [expr {$cx0 + $ox}]] [to_um [expr {$cy0 + $oy}]] \
    [to_um [expr {$cx1 + $ox}]] [to_um [expr {$cy1 + $oy}]]]
}

# Collect the supply stripes of a macro on Metal4, in microns
proc macro_stripes {inst} {
  set stripes {}
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal4"} {
          lappend stripes [list $net {*}[place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  return $stripes
}

proc on_grid {value} {
  return [format %.3f [expr {round($value * 200.0) / 200.0}]]
}

# Keep TopMetal1 straps the clearance from those of the other net, and a strap width from those of their
# own net unless they lie within one. pdngen narrowed straps that came within 3 um of the other
# net, and dropped one 2.7 um from a strap of its own.
set tm1_shapes {}
proc tm1_free {net x0 x1} {
  foreach shape $::tm1_shapes {
    lassign $shape shape_net sx0 sx1
    if {$shape_net eq $net && $x0 >= $sx0 && $x1 <= $sx1} {
      continue
    }
    set gap [expr {$shape_net eq $net ? $::strap_width : $::strap_clearance}]
    if {$x0 < $sx1 + $gap && $x1 > $sx0 - $gap} {
      return 0
    }
  }
  return 1
}

# Lay a TopMetal1 pair from its left edge; the offset counts to the first strap's center
proc tm1_pair {first x0 width spacing args} {
  set second [expr {$first eq "VDD" ? "VSS" : "VDD"}]
  set x0 [on_grid $x0]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing \
    -offset [on_grid [expr {$x0 + $width / 2.0 - $::core_x0}]] \
    -pitch [on_grid [expr {2 * ($width + $spacing)}]] -number_of_straps 1 \
    -starts_with [expr {$first eq "VDD" ? "POWER" : "GROUND"}] {*}$args
  set x1 [expr {$x0 + $width + $spacing}]
  lappend ::tm1_shapes [list $first $x0 [expr {$x0 + $width}]] [list $second $x1 [expr {$x1 + $width}]]
}

proc pair_free {first x0 width spacing} {
  set second [expr {$first eq "VDD" ? "VSS" : "VDD"}]
  set x1 [expr {$x0 + $width + $spacing}]
  return [expr {[tm1_free $first $x0 [expr {$x0 + $width}]] && [tm1_free $second $x1 [expr {$x1 + $width}]]}]
}

# Lay one TopMetal1 strap from its left edge. pdngen lays a lone strap of the second net only as
# the first of two, so the pitch puts the second beyond the core.
proc tm1_single {net x0 width} {
  set x0 [on_grid $x0]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $::strap_spacing \
    -offset [on_grid [expr {$x0 + $width / 2.0 - $::core_x0}]] \
    -pitch [on_grid [expr {2 * ($::core_x1 - $::core_x0)}]] -number_of_straps 2 -nets $net
  lappend ::tm1_shapes [list $net $x0 [expr {$x0 + $width}]]
}

# Spines at the taps, ends on the die edge
set spine_taps [list [expr {$die_x1 / 6.0}] [expr {$die_x1 / 2.0}] [expr {5.0 * $die_x1 / 6.0}]]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach tap $spine_taps {
  tm1_pair VDD [expr {$tap - $spine_offset - $spine_width / 2.0}] $spine_width \
    [expr {2 * $spine_offset - $spine_width}] -extend_to_boundary
}

# Put a VDD strap over the pin band of each column
dict for {label box} $columns {
  lassign $box column_x0 - column_x1 -
  set band_x0 1e9
  set band_x1 -1e9
  dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] bx0 - bx1 -
    if {$bx0 != $column_x0} {
      continue
    }
    foreach stripe [macro_stripes $inst] {
      lassign $stripe net sx0 - sx1 -
      if {$net eq "VDD" && $sx1 - $sx0 < ($bx1 - $bx0) / 2.0} {
        set band_x0 [expr {min($band_x0, $sx0)}]
        set band_x1 [expr {max($band_x1, $sx1)}]
      }
    }
  }
  set x0 [on_grid [expr {($band_x0 + $band_x1 - $band_strap_width) / 2.0}]]
  if {[tm1_free VDD $x0 [expr {$x0 + $band_strap_width}]]} {
    tm1_single VDD $x0 $band_strap_width
    puts [format "Pin band of %-12s %8.2f to %8.2f, VDD strap at %8.2f" $label $band_x0 $band_x1 $x0]
  } else {
    puts [format "Pin band of %-12s %8.2f to %8.2f, left to the straps near it" $label $band_x0 $band_x1]
  }
}

# Give the rows of every channel both nets, by a pair or by single straps beside a spine
proc covered {net x0 x1} {
  foreach shape $::tm1_shapes {
    lassign $shape shape_net sx0 sx1
    if {$shape_net eq $net && min($sx1, $x1) - max($sx0, $x0) >= 2.0} {
      return 1
    }
  }
  return 0
}

proc nearest {candidates} {
  return [lindex [lsort -real -index 0 $candidates] 0]
}

dict for {name box} $regions {
  if {![string match *_channel_*_south $name]} {
    continue
  }
  lassign $box x0 - x1 -
  set rows_x0 [expr {$x0 + $macro_halo}]
  set rows_x1 [expr {$x1 - $macro_halo}]
  set center [expr {($x0 + $x1) / 2.0}]
  set channel [string range $name 0 end-6]
  set missing [lmap net {VDD VSS} {expr {[covered $net $rows_x0 $rows_x1] ? [continue] : $net}}]
  if {[llength $missing] == 2} {
    for {set width $strap_width} {$width >= 2.0} {set width [expr {$width - 0.5}]} {
      set pair_width [expr {2 * $width + $strap_spacing}]
      set candidates {}
      for {set px0 $rows_x0} {$px0 + $pair_width <= $rows_x1} {set px0 [expr {$px0 + 0.25}]} {
        foreach first {VDD VSS} {
          if {[pair_free $first $px0 $width $strap_spacing]} {
            lappend candidates [list [expr {abs($px0 + $pair_width / 2.0 - $center)}] $first $px0]
          }
        }
      }
      if {[llength $candidates] > 0} {
        lassign [nearest $candidates] - first px0
        tm1_pair $first $px0 $width $strap_spacing
        puts [format "Channel %-34s pair of %5.2f um at %8.2f, %s first" $channel $width $px0 $first]
        set missing {}
        break
      }
    }
  }
  foreach net $missing {
    set placed 0
    for {set width $strap_width} {$width >= 2.0 && !$placed} {set width [expr {$width - 0.5}]} {
      set candidates {}
      for {set sx0 $rows_x0} {$sx0 + $width <= $rows_x1} {set sx0 [expr {$sx0 + 0.25}]} {
        if {[tm1_free $net $sx0 [expr {$sx0 + $width}]]} {
          lappend candidates [list [expr {abs($sx0 + $width / 2.0 - $center)}] $sx0]
        }
      }
      if {[llength $candidates] > 0} {
        set sx0 [lindex [nearest $candidates] 1]
        tm1_single $net $sx0 $width
        puts [format "Channel %-34s %s strap of %5.2f um at %8.2f" $channel $net $width $sx0]
        set placed 1
      }
    }
    if {!$placed} {
      error "No room for a $net strap in $channel"
    }
  }
}

# Fill in pairs at the regular pitch where there is room
set skipped 0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
for {set x [expr {$core_x0 + $strap_pitch / 2.0}]} {$x + $pair_width < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  if {[pair_free VDD $x $strap_width $strap_spacing]} {
    tm1_pair VDD $x $strap_width $strap_spacing
  } else {
    incr skipped
  }
}
puts "TopMetal1: [llength $tm1_shapes] straps and spines, $skipped regular pairs left out for room"

# Tie the rails up to TopMetal1 with narrow stacks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Lay Metal5 pairs across the core in a grid of their own, since pdngen would otherwise take them
# for the rails' next level and ask for channel straps between every pair. Each strap sits on a
# rail of its own net, so that the rails' stacks to TopMetal1 never pass through the other net.
set row [lindex [[block] getRows] 0]
lassign [$row getOrigin] - row_y
set vdd_rail [expr {[to_um $row_y] + ([$row getOrient] eq "R0" ? $row_height : 0.0)}]
if {abs(fmod($m5_pitch, 2 * $row_height)) > 0.001 && abs(fmod($m5_pitch, 2 * $row_height) - 2 * $row_height) > 0.001} {
  error "The Metal5 pitch $m5_pitch is no multiple of two rows"
}
set first_y [expr {$vdd_rail + round(($m5_pitch / 2.0) / (2 * $row_height)) * 2 * $row_height}]
define_pdn_grid -name core_metal5 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $m5_width \
  -spacing [on_grid [expr {$row_height - $m5_width}]] -pitch $m5_pitch \
  -offset [on_grid [expr {$first_y - $core_y0}]] -starts_with POWER
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# Lay Metal5 pairs over each macro on its own Metal4 supply stripes
set macro_straps [dict create]
dict for {name inst} $macros {
  set grid macro_$name
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
  lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
  set power {}
  set ground {}
  foreach stripe [macro_stripes $inst] {
    lassign $stripe net - sy0 - sy1
    lappend [expr {$net eq "VDD" ? "power" : "ground"}] [expr {($sy0 + $sy1) / 2.0}]
  }
  set power [lsort -real -unique $power]
  set ground [lsort -real -unique $ground]
  set last -1e9
  set straps {}
  foreach y $power {
    if {$y < $last + $m5_macro_pitch - 0.01 || $y - $m5_macro_width / 2.0 < $by0 || $y + $m5_macro_width / 2.0 > $by1} {
      continue
    }
    set partner {}
    foreach g $ground {
      if {abs($g - $y) - $m5_macro_width >= 0.5 && $g - $m5_macro_width / 2.0 >= $by0 && $g + $m5_macro_width / 2.0 <= $by1 \
          && ($partner eq {} || abs($g - $y) < abs($partner - $y))} {
        set partner $g
      }
    }
    if {$partner eq {}} {
      continue
    }
    set first [expr {min($y, $partner)}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $m5_macro_width \
      -spacing [on_grid [expr {abs($partner - $y) - $m5_macro_width}]] -offset [on_grid [expr {$first - $by0}]] \
      -pitch [on_grid [expr {2 * abs($partner - $y)}]] -number_of_straps 1 \
      -starts_with [expr {$y < $partner ? "POWER" : "GROUND"}]
    lappend straps [list VDD $y] [list VSS $partner]
    set last $y
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  dict set macro_straps $name $straps
  puts "Macro $name: [expr {[llength $straps] / 2}] Metal5 pairs"
}

pdngen

# Place a via's Metal5 shape at the via's origin
proc metal5_box {box} {
  lassign [$box getViaXY] x y
  foreach shape [[$box getBlockVia] getBoxes] {
    if {[[$shape getTechLayer] getName] eq "Metal5"} {
      return [list [to_um [expr {$x + [$shape xMin]}]] [to_um [expr {$y + [$shape yMin]}]] \
        [to_um [expr {$x + [$shape xMax]}]] [to_um [expr {$y + [$shape yMax]}]]]
    }
  }
  return {}
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
}

proc net_wires {net layer} {
  return [expr {[dict exists $::grid_wires "$net $layer"] ? [dict get $::grid_wires "$net $layer"] : {}}]
}

# Index the Metal5 and TopMetal1 wires, the rail stacks' Metal5 pads and the TopVia1 arrays, which are told
# apart by the height of their Metal5 shape
set grid_wires [dict create]
set stack_pads [dict create]
set rail_vias {}
set strap_vias {}
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend grid_wires "$net [[$box getTechLayer] getName]" [box_um $box]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      switch [[$via getBottomLayer] getName] {
        Metal4 {
          dict set stack_pads [list $net {*}[$box getViaXY]] [metal5_box $box]
        }
        Metal5 {
          lassign [metal5_box $box] - y0 - y1
          lappend [expr {$y1 - $y0 > 2 * $rail_width ? "strap_vias" : "rail_vias"}] [list $net $box [box_um $box]]
        }
      }
    }
  }
}

# End the rail stacks at Metal5 where a strap of their net lies on or beside the rail. The strap's own
# TopVia1 array joins it to TopMetal1 there, and the stack's array beside it left cut shorts and spacings.
set tech [[ord::get_db] getTech]
set ended 0
set bridged 0
foreach item $rail_vias {
  lassign $item net box bounds
  set key [list $net {*}[$box getViaXY]]
  if {![dict exists $stack_pads $key]} {
    continue
  }
  set pad [dict get $stack_pads $key]
  lassign $pad px0 py0 px1 py1
  lassign $bounds vx0 - vx1 -
  foreach strap [net_wires $net Metal5] {
    if {[gap $pad $strap] > $rail_stack_reach} {
      continue
    }

    # Keep the stack unless the strap has its own array under the same TopMetal1 shape
    set fed 0
    foreach other $strap_vias {
      lassign $other other_net - other_bounds
      if {$other_net eq $net && [gap $other_bounds $strap] < 0 && [gap $other_bounds [list $vx0 -1e9 $vx1 1e9]] < 0} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      continue
    }

    # Join a pad beside the strap to it by a patch as wide as the pad
    lassign $strap sx0 sy0 sx1 sy1
    set patch {}
    if {[gap $pad $strap] >= 0} {
      if {min($px1, $sx1) > max($px0, $sx0)} {
        set patch [list $px0 [expr {min($py0, $sy1 - ($py1 - $py0))}] $px1 [expr {max($py1, $sy0 + ($py1 - $py0))}]]
      } elseif {min($py1, $sy1) > max($py0, $sy0)} {
        set patch [list [expr {min($px0, $sx1 - ($px1 - $px0))}] $py0 [expr {max($px1, $sx0 + ($px1 - $px0))}] $py1]
      } else {
        continue
      }
    }
    set swire [$box getSWire]
    odb::dbSBox_destroy $box
    incr ended
    if {[llength $patch]} {
      odb::dbSBox_create $swire [$tech findLayer Metal5] {*}[lmap value $patch {to_dbu $value}] STRIPE
      incr bridged
    }
    break
  }
}
puts "Rail stacks ended on Metal5: $ended, $bridged of them joined to a strap beside the rail"

# Refill each strap crossing with the largest TopVia1 array that both straps hold. pdngen keeps the
# TopMetal1 enclosure inside the Metal5 strap too, which costs a row of cuts on every strap.
set cut_layer [$tech findLayer TopVia1]
set cut [to_um [$cut_layer getWidth]]
set pitch [expr {$cut + [to_um [$cut_layer getSpacing]]}]
lassign $topvia1_enclosure below above
set arrays [dict create]
set refilled 0
foreach item $strap_vias {
  lassign $item net box
  lassign [$box getViaXY] via_x via_y
  set x [to_um $via_x]
  set y [to_um $via_y]
  set best {0 0}
  foreach top [net_wires $net TopMetal1] {
    lassign $top tx0 ty0 tx1 ty1
    if {$x <= $tx0 || $x >= $tx1 || $y <= $ty0 || $y >= $ty1} {
      continue
    }
    foreach bottom [net_wires $net Metal5] {
      lassign $bottom bx0 by0 bx1 by1
      if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} {
        continue
      }
      set half_x [expr {min($x - $tx0 - $above, $tx1 - $x - $above, $x - $bx0 - $below, $bx1 - $x - $below)}]
      set half_y [expr {min($y - $ty0 - $above, $ty1 - $y - $above, $y - $by0 - $below, $by1 - $y - $below)}]
      set cut_columns [expr {int(floor((2 * $half_x + $pitch - $cut) / $pitch + 1e-6))}]
      set cut_rows [expr {int(floor((2 * $half_y + $pitch - $cut) / $pitch + 1e-6))}]
      if {$cut_rows * $cut_columns > [lindex $best 0] * [lindex $best 1]} {
        set best [list $cut_rows $cut_columns]
      }
    }
  }
  lassign $best cut_rows cut_columns
  set params [[$box getBlockVia] getViaParams]
  if {$cut_rows * $cut_columns <= [$params getNumCutRows] * [$params getNumCutCols]} {
    continue
  }
  set name topvia1_${cut_rows}x${cut_columns}
  if {![dict exists $arrays $name]} {
    $params setNumCutRows $cut_rows
    $params setNumCutCols $cut_columns
    $params setXBottomEnclosure [to_dbu $below]
    $params setYBottomEnclosure [to_dbu $below]
    $params setXTopEnclosure [to_dbu $above]
    $params setYTopEnclosure [to_dbu $above]
    set via [odb::dbVia_create [block] $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
    $via setViaParams $params
    dict set arrays $name $via
  }
  set swire [$box getSWire]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire [dict get $arrays $name] $via_x $via_y STRIPE
  incr refilled
}
puts "TopVia1 arrays refilled: $refilled of [llength $strap_vias]"

# Tell whether one of the pieces covers the gap between a piece and a shape that run side by side
proc gap_filled {piece shape pieces} {
  lassign $piece ax0 ay0 ax1 ay1
  lassign $shape bx0 by0 bx1 by1
  if {min($ay1, $by1) > max($ay0, $by0)} {
    set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
  } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
    set region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
  } else {
    return 0
  }
  lassign $region rx0 ry0 rx1 ry1
  foreach other $pieces {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 <= $rx0 && $ox1 >= $rx1 && $oy0 <= $ry0 && $oy1 >= $ry1} {
      return 1
    }
  }
  return 0
}

# Join the macro straps of neighbouring columns across the channel between them, since each column's
# straps otherwise reach the spines only over the channels' rails and core straps. In the channel a
# bridge runs on the nearest rail of its own net, like the core straps, and jogs to the macro strap
# inside the halo.
set metal5_shapes [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shape [metal5_box $box]
        if {$shape ne {}} {
          dict lappend metal5_shapes $net $shape
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
        dict lappend metal5_shapes $net [box_um $box]
      }
    }
  }
}
set rail_ys [dict create VDD {} VSS {}]
foreach row [[block] getRows] {
  lassign [$row getOrigin] - origin_y
  set y0 [to_um $origin_y]
  set top [expr {$y0 + $row_height}]
  set power_y [expr {[$row getOrient] eq "R0" ? $top : $y0}]
  set ground_y [expr {[$row getOrient] eq "R0" ? $y0 : $top}]
  dict lappend rail_ys VDD $power_y
  dict lappend rail_ys VSS $ground_y
}
set neighbours {}
dict for {name inst} $macros {
  lassign [box_um [$inst getBBox]] ax0 ay0 ax1 ay1
  dict for {other other_inst} $macros {
    lassign [box_um [$other_inst getBBox]] bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $bx0 - $ax1 < 2 * $column_channel && abs($by0 - $ay0) < 0.01} {
      lappend neighbours [list $name $other $ax1 $bx0]
    }
  }
}
set bridges 0
set skipped 0
set metal5 [$tech findLayer Metal5]
foreach pair $neighbours {
  lassign $pair left right x0 x1
  foreach strap [dict get $macro_straps $left] {
    lassign $strap net y
    if {[lsearch -exact [dict get $macro_straps $right] [list $net $y]] < 0} {
      continue
    }

    # Take the nearest rail of the net whose bridge clears the other net
    set half [expr {$m5_macro_width / 2.0}]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set candidates [lsort -real -index 0 [lmap rail_y [dict get $rail_ys $net] {
      expr {abs($rail_y - $y) < $bridge_reach ? [list [expr {abs($rail_y - $y)}] $rail_y] : [continue]}
    }]]
    set clear 0
    foreach candidate $candidates {
      set rail_y [lindex $candidate 1]
      set low [expr {min($y - $half, $rail_y - $m5_width / 2.0)}]
      set high [expr {max($y + $half, $rail_y + $m5_width / 2.0)}]
      set pieces [list \
        [list [expr {$x0 - $bridge_overlap}] $low [expr {$x0 + $macro_halo}] $high] \
        [list $x0 [expr {$rail_y - $m5_width / 2.0}] $x1 [expr {$rail_y + $m5_width / 2.0}]] \
        [list [expr {$x1 - $macro_halo}] $low [expr {$x1 + $bridge_overlap}] $high]]
      set clear 1
      foreach piece $pieces {
        foreach shape [dict get $metal5_shapes $other] {
          if {[gap $piece $shape] < $bridge_clearance} {
            set clear 0
            break
          }
        }
      }

      # Touch or clear each shape of the bridge's own net, unless another piece fills the gap
      foreach shape [dict get $metal5_shapes $net] {
        foreach piece $pieces {
          set spacing [gap $piece $shape]
          if {$spacing <= 0 || $spacing >= $bridge_clearance || [gap_filled $piece $shape $pieces]} {
            continue
          }
          set clear 0
          break
        }
        if {!$clear} {
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {!$clear} {
      incr skipped
      continue
    }
    set swire [lindex [[[block] findNet $net] getSWires] 0]
    foreach piece $pieces {
      odb::dbSBox_create $swire $metal5 {*}[lmap value $piece {to_dbu [on_grid $value]}] STRIPE
      dict lappend metal5_shapes $net $piece
    }
    incr bridges
  }
}
puts "Macro straps joined across channels: $bridges bridges, $skipped left out beside the other net"

# Check the supply shapes against the design rules before any cell is placed
set drc_report [file join $build_dir grid_drc.rpt]
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
if {$markers > 0} {
  error "$markers design rule violations in the grid, listed in $drc_report"
}
puts "Every supply shape passes the design rule check"

# Collect the supply shapes by layer
set supply_shapes [dict create]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply_shapes [[$box getTechLayer] getName] [list $net {*}[box_um $box]]
      }
    }
  }
}

# Check that every planned TopMetal1 strap was built to its full width
set missing 0
foreach shape $tm1_shapes {
  lassign $shape net x0 x1
  set found 0
  foreach built [dict get $supply_shapes TopMetal1] {
    lassign $built built_net bx0 - bx1 -
    if {$built_net eq $net && $bx0 <= $x0 + 0.01 && $bx1 >= $x1 - 0.01} {
      set found 1
      break
    }
  }
  if {!$found} {
    puts [format "Missing %s strap on TopMetal1 at %.2f to %.2f" $net $x0 $x1]
    incr missing
  }
}

# Check that a Metal5 strap of its own net lies on every planned macro stripe
dict for {name straps} $macro_straps {
  lassign [box_um [[dict get $macros $name] getBBox]] bx0 - bx1 -
  foreach strap $straps {
    lassign $strap net y
    set found 0
    foreach built [dict get $supply_shapes Metal5] {
      lassign $built built_net sx0 sy0 sx1 sy1
      if {$built_net eq $net && $sy0 <= $y - 1.0 && $sy1 >= $y + 1.0 && $sx0 <= $bx0 && $sx1 >= $bx1} {
        set found 1
        break
      }
    }
    if {!$found} {
      puts [format "Missing %s strap on Metal5 over %s at y %.3f" $net $name $y]
      incr missing
    }
  }
}
if {$missing > 0} {
  error "$missing planned supply straps were not built"
}
puts "Every planned strap was built"

# Check that no supply via meets the other net on Metal5, where two grids share the layer
set metal5_vias [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {"Metal5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        dict lappend metal5_vias $net [box_um $box]
      }
    }
  }
}
set shorts 0
foreach {net other} {VDD VSS VSS VDD} {
  foreach via [dict get $metal5_vias $net] {
    lassign $via vx0 vy0 vx1 vy1
    foreach shape [dict get $supply_shapes Metal5] {
      lassign $shape shape_net sx0 sy0 sx1 sy1
      if {$shape_net eq $other && $vx0 < $sx1 && $vx1 > $sx0 && $vy0 < $sy1 && $vy1 > $sy0} {
        incr shorts
        break
      }
    }
  }
}
if {$shorts > 0} {
  error "$shorts supply vias short to the other net on Metal5"
}

# Check each supply net, and that every macro supply pin has a via to Metal5
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" \
          && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        dict lappend vias $net [box_um $box]
      }
    }
  }
}
set unfed 0
dict for {name inst} $macros {
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    set fed 0
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
        foreach via [dict get $vias $net] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $px1 && $vx1 > $px0 && $vy0 < $py1 && $vy1 > $py0} {
            set fed 1
            break
          }
        }
        if {$fed} break
      }
      if {$fed} break
    }
    if {!$fed} {
      puts "No via reaches $pin of $name"
      incr unfed
    }
  }
}
if {$unfed > 0} {
  error "$unfed macro supply pins are not tied to the grid"
}
puts "Every macro supply pin has a via to the grid"

# Count the Metal5 tracks left free over each column
set report [open [file join $build_dir grid_tracks.rpt] w]
puts $report [format "%-12s %8s %8s %8s" column tracks free share]
set layer [[[ord::get_db] getTech] findLayer Metal5]
set reach [expr {[to_um [$layer getWidth]] / 2.0 + 0.24}]
dict for {label box} $columns {
  lassign $box cx0 - cx1 -
  set total 0
  set free 0
  dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    if {$bx0 != $cx0} {
      continue
    }
    for {set y [expr {ceil($by0 / $track_pitch_y) * $track_pitch_y}]} {$y <= $by1} {set y [expr {$y + $track_pitch_y}]} {
      incr total
      set blocked 0
      foreach shape [dict get $supply_shapes Metal5] {
        lassign $shape - sx0 sy0 sx1 sy1
        if {$sx0 < $cx1 && $sx1 > $cx0 && $y > $sy0 - $reach && $y < $sy1 + $reach} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr free
      }
    }
  }
  set line [format "%-12s %8d %8d %7.1f%%" $label $total $free [expr {100.0 * $free / $total}]]
  puts $report $line
  puts "Metal5 tracks over $line"
}
close $report

save_stage grid
