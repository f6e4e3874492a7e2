# Hand-off views

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Read one corner alone, since a session with several gives every view the slow clock-to-output
foreach lib [set ::${corner}_libs] {
  read_liberty $lib
}
read_db [file join $build_dir final.odb]
set ::constraint_mode func
set ::clock_tree_built 1
read_sdc [flow_path VIEW_SDC constraints/channel_estimator.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $build_dir final.spef]

# Write the abstract and the constraints once, before the drive below changes the ports
if {$corner eq "slow"} {
  # Read the cells' antenna figures from their LEF, because OpenROAD's Tcl gives no way to read them from odb.
  # Where a pin repeats a figure for each layer, take its largest.
  set cell_figures [dict create]
  foreach lef [list $cell_lef $macro_lef] {
    set handle [open $lef]
    while {[gets $handle line] >= 0} {
      lassign [regexp -all -inline {\S+} $line] keyword value
      switch -- $keyword {
        MACRO { set master $value }
        PIN { set mterm $value }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          set key [list $master $mterm]
          if {![dict exists $cell_figures $key $keyword] || [dict get $cell_figures $key $keyword] < $value} {
            dict set cell_figures $key $keyword $value
          }
        }
      }
    }
    close $handle
  }

  # Sum the gate and diffusion areas of the cell pins on each port's net
  set pin_figures [dict create]
  set unconnected {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set port [$bterm getName]
    set iterms [[$bterm getNet] getITerms]
    if {$iterms eq {} && [$bterm getIoType] eq "INPUT"} {
      lappend unconnected $port
      continue
    }
    set sums {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
    set gates 0
    set drivers 0
    foreach iterm $iterms {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {![dict exists $cell_figures $key]} {
        error "$port reaches [join $key /] ([[$iterm getInst] getName]), whose LEF has no antenna figure"
      }
      dict for {keyword value} [dict get $cell_figures $key] {
        dict set sums $keyword [expr {[dict get $sums $keyword] + $value}]
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT" && [dict exists $cell_figures $key ANTENNAGATEAREA]} { incr gates }
      if {$direction eq "OUTPUT"} { incr drivers }
    }
    switch -- [$bterm getIoType] {
      INPUT { if {!$gates} { error "input $port reaches no gate" } }
      OUTPUT { if {!$drivers} { error "output $port has no driver" } }
      default { error "$port is neither an input nor an output" }
    }
    dict set pin_figures $port $sums
  }

  # Keep the writer's abstract apart until the figures are in, so that a failure leaves no abstract without them
  set abstract [file join $view_dir channel_estimator.lef]
  set raw_abstract [file join $view_dir channel_estimator_raw.lef]
  file delete $abstract
  write_abstract_lef -bloat_occupied_layers $raw_abstract
  write_sdc [file join $view_dir channel_estimator.sdc]

  # Put the figures at the end of each signal pin, on its layer, in place of any that the writer gave
  set handle [open $raw_abstract]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  file delete $raw_abstract
  set written {}
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set signal 0
      set layers {}
    } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA } $line]} {
      continue
    } elseif {[regexp {^\s+USE SIGNAL ;$} $line]} {
      set signal 1
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      lappend layers $layer
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      if {$signal && $pin ni $unconnected} {
        if {![dict exists $pin_figures $pin]} { error "the abstract has a pin $pin that the design lacks" }
        set layers [lsort -unique $layers]
        if {[llength $layers] != 1} { error "pin $pin has shapes on [llength $layers] layers" }
        dict for {keyword value} [dict get $pin_figures $pin] {
          if {$value > 0} { lappend written [format "    %s %.6f LAYER %s ;" $keyword $value $layers] }
        }
      }
      set pin ""
    }
    lappend written $line
  }
  set handle [open $abstract w]
  puts $handle [join $written \n]
  close $handle
  puts "Wrote the abstract and the constraints, with antenna figures on [dict size $pin_figures] signal pins;\
    [llength $unconnected] inputs reach no cell and have none ([join $unconnected {, }])"
}

# Drop the ports' driving cell, which the chip adds again, so that it is not counted twice in every arc
set_drive 0 [all_inputs]
write_timing_model -library_name channel_estimator_$corner [file join $view_dir channel_estimator_$corner.lib]
puts "Wrote the $corner timing view"
