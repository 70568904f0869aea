source [file join [file dirname [info script]] eco.tcl]

load_stage 5_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# TOUCHED NETS
# Every net with a pin on a new cell: the new nets, and the 1.0 nets that gained or lost a pin
# (the D nets before each select, the decoded flop outputs, the clock leaves, scan enables and
# the end of chain 4). Their wires go, and they are routed again.
set touched {}
foreach inst [eco_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net 1
    }
  }
}
set touched [dict keys $touched]

global_route -start_incremental
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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

set file [open $build_dir/6_route.nets w]
foreach net $touched {
  puts $file [$net getName]
}
close $file

save_eco_stage 6_route
