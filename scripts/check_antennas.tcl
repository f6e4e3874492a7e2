# Antenna check

proc finish {ok message} {
  puts "antenna: $message"
  puts [expr {$ok ? "antenna: PASS" : "antenna: FAIL"}]
  exit [expr {$ok ? 0 : 1}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 0 "$name is not set"
  }
  return $::env($name)
}

# Read the layout
set layout [setting CHECK_DEF]
set list_file [setting CHECK_LIST]
set report_file [file rootname $list_file].rpt
set gate [expr {![info exists env(CHECK_GATE)] || $env(CHECK_GATE) ne "0"}]
puts "antenna: reading $layout"
if {[catch {
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  read_def $layout
} message]} {
  finish 0 "cannot read $layout: $message"
}

# Check every net
file mkdir [file dirname $list_file]
set count [check_antennas -report_file $report_file]
puts "antenna: check_antennas counts $count violating nets"

# List each violating sink pin once, with its worst layer
set violations {}
set file [open $report_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    set layer ""
  } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
    set key [list $net $pin]
    if {![dict exists $violations $key] || $ratio / max($limit, 1e-9) > [lindex [dict get $violations $key] 3]} {
      dict set violations $key [list $layer $ratio $limit [expr {$ratio / max($limit, 1e-9)}]]
    }
  }
}
close $file

# Write the list, a line for each pin: net, pin, layer, ratio, limit
set file [open $list_file w]
dict for {key value} $violations {
  lassign $key net pin
  lassign $value layer ratio limit
  set line [join [list $net $pin $layer $ratio $limit] "\t"]
  puts $file $line
  puts "antenna: $net on $layer at $pin (ratio $ratio, at most $limit)"
}
close $file
set nets [llength [lsort -unique [lmap key [dict keys $violations] {lindex $key 0}]]]
puts "antenna: wrote $list_file"

if {$nets != $count} {
  finish 0 "the report lists $nets nets, check_antennas counts $count"
}

# Only list the pins for the repair stage, or fail on any
set summary "[dict size $violations] pins over the limit on $nets nets"
if {!$gate} {
  puts "antenna: $summary"
  exit 0
}
finish [expr {$nets == 0}] $summary
