# Pins

source [file join [file dirname [info script]] load.tcl]
open_stage floorplan
source_hook pins

proc expand_pins {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_center {name} {
  set bterm [[block] findBTerm $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "Pin $name was not placed"
  }
  lassign [box_um [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Spell out the order of each edge and hold it to the design's signal ports
set edge_pins [dict create]
set listed {}
foreach edge {west east south} {
  set names [expand_pins [dict get $pin_order $edge]]
  set patterns [set ${edge}_pins]
  if {$edge eq "south"} {
    lappend patterns $clock_pin
  }
  foreach name $names {
    if {![matches_any $name $patterns]} {
      error "Pin order puts $name on the $edge edge, whose ports are $patterns"
    }
  }
  dict set edge_pins $edge $names
  lappend listed {*}$names
}

set ports {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set faults {}
foreach name $ports {
  if {$name ni $listed} {
    lappend faults "$name is missing"
  }
}
foreach name [lsort -unique $listed] {
  if {$name ni $ports} {
    lappend faults "$name is not a port"
  }
  if {[llength [lsearch -all -exact $listed $name]] > 1} {
    lappend faults "$name is listed twice"
  }
}
if {[llength $faults]} {
  error "Pin order does not match the ports: [join $faults {, }]"
}
puts "Pin order covers all [llength $ports] signal ports"

lassign [box_um [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1

# Place every signal pin where release 1.2 placed it, so that the abstract keeps its pins. The positions were
# written from release 1.2's layout, whose pins place_pins had spread within each edge's band; with another
# netlist it spreads them differently.
set file [open $pin_positions]
set placed 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  if {[[block] findBTerm $name] eq "NULL"} {
    error "Pin $name of $pin_positions is not a port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $file
if {$placed != [llength $ports]} {
  error "$pin_positions places $placed pins, the design has [llength $ports]"
}
puts "Placed $placed pins where release 1.2 placed them"

# Report where the pins went
set sides [dict create]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    if {$x0 <= $die_x0} { set side west
    } elseif {$x1 >= $die_x1} { set side east
    } elseif {$y0 <= $die_y0} { set side south
    } elseif {$y1 >= $die_y1} { set side north
    } else { set side inside }
    dict incr sides $side
  }
}
puts "Pins by side: $sides"

# Check that each edge holds its pins in the listed order
foreach edge {west east south} {
  set previous {}
  set last -1e9
  foreach name [dict get $edge_pins $edge] {
    lassign [pin_center $name] x y
    switch $edge {
      west { set on_edge [expr {$x <= $die_x0 + 1.0}] }
      east { set on_edge [expr {$x >= $die_x1 - 1.0}] }
      south { set on_edge [expr {$y <= $die_y0 + 1.0}] }
    }
    if {!$on_edge} {
      error [format "Pin %s lies at %.2f, %.2f, off the %s edge" $name $x $y $edge]
    }
    set position [expr {$edge eq "south" ? $x : $y}]
    if {$position <= $last} {
      error [format "Pin %s at %.2f is not past %s at %.2f on the %s edge" $name $position $previous $last $edge]
    }
    set previous $name
    set last $position
  }
}
lassign [pin_center $clock_pin] x
puts [format "Every edge keeps its pin order, with %s at x %.2f um" $clock_pin $x]

save_stage pins
