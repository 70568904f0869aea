# ECO REPAIR
# Slew, load and setup failures of the routed ECO are mended on extracted wires. Hold is left
# alone unless it fails, and then only the ends that miss it get buffers, so that the 1.0 paths
# keep their hold buffers as they are.
proc routed_eco_repair {hold_margin rules bottom_layer top_layer repair_hold} {
  set hold_option [expr {$repair_hold ? [list -hold_margin $hold_margin -hold_args {-hold_missed_only}] : {-skip_hold}}]
  repair_routed_timing {*}$hold_option -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
