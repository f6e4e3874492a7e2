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
  write_abstract_lef -bloat_occupied_layers [file join $view_dir channel_estimator.lef]
  write_sdc [file join $view_dir channel_estimator.sdc]
  puts "Wrote the abstract and the constraints"
}

# Drop the ports' driving cell, which the chip adds again, so that it is not counted twice in every arc
set_drive 0 [all_inputs]
write_timing_model -library_name channel_estimator_$corner [file join $view_dir channel_estimator_$corner.lib]
puts "Wrote the $corner timing view"
