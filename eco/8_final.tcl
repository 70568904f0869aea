source [file join [file dirname [info script]] eco.tcl]

load_stage 7_repair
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
if {$wiring_faults > 0} {
  error "FINISH: $wiring_faults wiring faults"
}

# The scripts that read a top's final layout find it under the 1.0 flow's name too.
save_eco_stage 8_final
write_db $build_dir/12_final.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# PARASITICS
extract_routed $build_dir/final.spef
