# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_libraries
read_verilog $netlist
link_design $design
source_hook floorplan

# Size the core from the netlist's cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]

# Take the frozen outline once there is one
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
  puts "Outline frozen at RTL freeze"
}
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "Cell area %.0f um2 (%.0f with growth), macro area %.0f um2" \
  $cell_area [expr {$cell_area * $cell_growth}] $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Lay tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Stand the macros in columns, pins toward the center
set macros [find_macros]
set expected [concat {*}$west_columns {*}$east_columns]
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
  error "Macros found: [lsort [dict keys $macros]], expected: [lsort $expected]"
}
lassign [box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
set master [[ord::get_db] findMaster $macro_master]
set column_width [to_um [$master getHeight]]
set column_height [to_um [$master getWidth]]

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

set center_y [expr {($core_y0 + $core_y1) / 2.0}]
set south_y [snap [expr {$center_y - $mid_channel / 2.0 - $column_height}] $core_y0 $row_height down]
set north_y [snap [expr {$center_y + $mid_channel / 2.0}] $core_y0 $row_height up]
if {$south_y < $core_y0 || $north_y + $column_height > $core_y1} {
  error "The core is too short for two macros and the mid-height channel"
}

set x [expr {$core_x0 + $macro_edge_gap}]
set column_x {}
foreach column $west_columns {
  set x [snap $x $core_x0 $site_width up]
  lappend column_x [list $column $west_orient $x]
  set x [expr {$x + $column_width + $column_channel}]
}
set west_inner_x1 [expr {$x - $column_channel}]
set x [expr {$core_x1 - $macro_edge_gap - $column_width}]
foreach column $east_columns {
  set x [snap $x $core_x0 $site_width down]
  lappend column_x [list $column $east_orient $x]
  set east_inner_x0 $x
  set x [expr {$x - $column_channel - $column_width}]
}
if {$east_inner_x0 - $west_inner_x1 < $mid_channel} {
  error "The core is too narrow for six macro columns"
}
puts [format "Center %.2f um wide, mid-height channel %.2f um" \
  [expr {$east_inner_x0 - $west_inner_x1}] [expr {$north_y - $south_y - $column_height}]]

foreach entry $column_x {
  lassign $entry column orient x
  foreach name $column y [list $north_y $south_y] {
    set inst [dict get $macros $name]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    if {abs($bx0 - $x) > 0.001 || abs($by0 - $y) > 0.001} {
      error "[$inst getName] landed at $bx0 $by0, not $x $y"
    }
    puts [format "Placed %-8s %s at %9.2f %9.2f" $name $orient $x $y]
  }
}

# Check that each macro's pin edge faces the center
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
dict for {name inst} $macros {
  lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 - px1 -
    set sum [expr {$sum + ($px0 + $px1) / 2.0}]
    incr count
  }
  set pin_x [expr {$sum / $count}]
  set facing [expr {$bx1 < $center_x ? $bx1 : $bx0}]
  if {abs($pin_x - $facing) > 1.0} {
    error "Pins of $name lie at x $pin_x, not on the edge at $facing that faces the center"
  }
}
puts "Every macro has its pins toward the center"

# Keep rows clear of the macros and their halos
set halo [to_dbu $macro_halo]
dict for {name inst} $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out logic in the channels and the mid-height channels
lassign [floorplan_regions] regions columns
dict for {name box} $regions {
  if {[string match *_channel_* $name]} {
    set density $channel_max_density
  } elseif {[string match *_mid_channel $name]} {
    set density $mid_channel_max_density
  } else {
    continue
  }
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setMaxDensity $density
  puts [format "Blockage %-34s %8.2f %8.2f %8.2f %8.2f at %d%%" $name $x0 $y0 $x1 $y1 $density]
}

save_stage floorplan
