# Spare cell check

# Limits, and the size of release 1.3's change
set area_limit 0.5
# Release 1.3's 8 flops and 43 gates by kind, each inverted-input gate counted as a gate and an inverter, and
# its three-input AND as two AND2
set case_cells {
  sg13g2_sdfrbpq_1 8 sg13g2_inv_2 15 sg13g2_buf_2 5 sg13g2_nand2_1 6 sg13g2_nor2_1 5 sg13g2_and2_1 3
  sg13g2_a21oi_1 1 sg13g2_a22oi_1 8 sg13g2_xor2_1 3 sg13g2_xnor2_1 4
}
set case_prefixes {u_core_registers. u_crossing.}
# Trace through inverters as well, since repair builds long nets from chains of them, but require an even count
set data_buffers {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
set clock_buffers {sg13g2_buf_* sg13g2_inv_*}
set inverters {sg13g2_inv_*}

set lines {}
set details {}
set failures 0

proc say {line} {
  puts "spares: $line"
  lappend ::lines $line
}

proc flag {line} {
  incr ::failures
  say "FAIL $line"
}

proc result {ok line} {
  if {$ok} {
    say "ok   $line"
  } else {
    flag $line
  }
}

# Write the report, even for a check that stops early
proc finish {ok {message ""}} {
  if {$message ne ""} {
    say $message
  }
  if {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne ""} {
    set path [file join $::env(CHECK_OUT) spares.rpt]
    if {[catch {
      file mkdir $::env(CHECK_OUT)
      set file [open $path w]
      puts $file [join [concat $::lines {""} $::details] \n]
      puts $file [expr {$ok ? "PASS" : "FAIL"}]
      close $file
    } error]} {
      puts "spares: cannot write $path: $error"
      set ok 0
    }
  }
  puts [expr {$ok ? "spares: PASS" : "spares: FAIL"}]
  exit [expr {$ok ? 0 : 1}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  foreach pin {SCD SCE CLK} {
    if {[[$inst getMaster] findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Take any cell with a clock or latch enable as sequential, since the LEF files carry no function
proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Follow a net back through single-input cells of the given masters to the net where they start, counting the
# inverters on the way
proc trace_back {net buffers} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set inputs [signal_iterms $inst input]
    if {![matches [[$inst getMaster] getName] $buffers] || [llength $inputs] != 1 \
        || [[lindex $inputs 0] getNet] eq "NULL"} {
      break
    }
    if {[matches [[$inst getMaster] getName] $::inverters]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list $net $inversions]
}

proc through {inversions} {
  return [expr {$inversions == 0 ? "" : $inversions == 1 ? " through an inverter" : " through $inversions inverters"}]
}

proc describe {net} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return "the undriven net [$net getName]"
  }
  set master [[$source getInst] getMaster]
  set text "[pin_name $source] ([$master getName])"
  if {[$master findMTerm GCLK] ne "NULL"} {
    append text ", a clock gate"
  }
  return $text
}

proc has_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

# Follow a net forward through buffers, and return each other load with the number of inverters before it
proc fanout {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs [signal_iterms $inst output]
      if {[matches [$master getName] $::data_buffers] && [llength [signal_iterms $inst input]] == 1 \
          && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        set inverting [matches [$master getName] $::inverters]
        lappend queue [list [[lindex $outputs 0] getNet] [expr {$inversions + $inverting}]]
      } else {
        lappend loads [list pin $iterm $inversions]
      }
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Read the layout
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {source [file join $root flow load.tcl]} message]} {
  finish 0 "cannot read the layout settings: $message"
}
if {[info exists env(CHECK_ODB)] && $env(CHECK_ODB) ne ""} {
  set layout $env(CHECK_ODB)
} elseif {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne ""} {
  set layout $env(CHECK_DEF)
} else {
  set layout [file join $build_dir final.def]
}
say "reading $layout"
if {![file readable $layout]} {
  finish 0 "cannot read $layout"
}
if {[catch {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_def $layout
  }
} message]} {
  finish 0 "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  finish 0 "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]

if {[catch {
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  if {$core_area <= 0} {
    finish 0 "$layout has no rows, so no core"
  }

  # Plan the islands from the floorplan
  lassign [floorplan_regions] regions
  set islands {}
  lassign [dict get $regions center] center_x0 center_y0 center_x1 center_y1
  lassign $spare_center_grid grid_columns grid_rows
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
      lappend islands [list center_${column}_$row clk \
        [expr {$center_x0 + ($center_x1 - $center_x0) * ($column + 0.5) / $grid_columns}] \
        [expr {$center_y0 + ($center_y1 - $center_y0) * ($row + 0.5) / $grid_rows}]]
    }
  }
  foreach name [lsort [dict keys $regions]] {
    if {[regexp {_(channel_.*|strip|mid_channel)$} $name]} {
      lassign [dict get $regions $name] x0 y0 x1 y1
      lappend islands [list $name clk [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }

  # Put the pclk island beside the APB pins
  set apb_x {}
  foreach bterm [$block getBTerms] {
    if {[string match apb_* [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
      lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 - px1 -
      lappend apb_x [expr {($px0 + $px1) / 2.0}]
    }
  }
  if {[llength $apb_x] == 0} {
    finish 0 "no placed APB pin, so no place for the pclk island"
  }
  set apb_center [expr {([tcl::mathfunc::min {*}$apb_x] + [tcl::mathfunc::max {*}$apb_x]) / 2.0}]
  lappend islands [list apb pclk $apb_center [expr {$core_y0 + $spare_pclk_offset}]]
  set center_count [expr {$grid_columns * $grid_rows}]
  say [format "%d islands planned: %d in the center, %d in channels and strips, 1 for pclk" \
    [llength $islands] $center_count [expr {[llength $islands] - $center_count - 1}]]

  # List the cells that each island must hold
  set db [ord::get_db]
  set expected [dict create]
  set tags {}
  foreach island $islands index [lsearch -all $islands *] {
    lassign $island name kind
    set tag [format %02d $index]
    lappend tags $tag
    set prefix ${spare_prefix}_$tag
    set flops [expr {$kind eq "clk" ? $spare_island_flops : $spare_pclk_flops}]
    for {set i 0} {$i < $flops} {incr i} {
      dict set expected ${prefix}_flop_$i [list $tag flop $spare_flop]
    }
    set inputs $flops
    foreach {master_name count} [expr {$kind eq "clk" ? $spare_gates : $spare_pclk_gates}] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        finish 0 "no LEF master $master_name"
      }
      regsub {^sg13g2_} $master_name {} short
      for {set i 0} {$i < $count} {incr i} {
        dict set expected ${prefix}_${short}_$i [list $tag gate $master_name]
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs $count
        }
      }
    }
    for {set i 0} {$i < int(ceil(double($inputs) / $spare_tie_fanout))} {incr i} {
      dict set expected ${prefix}_tie_$i [list $tag tie $spare_tie]
    }
  }

  # Sort the instances into spare cells, standard cells and the core's register and control logic
  set spares [dict create]
  set cells {}
  set case_area 0.0
  set case_x 0.0
  set case_y 0.0
  set case_patterns [lmap prefix $case_prefixes {string cat $prefix *}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match ${spare_prefix}_* $name]} {
      if {![dict exists $expected $name]} {
        flag "$name ([$master getName]) is not a planned spare cell"
      } else {
        dict set spares $name $inst
      }
      continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]]} {
      continue
    }
    lassign [center $inst] x y
    lappend cells $name $x $y
    if {[matches $name $case_patterns]} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set case_area [expr {$case_area + $area}]
      set case_x [expr {$case_x + $area * $x}]
      set case_y [expr {$case_y + $area * $y}]
    }
  }
  # Take the spares that a change used under the names of the cells that they stand for
  set used [dict create]
  set standing [dict create]
  set edit_lines {}
  if {[info exists ::env(SPARES_MAP)] && $::env(SPARES_MAP) ne ""} {
    foreach variable {SPARES_MAP SPARES_EDIT} {
      if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        finish 0 "cannot read the file that $variable names"
      }
    }
    set file [open $::env(SPARES_MAP)]
    foreach line [split [read $file] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      lassign [split $line "\t"] cell kind spare
      if {![dict exists $expected $spare]} {
        flag "the used list names $spare, which is not a planned spare cell"
        continue
      }
      if {![dict exists $spares $spare]} {
        flag "$spare is listed as used for $cell, and the layout has no $spare"
        continue
      }
      dict set used $spare $cell
      dict set standing $cell $spare
    }
    close $file
    set file [open $::env(SPARES_EDIT)]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {$line ne "" && [string index $line 0] ne "#"} {
        lappend edit_lines [regexp -all -inline {\S+} $line]
      }
    }
    close $file
    say "[dict size $used] spares used by the change in $::env(SPARES_MAP)"
  }
  if {[dict size $spares] == 0} {
    finish 0 "no spare cell in $layout"
  }
  say [format "%d spare cells of %d planned, %d other standard cells" \
    [dict size $spares] [dict size $expected] [expr {[llength $cells] / 3}]]

  # Check names, masters and placement
  set spread_limit [expr {2 * $spare_row_width}]
  set by_master [dict create]
  set by_island [dict create]
  foreach tag $tags {
    dict set by_island $tag [dict create cells 0 flop 0 gate 0 logic 0 tie 0 area 0.0 x 0.0 y 0.0 masters {}]
  }
  dict for {name plan} $expected {
    lassign $plan tag kind planned
    if {![dict exists $spares $name]} {
      flag "$name is missing"
      continue
    }
    set inst [dict get $spares $name]
    set master [$inst getMaster]
    if {[$master getName] ne $planned} {
      flag "$name is a [$master getName], planned as $planned"
    }

    # Accept FIRM as well, which is how a DEF's FIXED cells read back
    set status [$inst getPlacementStatus]
    if {![$inst isPlaced]} {
      flag "$name is not placed"
      continue
    }
    if {$status ni {LOCKED FIRM}} {
      flag "$name is $status, not fixed"
    }

    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $by_master [$master getName]]} {
      dict set by_master [$master getName] {0 0.0}
    }
    lassign [dict get $by_master [$master getName]] count master_area
    dict set by_master [$master getName] [list [incr count] [expr {$master_area + $area}]]
    lassign [center $inst] x y
    set island [dict get $by_island $tag]
    dict incr island cells
    dict incr island $kind
    dict set island masters [concat [dict get $island masters] [list [$master getName]]]
    if {$kind eq "gate" && [llength [signal_iterms $inst output]] > 0} {
      dict incr island logic
    }
    dict set island area [expr {[dict get $island area] + $area}]
    dict set island x [expr {[dict get $island x] + $area * $x}]
    dict set island y [expr {[dict get $island y] + $area * $y}]
    dict set by_island $tag $island

    lassign [lrange [lindex $islands [scan $tag %d]] 2 3] plan_x plan_y
    set distance [expr {abs($x - $plan_x) + abs($y - $plan_y)}]
    if {$distance > $spread_limit} {
      flag [format "%s is %.1f um from its island's point at %.1f %.1f, over %.1f um" \
        $name $distance $plan_x $plan_y $spread_limit]
    }
    lappend details [format "cell %-24s %-18s %s %9.2f %9.2f %s" $name [$master getName] $tag $x $y $status]
  }

  # Find each domain's synchronized reset as the layout stage did, the net within two cells of its synchronizer's
  # last stage that reaches the most reset pins, but counted through the buffers and inverter pairs that repair adds
  set reset_nets [dict create]
  foreach {clock stage_name} $reset_syncs {
    set stage [$block findInst $stage_name]
    if {$stage eq "NULL" || [$stage findITerm Q] eq "NULL" || [[$stage findITerm Q] getNet] eq "NULL"} {
      finish 0 "no reset synchronizer stage $stage_name with an output net"
    }
    set best NULL
    set best_count 0
    set nets [list [[$stage findITerm Q] getNet]]
    foreach level {0 1 2} {
      set next {}
      foreach net $nets {
        set count 0
        foreach entry [fanout $net] {
          lassign $entry kind load inversions
          if {$kind eq "pin" && [[$load getMTerm] getName] eq "RESET_B" && $inversions % 2 == 0} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $net
          set best_count $count
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![is_sequential [[$iterm getInst] getMaster]]} {
            foreach output [signal_iterms [$iterm getInst] output] {
              if {[$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    if {$best eq "NULL"} {
      finish 0 "no net after $stage_name reaches a reset pin"
    }
    dict set reset_nets $clock $best
    say "$clock domain: synchronized reset [$best getName], $best_count reset pins through buffers and inverter pairs"
  }

  # Check that every gate input and flop data input is tied low within its island and every gate output is open
  dict for {name inst} $spares {
    lassign [dict get $expected $name] tag kind
    if {$kind eq "tie" || [dict exists $used $name]} {
      continue
    }
    if {$kind eq "gate"} {
      set inputs [signal_iterms $inst input]
    } elseif {[$inst findITerm D] ne "NULL"} {
      set inputs [list [$inst findITerm D]]
    } else {
      flag "$name has no pin D"
      set inputs {}
    }
    foreach iterm $inputs {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        flag "$name input $pin is open"
        continue
      }
      set source [driver $net]
      if {![regexp "^${spare_prefix}_(\\d+)_tie_(\\d+)_low\$" [$net getName] -> net_tag tie] || $net_tag ne $tag} {
        flag "$name input $pin is on [$net getName], not a tie net of island $tag"
      } elseif {$source eq "NULL" || [pin_name $source] ne "${spare_prefix}_${tag}_tie_$tie/L_LO"} {
        flag "$name input $pin is on [$net getName], driven by [describe $net]"
      }
    }
    if {$kind eq "gate"} {
      foreach iterm [signal_iterms $inst output] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {$others > 0} {
            flag "$name output [[$iterm getMTerm] getName] is on [$net getName] with $others other pins"
          }
        }
      }
    }
  }

  # Check that each tie drives a few inputs of its own island and nothing else
  dict for {name inst} $spares {
    lassign [dict get $expected $name] tag kind
    if {$kind ne "tie"} {
      continue
    }
    set output [$inst findITerm L_LO]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads 0
    foreach bterm [$net getBTerms] {
      flag "$name drives the port [$bterm getName] on [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[pin_name $iterm] eq "$name/L_LO"} {
        continue
      }
      set load [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        flag "$name shares [$net getName] with the output [pin_name $iterm]"
        continue
      }
      incr loads
      if {![dict exists $spares $load] || [lindex [dict get $expected $load] 0] ne $tag \
          || [lindex [dict get $expected $load] 1] eq "tie"} {
        flag "$name drives [pin_name $iterm] on [$net getName], which is not a spare cell of island $tag"
      }
    }
    if {$loads > $spare_tie_fanout} {
      flag "$name drives $loads inputs on [$net getName], over $spare_tie_fanout"
    }
  }

  # Check each flop's clock, reset, scan enable and chain
  set clocks [dict create]
  set traced 0
  foreach island $islands tag $tags {
    dict set clocks $tag [lindex $island 1]
  }
  dict for {name inst} $spares {
    lassign [dict get $expected $name] tag kind
    if {$kind ne "flop"} {
      continue
    }
    set clock [dict get $clocks $tag]
    set nets [dict create]
    foreach pin {CLK RESET_B SCE SCD Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        flag "$name has no pin $pin"
      } elseif {[$iterm getNet] eq "NULL"} {
        flag "$name $pin is open"
      } else {
        dict set nets $pin [$iterm getNet]
      }
    }
    set rule "through buffers and inverter pairs"
    if {[dict exists $nets CLK]} {
      lassign [trace_back [dict get $nets CLK] $clock_buffers] start inversions
      if {![has_port $start $clock] || $inversions % 2} {
        flag "$name CLK comes from [describe $start][through $inversions], not from the port $clock $rule"
      }
    }
    if {[dict exists $nets RESET_B]} {
      lassign [trace_back [dict get $nets RESET_B] $data_buffers] start inversions
      set reset [[dict get $reset_nets $clock] getName]
      if {[$start getName] ne $reset || $inversions % 2} {
        flag "$name RESET_B comes from [describe $start][through $inversions], not from the $clock reset $reset\
          $rule"
      }
    }
    if {[dict exists $nets SCE]} {
      lassign [trace_back [dict get $nets SCE] $data_buffers] start inversions
      if {![has_port $start $scan_enable] || $inversions % 2} {
        flag "$name SCE comes from [describe $start][through $inversions], not from the port $scan_enable $rule"
      }
    }
    if {[dict exists $nets SCD]} {
      lassign [trace_back [dict get $nets SCD] $data_buffers] start inversions
      set source [driver $start]
      set from_port 0
      foreach bterm [$start getBTerms] {
        if {[string first "$scan_in_port\[" [$bterm getName]] == 0} {
          set from_port 1
        }
      }
      set from_flop [expr {$source ne "NULL" && [[$source getMTerm] getName] eq "Q" \
        && [is_scan_flop [$source getInst]]}]
      if {!($from_port || $from_flop) || $inversions % 2} {
        flag "$name SCD comes from [describe $start][through $inversions], not from a scan flop or a scan input $rule"
      }
    }

    # Let the chain end at a scan output, and note it, since the flop then drives the port with a constant
    if {[dict exists $nets Q] && ![dict exists $used $name]} {
      set ends 0
      foreach entry [fanout [dict get $nets Q]] {
        lassign $entry kind load inversions
        if {$kind eq "port"} {
          set text "port [$load getName]"
          set ok [expr {[string first "$scan_out_port\[" [$load getName]] == 0}]
          if {$ok} {
            say "note: $name drives the scan output [$load getName]"
          }
        } else {
          set text "[pin_name $load] ([[[$load getInst] getMaster] getName])"
          set ok [expr {[[$load getMTerm] getName] eq "SCD" && [is_scan_flop [$load getInst]]}]
        }
        if {!$ok || $inversions % 2} {
          flag "$name Q reaches $text[through $inversions], not a scan input or a scan output $rule"
        } else {
          incr ends
        }
      }
      if {$ends == 0} {
        flag "$name Q reaches no scan input or scan output"
      }
    }
    incr traced
  }
  say "$traced flops traced to their clock, reset, scan enable and chain"

  # Check each used spare's connections against the change's edit
  proc edit_net {reference} {
    set separator [string last / $reference]
    set name [string range $reference 0 [expr {$separator - 1}]]
    if {[dict exists $::standing $name]} {
      set name [dict get $::standing $name]
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      return NULL
    }
    set iterm [$inst findITerm [string range $reference [expr {$separator + 1}] end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  set joined 0
  foreach words $edit_lines {
    set kind [lindex $words 0]
    if {$kind in {gate register}} {
      set cell [lindex $words 1]
      set pairs [lmap word [lrange $words 3 end] {split $word =}]
    } elseif {$kind eq "move"} {
      set cell [lindex [split [lindex $words 1] /] 0]
      set pairs [list [list [lindex [split [lindex $words 1] /] end] [lindex $words 2]]]
    } else {
      flag "cannot read the edit line [join $words]"
      continue
    }
    foreach pair $pairs {
      lassign $pair pin source
      if {$pin eq "like"} {
        continue
      }
      set net [edit_net "$cell/$pin"]
      set wanted [edit_net $source]
      set where [expr {[dict exists $standing $cell] ? "$cell ([dict get $standing $cell])" : $cell}]
      if {$net eq "NULL"} {
        flag "$where pin $pin is open or missing, and the change joins it to $source"
      } elseif {[regexp "^${spare_prefix}_\\d+_tie_\\d+_low\$" [$net getName]]} {
        flag "$where pin $pin is still on its tie net [$net getName], and the change joins it to $source"
      } elseif {$wanted eq "NULL" || $net ne $wanted} {
        flag "$where pin $pin is on [$net getName], not on the net of $source"
      } else {
        incr joined
      }
    }
  }
  if {[llength $edit_lines]} {
    say "$joined pins of the change joined as its edit says"
    say "no cell is freed by the change, so no cell joins the pool"
  }

  # List the cells by master and by island
  set total_area 0.0
  foreach master_name [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $master_name] count area
    set total_area [expr {$total_area + $area}]
    say [format "%-18s %4d cells %8.1f um2" $master_name $count $area]
  }
  set centroids {}
  foreach island $islands tag $tags {
    lassign $island region kind plan_x plan_y
    set counts [dict get $by_island $tag]
    set area [dict get $counts area]
    if {$area > 0} {
      set x [expr {[dict get $counts x] / $area}]
      set y [expr {[dict get $counts y] / $area}]
      lappend centroids $tag $x $y
    } else {
      set x 0.0
      set y 0.0
    }
    dict set by_island $tag x $x
    dict set by_island $tag y $y
    set taken [llength [lsearch -all -glob [dict keys $used] ${spare_prefix}_${tag}_*]]
    say [format "island %s %-4s %2d cells %2d flops %2d gates %2d ties %6.1f um2 at %7.1f %7.1f, %2d used, %2d left" \
      $tag $kind [dict get $counts cells] [dict get $counts flop] [dict get $counts gate] [dict get $counts tie] \
      $area $x $y $taken [expr {[dict get $counts cells] - $taken}]]
    lappend details [format "island %s %-32s %-4s planned at %7.1f %7.1f" $tag $region $kind $plan_x $plan_y]
  }
  if {[llength $centroids] == 0} {
    finish 0 "no island holds a planned spare cell"
  }

  # Find the standard cell farthest from its nearest island
  set distances {}
  foreach {name x y} $cells {
    set nearest 1e12
    foreach {tag island_x island_y} $centroids {
      set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_tag $tag
      }
    }
    lappend distances [list $name $nearest $nearest_tag]
  }
  if {[llength $distances] == 0} {
    finish 0 "no standard cell besides the spare cells"
  }
  set distances [lsort -real -decreasing -index 1 $distances]
  foreach entry [lrange $distances 0 19] {
    lappend details [format "far %-60s %7.1f um from island %s" {*}$entry]
  }
  lassign [lindex $distances 0] name distance tag
  result [expr {$distance <= $spare_reach}] \
    [format "farthest cell %s is %.1f um from island %s, at most %.0f um" $name $distance $tag $spare_reach]

  # Compare the area with the core
  set points [expr {100.0 * $total_area / $core_area}]
  result [expr {$points <= $area_limit}] [format "%.1f um2 of spare cells, %.3f points of the core's utilization,\
    at most %.1f" $total_area $points $area_limit]

  # Count what lies within reach of the register and control logic, for a change the size of release 1.3's
  if {$case_area <= 0} {
    finish 0 "no instance of [join $case_prefixes " or "] to center release 1.3's change on"
  }
  set case_x [expr {$case_x / $case_area}]
  set case_y [expr {$case_y / $case_area}]
  set near {}
  set found [dict create]
  foreach island $islands tag $tags {
    set counts [dict get $by_island $tag]
    set distance [expr {abs([dict get $counts x] - $case_x) + abs([dict get $counts y] - $case_y)}]
    if {[dict get $counts area] <= 0 || $distance > $spare_reach} {
      continue
    }
    lappend near $tag
    if {[lindex $island 1] eq "clk"} {
      foreach master [dict get $counts masters] {
        dict incr found $master
      }
    }
  }
  say [format "register and control logic centered at %.1f %.1f, islands within %.0f um: %s" $case_x $case_y \
    $spare_reach [expr {[llength $near] ? [join $near " "] : "none"}]]
  foreach {master needed} $case_cells {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    result [expr {$have >= $needed}] "$have $master in clk islands within reach, release 1.3's change takes $needed"
  }
} message]} {
  finish 0 "stopped by an error: $message"
}

if {$failures > 0} {
  finish 0 "$failures problems"
}
finish 1
