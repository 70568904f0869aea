# CLOCK TREE
proc clock_tree_build {max_skew max_slew cluster_size cluster_diameter ndr} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -apply_ndr $ndr
}

# One gated branch built again on its own. The trees behind its clock gates stay as they are, and
# no gate is copied, so that the branch's first tree can be put back as it was.
proc clock_branch_build {net max_skew max_slew cluster_size cluster_diameter ndr} {
  clock_tree_synthesis -clk_nets $net -max_skew $max_skew -max_slew $max_slew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -apply_ndr $ndr -no_gate_clones
}

# REPAIR
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Ports under set_case_analysis are buffered like the others. The router leaves their loads
# alone by default.
proc design_repair_case_ports {} {
  repair_design -case_ports
}

# Hold buffers go only where an end misses the margin. By default the repair also pads ends that
# meet it narrowly, which at global route put 1,169 buffers on 31 failing ends, and on the routed
# top 1,349 on 17.
proc hold_repair {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# ROUTING
# Both return a count, markers left after repair and wiring faults.
proc route_finish {} {
  finish_route
}

proc wiring_check {} {
  check_wiring
}

# Failing cells are sized or buffered on extracted wires, and their nets routed and extracted again.
proc routed_timing_repair {hold_margin rules bottom_layer top_layer} {
  repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# TIMING VIEWS
# The router times the inputs of a gate that carry one signal as switching together. Sign-off and
# OpenSTA time each input alone, which the views must match: at the top, m_axis_tready reaches both
# B inputs of one AO32x1, and the router's hold arc there stood 2.6 ps above the flat path.
proc time_inputs_alone {} {
  set_joint_inputs 0
}
