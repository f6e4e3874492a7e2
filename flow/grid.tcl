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

# Lay a second VDD strap beside the VDD spine of each listed tap, west of it and clear of the channel's VSS strap,
# the whole core high. The east columns draw about two thirds of the macros' power, so
# their VDD spine carried the steepest drop near its taps, and the SRAM pins beside it, which the analysis joins
# at one node, carried current past it from the arrays nearest the tap to those further in.
foreach {fraction gap width} $spine_companions {
  set tap [expr {$die_x1 * $fraction}]
  set spine_x0 [expr {$tap - $spine_offset - $spine_width / 2.0}]
  set x0 [expr {$spine_x0 - $gap - $width}]
  if {![tm1_free VDD $x0 [expr {$x0 + $width}]]} {
    error "no room for the VDD strap beside the spine at [format %.2f $spine_x0]"
  }
  tm1_single VDD $x0 $width
  puts [format "VDD strap of %.2f um beside the spine at %.2f, from %.2f" $width $spine_x0 $x0]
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

# Halve the pitch over the center, where the lanes draw the most current per rail stack and each stack fed
# 100 um of its rail
lassign [dict get $regions center] center_x0 - center_x1 -
set added 0
for {set x [expr {$core_x0 + $strap_pitch}]} {$x + $pair_width < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  if {$x >= $center_x0 + $macro_halo && $x + $pair_width <= $center_x1 - $macro_halo \
      && [pair_free VDD $x $strap_width $strap_spacing]} {
    tm1_pair VDD $x $strap_width $strap_spacing
    incr added
  }
}
puts "TopMetal1: $added pairs between the regular ones over the center"

# Halve it over the macro columns too, so that every macro strap gets more feeds from TopMetal1 and carries less
# current sideways past its macro's stripes
set added 0
for {set x [expr {$core_x0 + $strap_pitch}]} {$x + $pair_width < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  dict for {name column} $columns {
    lassign $column cx0 - cx1 -
    if {$x >= $cx0 + $macro_halo && $x + $pair_width <= $cx1 - $macro_halo && [pair_free VDD $x $strap_width $strap_spacing]} {
      tm1_pair VDD $x $strap_width $strap_spacing
      incr added
    }
  }
}
puts "TopMetal1: $added pairs between the regular ones over the macro columns"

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

# Lay Metal5 straps on every rail of the strips between the macro columns and the core edge, around the spines
# over the middle columns. The rails there carried the current that the spines send sideways to the straps over
# the other columns, and four cuts at each spine took it in.
set channels {}
dict for {name box} $regions {
  if {[string match *_channel_* $name]} {
    lassign $box x0 - x1 -
    lappend channels [list $x0 $x1]
  }
}
set strip_vias [dict create]
set strip_straps 0
set mouth_straps 0
set strip_spans {}
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set topvia1 [[[ord::get_db] getTech] findLayer TopVia1]
set existing_metal5 [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        dict lappend existing_metal5 $net [box_um $box]
      }
    }
  }
}
set strip_rails [dict create VDD {} VSS {}]
foreach row [[block] getRows] {
  lassign [$row getOrigin] - origin_y
  set y0 [to_um $origin_y]
  dict lappend strip_rails [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}] $y0
  dict lappend strip_rails [expr {[$row getOrient] eq "R0" ? "VDD" : "VSS"}] [expr {$y0 + $row_height}]
}
set existing_tm1 [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend existing_tm1 $net [box_um $box]
      }
    }
  }
}
dict for {name box} $regions {
  if {![string match *_strip $name]} {
    continue
  }
  lassign $box rx0 ry0 rx1 ry1

  # Keep clear of the macro straps' arrays at the strip's macro side, and take the rail on the core's edge
  if {[string match *_north_strip $name]} {
    set ry0 [expr {$ry0 + $macro_halo}]
    set ry1 [expr {$ry1 + $row_height / 2.0}]
  } else {
    set ry0 [expr {$ry0 - $row_height / 2.0}]
    set ry1 [expr {$ry1 - $macro_halo}]
  }
  foreach net {VDD VSS} {

    # Span the straps over the reach each side of the region's spine of the net, which leaves the west pins' wires
    # their tracks along the core's edge
    set spine_x {}
    foreach shape [dict get $existing_tm1 $net] {
      lassign $shape tx0 - tx1 -
      if {$tx1 - $tx0 >= $spine_width - 0.01 && $tx0 >= $rx0 && $tx1 <= $rx1} {
        set spine_x [expr {($tx0 + $tx1) / 2.0}]
      }
    }
    if {$spine_x eq {}} {
      continue
    }
    set sx0 [expr {max($rx0, $spine_x - $strip_reach)}]
    set sx1 [expr {min($rx1, $spine_x + $strip_reach)}]
    set width [dict get $strip_strap_width [lindex [split $name _] 0]]
    foreach rail_y [lsort -real -unique [dict get $strip_rails $net]] {
      set low [expr {$rail_y - $width / 2.0}]
      set high [expr {$rail_y + $width / 2.0}]
      if {$low < $ry0 || $high > $ry1} {
        continue
      }
      lappend strip_spans [list $net $rail_y $sx0 $sx1]
      set covered 0
      foreach shape [dict get $existing_metal5 $net] {
        lassign $shape ex0 ey0 ex1 ey1
        if {$ex0 <= $sx0 && $ex1 >= $sx1 && $ey0 <= $rail_y && $ey1 >= $rail_y} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      set swire [lindex [[[block] findNet $net] getSWires] 0]
      odb::dbSBox_create $swire $metal5 [to_dbu [on_grid $sx0]] [to_dbu [on_grid $low]] [to_dbu [on_grid $sx1]] [to_dbu [on_grid $high]] STRIPE

      # Widen the strap across the mouth of each channel beside a spine and the stacks' reach outside it. The
      # mouths keep no stacks, so the rails alone carried their share of the spine's sideways current across
      # them, next to the limit. The east strips' straps have that width throughout.
      if {$width < $mouth_strap_width} {
        set mouth_low [expr {$rail_y - $mouth_strap_width / 2.0}]
        set mouth_high [expr {$rail_y + $mouth_strap_width / 2.0}]
        foreach channel $channels {
          lassign $channel cx0 cx1
          set beside 0
          foreach shape [concat [dict get $existing_tm1 VDD] [dict get $existing_tm1 VSS]] {
            lassign $shape tx0 - tx1 -
            if {$tx1 - $tx0 >= $spine_width - 0.01 && $tx1 > $cx0 - $spine_reach && $tx0 < $cx1 + $spine_reach} {
              set beside 1
            }
          }
          if {!$beside || $cx0 - $mouth_reach < $sx0 || $cx1 + $mouth_reach > $sx1} {
            continue
          }
          odb::dbSBox_create $swire $metal5 [to_dbu [on_grid [expr {$cx0 - $mouth_reach}]]] [to_dbu [on_grid $mouth_low]] \
            [to_dbu [on_grid [expr {$cx1 + $mouth_reach}]]] [to_dbu [on_grid $mouth_high]] STRIPE
          incr mouth_straps
        }
      }

      # Seed a TopVia1 array of two rows under each TopMetal1 shape of the net that crosses the strap, for the refill
      # below, the channels' narrow straps too, so that no rail stack joins a strap to the strip's Metal5
      foreach shape [dict get $existing_tm1 $net] {
        lassign $shape cx0 cy0 cx1 cy1
        if {$cy0 > $low || $cy1 < $high || $cx1 - $cx0 < 1.3 || $cx0 < $sx0 || $cx1 > $sx1} {
          continue
        }
        set via_name strip_topvia1_[format %.0f [expr {($cx1 - $cx0) * 1000}]]
        if {![dict exists $strip_vias $via_name]} {
          set via [odb::dbVia_create [block] $via_name]
          $via setViaGenerateRule [[[ord::get_db] getTech] findViaGenerateRule viagen56]
          set params [$via getViaParams]
          lassign $topvia1_enclosure below above
          $params setCutLayer $topvia1
          $params setBottomLayer $metal5
          $params setTopLayer [[[ord::get_db] getTech] findLayer TopMetal1]
          $params setXCutSize [$topvia1 getWidth]
          $params setYCutSize [$topvia1 getWidth]
          $params setXCutSpacing [$topvia1 getSpacing]
          $params setYCutSpacing [$topvia1 getSpacing]
          $params setNumCutRows 2
          $params setNumCutCols 1
          $params setXBottomEnclosure [to_dbu $below]
          $params setYBottomEnclosure [to_dbu $below]
          $params setXTopEnclosure [to_dbu $above]
          $params setYTopEnclosure [to_dbu $above]
          $via setViaParams $params
          dict set strip_vias $via_name $via
        }
        odb::dbSBox_create $swire [dict get $strip_vias $via_name] [to_dbu [on_grid [expr {($cx0 + $cx1) / 2.0}]]] \
          [to_dbu $rail_y] STRIPE
      }
      incr strip_straps
    }
  }
}
puts "Metal5 straps on the rails of the strips beside the columns: $strip_straps, widened at $mouth_straps mouth crossings"

# Strap the VDD! stripes of the pin band between the macro straps near the core's edge, on the middle columns
# under the spines. The single pin-band arrays there carried the current that the spines send into the macros
# nearest the taps, up to 0.95 of the limit over the whole array. The west pins' wires cross the west columns
# near their ends on Metal5, so the west group gets them over a shorter reach.
set band_via {}
foreach swire [[[block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via4_5_*_81_* [[$box getBlockVia] getName]]} {
      set band_via [$box getBlockVia]
      break
    }
  }
  if {$band_via ne ""} {
    break
  }
}
if {$band_via eq ""} {
  error "no pin-band Via4 array to copy"
}
# Make a TopVia1 array of two rows and one column, for the refill below to grow
proc topvia1_seed {name} {
  if {[dict exists $::strip_vias $name]} {
    return [dict get $::strip_vias $name]
  }
  set tech [[ord::get_db] getTech]
  set cut [$tech findLayer TopVia1]
  set via [odb::dbVia_create [block] $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
  set params [$via getViaParams]
  lassign $::topvia1_enclosure below above
  $params setCutLayer $cut
  $params setBottomLayer [$tech findLayer Metal5]
  $params setTopLayer [$tech findLayer TopMetal1]
  $params setXCutSize [$cut getWidth]
  $params setYCutSize [$cut getWidth]
  $params setXCutSpacing [$cut getSpacing]
  $params setYCutSpacing [$cut getSpacing]
  $params setNumCutRows 2
  $params setNumCutCols 1
  $params setXBottomEnclosure [to_dbu $below]
  $params setYBottomEnclosure [to_dbu $below]
  $params setXTopEnclosure [to_dbu $above]
  $params setYTopEnclosure [to_dbu $above]
  $via setViaParams $params
  dict set ::strip_vias $name $via
  return $via
}

set band_straps 0
set tech_metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach group $band_groups {
  foreach name [lindex [set ${group}_columns] 1] {
    set inst [dict get $macros $name]
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set edge_y [expr {$by0 - $core_y0 < $core_y1 - $by1 ? $by0 : $by1}]
    set taken [lmap strap [dict get $macro_straps $name] {lindex $strap 1}]
    foreach stripe [macro_stripes $inst] {
      lassign $stripe net sx0 sy0 sx1 sy1
      set y [expr {($sy0 + $sy1) / 2.0}]
      if {$net ne "VDD" || $sx1 - $sx0 >= ($bx1 - $bx0) / 2.0 || abs($y - $edge_y) > [dict get $band_reach $group]} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $y) < $m5_macro_width + 0.5} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set swire [lindex [[[block] findNet VDD] getSWires] 0]
      set low [expr {$y - $m5_macro_width / 2.0}]
      set high [expr {$y + $m5_macro_width / 2.0}]
      odb::dbSBox_create $swire $tech_metal5 [to_dbu [on_grid $sx0]] [to_dbu [on_grid $low]] [to_dbu [on_grid $sx1]] \
        [to_dbu [on_grid $high]] STRIPE
      odb::dbSBox_create $swire $band_via [to_dbu [on_grid [expr {($sx0 + $sx1) / 2.0}]]] [to_dbu [on_grid $y]] STRIPE

      # Seed a TopVia1 array under each VDD TopMetal1 shape over the strap, for the refill below
      foreach shape [dict get $existing_tm1 VDD] {
        lassign $shape tx0 ty0 tx1 ty1
        set ox0 [expr {max($tx0, $sx0)}]
        set ox1 [expr {min($tx1, $sx1)}]
        if {$ox1 - $ox0 < 1.3 || $ty0 > $low || $ty1 < $high} {
          continue
        }
        odb::dbSBox_create $swire [topvia1_seed strip_topvia1_band] [to_dbu [on_grid [expr {($ox0 + $ox1) / 2.0}]]] \
          [to_dbu [on_grid $y]] STRIPE
      }
      incr band_straps
    }
  }
}
puts "Metal5 straps on the pin bands' VDD! stripes near the core's edge: $band_straps"

# Strap more of the east columns' full-length stripes near the core's north and south edges, every stripe of a
# net within the reach instead of every fourth. The analysis joins a macro pin's stripes at one node, so the
# arrays nearest a tap carried the pin's current and some of the spine's, up to 1.3 times the limit at 126 mW.
# Strap all four full-width VDD! stripes over a middle column's macros too. The one strapped alone took the
# current that the pin carried from the arrays near the tap, at 1.25 of the limit.
set via4_arrays [dict create]
foreach via [[block] getVias] {
  if {[regexp {^via4_5_([0-9]+)_2810_6_[0-9]+_480_480$} [$via getName] -> length]} {
    dict set via4_arrays $length $via
  }
}
# Note the Via4 arrays laid so far, so that a strap over a pin-band strap repeats none of them
set laid_arrays [dict create]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via4_5_* [[$box getBlockVia] getName]]} {
        lassign [$box getViaXY] via_x via_y
        dict set laid_arrays [format "%s %.1f %.1f" $net [to_um $via_x] [to_um $via_y]] 1
      }
    }
  }
}
set edge_straps 0
dict for {label nets} $edge_strap_reach {
  lassign [split $label _] group place
  set name_index [lsearch -exact {outer middle inner} $place]
  foreach name [lindex [set ${group}_columns] $name_index] {
    set inst [dict get $macros $name]
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set edge_y [expr {$by0 - $core_y0 < $core_y1 - $by1 ? $by0 : $by1}]
    set taken [concat [lmap strap [dict get $macro_straps $name] {lindex $strap 1}] \
      [lmap shape [concat [dict get $existing_metal5 VDD] [dict get $existing_metal5 VSS]] {
        lassign $shape ex0 ey0 ex1 ey1
        expr {$ex1 > $bx0 && $ex0 < $bx1 && $ey0 > $by0 && $ey1 < $by1 ? ($ey0 + $ey1) / 2.0 : [continue]}
      }]]
    set stripes [macro_stripes $inst]
    foreach stripe $stripes {
      lassign $stripe net sx0 sy0 sx1 sy1
      set y [expr {($sy0 + $sy1) / 2.0}]
      set full_width [expr {$sx1 - $sx0 > 0.95 * ($bx1 - $bx0)}]
      set everywhere [expr {$full_width && [dict exists $full_stripe_straps $label] && $net in [dict get $full_stripe_straps $label]}]
      if {![dict exists $nets $net] || $sx1 - $sx0 < ($bx1 - $bx0) / 2.0 || (abs($y - $edge_y) > [dict get $nets $net] && !$everywhere)} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $y) < $m5_macro_width + 0.5} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      lappend taken $y
      set swire [lindex [[[block] findNet $net] getSWires] 0]
      set low [expr {$y - $m5_macro_width / 2.0}]
      set high [expr {$y + $m5_macro_width / 2.0}]
      odb::dbSBox_create $swire $tech_metal5 [to_dbu [on_grid $bx0]] [to_dbu [on_grid $low]] [to_dbu [on_grid $bx1]] \
        [to_dbu [on_grid $high]] STRIPE

      # An array on every stripe of the net under the strap, the pin band's short one too
      foreach under $stripes {
        lassign $under under_net ux0 uy0 ux1 uy1
        if {$under_net ne $net || abs(($uy0 + $uy1) / 2.0 - $y) > 0.01} {
          continue
        }
        set array_x [on_grid [expr {($ux0 + $ux1) / 2.0}]]
        if {[dict exists $laid_arrays [format "%s %.1f %.1f" $net $array_x [on_grid $y]]]} {
          continue
        }
        set length [format %.0f [expr {($ux1 - $ux0) * 1000}]]
        if {![dict exists $via4_arrays $length]} {
          error "no Via4 array for a stripe of $length nm to copy"
        }
        odb::dbSBox_create $swire [dict get $via4_arrays $length] [to_dbu $array_x] [to_dbu [on_grid $y]] STRIPE
      }
      foreach shape [dict get $existing_tm1 $net] {
        lassign $shape tx0 ty0 tx1 ty1
        set ox0 [expr {max($tx0, $bx0)}]
        set ox1 [expr {min($tx1, $bx1)}]
        if {$ox1 - $ox0 < 1.3 || $ty0 > $low || $ty1 < $high} {
          continue
        }
        odb::dbSBox_create $swire [topvia1_seed strip_topvia1_band] [to_dbu [on_grid [expr {($ox0 + $ox1) / 2.0}]]] \
          [to_dbu [on_grid $y]] STRIPE
      }
      incr edge_straps
    }
  }
}
puts "Metal5 straps on the east columns' stripes near the core's edge: $edge_straps"

# Leave the VDD! stripes of the pin band of the middle columns beyond a reach of the core's edge without an array,
# the short ones that the macro straps cross too. The analysis joins all the stripes of a pin at one node, so the
# pin took current in through the arrays nearest a tap and gave it back through these, up to 0.8 mA an array,
# while those within the reach carried the macro's own draw.
set band_arrays_dropped 0
dict for {group reach} $band_array_reach {
  foreach name [lindex [set ${group}_columns] 1] {
    set inst [dict get $macros $name]
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set edge_y [expr {$by0 - $core_y0 < $core_y1 - $by1 ? $by0 : $by1}]
    foreach swire [[[block] findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via4_5_38825_2810_6_* [[$box getBlockVia] getName]]} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        set via_x [to_um $via_x]
        set via_y [to_um $via_y]
        if {$via_x > $bx0 && $via_x < $bx1 && $via_y > $by0 && $via_y < $by1 && abs($via_y - $edge_y) > $reach} {
          odb::dbSBox_destroy $box
          incr band_arrays_dropped
        }
      }
    }
  }
}
puts "Pin-band VDD! arrays left out beyond the reach: $band_arrays_dropped"

# Tie those rails to their Metal5 strap at the pitch between the TopMetal1 shapes, outside the channels' mouths,
# so that the rails carry only their cells' current and the stacks at the spine take no current sideways
set rail_stack {}
foreach swire [[[block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
      lassign [$box getViaXY] stack_x stack_y
      foreach other [$swire getWires] {
        if {[$other isVia] && [$other getBlockVia] ne "NULL" && [$other getViaXY] eq [list $stack_x $stack_y] \
            && [[[$other getBlockVia] getBottomLayer] getName] in {Metal1 Metal2 Metal3 Metal4}} {
          lappend rail_stack [$other getBlockVia]
        }
      }
      break
    }
  }
  if {[llength $rail_stack]} {
    break
  }
}
if {[llength $rail_stack] != 4} {
  error "no rail stack of four layers to copy along the strips"
}
set row_stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
        lassign [$box getViaXY] stack_x stack_y
        dict lappend row_stacks [list $net [format %.3f [to_um $stack_y]]] [to_um $stack_x]
      }
    }
  }
}
set strip_stacks 0
foreach span $strip_spans {
  lassign $span net rail_y x0 x1
  set swire [lindex [[[block] findNet $net] getSWires] 0]
  set places {}
  for {set x [expr {$x0 + $strip_stack_pitch}]} {$x < $x1 - $strip_stack_pitch / 2.0} {set x [expr {$x + $strip_stack_pitch}]} {
    lappend places $x
  }

  foreach x $places {

    # Keep clear of the stacks that the rail has already
    set near 0
    foreach other [expr {[dict exists $row_stacks [list $net [format %.3f $rail_y]]] ? [dict get $row_stacks [list $net [format %.3f $rail_y]]] : {}}] {
      if {abs($other - $x) < $strip_stack_pitch - 0.01} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    set free 1
    foreach channel $channels {
      lassign $channel cx0 cx1
      if {$x + $strip_stack_pitch / 2.0 > $cx0 && $x - $strip_stack_pitch / 2.0 < $cx1} {
        set free 0
      }
    }
    foreach shape [dict get $existing_tm1 $net] {
      lassign $shape tx0 - tx1 -
      if {$x > $tx0 - $strip_stack_pitch / 2.0 && $x < $tx1 + $strip_stack_pitch / 2.0} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    foreach via $rail_stack {
      odb::dbSBox_create $swire $via [to_dbu [on_grid $x]] [to_dbu $rail_y] STRIPE
    }
    dict lappend row_stacks [list $net [format %.3f $rail_y]] $x
    incr strip_stacks
  }
}
puts "Rail stacks along the strips' Metal5 straps: $strip_stacks"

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

# Give every rail more stacks under a spine, across the spine's width but outside the channels between macro
# columns. A stack of four cuts there carried the current of 100 um of its rail and the current that the rails
# take sideways from the spine, up to 2.7 times the cut layers' limit.
set channels {}
dict for {name box} $regions {
  if {[string match *_channel_* $name]} {
    lassign $box x0 - x1 -
    lappend channels [list $x0 $x1]
  }
}
set spines {}
foreach net {VDD VSS} {
  foreach top [net_wires $net TopMetal1] {
    lassign $top tx0 - tx1 -
    if {$tx1 - $tx0 >= $spine_width - 0.01} {
      lappend spines [list $net $tx0 $tx1 spine]
    } elseif {$tx1 - $tx0 >= $strap_width - 0.01} {
      lappend spines [list $net $tx0 $tx1 strap]
    }
  }
}

# Straps get one more stack each side in the center and in the mid-height band, where the lanes, the clock trunk
# and the IO registers loaded single stacks up to 1.4 times the limit
lassign [dict get $regions west_mid_channel] - band_y0 - band_y1
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        dict lappend stacks [list $net {*}[$box getViaXY]] $box
      }
    }
  }
}
set stack_half [expr {$spine_stack_pitch / 2.0}]
set copy_vias [dict create]
set copies 0
set copy_columns [dict create]
dict for {key boxes} $stacks {
  lassign $key net via_x via_y
  set x [to_um $via_x]
  set y [to_um $via_y]
  set layers [lmap box $boxes {[[$box getBlockVia] getBottomLayer] getName}]
  if {"Metal1" ni $layers} {
    continue
  }
  foreach spine $spines {
    lassign $spine spine_net sx0 sx1 kind
    if {$spine_net ne $net || $x <= $sx0 || $x >= $sx1} {
      continue
    }
    if {$kind eq "strap" && ($y < $band_y0 || $y > $band_y1) && ($x < $center_x0 || $x > $center_x1)} {
      continue
    }
    set candidates {}
    if {$kind eq "spine"} {
      for {set step 1} {$step * $spine_stack_pitch < $spine_width} {incr step} {
        lappend candidates [expr {-$step * $spine_stack_pitch}] [expr {$step * $spine_stack_pitch}]
      }
      set topvia_columns $rail_via_columns
      set half $stack_half
    } else {
      set candidates [list [expr {-$strap_stack_offset}] $strap_stack_offset]
      set topvia_columns 2
      set half 1.0
    }

    # Take every place that keeps the stack's cuts inside the TopMetal1 shape and out of a channel
    set offsets {}
    foreach offset $candidates {
      set copy_x [expr {$x + $offset}]
      if {$copy_x - $half < $sx0 || $copy_x + $half > $sx1} {
        continue
      }
      set free 1
      foreach channel $channels {
        lassign $channel cx0 cx1
        if {$copy_x + $half > $cx0 && $copy_x - $half < $cx1} {
          set free 0
        }
      }
      dict for {name inst} $macros {
        lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
        if {$copy_x + $half > $bx0 - $macro_halo && $copy_x - $half < $bx1 + $macro_halo \
            && $y > $by0 - $macro_halo && $y < $by1 + $macro_halo} {
          set free 0
        }
      }
      if {$free} {
        lappend offsets $offset
      }
    }
    foreach offset $offsets {
      set copy_x [expr {$x + $offset}]
      set swire [[lindex $boxes 0] getSWire]
      foreach box $boxes {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq "Metal5"} {

          # Leave out a Metal5 strap's own array, which shares the stack's place where the strap lies on the rail
          lassign [metal5_box $box] - y0 - y1
          if {$y1 - $y0 > 2 * $rail_width} {
            continue
          }

          # Keep the copy's TopMetal1 enclosure at the kit's minimum, inside the spine or strap
          set name rail_[$via getName]_copy$topvia_columns
          if {![dict exists $copy_vias $name]} {
            set params [$via getViaParams]
            $params setNumCutCols $topvia_columns
            lassign $topvia1_enclosure below above
            $params setXBottomEnclosure [to_dbu $below]
            $params setYBottomEnclosure [to_dbu $below]
            $params setXTopEnclosure [to_dbu $above]
            $params setYTopEnclosure [to_dbu $above]
            set copy [odb::dbVia_create [block] $name]
            $copy setViaGenerateRule [$via getViaGenerateRule]
            $copy setViaParams $params
            dict set copy_vias $name $copy
          }
          set via [dict get $copy_vias $name]
        }
        odb::dbSBox_create $swire $via [expr {$via_x + [to_dbu $offset]}] $via_y STRIPE
      }
      dict set copy_columns [list $net [format %.2f $copy_x]] 1
      incr copies
    }
  }
}
puts "Rail stacks under the spines: $copies added, in [dict size $copy_columns] columns of Metal2 to Metal4 pads"

# Tie the strips' rails to their Metal5 strap inside the mouths of the channels under a spine too, at a few places
# in line across the rails so that the channel's wires keep the tracks between them. Without them the rails of the
# other net carried the current of the channel's end rows across the mouth, up to 1.3 times the limit. They get the
# channel stacks' cuts below.
set mouth_stacks 0
set mouth_places [dict create]
set mouth_rail_stacks [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
        lassign [$box getViaXY] stack_x stack_y
        dict lappend mouth_rail_stacks $net [list [to_um $stack_x] [to_um $stack_y]]
      }
    }
  }
}
set channel_spans [lsort -unique $channels]
foreach span $strip_spans {
  lassign $span net rail_y x0 x1
  set swire [lindex [[[block] findNet $net] getSWires] 0]
  foreach channel $channel_spans {
    lassign $channel cx0 cx1
    set under 0
    foreach other {VDD VSS} {
      foreach shape [dict get $existing_tm1 $other] {
        lassign $shape tx0 - tx1 -
        if {$tx1 - $tx0 >= $spine_width - 0.01 && $tx0 < $cx1 && $tx1 > $cx0} {
          set under 1
        }
      }
    }
    if {!$under} {
      continue
    }
    foreach offset $mouth_stack_offsets {
      set x [on_grid [expr {($cx0 + $cx1) / 2.0 + $offset}]]
      if {$x < $x0 || $x > $x1} {
        continue
      }
      set near 0
      foreach other [dict get $mouth_rail_stacks $net] {
        lassign $other other_x other_y
        if {abs($other_y - $rail_y) < 0.01 && abs($other_x - $x) < $strip_stack_pitch} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      foreach via $rail_stack {
        odb::dbSBox_create $swire $via [to_dbu $x] [to_dbu $rail_y] STRIPE
      }
      dict set mouth_places [format "%s %.2f %.2f" $net $x $rail_y] 1
      dict lappend mouth_rail_stacks $net [list $x $rail_y]
      incr mouth_stacks
    }
  }
}
puts "Rail stacks in the mouths of the channels under a spine: $mouth_stacks"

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
    # Keep the straps near the taps to their own column
    if {$y - $core_y0 < $bridge_edge_gap || $core_y1 - $y < $bridge_edge_gap} {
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

# Return the box that fills the gap between two boxes that face each other across it, or nothing
proc gap_filler {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set low [expr {max($ay0, $by0)}]
  set high [expr {min($ay1, $by1)}]
  if {$high - $low >= 0.2 && ($bx0 > $ax1 || $ax0 > $bx1)} {
    return [list [expr {min($ax1, $bx1)}] $low [expr {max($ax0, $bx0)}] $high]
  }
  set low [expr {max($ax0, $bx0)}]
  set high [expr {min($ax1, $bx1)}]
  if {$high - $low >= 0.2 && ($by0 > $ay1 || $ay0 > $by1)} {
    return [list $low [expr {min($ay1, $by1)}] $high [expr {max($ay0, $by0)}]]
  }
  return {}
}

# Double the cuts of the rail stacks in the channels between macro columns, whose rails are fed from one side by
# one stack a row and carried up to 1.5 times the limit, and of every stack of the strips but those in the
# channels' mouths, since the strips' rails take their share of the current that the Metal5 straps carry
# sideways. A spine's own stacks get them over a mouth too, and the stacks near a strap in the mid-height band,
# where the worst drop lies.
set wide_vias [dict create]
set widened 0
set narrow 0
set filled 0
set tall_arrays 0
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} {
        continue
      }
      set params [$via getViaParams]
      if {[$params getNumCutRows] != 1 || [$params getNumCutCols] != $rail_via_columns} {
        continue
      }
      lassign [$box getViaXY] via_x via_y
      set x [to_um $via_x]
      set y [to_um $via_y]
      set inside 0
      set strip 0
      set mouth 0
      dict for {name region} $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {[string match *_channel_* $name] && $x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
          set inside 1
        }
        if {[string match *_mid_channel $name] && $x > $rx0 && $x < $rx1 && $y >= $ry0 - 1.0 && $y <= $ry1 + 1.0} {
          foreach spine $spines {
            lassign $spine spine_net sx0 sx1 kind
            if {$spine_net eq $net && $x > $sx0 - $strap_reach && $x < $sx1 + $strap_reach} {
              set inside 1
            }
          }
        }
        if {[string match *_strip $name] && $y >= $ry0 - 1.0 && $y <= $ry1 + 1.0} {
          set strip 1
          foreach channel $channels {
            lassign $channel cx0 cx1
            if {($x > $cx0 - $mouth_reach && $x < $cx0) || ($x > $cx1 && $x < $cx1 + $mouth_reach)} {
              set inside 1
            }
          }
          set mouth 0
          foreach channel $channels {
            lassign $channel cx0 cx1
            if {$x > $cx0 - 1.0 && $x < $cx1 + 1.0} {
              set mouth 1
            }
          }
          foreach spine $spines {
            lassign $spine spine_net sx0 sx1 kind
            set reach [expr {$kind eq "spine" ? $spine_reach : $strap_reach}]
            if {($kind eq "spine" || !$mouth) && $spine_net eq $net && $x > $sx0 - $reach && $x < $sx1 + $reach} {
              set inside 1
            }
          }
        }
      }
      if {[dict exists $mouth_places [format "%s %.2f %.2f" $net $x $y]]} {
        set inside 1
      }
      set cut_columns $channel_via_columns
      if {!$inside && $strip && !$mouth && $strip_via_columns > $rail_via_columns} {
        set cut_columns $strip_via_columns
      } elseif {!$inside} {
        continue
      }
      set name [$via getName]_wide$cut_columns
      if {![dict exists $wide_vias $name]} {
        $params setNumCutCols $cut_columns
        set wide [odb::dbVia_create [block] $name]
        $wide setViaGenerateRule [$via getViaGenerateRule]
        $wide setViaParams $params
        dict set wide_vias $name $wide
      }
      set wide [dict get $wide_vias $name]

      # Keep a Via4 array narrow where its wider Metal5 pad would come too near another Metal5 shape. Fill the
      # gap to a shape of its own net where the filler clears the other net.
      set fillers {}
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        set half [expr {([to_um [[$wide getBBox] xMax]] - [to_um [[$wide getBBox] xMin]]) / 2.0}]
        lassign [metal5_box $box] - py0 - py1
        set pad [list [expr {$x - $half}] $py0 [expr {$x + $half}] $py1]
        set clear 1
        foreach {shape_net shapes} $metal5_shapes {
          foreach shape $shapes {
            set spacing [gap $pad $shape]
            if {$spacing >= $bridge_clearance || ($shape_net eq $net && $spacing <= 0)} {
              continue
            }
            set filler [gap_filler $pad $shape]
            if {$shape_net ne $net || $filler eq {}} {
              set clear 0
            } else {
              lappend fillers $filler
            }
          }
        }
        foreach filler $fillers {
          foreach shape [dict get $metal5_shapes [expr {$net eq "VDD" ? "VSS" : "VDD"}]] {
            if {[gap $filler $shape] < $bridge_clearance} {
              set clear 0
            }
          }
        }
        # Or give it a second row of cuts at the array spacing, which keeps the pad's width
        if {!$clear} {
          set tall_name [$via getName]_tall
          if {![dict exists $wide_vias $tall_name]} {
            set tall_params [$via getViaParams]
            $tall_params setNumCutRows 2
            $tall_params setXCutSpacing [to_dbu $array_cut_spacing]
            $tall_params setYCutSpacing [to_dbu $array_cut_spacing]
            set tall [odb::dbVia_create [block] $tall_name]
            $tall setViaGenerateRule [$via getViaGenerateRule]
            $tall setViaParams $tall_params
            dict set wide_vias $tall_name $tall
          }
          set tall [dict get $wide_vias $tall_name]
          set bbox [$tall getBBox]
          set pad [list [expr {$x + [to_um [$bbox xMin]]}] [expr {$y + [to_um [$bbox yMin]]}] \
            [expr {$x + [to_um [$bbox xMax]]}] [expr {$y + [to_um [$bbox yMax]]}]]
          foreach {shape_net shapes} $metal5_shapes {
            foreach shape $shapes {
              set spacing [gap $pad $shape]
              if {$spacing < $bridge_clearance && ($shape_net ne $net || $spacing > 0)} {
                set tall {}
              }
            }
          }
          if {$tall eq {}} {
            incr narrow
          } else {
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $tall $via_x $via_y STRIPE
            incr tall_arrays
          }
          continue
        }
      }
      foreach filler $fillers {
        lassign $filler fx0 fy0 fx1 fy1
        odb::dbSBox_create $swire $metal5 [to_dbu [on_grid $fx0]] [to_dbu [on_grid $fy0]] [to_dbu [on_grid $fx1]] \
          [to_dbu [on_grid $fy1]] STRIPE
        incr filled
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $wide_vias $name] $via_x $via_y STRIPE
      incr widened
    }
  }
}
puts "Rail vias in the channels and strips widened: $widened, $filled gaps filled, $tall_arrays Via4 arrays given a second row, $narrow left narrow"

# Lay TopMetal1 bars in the margins between the core's north and south edges and the die's, from each spine
# away from its partner, VDD west and VSS east, up to the core's edge or halfway to the facing spine of the other
# net, and join the net's straps to them. The spines alone carried each tap's current into the core, and the
# rails, the spine stacks and the macros' arrays near the taps took the steepest drop along them.
set tm1 [$tech findLayer TopMetal1]
set supply_tm1 [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend supply_tm1 $net [box_um $box]
      }
    }
  }
}
set spine_edges {}
foreach net {VDD VSS} {
  foreach shape [dict get $supply_tm1 $net] {
    lassign $shape tx0 - tx1 -
    if {$tx1 - $tx0 >= $spine_width - 0.01} {
      lappend spine_edges [list $net $tx0 $tx1]
    }
  }
}
set spine_edges [lsort -real -index 1 $spine_edges]
set bars 0
set joined 0
foreach spine $spine_edges {
  lassign $spine net sx0 sx1
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  if {$net eq "VDD"} {
    set bx0 $core_x0
    foreach facing $spine_edges {
      lassign $facing facing_net - facing_x1
      if {$facing_net eq $other && $facing_x1 < $sx0} {
        set bx0 [expr {($facing_x1 + $sx0 + $bar_gap) / 2.0}]
      }
    }
    set bx1 $sx1
  } else {
    set bx0 $sx0
    set bx1 $core_x1
    foreach facing [lreverse $spine_edges] {
      lassign $facing facing_net facing_x0 -
      if {$facing_net eq $other && $facing_x0 > $sx1} {
        set bx1 [expr {($facing_x0 + $sx1 - $bar_gap) / 2.0}]
      }
    }
  }

  # Keep the strap spacing from the ends of the other net's straps, and the pins' height from the die's edge
  set other_ends [lmap shape [dict get $supply_tm1 $other] {
    lassign $shape tx0 ty0 tx1 ty1
    expr {$tx1 - $tx0 < $spine_width - 0.01 ? [list $ty0 $ty1] : [continue]}
  }]
  set south_top [expr {[tcl::mathfunc::min {*}[lmap ends $other_ends {lindex $ends 0}]] - $strap_spacing}]
  set north_bottom [expr {[tcl::mathfunc::max {*}[lmap ends $other_ends {lindex $ends 1}]] + $strap_spacing}]
  set pin_height [to_um [$tm1 getWidth]]
  foreach {y0 y1} [list [expr {$die_y0 + $pin_height}] $south_top $north_bottom [expr {$die_y1 - $pin_height}]] {
    set swire [lindex [[[block] findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $tm1 [to_dbu [on_grid $bx0]] [to_dbu [on_grid $y0]] [to_dbu [on_grid $bx1]] \
      [to_dbu [on_grid $y1]] STRIPE
    incr bars

    # Reach the bar from the straps over it that end short of it
    foreach shape [dict get $supply_tm1 $net] {
      lassign $shape tx0 ty0 tx1 ty1
      if {$tx1 - $tx0 >= $spine_width - 0.01 || $tx0 < $bx0 || $tx1 > $bx1} {
        continue
      }
      if {$y1 < $ty0} {
        odb::dbSBox_create $swire $tm1 [to_dbu $tx0] [to_dbu [on_grid [expr {$y1 - 1.0}]]] [to_dbu $tx1] [to_dbu $ty0] STRIPE
        incr joined
      } elseif {$y0 > $ty1} {
        odb::dbSBox_create $swire $tm1 [to_dbu $tx0] [to_dbu $ty1] [to_dbu $tx1] [to_dbu [on_grid [expr {$y0 + 1.0}]]] STRIPE
        incr joined
      }
    }
  }
}
puts "TopMetal1 bars along the north and south edges: $bars, $joined straps extended to them"

# Remove every supply wire and via that lies exactly on another of its net. The strips' straps, the widened
# straps across the mouths, the bars' joins and the TopVia1 refill lay some shapes a second time where their
# spans meet, and the analysis takes each copy as a path of its own, so a copied via read half its current.
set removed_copies [dict create]
foreach net {VDD VSS} {
  set seen [dict create]
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set kind [expr {$via ne "NULL" ? [$via getName] : [[$box getTechVia] getName]}]
        set key [list via $kind {*}[$box getViaXY]]
      } else {
        set kind [[$box getTechLayer] getName]
        set key [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[dict exists $seen $key]} {
        odb::dbSBox_destroy $box
        dict incr removed_copies "$net $kind"
      } else {
        dict set seen $key 1
      }
    }
  }
}
puts "Supply shapes laid twice and removed: [expr {[dict size $removed_copies] ? $removed_copies : 0}]"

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
