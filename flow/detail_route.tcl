source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/9_groute.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/9_groute.guide

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set markers [route_finish]
puts "ROUTE: $markers markers left after detailed routing"

set wiring_faults [wiring_check]
set antenna_count [check_antennas -report_file $build_dir/antenna_10_route.rpt]
puts "ROUTE: $wiring_faults wiring faults, $antenna_count antenna violations"

save_stage 10_route
