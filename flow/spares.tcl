# Spare cells

source [file join [file dirname [info script]] load.tcl]
open_stage grid
source_hook spares

lassign [box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [floorplan_regions] regions columns

proc net_of_port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Port $name has no net"
  }
  return [$bterm getNet]
}

# Find a domain's synchronized reset: the net after its synchronizer's last stage that reaches the most reset pins
proc synchronized_reset {stage_name} {
  set stage [[block] findInst $stage_name]
  if {$stage eq "NULL"} {
    error "No reset synchronizer stage $stage_name"
  }
  set best NULL
  set best_count 0
  set nets [list [[$stage findITerm Q] getNet]]
  foreach level {0 1 2} {
    set next {}
    foreach net $nets {
      set count 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          incr count
        }
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {$count > $best_count} {
        set best $net
        set best_count $count
      }
    }
    set nets $next
  }
  if {$best_count < 100} {
    error "No net after $stage_name resets more than $best_count flops"
  }
  return [list $best $best_count]
}

set clock_nets [dict create]
set reset_nets [dict create]
foreach {clock stage} $reset_syncs {
  dict set clock_nets $clock [net_of_port $clock]
  lassign [synchronized_reset $stage] net count
  dict set reset_nets $clock $net
  puts [format "Spare flops on %s take the clock net %s and the reset net %s (%d reset pins)" \
    $clock [[dict get $clock_nets $clock] getName] [$net getName] $count]
}
set scan_net [net_of_port $scan_enable]

# List the island centers: a grid in the center, then each channel half, strip and mid-height channel
set islands {}
lassign [dict get $regions center] center_x0 center_y0 center_x1 center_y1
lassign $spare_center_grid grid_columns grid_rows
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$center_x0 + ($center_x1 - $center_x0) * ($column + 0.5) / $grid_columns}]
    set y [expr {$center_y0 + ($center_y1 - $center_y0) * ($row + 0.5) / $grid_rows}]
    lappend islands [list center_${column}_$row clk $x $y]
  }
}
foreach name [lsort [dict keys $regions]] {
  if {![regexp {_(channel_.*|strip|mid_channel)$} $name]} {
    continue
  }
  lassign [dict get $regions $name] x0 y0 x1 y1
  lappend islands [list $name clk [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Put the pclk island beside the APB pins
set apb_x {}
foreach bterm [[block] getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 - px1 -
    lappend apb_x [expr {($px0 + $px1) / 2.0}]
  }
}
set pclk_x [expr {[tcl::mathfunc::min {*}$apb_x] / 2.0 + [tcl::mathfunc::max {*}$apb_x] / 2.0}]
lappend islands [list apb pclk $pclk_x [expr {$core_y0 + $spare_pclk_offset}]]

# Find the row segment under a point
proc row_at {x y} {
  foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return NULL
}

proc row_with_origin {y x0 x1} {
  foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {abs($ry0 - $y) < 0.001 && $rx0 <= $x0 + 0.001 && $rx1 >= $x1 - 0.001} {
      return $row
    }
  }
  return NULL
}

# Pack masters into rows no wider than the width, one site apart, and return each master's row and x offset
proc pack_row_offsets {masters width} {
  set places {}
  set row 0
  set x 0.0
  foreach master $masters {
    set cell_width [to_um [$master getWidth]]
    if {$x > 0 && $x + $cell_width > $width} {
      incr row
      set x 0.0
    }
    lappend places [list $master $row $x]
    set x [expr {$x + $cell_width + $::site_width}]
  }
  return $places
}

# Create one island of cells at a point, on legal sites of whole rows, locked in place
proc make_island {index kind x y} {
  set prefix [format "%s_%02d" $::spare_prefix $index]
  set masters {}
  set names {}
  if {$kind eq "clk"} {
    set flops $::spare_island_flops
    set gates $::spare_gates
  } else {
    set flops $::spare_pclk_flops
    set gates $::spare_pclk_gates
  }
  set flop_master [[ord::get_db] findMaster $::spare_flop]
  for {set i 0} {$i < $flops} {incr i} {
    lappend masters $flop_master
    lappend names ${prefix}_flop_$i
  }
  foreach {master_name count} $gates {
    set master [[ord::get_db] findMaster $master_name]
    regsub {^sg13g2_} $master_name {} short
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
      lappend names ${prefix}_${short}_$i
    }
  }

  # Count the inputs to tie: every gate input and each flop's data input
  set inputs 0
  foreach master $masters {
    if {$master eq $flop_master} {
      incr inputs
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  set ties [expr {int(ceil(double($inputs) / $::spare_tie_fanout))}]
  for {set i 0} {$i < $ties} {incr i} {
    lappend masters $tie_master
    lappend names ${prefix}_tie_$i
  }

  # Fit the island's rows into the row segment at its center
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    error [format "No row under island %s at %.1f %.1f" $prefix $x $y]
  }
  lassign [box_um [$row getBBox]] seg_x0 - seg_x1 -
  set width [expr {min($::spare_row_width, $seg_x1 - $seg_x0 - 4 * $::site_width)}]
  set places [pack_row_offsets $masters $width]
  set rows [expr {[lindex $places end 1] + 1}]
  set row_y0 [expr {[lindex [box_um [$row getBBox]] 1] - ($rows / 2) * $::row_height}]
  set left [expr {$x - $width / 2.0}]
  set left [expr {max($seg_x0, min($left, $seg_x1 - $width))}]
  set origin_x [to_um [lindex [$row getOrigin] 0]]
  set left [expr {$origin_x + ceil(($left - $origin_x) / $::site_width - 1e-6) * $::site_width}]

  set insts {}
  foreach place $places name $names {
    lassign $place master row_index offset
    set cell_y [expr {$row_y0 + $row_index * $::row_height}]
    set cell_x [expr {$left + $offset}]
    set cell_row [row_with_origin $cell_y $cell_x [expr {$cell_x + [to_um [$master getWidth]]}]]
    if {$cell_row eq "NULL"} {
      error [format "No row holds %s at %.2f %.2f" $name $cell_x $cell_y]
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient [$cell_row getOrient]
    $inst setLocation [to_dbu $cell_x] [to_dbu $cell_y]
    $inst setPlacementStatus LOCKED
    lappend insts $inst
  }

  # Tie every input low, spare_tie_fanout inputs to a tie cell, and leave the gates' outputs open
  set tie_nets {}
  foreach inst $insts {
    if {[$inst getMaster] eq $tie_master} {
      set net [odb::dbNet_create [block] [$inst getName]_low]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }
  set tied 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {$master eq $tie_master} {
      continue
    }
    if {$master eq $flop_master} {
      set pins [list [$inst findITerm D]]
    } else {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    foreach iterm $pins {
      $iterm connect [lindex $tie_nets [expr {$tied / $::spare_tie_fanout}]]
      incr tied
    }
  }

  # Hang each flop on its domain's clock, synchronized reset and scan enable; stitching puts it in a chain
  foreach inst $insts {
    if {[$inst getMaster] ne $flop_master} {
      continue
    }
    [$inst findITerm CLK] connect [dict get $::clock_nets $kind]
    [$inst findITerm RESET_B] connect [dict get $::reset_nets $kind]
    [$inst findITerm SCE] connect $::scan_net
  }

  # Keep the repairs off the gates, the ties and their nets. The flops stay open to them until the last repair,
  # since the tree and the repairs must still rewire their clock, reset and scan pins.
  foreach inst $insts {
    if {[$inst getMaster] ne $flop_master} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return [list $prefix [llength $insts] $flops $ties $rows $area]
}

set total_cells 0
set total_area 0.0
foreach island $islands index [lsearch -all $islands *] {
  lassign $island name kind x y
  lassign [make_island $index $kind $x $y] prefix cells flops ties rows area
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
  puts [format "Island %s %-34s %-4s at %7.1f %7.1f: %2d cells, %d flops, %d ties, %d rows, %.1f um2" \
    $prefix $name $kind $x $y $cells $flops $ties $rows $area]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Spare cells: %d in %d islands, %.0f um2, %.3f points of utilization" \
  $total_cells [llength $islands] $total_area [expr {100.0 * $total_area / $core_area}]]

global_connect
save_stage spares
