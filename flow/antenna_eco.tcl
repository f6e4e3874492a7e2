# Antenna repair after routing

source [file join [file dirname [info script]] load.tcl]
set input [file join $build_dir route.odb]
set output [file join $build_dir antenna_eco.odb]

# Read the sink pins that OpenROAD's check finds over the limit
set violations {}
set file [open [file join $build_dir $antenna_list]]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend violations [split $line "\t"]
  }
}
close $file
puts "Antenna ECO: [llength $violations] pins listed over the limit"

# Pass the routed layout on unchanged when nothing is listed
if {![llength $violations]} {
  file copy -force $input $output
  puts "Antenna ECO: nothing to repair, route.odb copied"
  exit
}

# Open the routed layout for an incremental route
open_stage route
source_hook antenna_eco
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $detail_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Place a diode beside each pin, outside the macro's halo, and join it to the pin's net
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes {}
set nets {}
foreach violation $violations {
  lassign $violation net_name pin_name layer ratio limit
  set separator [string last / $pin_name]
  set inst [[block] findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    error "Antenna ECO: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
  if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "Antenna ECO: $pin_name is not on $net_name"
  }
  set net [$iterm getNet]

  lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
  lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
  set pin_x [expr {($px0 + $px1) / 2.0}]
  set pin_y [expr {($py0 + $py1) / 2.0}]
  set width [to_um [$diode_master getWidth]]
  set gap [expr {$macro_halo + $site_width}]
  set x [expr {$pin_x - $width / 2.0}]
  set y [expr {$pin_y - $row_height / 2.0}]
  set edges [list \
    [list [expr {$pin_x - $ix0}] [expr {$ix0 - $gap - $width}] $y] \
    [list [expr {$ix1 - $pin_x}] [expr {$ix1 + $gap}] $y] \
    [list [expr {$pin_y - $iy0}] $x [expr {$iy0 - $gap - $row_height}]] \
    [list [expr {$iy1 - $pin_y}] $x [expr {$iy1 + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] - x y

  set name ${eco_diode_prefix}_[llength $diodes]
  set diode [odb::dbInst_create [block] $diode_master $name]
  $diode setLocation [to_dbu $x] [to_dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect $net
  lappend diodes $diode
  if {$net ni $nets} {
    lappend nets $net
  }
  puts [format "Antenna ECO: %s beside %s on %s (%s ratio %s, limit %s) at %.2f %.2f" \
    $name $pin_name $net_name $layer $ratio $limit $x $y]
}

# Legalize only the diodes, with every other movable cell locked
set locked {}
foreach inst [[block] getInsts] {
  if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach diode $diodes {
  puts [format "Antenna ECO: %s legalized at %.2f %.2f" [$diode getName] \
    {*}[lrange [box_um [$diode getBBox]] 0 1]]
}

# Reroute the touched nets alone
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $build_dir antenna_eco_drc.rpt] -verbose 1
global_connect

# Count what the router's own check still sees, and save
set antennas [check_antennas -report_file [file join $build_dir antenna_eco_antenna.rpt]]
puts "Antenna ECO: [llength $diodes] diodes on [llength $nets] nets, $antennas antenna violations after rerouting"
save_stage antenna_eco
