# Stage set-up

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db [file join $::build_dir $name.odb]
  puts "Opened stage $name"
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  puts "Saved stage $name"
}

# Source the stage's hook for the place-and-route tool, if there is one
proc source_hook {name} {
  set hook [file join $::hooks_dir $name.tcl]
  if {[file exists $hook]} {
    puts "Sourcing hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc read_timing {} {
  read_sdc $::sdc_file
  source $::rc_file
  set_timing_derate -late [expr {1.0 + $::timing_derate}]
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
}

proc block {} {
  return [ord::get_db_block]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Map the short memory names to their macro instances
proc find_macros {} {
  set macros [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    if {![regexp $::macro_name_pattern [$inst getName] -> name]} {
      error "Macro [$inst getName] does not match $::macro_name_pattern"
    }
    dict set macros $name $inst
  }
  return $macros
}

# Derive the columns, channels and center from where the macros stand
proc floorplan_regions {} {
  lassign [box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set center_y [expr {($core_y0 + $core_y1) / 2.0}]
  set macros [find_macros]
  set columns [dict create]
  set regions [dict create]
  foreach group {west east} {
    set spans {}
    set low 1e9
    set high -1e9
    set gap_low -1e9
    set gap_high 1e9
    foreach column [set ::${group}_columns] label {outer middle inner} {
      set x0 1e9
      set x1 -1e9
      foreach name $column {
        lassign [box_um [[dict get $macros $name] getBBox]] bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set x1 [expr {max($x1, $bx1)}]
        set low [expr {min($low, $by0)}]
        set high [expr {max($high, $by1)}]
        if {$by1 <= $center_y} {
          set gap_low [expr {max($gap_low, $by1)}]
        } else {
          set gap_high [expr {min($gap_high, $by0)}]
        }
      }
      lappend spans [list $label $x0 $x1]
    }
    foreach span $spans {
      lassign $span label x0 x1
      dict set columns ${group}_$label [list $x0 $low $x1 $high]
    }

    # Name each channel by its columns, outer one first
    set spans [lsort -real -index 1 $spans]
    for {set i 0} {$i < [llength $spans] - 1} {incr i} {
      lassign [lindex $spans $i] left - x0
      lassign [lindex $spans [expr {$i + 1}]] right x1 -
      set name ${group}_channel_[expr {$group eq "west" ? "${left}_$right" : "${right}_$left"}]
      dict set regions ${name}_south [list $x0 $low $x1 $gap_low]
      dict set regions ${name}_north [list $x0 $gap_high $x1 $high]
    }

    if {$group eq "west"} {
      set edge_x0 $core_x0
      set edge_x1 [lindex $spans end 2]
      set west_inner $edge_x1
    } else {
      set edge_x0 [lindex $spans 0 1]
      set edge_x1 $core_x1
      set east_inner $edge_x0
    }
    dict set regions ${group}_mid_channel [list $edge_x0 $gap_low $edge_x1 $gap_high]
    dict set regions ${group}_south_strip [list $edge_x0 $core_y0 $edge_x1 $low]
    dict set regions ${group}_north_strip [list $edge_x0 $high $edge_x1 $core_y1]
  }
  dict set regions center [list $west_inner $core_y0 $east_inner $core_y1]
  return [list $regions $columns]
}
