source [file join [file dirname [info script]] eco.tcl]

load_stage 2_clocks
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# TOUCHED NETS
# Every net whose pins changed: the ECO's new nets, the 1.3 nets that feed a spare or lost a moved
# pin, the clock leaves that gained a pin, and the tie nets that the spares left. Their wires go,
# and they alone are routed again.
set touched {}
foreach name [touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ROUTE: the record names net $name, which the database lacks"
  }
  lappend touched $net
}

global_route -start_incremental
set rerouted 0
set dbu [$block getDbUnitsPerMicron]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    record length [$net getName] [format %.3f [expr {[$wire getLength] / double($dbu)}]]
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
puts "ROUTE: [llength $touched] nets touched, $rerouted of them had wires"

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set markers [route_finish]
set wiring_faults [wiring_check]
set antenna_count [check_antennas -report_file $build_dir/eco_antenna.rpt]
puts "ROUTE: $markers markers, $wiring_faults wiring faults, $antenna_count antenna violations"
if {$markers > 0 || $wiring_faults > 0} {
  error "ROUTE: $markers markers and $wiring_faults wiring faults left"
}

save_eco_stage 3_route
