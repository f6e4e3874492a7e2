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
lassign [floorplan_regions] regions columns
set clock_x [expr {($die_x0 + $die_x1) / 2.0}]

# Stack the FFT and decoder pins in the west mid-height channel
lassign [dict get $regions west_mid_channel] - y0 - y1
set west [dict get $edge_pins west]
set_io_pin_constraint -pin_names $west -group -order \
  -region left:[expr {$y0 + $pin_band_margin}]-[expr {$y1 - $pin_band_margin}]

# Stack the equalizer pins in the east mid-height channel
lassign [dict get $regions east_mid_channel] - y0 - y1
set east [dict get $edge_pins east]
set_io_pin_constraint -pin_names $east -group -order \
  -region right:[expr {$y0 + $pin_band_margin}]-[expr {$y1 - $pin_band_margin}]

# Line up the south pins below the center, those listed before the clock west of it and the rest east of it
lassign [dict get $regions center] x0 - x1 -
set south [dict get $edge_pins south]
set clock_index [lsearch -exact $south $clock_pin]
set south_west [lrange $south 0 [expr {$clock_index - 1}]]
set south_east [lrange $south [expr {$clock_index + 1}] end]
if {[llength $south_west]} {
  set_io_pin_constraint -pin_names $south_west -group -order \
    -region bottom:[expr {$x0 + $pin_band_margin}]-[expr {$clock_x - $pin_band_margin}]
}
if {[llength $south_east]} {
  set_io_pin_constraint -pin_names $south_east -group -order \
    -region bottom:[expr {$clock_x + $pin_band_margin}]-[expr {$x1 - $pin_band_margin}]
}
puts "Pins: [llength $west] west, [llength $east] east, [llength $south_west] south and west of $clock_pin,\
  [llength $south_east] south and east of it"

# Fix the clock at the middle of the south edge
place_pin -pin_name $clock_pin -layer [lindex $pin_layers_vertical 0] \
  -location [list $clock_x $die_y0] -force_to_die_boundary

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks -exclude top:*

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
