# Static drop and segment currents of the grid

set def_file $::env(GRID_IR_DEF)
set power_file $::env(GRID_IR_POWER)
set out_dir $::env(GRID_IR_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

# Read the layout with the kit's resistances
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0 Metal4 0.103 Via4 20.0
                      Metal5 0.103 TopVia1 4.0 TopMetal1 0.021} {
  [$tech findLayer $layer] setResistance $ohms
}

# Load each instance's power from the power analysis' table
set file [open $power_file]
gets $file header
set columns [split $header \t]
if {[lindex $columns 0] ne "instance" || [lindex $columns 1] ne "cell" || [lindex $columns end] ne "total_w"} {
  error "$power_file: unexpected header $header"
}
set power [dict create]
set cell_power [dict create]
set table_total 0.0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  set cell [lindex $fields 1]
  dict set power [string map {\\ {}} [lindex $fields 0]] $watts
  dict lappend cell_power $cell $watts
  set table_total [expr {$table_total + $watts}]
}
close $file

# Give an instance that the table lacks the median power of its cell in the table. A stage before routing
# names its repair and tree buffers differently from the routed layout that the table comes from, and the
# median keeps a data buffer from taking the power of the clock tree's buffers of the same cell.
dict for {cell values} $cell_power {
  set values [lsort -real $values]
  dict set cell_power $cell [lindex $values [expr {[llength $values] / 2}]]
}
set matched 0
set guessed 0
set total 0.0
set guessed_total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
    incr matched
  } elseif {[dict exists $cell_power $cell]} {
    set watts [dict get $cell_power $cell]
    set guessed_total [expr {$guessed_total + $watts}]
    incr guessed
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "grid_ir: %d instances with their own power and %d with their cell's median, %.2f mW (%.2f mW by the median)" \
  $matched $guessed [expr {$total * 1e3}] [expr {$guessed_total * 1e3}]]
puts [format "grid_ir: the table holds %.2f mW, the layout draws %.1f%% of it" [expr {$table_total * 1e3}] \
  [expr {100.0 * $total / $table_total}]]

# Judge a layout only at a power within the share of the table's, so that its currents are those of the routed run
set power_share [expr {[info exists ::env(GRID_IR_POWER_SHARE)] ? $::env(GRID_IR_POWER_SHARE) : 0.05}]
if {abs($total - $table_total) > $power_share * $table_total} {
  error "the layout's power differs from the table's by more than [expr {100 * $power_share}]%"
}

# Feed each rail at its six taps, the spine ends on the die edge
lassign [list [$block getDieArea]] die
set die_x1 [[$block getDieArea] xMax]
set die_y1 [[$block getDieArea] yMax]
set tap_size [expr {30 * [$block getDefUnits]}]
foreach {net offset} {VDD -20.0 VSS 20.0} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.2 : 0.0}]
  set supply [$block findNet $net]
  set wire [odb::dbSWire_create $supply ROUTED]
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply ${net}_tap]
  }
  set pin [odb::dbBPin_create $port]
  foreach fraction {0.16666666667 0.5 0.83333333333} {
    set center [expr {round(($die_x1 * $fraction + $offset * [$block getDefUnits]) / 10.0) * 10}]
    set x0 [expr {$center - $tap_size / 2}]
    odb::dbBox_create $pin [$tech findLayer TopMetal1] $x0 0 [expr {$x0 + $tap_size}] $tap_size
    odb::dbBox_create $pin [$tech findLayer TopMetal1] $x0 [expr {$die_y1 - $tap_size}] [expr {$x0 + $tap_size}] $die_y1
  }
  $pin setPlacementStatus FIRM
}

# Solve each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file [file join $out_dir $net.voltage.csv] \
    -enable_em -em_outfile [file join $out_dir $net.current.csv]
}
puts "grid_ir: wrote the drop and the currents of both rails to $out_dir"
