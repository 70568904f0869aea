set timing_corners {slow fast}
source [file join [file dirname [info script]] eco.tcl]

load_stage 3_route
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints [list extract_routed $build_dir/3_route.spef]

set timing_report timing_eco_routed
source $flow_dir/report_timing.tcl

# REPAIR
# No cell may be added, moved or sized, so a miss can only be mended with a spare and its route.
# Hold below the 1.3 flow's ECO margin, setup below zero, or a slew or load over its limit stops
# the stage with the ends that need it.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "REPAIR: routed ECO setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $loads]
if {$setup < 0 || $hold < $eco_hold_margin || $slews > 0 || $loads > 0} {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1
  error "REPAIR: the routed ECO misses its margins, and a spare fix is needed at the ends above"
}
puts "REPAIR: nothing fails on the routed ECO, so no spare is added for timing"

save_eco_stage 4_repair
