# Global placement

source [file join [file dirname [info script]] load.tcl]
open_stage spares
if {$place_timing_driven} {
  read_timing
}
source_hook place_global

global_placement -density $place_density {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]
save_stage place_global
