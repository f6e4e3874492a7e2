# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
open_stage place_global
source_hook scan_stitch

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  foreach pin {SCD SCE CLK} {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Find each scan flop's clock by tracing from the clock ports through buffers and clock gates
set domain [dict create]
foreach {clock chains} $scan_chains {
  set queue [list [port_net $clock]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin ne "CLK"} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
          error "$name is clocked by both [dict get $domain $name] and $clock"
        }
        dict set domain $name $clock
      } elseif {[$master isBlock]} {
        continue
      } elseif {[$master isSequential] && [$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      } elseif {![$master isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

set flops [dict create]
set unclocked {}
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    lappend unclocked $name
    continue
  }
  dict lappend flops [dict get $domain $name] $inst
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops have no clock from a port, such as [lindex $unclocked 0]"
}

# Split a clock's flops into slabs from west to east, then walk each slab in an even
# number of lanes, up and down, so that the chain starts and ends near the south edge
proc order_chains {insts count} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -real -index 1 $placed]
  set chains {}
  set total [llength $placed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set slab [lrange $placed $first $last]
    set width [expr {[lindex $slab end 1] - [lindex $slab 0 1]}]
    set lanes [expr {max(2, 2 * round($width / $::scan_lane_width / 2.0))}]
    set size [llength $slab]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set part [lrange $slab [expr {$lane * $size / $lanes}] [expr {($lane + 1) * $size / $lanes - 1}]]
      set part [lsort -real -index 2 [expr {$lane % 2 ? "-decreasing" : "-increasing"}] $part]
      foreach entry $part {
        lappend order [lindex $entry 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

set chain_order [dict create]
foreach {clock indexes} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "No scan flops on $clock"
  }
  foreach index $indexes order [order_chains [dict get $flops $clock] [llength $indexes]] {
    # Keep a synchronizer's first stage and a spare flop off the end of the chain. A spare flop there would drive
    # scan_out with a constant in functional mode.
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      set name [[lindex $order $k] getName]
      if {![string match $sync_first_stage $name] && ![string match ${spare_prefix}_* $name]} {
        break
      }
    }
    if {$k < 0} {
      error "Chain $index holds nothing but synchronizer first stages and spare flops"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    dict set chain_order $index [list $clock $order]
  }
}

# Free each scan output from its tie, with any buffer between
proc free_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
          && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
        incr loads
      }
    }
    if {$loads == 0} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      puts "Removed [$inst getName] ([[$inst getMaster] getName]) from [$net getName]"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          free_port $input
        }
      }
    }
  }
}

# Stitch each chain, from its scan input to a new buffer on its scan output
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open [file join $build_dir scan_chains.rpt] w]
puts $report [format "%-6s %-6s %7s %10s  %s" chain clock flops wire_um "first, last"]
foreach index [lsort -integer [dict keys $chain_order]] {
  lassign [dict get $chain_order $index] clock order
  set previous [port_net "$scan_in_port\[$index\]"]
  set wire 0.0
  set last_xy {}
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan_q"]
      $output connect $previous
    }
    set xy [center $inst]
    if {$last_xy ne {}} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }

  set out_name "$scan_out_port\[$index\]"
  set out_net [port_net $out_name]
  free_port $out_net
  set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set pin [lindex [[[block] findBTerm $out_name] getBPins] 0]
  lassign [box_um [$pin getBBox]] px0 py0 px1 py1
  lassign [box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set bx [expr {min(max(($px0 + $px1) / 2.0, $core_x0), $core_x1 - 5.0)}]
  set by [expr {min(max(($py0 + $py1) / 2.0, $core_y0), $core_y1 - 5.0)}]
  $buffer setLocation [to_dbu $bx] [to_dbu $by]
  $buffer setPlacementStatus PLACED

  set line [format "%-6d %-6s %7d %10.0f  %s, %s" $index $clock [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report $line
  puts "Chain $line"
}
close $report

# Check the chains' balance within each clock
foreach {clock indexes} $scan_chains {
  set lengths {}
  foreach index $indexes {
    lappend lengths [llength [lindex [dict get $chain_order $index] 1]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "Chains on $clock range from $shortest to $longest flops"
  }
}

global_connect
save_stage scan_stitch
