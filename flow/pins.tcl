# Pins

source [file join [file dirname [info script]] load.tcl]
open_stage floorplan
source_hook pins

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

lassign [box_um [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [floorplan_regions] regions columns

# Bring the FFT and decoder pins in through the west mid-height channel
lassign [dict get $regions west_mid_channel] - y0 - y1
set west [ports_matching $west_pins]
set_io_pin_constraint -pin_names $west \
  -region left:[expr {$y0 + $pin_band_margin}]-[expr {$y1 - $pin_band_margin}]

# Bring the equalizer pins in through the east mid-height channel
lassign [dict get $regions east_mid_channel] - y0 - y1
set east [ports_matching $east_pins]
set_io_pin_constraint -pin_names $east \
  -region right:[expr {$y0 + $pin_band_margin}]-[expr {$y1 - $pin_band_margin}]

# Keep the south pins below the center, between the inner columns
lassign [dict get $regions center] x0 - x1 -
set south [ports_matching $south_pins]
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$x0 + $pin_band_margin}]-[expr {$x1 - $pin_band_margin}]
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south and $clock_pin"

# Fix the clock at the middle of the south edge
place_pin -pin_name $clock_pin -layer [lindex $pin_layers_vertical 0] \
  -location [list [expr {($die_x0 + $die_x1) / 2.0}] $die_y0] -force_to_die_boundary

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

save_stage pins
