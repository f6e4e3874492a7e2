# Utilization check

set plan_utilization 0.53
set plan_tolerance 0.01
set plan_macro_count 12
set tolerance_reason "The outline is frozen, so utilization moves only with the standard-cell area.\
One point is about 44,000 um2, about 8% of the cell area, which is the most that scan, the clock tree\
and repair may differ from the growth allowed for when the outline was sized. Past that, the outline\
must be recomputed from the measured area."

proc finish {ok message} {
  puts "utilization: $message"
  puts [expr {$ok ? "utilization: PASS" : "utilization: FAIL"}]
  exit [expr {$ok ? 0 : 1}]
}

# Read the layout
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {source [file join $root flow settings.tcl]} message]} {
  finish 0 "cannot read the layout settings: $message"
}
if {[info exists env(CHECK_ODB)] && $env(CHECK_ODB) ne ""} {
  set layout $env(CHECK_ODB)
} elseif {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne ""} {
  set layout $env(CHECK_DEF)
} else {
  set layout [file join $build_dir final.def]
}
puts "utilization: reading $layout"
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
if {$block eq "NULL"} {
  finish 0 "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  finish 0 "$layout has no rows, so no core"
}
puts [format "utilization: core %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]

# Sum the areas by kind, leaving out fill, decap and taps
set areas [dict create cells 0.0 macros 0.0 left_out 0.0]
set counts [dict create cells 0 macros 0 left_out 0 unplaced 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
      || [string match -nocase *fill* $name] || [string match -nocase *decap* $name]} {
    set kind left_out
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    finish 0 "[$inst getName] is a $name of LEF class $type, which this check does not count"
  }
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
foreach kind {cells macros left_out} label {"standard cells" "macros" "fill, decap and taps"} {
  puts [format "utilization: %-22s %6d instances %12.0f um2" $label [dict get $counts $kind] [dict get $areas $kind]]
}
if {[dict get $counts unplaced] > 0} {
  finish 0 "[dict get $counts unplaced] instances are not placed"
}
if {[dict get $counts macros] != $plan_macro_count} {
  finish 0 "[dict get $counts macros] macros, not $plan_macro_count"
}
if {[dict get $counts cells] == 0} {
  finish 0 "no standard cell in $layout"
}

# Compare with the plan
set utilization [expr {([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
set low [expr {$plan_utilization - $plan_tolerance}]
set high [expr {$plan_utilization + $plan_tolerance}]
puts "utilization: tolerance: $tolerance_reason"
finish [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% of the core, accepted from %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
