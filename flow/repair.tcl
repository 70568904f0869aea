set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/$::env(REPAIR_FROM).odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
read_tree_constraints

# PORT BUFFERS
# Every port that switches meets a buffer, and later repairs keep it. buffer_ports leaves out ports
# that are constant in the mode at hand (the scan enable, and the scan outputs gated by it), which
# get theirs here.
keep_port_buffers
buffer_ports
foreach {port direction} [concat {*}[lmap port [all_inputs -no_clocks] {list $port input}] \
    {*}[lmap port [all_outputs] {list $port output}]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq {}} {
    continue
  }
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == $direction"]]
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match BUF* [get_property $cells ref_name]])} {
    continue
  }
  insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer
}

# A constant port's buffer is kept at the size buffer_ports gave it, and the timer sees no slew on a
# constant net. Where that buffer drives a net across the block (the scan enable at the top), it is
# given the port cell, or the routed net breaks the slew limit in both modes. Later repairs see no
# slew there and would size it down again, so it is left untouched from here on.
foreach port $wide_constant_ports {
  set net [get_nets -of_objects [get_ports $port]]
  foreach cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]] {
    if {[string match BUF* [get_property $cell ref_name]]} {
      replace_cell $cell $port_buffer
      set_dont_touch $cell
    }
  }
}

# REPAIR
# Setup is repaired at the slow corner, hold at both, each corner on its own libraries.
estimate_parasitics -placement
design_repair_case_ports
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
allow_hold_cells
hold_repair $repair_hold_margin
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 8_repair

# TIMING AFTER REPAIR
estimate_parasitics -placement
set timing_report timing_repaired
source $flow_dir/report_timing.tcl
