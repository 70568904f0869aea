set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/8_repair.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
read_tree_constraints {estimate_parasitics -global_routing}

# REPAIR
# Repairs on the routed estimates, then the touched nets are routed again.
global_route -start_incremental
repair_design
design_repair_case_ports

# The scan enable is held constant in both modes, so the timer gives its tree no slew, and the
# repair leaves its long nets alone while sign-off judges them. Its tree is repaired once more
# with the constant lifted.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
allow_hold_cells
hold_repair $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
global_connect
check_placement -verbose
check_supplies

# ANTENNAS
set antenna_count [check_antennas -report_file $build_dir/antenna_9_groute.rpt]
puts "ANTENNA: $antenna_count nets over the rules at global route"

save_stage 9_groute
write_guides $build_dir/9_groute.guide

# TIMING AT GLOBAL ROUTE
# Detailed routing starts only from a layout that nearly meets setup.
estimate_parasitics -global_routing
set timing_report timing_groute
source $flow_dir/report_timing.tcl
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < -$route_setup_allowance} {
  error [format "ROUTE: setup misses by %.1f ps at global route, more than %.1f ps" [expr {-$worst}] $route_setup_allowance]
}
