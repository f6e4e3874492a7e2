# Metal-only ECO on the routed layout

source [file join [file dirname [info script]] load.tcl]
set start [flow_path ECO_START build/flow/final.odb]
set edit_file [flow_path ECO_EDIT eco/skip_recovery.edit]
set map_file [flow_path ECO_MAP eco/spare_map.tsv]
set output [file join $build_dir route.odb]

# Ask the router to hold the nets of cells within this reach of a changed pin
set eco_hold_reach 20.0

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start
puts "ECO: opened $start"
source_hook eco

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# Follow a net up through buffers and inverters to a driver pin; return the inversions mod 2, or -1
proc polarity_to {net inst_name pin_name} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {[$inst getName] eq [layout_name $inst_name] && [[$driver getMTerm] getName] eq $pin_name} {
      return [expr {$inversions % 2}]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return -1
    }
    if {$net eq "NULL"} {
      return -1
    }
  }
  return -1
}

# The root driver of a clock or reset net, through buffers and inverters
proc tree_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Read the edit and the spare map
set gates {}
set registers {}
set moves {}
set file [open $edit_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      lappend gates [lrange $words 1 end]
    }
    register {
      lappend registers [lrange $words 1 end]
    }
    move {
      lappend moves [list [lindex $words 1] [lindex $words 2] [lindex $words 4]]
    }
    default {
      error "ECO: cannot read $line"
    }
  }
}
close $file
set spare_of [dict create]
set file [open $map_file]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name kind spare
  dict set spare_of $name [list $kind $spare]
}
close $file
puts "ECO: [llength $gates] gates, [llength $registers] registers and [llength $moves] moved pins, on\
  [dict size $spare_of] spares"

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $detail_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Count what changes, for the run record
set touched_nets {}
proc touch {net} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

# Take each spare: check its kind and free its inputs from their tie nets. A spare keeps its name, since the
# sign-off command's comparison with the start counts a renamed cell as removed and added; the map names the cell
# that it stands for, and the register proofs pair a used spare flop through the map.
set used {}
set standing [dict create]
foreach entry [concat $gates $registers] {
  set name [lindex $entry 0]
  set kind [lindex $entry 1]
  if {![dict exists $spare_of $name]} {
    error "ECO: the map gives no spare for $name"
  }
  lassign [dict get $spare_of $name] map_kind spare_name
  set inst [inst_of $spare_name]
  set master [[$inst getMaster] getName]
  if {$master ne $kind || $map_kind ne $kind} {
    error "ECO: $spare_name is $master, and $name needs $kind"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$name in [lmap register $registers {lindex $register 0}] && $pin ne "D"} {
      continue
    }
    if {![string match spare_*_tie_*_low [$net getName]]} {
      error "ECO: $spare_name/$pin is on [$net getName], not on a tie net; the spare is in use"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "NULL"} {
      if {![string match *flop* $spare_name]} {
        error "ECO: $spare_name already drives [[$iterm getNet] getName]"
      }
    }
  }
  dict set standing $name $inst
  lappend used [list $name $spare_name]
  puts "ECO: $spare_name ($kind) stands for $name"
}

# Find the net of a source pin, giving a spare's open output a net named after its cell, with a suffix since a
# netlist cannot give a net and a cell one name
proc source_net {reference} {
  set separator [string last / $reference]
  set name [string range $reference 0 [expr {$separator - 1}]]
  set pin [string range $reference [expr {$separator + 1}] end]
  set inst [expr {[dict exists $::standing $name] ? [dict get $::standing $name] : [inst_of $name]}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![dict exists $::standing $name] || ![$iterm isOutputSignal]} {
      error "ECO: $reference drives no net"
    }
    set net [odb::dbNet_create [block] [layout_name ${name}_net]]
    $iterm connect $net
  }
  touch $net
  return $net
}

# Join the gates' inputs and the registers' data to their sources
foreach entry $gates {
  set inst [dict get $standing [lindex $entry 0]]
  foreach assignment [lrange $entry 2 end] {
    lassign [split $assignment =] pin source
    [$inst findITerm $pin] connect [source_net $source]
  }
}
foreach entry $registers {
  lassign $entry name kind data like
  set inst [dict get $standing $name]
  set data [lindex [split $data =] 1]
  set reference [inst_of [lindex [split $like =] 1]]
  foreach pin {CLK RESET_B} {
    set mine [tree_root [[$inst findITerm $pin] getNet]]
    set theirs [tree_root [[$reference findITerm $pin] getNet]]
    if {$mine ne $theirs} {
      error "ECO: $name/$pin comes from $mine and [$reference getName]/$pin from $theirs"
    }
    puts "ECO: $name/$pin comes from $mine, as [$reference getName]/$pin does"
  }
  [$inst findITerm D] connect [source_net $data]
}

# Move each pin after checking the signal that it reads now
foreach entry $moves {
  lassign $entry pin_reference source was
  set separator [string last / $pin_reference]
  set iterm [[inst_of [string range $pin_reference 0 [expr {$separator - 1}]]] \
    findITerm [string range $pin_reference [expr {$separator + 1}] end]]
  set old [$iterm getNet]
  set inverted [expr {[string index $was 0] eq "-"}]
  set was [string trimleft $was -]
  set separator [string last / $was]
  set polarity [polarity_to $old [string range $was 0 [expr {$separator - 1}]] [string range $was [expr {$separator + 1}] end]]
  if {$polarity != $inverted} {
    error "ECO: $pin_reference reads [$old getName], which is not [expr {$inverted ? "the inverse of " : ""}]$was"
  }
  $iterm disconnect
  touch $old
  $iterm connect [source_net $source]
  puts "ECO: $pin_reference moved from [$old getName] to [[$iterm getNet] getName]"
}

# Check the loads of every changed net against the kit's fanout limit
foreach net $touched_nets {
  if {[load_count $net] > $clock_max_fanout} {
    error "ECO: [$net getName] has [load_count $net] loads"
  }
}

# Route the changed nets alone
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set changed_names [lmap net $touched_nets {$net getName}]

# Hold every unchanged signal net with dont_touch through the detailed route, which then neither moves nor routes
# them, and give each net its own mark back after. Without it the router moved 7 unchanged nets, a clock net among
# them, to make room.
#
# The changed nets may take Metal5. With Metal5 closed in the global route their guides keep below it, and the
# detailed router still put 14 to 25 of them on Metal5. Giving it Metal4 as its top layer makes it route every net
# with wire on Metal5 anew, which left 2,100 violations and shorts, or about 23,000 with those nets held. Two of
# the nets that the change must route again, _1529_ and _2092_, have Metal5 wire in release 2.0 in any case.
set frozen {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_names || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend frozen $net
}
puts "ECO: [llength $frozen] unchanged nets held for the detailed route"
set eco_route_args {}
source_hook eco_route
set_thread_count $route_threads
detailed_route -output_drc [file join $build_dir eco_drc.rpt] -verbose 1 {*}$eco_route_args
set_thread_count $threads
foreach net $frozen {
  $net setDoNotTouch 0
}
set antennas [check_antennas -report_file [file join $build_dir eco_antenna.rpt]]

# Count the changed nets with wire on Metal5 or its vias
set on_metal5 {}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [expr {$via eq "NULL" ? {} : [list [[$via getTopLayer] getName]]}]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"Metal5" in $layers} {
      lappend on_metal5 [$net getName]
      break
    }
  }
}
puts "ECO: [llength $on_metal5] changed nets with wire on Metal5: [join $on_metal5]"

# Time the changed paths on the extracted layout, with the port budgets that follow the built tree
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules

proc sta_pin {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "ECO: no single pin $name"
  }
  return $pin
}

proc pin_slack {pin delay scene} {
  with_output_to_variable text {report_checks -to [sta_pin $pin] -path_delay $delay -scenes $scene -format end -digits 4}
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> - - slack]} {
      return $slack
    }
  }
  return "none"
}

# The register pins that the change reaches first, through the moved pins and the used spares
set used_spares [lmap pair $used {lindex $pair 1}]
set ends {}
set queue {}
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend queue [list [$iterm getInst] [[$iterm getMTerm] getName] 0]
    }
  }
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item inst pin depth
  set master [$inst getMaster]
  if {[$master isSequential]} {
    if {$pin eq "D" && (![string match spare_* [$inst getName]] || [$inst getName] in $used_spares)} {
      lappend ends "[string map {\\[ [ \\] ]} [$inst getName]]/D"
    }
    continue
  }
  if {[$master isBlock] || $depth > 12 || [$inst getName] in $seen} {
    continue
  }
  lappend seen [$inst getName]
  foreach driven [$inst getITerms] {
    if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} {
      foreach iterm [[$driven getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue [list [$iterm getInst] [[$iterm getMTerm] getName] [expr {$depth + 1}]]
        }
      }
    }
  }
}
set lines {}
foreach pin [lsort -unique $ends] {
  lappend lines [format "%-50s setup %8s  hold %8s" $pin [pin_slack $pin max slow] [pin_slack $pin min fast]]
}
set file [open [file join $build_dir eco_timing.rpt] w]
puts $file "changed paths, setup at the slow corner and hold at the fast corner, on the extracted layout"
foreach line $lines {
  puts $file "  $line"
  puts "ECO: $line"
}
close $file

# List what changed
set file [open [file join $build_dir eco_changes.rpt] w]
puts $file "cells added 0"
puts $file "cells removed 0"
puts $file "spares used [llength $used]"
foreach pair $used {
  puts $file "  [lindex $pair 1] stands for [lindex $pair 0]"
}
puts $file "nets routed again [llength $touched_nets]"
foreach net $touched_nets {
  puts $file "  [$net getName]"
}
close $file
puts "ECO: [llength $used] spares used, [llength $moves] pins moved, [llength $touched_nets] nets routed again,\
  $antennas antenna violations"
write_db $output
puts "Saved $output"
