# Endpoints under each timing exception

set mode $::env(EXCEPTION_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

# Read the layout at the slow corner in one mode
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(EXCEPTION_DEF)
set ::constraint_mode $mode
read_sdc [file join $root constraints channel_estimator.sdc]
set_propagated_clock [all_clocks]

# Count the distinct endpoints of the paths that each exception's start reaches
proc endpoints {args} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    dict set ends [get_full_name [$path pin]] 1
  }
  return [dict keys $ends]
}

set sources [list \
  {rst_n and presetn} [list -from [get_ports {rst_n presetn}]] \
  {clk to pclk} [list -from [get_clocks clk] -to [get_clocks pclk]] \
  {pclk to clk} [list -from [get_clocks pclk] -to [get_clocks clk]]]
if {$mode eq "shift"} {
  lappend sources {scan_en and scan_mode} [list -from [get_ports {scan_en scan_mode}]]
}
set all {}
foreach {label options} $sources {
  set ends [endpoints {*}$options]
  foreach end $ends {
    dict set all $end 1
  }
  set kinds [dict create]
  foreach end $ends {
    dict incr kinds [lindex [split $end /] end]
  }
  puts [format "exception_cover: %s %-22s %6d endpoints (%s)" $mode $label [llength $ends] \
    [join [lmap {pin count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {format "%s %d" $pin $count}] ", "]]
}
puts [format "exception_cover: %s %-22s %6d endpoints" $mode "all of them" [dict size $all]]
