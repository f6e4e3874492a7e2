# Global route

source [file join [file dirname [info script]] load.tcl]
open_stage place_detail
source_hook route_global

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $build_dir route_global_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Map the overflow left after routing onto the channels and the center. The excess is the report's
# congestion figure, since usage minus its capacity field can come out negative.
lassign [floorplan_regions] regions columns
set names [concat [lsort [dict keys $regions]] other]
set overflow [dict create]
foreach name $names {
  dict set overflow $name [dict create Horizontal 0 Vertical 0 edges 0]
}
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach line [split [read $file] \n] {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {congestion:(\d+)} $line -> excess
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set where other
    dict for {name box} $regions {
      lassign $box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        set where $name
        break
      }
    }
    dict update overflow $where counts {
      dict incr counts $direction $excess
      dict incr counts edges
    }
  }
  close $file
}
set report [open [file join $build_dir route_global_channels.rpt] w]
puts $report [format "%-36s %10s %10s %8s" region horizontal vertical gcells]
foreach name $names {
  set counts [dict get $overflow $name]
  set line [format "%-36s %10d %10d %8d" $name [dict get $counts Horizontal] \
    [dict get $counts Vertical] [dict get $counts edges]]
  puts $report $line
  puts "Overflow $line"
}
close $report

save_stage route_global
