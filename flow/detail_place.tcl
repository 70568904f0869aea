source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/5_stitch.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# Slew and load first, scan enable included, then setup with ideal clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_design
set timing_report timing_before_repair
source $flow_dir/report_timing.tcl
repair_timing -setup -skip_pin_swap
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 6_placed
write_verilog $build_dir/6_placed.v

# TIMING AT PLACEMENT
estimate_parasitics -placement
set timing_report timing_placed
source $flow_dir/report_timing.tcl
check_constraints $build_dir/check_setup.rpt
