set timing_corners {slow fast}
source [file join [file dirname [info script]] eco.tcl]

load_stage 6_route
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints [list extract_routed $build_dir/6_route.spef]

set timing_report timing_eco_routed
source $flow_dir/report_timing.tcl

# REPAIR WHERE THE ROUTED ECO FAILS
# Hold counts as failing below the 1.0 flow's ECO margin, as on the 1.0 layout.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "REPAIR: routed ECO setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $loads]
if {$setup < 0 || $hold < $eco_hold_margin || $slews > 0 || $loads > 0} {
  # The 1.0 cells are locked, so that legalising the repair's cells moves none of them.
  set before {}
  set new_cells {}
  foreach inst [eco_instances] {
    dict set new_cells $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $new_cells $inst] && [$inst isPlaced] && ![$inst isFixed]} {
      dict set locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  lassign [split $signal_layers -] bottom_layer top_layer
  if {$setup < 0 || $slews > 0 || $loads > 0} {
    routed_eco_repair $eco_hold_margin $platform_dir/rcx_patterns.rules $bottom_layer $top_layer \
      [expr {$hold < $eco_hold_margin}] [expr {$slews > 0 || $loads > 0}]
  } else {
    # Hold alone is mended at the ends that miss it, and the new buffers are routed.
    global_route -start_incremental
    missed_hold_repair $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
  set markers [route_finish]
  dict for {inst status} $locked {
    $inst setPlacementStatus $status
  }
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend eco_cells [plain [$inst getName]]
      incr added
    }
  }
  puts "REPAIR: $added cells added, $markers markers left"
  extract_routed $build_dir/7_repair.spef
  set timing_report timing_eco_repaired
  source $flow_dir/report_timing.tcl
} else {
  puts "REPAIR: nothing fails on the routed ECO"
}

save_eco_stage 7_repair
