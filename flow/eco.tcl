set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/10_route.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints [list extract_routed $build_dir/10_route.spef]

set timing_report timing_routed
source $flow_dir/report_timing.tcl

# CLOCK SLEW
# A clock gate drives its part of the tree from one weak output. On extracted wires a BUFx12f there
# can read over the 60 ps clock slew limit at SS where the placement estimate gave under 40 ps, so
# on a level that sets eco_gate_slew every tree buffer on a gate net over it takes the next smaller
# size of the tree's buffers, and the nets are routed and extracted again.
if {[info exists eco_gate_slew]} {
  set resized {}
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
      -filter "direction == input"]
    if {[tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin slew_max_rise}]] <= $eco_gate_slew} {
      continue
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set size [lsearch $cts_buffers [get_property $cell ref_name]]
      if {$size > 0} {
        replace_cell $cell [lindex $cts_buffers [expr {$size - 1}]]
        lappend resized [get_full_name $cell]
      }
    }
  }
  puts "ECO: [llength $resized] clock gate loads sized down: $resized"

  # A tree net driven by a buffer that still reads over eco_gate_slew has its wires routed again
  # with the global and detailed router in incremental mode, since a detour on the first route
  # can take its far end past the limit.
  set block [ord::get_db_block]
  set detoured {}
  foreach cell [get_cells -filter "ref_name =~ BUF*"] {
    if {![string match *clkbuf_* [get_full_name $cell]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin slew_max_rise}]] > $eco_gate_slew} {
      lappend detoured [$block findNet [get_full_name $net]]
    }
  }
  if {[llength $detoured] > 0} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    foreach net $detoured {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    puts "ECO: [llength $detoured] tree nets routed again: [lmap net $detoured {$net getName}]"
    lappend resized {*}[lmap net $detoured {$net getName}]
  }
  if {[llength $resized] > 0} {
    set markers [route_finish]
    puts "ECO: $markers markers left after routing the resized loads"
    extract_routed $build_dir/11_gates.spef
  }
}

# REPAIR ON EXTRACTED WIRES
# Only what still fails is mended: cells are sized or added, their nets routed again and extracted.
# Hold counts as failing below the ECO's margin, because routing can take an end that repair left
# at its margin down to a few ps, and the routed layout would then keep it there.
set rules $platform_dir/rcx_patterns.rules
set failing [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {$failing} {
  lassign [split $signal_layers -] bottom_layer top_layer
  allow_hold_cells
  routed_timing_repair $eco_hold_margin $rules $bottom_layer $top_layer
  set markers [route_finish]
  puts "ECO: $markers markers left after routing"
  extract_routed $build_dir/11_eco.spef
  set timing_report timing_eco
  source $flow_dir/report_timing.tcl
} else {
  puts "ECO: nothing fails on the routed layout"
}

save_stage 11_eco
