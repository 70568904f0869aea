source [file join [file dirname [info script]] load.tcl]

# The stage before is the ECO's, or at a level that trims its clock cells the trim's.
read_db $build_dir/$::env(FINISH_FROM).odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# CHECKS
drt::check_drc -output_file $build_dir/drc_final.rpt
set wiring_faults [wiring_check]
puts "FINISH: $wiring_faults wiring faults, report in drc_final.rpt"

save_stage 12_final
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# PARASITICS
extract_routed $build_dir/final.spef
