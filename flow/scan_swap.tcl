# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
open_stage pins
source_hook scan_swap

# Swap each flop for its scan twin, keeping its name and nets. A new instance takes the old one's
# place, since odb swaps masters only between cells with the same pins.
set scan_net [[[block] findBTerm $scan_enable] getNet]
set swapped [dict create]
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $flop_scan_twins $master_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $flop_scan_twins $master_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create [block] $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped $master_name
}
dict for {master count} $swapped {
  puts "Swapped $count $master for [dict get $flop_scan_twins $master]"
}

# Make sure no plain flop is left
set plain 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" \
      && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    puts "Not a scan flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage scan_swap
