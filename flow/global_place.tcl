source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/3_scan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[file exists $flow_dir/$level.place.tcl]} {
  source $flow_dir/$level.place.tcl
}

global_placement -timing_driven -routability_driven -density $place_density
global_connect
check_supplies

save_stage 4_gplace
