# Clock insertion and skew check

set clock_name clk
set max_insertion 3.0
set max_skew 0.6
set macro_early_limit 0.15
set macro_count 12
set macro_clock_pin A_CLK
# Take a clock net with more loads than a leaf cluster as a sign that the tree is missing.
set tree_fanout_limit 32

set failures 0
proc result {ok message} {
  if {!$ok} {
    incr ::failures
  }
  puts "clock: [expr {$ok ? "ok  " : "FAIL"}] $message"
}

proc stop {message} {
  puts "clock: $message"
  puts "clock: FAIL"
  exit 1
}

# Read the layout at the slow corner
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {source [file join $root flow settings.tcl]} message]} {
  stop "cannot read the layout settings: $message"
}
if {[info exists env(CHECK_ODB)] && $env(CHECK_ODB) ne ""} {
  set layout $env(CHECK_ODB)
} elseif {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne ""} {
  set layout $env(CHECK_DEF)
} else {
  set layout [file join $build_dir final.def]
}
set spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
set sdc [expr {[info exists env(CHECK_SDC)] && $env(CHECK_SDC) ne "" ? $env(CHECK_SDC) \
  : [file join $root constraints channel_estimator.sdc]}]
set report_dir [expr {[info exists env(CHECK_OUT)] && $env(CHECK_OUT) ne "" ? $env(CHECK_OUT) \
  : [file join $root build checks clock]}]
foreach file [concat $layout $spef $sdc $slow_libs] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
puts "clock: reading $layout"
if {[catch {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_def $layout
  }
} message]} {
  stop "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "$layout holds no design"
}

# Read the functional constraints, with their derates
puts "clock: reading $sdc in mode func, at the slow corner, late arrivals of rising edges"
set ::constraint_mode func
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  stop "$sdc defines no clock $clock_name"
}

# Trace the clock network from the port through buffers, inverters and clock gates
proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend terms $iterm
    }
  }
  return $terms
}

set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no net on the port $clock_name"
}
set queue [list [list [$port getNet] 0]]
set seen [dict create]
set sink_depth [dict create]
set tree_cells 0
set widest_net ""
set widest_fanout 0
set other_loads {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set outputs [signal_terms $inst output]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend queue [list [[$inst findITerm GCLK] getNet] $depth]
    } elseif {[$master isBlock] || [$master isSequential]} {
      dict set sink_depth "[$inst getName]/$pin" $depth
    } elseif {[llength [signal_terms $inst input]] == 1 && [llength $outputs] == 1 \
        && [[lindex $outputs 0] getNet] ne "NULL"} {
      incr tree_cells
      lappend queue [list [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    } else {
      lappend other_loads "[$inst getName]/$pin"
    }
  }
  if {$loads > $widest_fanout} {
    set widest_fanout $loads
    set widest_net [$net getName]
  }
}
set unbuffered 0
dict for {sink depth} $sink_depth {
  if {$depth == 0} {
    incr unbuffered
  }
}
puts "clock: $clock_name reaches [dict size $sink_depth] clock pins through $tree_cells buffers and inverters"
if {[llength $other_loads] > 0} {
  puts "clock: [llength $other_loads] other loads on the clock network, such as [lindex $other_loads 0]"
}
set tree_built [expr {$unbuffered == 0 && $widest_fanout <= $tree_fanout_limit}]
result $tree_built [format "clock tree: %d clock pins without a buffer, widest net %s with %d loads (at most %d)" \
  $unbuffered $widest_net $widest_fanout $tree_fanout_limit]

# Propagate the clock through the tree, with parasitics from SPEF or from placement
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  puts "clock: reading $spef"
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
  }
} else {
  source $rc_file
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement"
}

# Collect the late rising arrival at each register and macro clock pin, which is ideal without a tree
set registers {}
set macros {}
set missing {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [expr {$tree_built ? [get_property $pin arrival_max_rise] : 0.0}]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing $name
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {[[$iterm getMTerm] getName] eq $macro_clock_pin} {
      lappend macros [list $name $arrival]
    }
  } else {
    lappend registers [list $name $arrival]
  }
}
result [expr {[llength $missing] == 0}] "[llength $missing] clock pins without an arrival[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"
result [expr {[llength $macros] == $macro_count}] "[llength $macros] macro $macro_clock_pin pins of $macro_count"
set timed [expr {[llength $registers] + [llength $macros]}]
result [expr {$timed == [dict size $sink_depth]}] \
  "$timed clock pins timed on $clock_name, [dict size $sink_depth] reached by tracing the network"
if {[llength $registers] == 0} {
  stop "no register on $clock_name"
}

# Write every arrival
file mkdir $report_dir
set report_file [file join $report_dir arrivals.rpt]
set report [open $report_file w]
puts $report [format "%-10s %s" arrival_ns pin]
foreach entry [lsort -real -index 1 [concat $registers $macros]] {
  puts $report [format "%10.4f %s" [lindex $entry 1] [lindex $entry 0]]
}
close $report
puts "clock: arrivals of [llength $registers] registers and [llength $macros] macros in $report_file"

# Judge insertion, skew and the macro offset
if {!$tree_built} {
  result 0 "insertion delay and skew not measured, since the clock is ideal without a tree"
  puts "clock: FAIL, $failures problems"
  exit 1
}
set sum 0.0
foreach entry $registers {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $registers]}]
set all [lsort -real -index 1 [concat $registers $macros]]
set earliest [lindex $all 0]
set latest [lindex $all end]
set sorted_registers [lsort -real -index 1 $registers]
puts [format "clock: registers from %.3f to %.3f ns, mean %.3f ns" \
  [lindex $sorted_registers 0 1] [lindex $sorted_registers end 1] $mean]
puts [format "clock: earliest %.3f ns at %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "clock: latest %.3f ns at %s" [lindex $latest 1] [lindex $latest 0]]
result [expr {[lindex $latest 1] <= $max_insertion}] \
  [format "insertion delay %.3f ns, at most %.2f ns" [lindex $latest 1] $max_insertion]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
result [expr {$skew <= $max_skew}] [format "skew %.3f ns over registers and macros, at most %.2f ns" $skew $max_skew]

# Show the spread with the early derate on the earliest pin too, which is not judged
set early [get_property [get_pins [lindex $earliest 0]] arrival_min_rise]
puts [format "clock: note: late %.3f ns less early %.3f ns at %s is %.3f ns, a spread that counts the derates" \
  [lindex $latest 1] $early [lindex $earliest 0] [expr {[lindex $latest 1] - $early}]]
foreach entry [lsort -index 0 $macros] {
  lassign $entry name arrival
  set offset [expr {$arrival - $mean}]
  result [expr {$offset >= -$macro_early_limit && $offset <= 0.0}] \
    [format "%s at %.3f ns, %+.3f ns from the registers' mean (from -%.2f to 0)" $name $arrival $offset $macro_early_limit]
}

if {$failures > 0} {
  puts "clock: FAIL, $failures problems"
  exit 1
}
puts "clock: PASS"
exit 0
