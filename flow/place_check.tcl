# Placement gate

source [file join [file dirname [info script]] load.tcl]
open_stage place_detail
set problems 0

# Read the constraints, which must match something in every line
read_timing
puts "Read constraints from $sdc_file"

# Find unconstrained endpoints, unclocked registers and loops
set setup_report [file join $build_dir place_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts "FAIL timing setup:"
  puts [join [lrange [split $findings "\n"] 0 20] "\n"]
  incr problems
} else {
  puts "Every endpoint is constrained and clocked"
}

# Hold each macro inside the core, on the grid, fixed and apart
set grid [to_dbu 0.005]
set core [[block] getCoreArea]
set boxes {}
dict for {name inst} [find_macros] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr problems
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr problems
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is not fixed ([$inst getPlacementStatus])"
    incr problems
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros $name and $other_name overlap"
      incr problems
    }
  }
  lappend boxes [list $name $box]
}
puts "Checked [llength $boxes] macros"

# Require every supply pin on a supply net
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL $unconnected supply pins are not connected"
  incr problems
}

# Require each supply net to reach every pin through the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply net $net: $message"
    incr problems
  }
}

if {$problems > 0} {
  error "Placement gate: $problems problems"
}
puts "Placement gate passed"
