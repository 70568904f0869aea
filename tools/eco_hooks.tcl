# ECO REPAIR
# Slew, load and setup failures of the routed ECO are mended on extracted wires. Hold is left
# alone unless it fails, and then only the ends that miss it get buffers, so that the 1.0 paths
# keep their hold buffers as they are. Without a slew or load failure repair_design is skipped,
# since it also splits the 1.0 tie cells' nets (RSZ-9912).
proc routed_eco_repair {hold_margin rules bottom_layer top_layer repair_hold repair_design} {
  set options [expr {$repair_hold ? [list -hold_margin $hold_margin -hold_args {-hold_missed_only}] : {-skip_hold}}]
  if {!$repair_design} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Hold alone: buffers only on the ends that miss the margin (laypnr's -hold_missed_only)
proc missed_hold_repair {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
