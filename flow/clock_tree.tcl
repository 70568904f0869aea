source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/6_placed.odb

# The placement regions have done their work, and cells added from here on join none.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# The tree builder moves clock gates towards their registers. The ends that the clock ports reach
# through buffers alone are held where placement put them, so the always-on cluster stays whole.
proc port_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend ends {*}[port_ends [$output getNet]]
        }
      }
    } else {
      lappend ends $inst
    }
  }
  return $ends
}

if {[info exists clock_entry_ports]} {
  foreach port $clock_entry_ports {
    foreach inst [port_ends [[[ord::get_db_block] findBTerm $port] getNet]] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
      }
    }
  }
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The arrivals are aimed as sign-off's extraction gives them at SS, without the derates.
unset_timing_derate

# The platform's clock wire estimate is 51 ohm/um, more than twice the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# TREE
# The slew aim binds every pin of the tree, gates and buffers too, not only the registers. The
# memories stay on their branches, where the tree builder takes their clock pins as sinks beside
# the registers, and hardened blocks as sinks with their own insertion delay.
set_max_transition $cts_max_slew -clock_path [all_clocks]
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_build $cts_max_skew $cts_max_slew $cts_cluster_size $cts_cluster_diameter $cts_ndr
estimate_parasitics -placement

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

# Latencies of the registers of a clock, all of them or those on paths to or from another clock.
proc register_latencies {clock {other {}}} {
  set pins {}
  if {$other eq {}} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
  } else {
    foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} {
          continue
        }
        set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
        if {$clock_pin ne {}} {
          lappend pins $clock_pin
        }
      }
    }
  }
  set latencies {}
  foreach pin [lsort -unique $pins] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return $latencies
}

source $flow_dir/clock_procs.tcl
source $flow_dir/clock_leaves.tcl
set trunk_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set trunk_count 0

# CLOCK BALANCE
# Clocks timed as one system must reach the registers that pass data between them at the same time.
# The earlier tree gets delay buffers at its root, one at a time and each the cell that brings the
# means closest, until no cell brings them closer.
proc crossing_gap {first second} {
  expr {[mean [register_latencies $first $second]] - [mean [register_latencies $second $first]]}
}

set delay_count 0
proc balance_clocks {} {
  global balanced_clocks balance_tolerance balance_buffers delay_count
  foreach {first second planned} $balanced_clocks {
    set gap [expr {[crossing_gap $first $second] - $planned}]
    puts [format "CLOCK: %s reaches the crossing registers %.1f ps after %s, %.1f ps from the plan" $first \
      [expr {$gap + $planned}] $second $gap]
    set early [expr {$gap > 0 ? $second : $first}]
    set port [lindex [get_property [get_clocks $early] sources] 0]
    while {abs($gap) > $balance_tolerance} {
      set best {}
      foreach cell $balance_buffers {
        set root [get_full_name [get_nets -of_objects $port]]
        set buffer [insert_buffer -net $root -buffer_cell $cell \
          -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count]
        estimate_parasitics -placement
        set trial [expr {[crossing_gap $first $second] - $planned}]
        remove_buffers [get_full_name $buffer]
        estimate_parasitics -placement
        if {$best eq {} || abs($trial) < abs([lindex $best 1])} {
          set best [list $cell $trial]
        }
      }
      if {abs([lindex $best 1]) >= abs($gap)} {
        break
      }
      set root [get_full_name [get_nets -of_objects $port]]
      insert_buffer -net $root -buffer_cell [lindex $best 0] \
        -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count
      incr delay_count
      estimate_parasitics -placement
      set gap [expr {[crossing_gap $first $second] - $planned}]
      puts [format "CLOCK: %s on %s, %s now %.1f ps after %s" [lindex $best 0] $early $first [expr {$gap + $planned}] $second]
    }
  }
}
balance_clocks

# HARD BLOCKS
# A hard block's registers sit at its clock pin plus the insertion delay that its Liberty view gives
# (max_clock_tree_path at the pin's slew). The tree builder leaves them several ps early, and a
# delay buffer at the pin adds far more than that. The buffer that drives the pin alone is instead
# given the cell that brings the block's registers closest to the mean of this level's registers
# within the slew aim.
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

proc block_insertion {lib pin_name slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp -indices [format {pin\("?%s"?\)\s*\{} $pin_name] $text found]
      || ![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
        [string range $text [lindex $found 1] end] -> template values]
      || ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index]} {
    error "CLOCK: no max_clock_tree_path for $pin_name in $lib"
  }
  table_value [split $index ,] [split $values ,] $slew
}

proc block_gap {pin lib target} {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival + [block_insertion $lib [get_name $pin] [get_property $pin slew_max_rise]] - $target}
}

foreach clock [all_clocks] {
  set target [mean [register_latencies [get_name $clock]]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set block [get_cells -of_objects $pin]
    set master [get_property $block ref_name]
    if {![dict exists $block_cell_area $master]} {
      continue
    }
    set lib [lsearch -inline -glob [dict get $macro_libs $corner] */${master}_$corner.lib]
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set best [list [get_property $driver ref_name] [block_gap $pin $lib $target]]
    puts [format "CLOCK: %s registers %.1f ps off the mean of %.1f ps" [get_full_name $block] [lindex $best 1] $target]
    if {abs([lindex $best 1]) <= $balance_tolerance || ![string match BUF* [lindex $best 0]]
        || [llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
      continue
    }
    foreach cell [lsort -unique [concat $cts_buffers $balance_buffers]] {
      replace_cell $driver $cell
      estimate_parasitics -placement
      set gap [block_gap $pin $lib $target]
      if {abs($gap) < abs([lindex $best 1]) && [get_property $pin slew_max_rise] <= $cts_max_slew} {
        set best [list $cell $gap]
      }
    }
    replace_cell $driver [lindex $best 0]
    estimate_parasitics -placement
    puts [format "CLOCK: %s drives %s, its registers now %.1f ps off" [lindex $best 0] [get_full_name $block] [lindex $best 1]]
  }
}

# The trunk is built again by script, and the clocks balanced once more.
if {[info exists trunk_root_buffer]} {
  source $flow_dir/clock_trunk.tcl
  balance_clocks
}

# LEAF BALANCE
# The leaves of each branch are balanced once the trunk has set the branches' arrivals, and before
# the memories are taken up their branches, which they reach early by design.
detailed_placement
estimate_parasitics -placement
balance_leaves

# MEMORY CLOCKS
# The memories need far more hold on their inputs than a flop, and give their read data late. Each
# memory clock pin is therefore taken up its own branch, through buffers alone, to the net whose
# arrival at the pin, through a buffer of its own, lies closest to memory_clock_advance before the mean of its clock's registers.
# It must then lie within memory_clock_tolerance of that target. Where the nets on the way are too coarse,
# each is tried, and a pin that lands early takes delay buffers of its own. A pin behind a clock
# gate of its own can go no higher than the gate, and every net on the way must keep the slew aim.
# A pin left late for either reason must lie within its registers' spread, and hold repair serves it.
proc memory_need {pin target} {
  expr {$target - [get_property [get_pins $pin] arrival_max_rise]}
}

proc move_pin {pin net} {
  set old [get_full_name [get_nets -of_objects $pin]]
  if {$old ne $net} {
    disconnect_pin $old [get_full_name $pin]
    connect_pin $net [get_full_name $pin]
    estimate_parasitics -placement
  }
}

# Relays from a driver to a pin's tap at home (in database units), evenly spaced and placed from the
# driver's side, each inserted just ahead of the pin
proc memory_relays {driver pin home} {
  global memory_relay_cell memory_relay_pitch trunk_dbu
  set from [[[ord::get_db_block] findInst $driver] getLocation]
  set length [expr {(abs([lindex $home 0] - [lindex $from 0]) + abs([lindex $home 1] - [lindex $from 1])) / double($trunk_dbu)}]
  set count [expr {max(0, int(ceil($length / $memory_relay_pitch)) - 1)}]
  set relays {}
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {$step / double($count + 1)}]
    set net [get_full_name [get_nets -of_objects $pin]]
    set relay [get_full_name [insert_buffer -net $net -buffer_cell $memory_relay_cell -load_pins [list [get_full_name $pin]] \
      -buffer_name memory_clock_relay -net_name memory_clock_relay]]
    place_at $relay [expr {([lindex $from 0] + $share * ([lindex $home 0] - [lindex $from 0])) / double($trunk_dbu)}] \
      [expr {([lindex $from 1] + $share * ([lindex $home 1] - [lindex $from 1])) / double($trunk_dbu)}]
    lappend relays $relay
  }
  return $relays
}

proc upstream_nets {pin} {
  set nets {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $input]
    lappend nets [list [get_full_name $net] [get_property $input arrival_max_rise]]
  }
  return $nets
}

set relay_chains {}
if {[llength $memory_masters] > 0} {
  foreach clock [all_clocks] {
    set latencies [register_latencies [get_name $clock]]
    if {[llength $latencies] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set target [expr {[mean $latencies] - $memory_clock_advance}]
    puts [format "CLOCK: %s registers at %.1f to %.1f ps, mean %.1f ps, memories aimed at %.1f ps" [get_name $clock] \
      $low $high [mean $latencies] $target]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $memory_masters} {
        continue
      }
      set tap [get_full_name [insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $memory_clock_buffer \
        -load_pins [list [get_full_name $pin]] -buffer_name memory_clock_tap -net_name memory_clock_tap]]
      estimate_parasitics -placement
      set mover [get_pins -of_objects [get_cells $tap] -filter "direction == input"]
      set home [[[ord::get_db_block] findInst $tap] getLocation]
      set best [list [get_full_name [get_nets -of_objects $mover]] [get_property $pin arrival_max_rise]]
      set candidates [upstream_nets $mover]
      foreach candidate $candidates {
        move_pin $mover [lindex $candidate 0]
        set arrival [get_property $pin arrival_max_rise]
        set driver [get_full_name [get_cells -of_objects [get_pins [driver_pin [get_full_name $mover]]]]]
        if {[output_slew $driver] <= $cts_max_slew && abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list [lindex $candidate 0] $arrival]
        }
      }

      # Relayed taps
      # A memory far from its branch's upper nets loads them past the slew aim through its wire, so
      # where no net comes within the tolerance, each is tried again through a chain of relays at
      # most memory_relay_pitch apart, with the tap beside the pin in each of its sizes. The relays
      # run at every edge of their branch, so a later memory may start from a relay of an earlier
      # chain that hangs on the same branch.
      set relays {}
      if {abs([lindex $best 1] - $target) > $memory_clock_tolerance} {
        set relayed {}
        set shared {}
        set roots [lmap candidate $candidates {lindex $candidate 0}]
        foreach chain $relay_chains {
          if {[lindex $chain 0] in $roots} {
            foreach relay [lrange $chain 1 end] {
              lappend shared [list [output_net $relay] [lindex $chain 0]]
            }
          }
        }
        foreach candidate [concat [lmap candidate $candidates {list [lindex $candidate 0] [lindex $candidate 0]}] $shared] {
          move_pin $mover [lindex $candidate 0]
          set driver [get_full_name [get_cells -of_objects [get_pins [driver_pin [get_full_name $mover]]]]]
          set chain [memory_relays $driver $mover $home]
          foreach cell $memory_clock_taps {
            replace_cell [get_cells $tap] $cell
            estimate_parasitics -placement
            set arrival [get_property $pin arrival_max_rise]
            set slews [lmap stage [list $driver {*}$chain $tap] {output_slew $stage}]
            if {[tcl::mathfunc::max {*}$slews] <= $cts_max_slew && abs($arrival - $target) < abs([lindex $best 1] - $target)} {
              set best [list [lindex $candidate 0] $arrival]
              set relayed $cell
              set root [lindex $candidate 1]
            }
          }
          replace_cell [get_cells $tap] $memory_clock_buffer
          foreach relay $chain {
            remove_buffers $relay
          }
        }
        if {$relayed ne {}} {
          move_pin $mover [lindex $best 0]
          set driver [get_full_name [get_cells -of_objects [get_pins [driver_pin [get_full_name $mover]]]]]
          set relays [memory_relays $driver $mover $home]
          replace_cell [get_cells $tap] $relayed
          estimate_parasitics -placement
          lappend relay_chains [list $root {*}$relays]
          puts [format "CLOCK: %s takes %d relays from %s" [get_full_name $pin] [llength $relays] [lindex $best 0]]
        }
      }
      if {$relays eq {}} {
        move_pin $mover [lindex $best 0]
      }
      resize_best $tap $memory_clock_taps [list memory_need [get_full_name $pin] $target]
      pad [driver_pin [get_full_name $mover]] [list [get_full_name $mover]] \
        [list memory_need [get_full_name $pin] $target] memory_clock_delay [centroid [list [get_full_name $pin]]]
      set latency [get_property $pin arrival_max_rise]
      if {$latency > $target + $memory_clock_tolerance} {
        puts [format "CLOCK: %s at %.1f ps, no earlier within its own clock gate" [get_full_name $pin] $latency]
        if {$latency < $low - $memory_clock_tolerance || $latency > $high + $memory_clock_tolerance} {
          error [format "CLOCK: %s at %.1f ps lies off the registers' %.1f to %.1f ps" [get_full_name $pin] $latency $low $high]
        }
        continue
      }
      puts [format "CLOCK: %s at %.1f ps" [get_full_name $pin] $latency]
      if {abs($latency - $target) > $memory_clock_tolerance} {
        error [format "CLOCK: %s at %.1f ps lies off its target of %.1f ps" [get_full_name $pin] $latency $target]
      }
    }
  }
}

# BRANCH TARGETS
# The leaf balance and the memories' moves have shifted the branches, so each is brought back to
# its target by its pads, or made faster where it has come out late.
if {[info exists trunk_root_buffer]} {
  detailed_placement
  estimate_parasitics -placement
  foreach gate $trunk_root_gates {
    lassign $gate cell_name below - target
    set net [get_nets -of_objects [get_pins $cell_name/GCLK]]
    set pads 0
    while {1} {
      set loads [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
      if {[llength $loads] != 1 || ![string match *_branch_delay_* [get_full_name $loads]]} {
        break
      }
      resize_best [get_full_name $loads] $trunk_pad_buffers [list branch_need $below $target]
      set net [get_nets -of_objects [get_pins -of_objects $loads -filter "direction == output"]]
      incr pads
    }
    if {$pads == 0 && [branch_need $below $target] < -$balance_tolerance / 2.0} {
      speed_branch $cell_name $below $target
    }
    puts [format "CLOCK: %s registers %.1f ps from their target after the leaf balance" $cell_name [expr {[mean_arrival $below] - $target}]]
  }
}
if {[info exists trunk_root_buffer] && [llength $memory_masters] > 0} {
  foreach clock [all_clocks] {
    set target [expr {[mean [register_latencies [get_name $clock]]] - $memory_clock_advance}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $memory_masters} {
        set latency [get_property $pin arrival_max_rise]
        puts [format "CLOCK: %s at %.1f ps once the branches are settled, target %.1f ps" [get_full_name $pin] $latency $target]
        if {$latency < $target - $memory_clock_tolerance} {
          error [format "CLOCK: %s at %.1f ps lies off its target of %.1f ps" [get_full_name $pin] $latency $target]
        }
        if {$latency > $target + $memory_clock_tolerance} {
          puts [format "CLOCK: %s could not reach its target within the slew aim, and hold repair serves its inputs" [get_full_name $pin]]
          set spread [register_latencies [get_name $clock]]
          if {$latency > [tcl::mathfunc::max {*}$spread] + $memory_clock_tolerance} {
            error [format "CLOCK: %s at %.1f ps lies after its registers" [get_full_name $pin] $latency]
          }
        }
      }
    }
  }
}

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage 7_cts

# TREE REPORT
estimate_parasitics -placement
report_clock_skew > $build_dir/clock_skew_7_cts.rpt
report_clock_latency > $build_dir/clock_latency_7_cts.rpt
report_cts -out_file $build_dir/cts.rpt

# Latencies behind each root gate, hard blocks at their clock pins
proc sinks_behind {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || ([string match ICG* $master] && [get_name $pin] eq "CLK")} {
      lappend sinks {*}[sinks_behind [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

set root_gates {}
if {$root_gate_pattern ne {}} {
  set root_gates [get_cells -quiet -filter "ref_name =~ ICG*" $root_gate_pattern]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $build_dir/clock_branches_7_cts.rpt w]
puts $report [format "%-36s %7s %7s %7s %6s %7s %7s %7s" gate x_um y_um clk_ps sinks min_ps mean_ps max_ps]
foreach gate $root_gates {
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
  set sinks [sinks_behind [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  set latencies [lmap pin $sinks {get_property $pin arrival_max_rise}]
  lassign [[[ord::get_db_block] findInst [get_full_name $gate]] getLocation] x y
  puts $report [format "%-36s %7.2f %7.2f %7.1f %6d %7.1f %7.1f %7.1f" [get_full_name $gate] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $clock_pin arrival_max_rise] \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies]]
}
close $report
