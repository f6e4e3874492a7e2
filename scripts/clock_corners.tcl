# Clock arrival at the port registers by corner

set corner $::env(CLOCK_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]
set layout $::env(CLOCK_DEF)
set spef $::env(CLOCK_SPEF)
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}
if {![info exists corner_libs($corner)]} {
  error "unknown corner $corner"
}
lassign $corner_libs($corner) cell_lib macro_lib

# Read one corner alone, with the layout's parasitics
read_liberty [file join $kit_dir sg13g2_stdcell lib $cell_lib]
read_liberty [file join $kit_dir sg13g2_sram lib ${macro_master}_$macro_lib]
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout
set ::constraint_mode func
read_sdc [file join $root constraints channel_estimator.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Collect the registers of the streaming ports, which a port reaches through buffers and inverters only
proc passes {cell} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_lib_cells -of_objects $cell] name]]
}
proc sequential {cell} {
  return [regexp {^sg13g2_s?df} [get_property [get_lib_cells -of_objects $cell] name]]
}
proc port_registers {} {
  set found {}
  foreach port [get_ports {fft_* dec_* eq_ready tm_ready}] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set nets [list [get_nets [get_full_name $port]]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[sequential $cell]} {
          if {[get_property $pin lib_pin_name] eq "D"} {
            lappend found [get_full_name $cell]
          }
        } elseif {[passes $cell]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
  }
  foreach port [get_ports {fft_ready dec_ready eq_* tm_*}] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set net [get_nets [get_full_name $port]]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[sequential $cell]} {
        lappend found [get_full_name $cell]
        break
      }
      if {![passes $cell]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return [lsort -unique $found]
}

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return {}
}

set all {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set late [late_arrival $pin]
  if {$late ne {}} {
    dict set all [get_full_name [get_cells -of_objects $pin]] $late
  }
}
set ports {}
foreach cell [port_registers] {
  if {[dict exists $all $cell]} {
    lappend ports [dict get $all $cell]
  }
}
if {![llength $ports]} {
  error "no port register has a clk arrival"
}
set values [dict values $all]
proc mean {list} {
  return [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
}
puts [format "clock_corners: %s clk, %d registers: latest %.3f ns, mean %.3f ns; %d port registers: mean %.3f ns, %.3f to %.3f ns" \
  $corner [llength $values] [tcl::mathfunc::max {*}$values] [mean $values] [llength $ports] [mean $ports] \
  [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
