# Stage layout as DEF

source [file join [file dirname [info script]] .. flow load.tcl]
set stage $env(DEF_STAGE)

# Write the stage's database as DEF for OpenROAD
read_db [file join $build_dir $stage.odb]
write_def [file join $build_dir $stage.def]
puts "Wrote $stage.def"
