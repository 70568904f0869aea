# LEAF BALANCE
# A unit is what one pad can move: the flops that a net drives straight, or a fine clock gate
# with the flops below it, padded at the gate's clock pin so that its enable keeps its margin.
# Memory clock pins, lockup latches and hard blocks are left out.
proc is_balanced_register {cell} {
  set master [get_property $cell ref_name]
  expr {![get_property $cell is_macro] && ![string match DLL* $master] && ![string match ICG* $master]}
}

proc leaf_units {net} {
  set units {}
  set flops {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend units {*}[leaf_units [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {[string match ICG* $master] && [get_name $pin] eq "CLK"} {
      set below [lmap end [registers_below [get_full_name $cell]] {
        expr {[is_balanced_register [get_cells -of_objects [get_pins $end]]] ? $end : [continue]}}]
      if {[llength $below] > 0} {
        lappend units [list [get_full_name $pin] $below]
      }
    } elseif {[get_property $pin is_register_clock] && [is_balanced_register $cell]} {
      lappend flops [get_full_name $pin]
    }
  }
  if {[llength $flops] > 0} {
    lappend units [list $flops $flops]
  }
  return $units
}

proc unit_span {unit} {
  set arrivals [lmap pin [lindex $unit 1] {arrival $pin}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc latest_unit {units} {
  set latest {}
  foreach unit $units {
    set high [lindex [unit_span $unit] 1]
    if {$latest eq {} || $high > [lindex $latest 1]} {
      set latest [list $unit $high]
    }
  }
  return $latest
}

# Pads before a unit's loads, one at a time and each the cell that brings its earliest register
# closest to the aim without taking its latest past the branch's latest
proc pad_leaf {loads pins aim latest} {
  global clock_leaf_pad_buffers cts_max_slew
  set count 0
  while {1} {
    set low [lindex [unit_span [list $loads $pins]] 0]
    if {$low >= $aim - 0.5} {
      break
    }
    set net [get_full_name [get_nets -of_objects [get_pins [driver_pin [lindex $loads 0]]]]]
    set xy [centroid $loads]
    set best {}
    foreach cell $clock_leaf_pad_buffers {
      set buffer [trunk_buffer $net $cell $loads clock_leaf_pad_trial {*}$xy]
      estimate_parasitics -placement
      lassign [unit_span [list $loads $pins]] trial_low trial_high
      set slew [output_slew $buffer]
      remove_buffers $buffer
      if {$slew <= $cts_max_slew && $trial_high <= $latest + 0.5
          && ($best eq {} || abs($aim - $trial_low) < abs($aim - [lindex $best 1]))} {
        set best [list $cell $trial_low]
      }
    }
    estimate_parasitics -placement
    if {$best eq {} || abs($aim - [lindex $best 1]) >= abs($aim - $low)} {
      break
    }
    set buffer [trunk_buffer $net [lindex $best 0] $loads clock_leaf_pad {*}$xy]
    estimate_parasitics -placement
    set loads [list [input_pin $buffer]]
    incr count
  }
  return $count
}

proc branch_latest {units} {
  lindex [latest_unit $units] 1
}

proc balance_branch {name root_net window} {
  global clock_leaf_sizes clock_leaf_pad_buffers clock_leaf_late_steps cts_max_slew
  set units [leaf_units $root_net]
  if {[llength $units] == 0} {
    return
  }
  set spans [lmap unit $units {unit_span $unit}]
  set before_low [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
  set before_high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]

  # LATE LEAVES
  # The driver of the latest unit takes the size that brings the branch's latest register
  # earliest, while that gains at least a quarter of a ps. A larger leaf loads the net that
  # drives it, often a clock gate's weak output, so that net keeps the slew aim too.
  set sized {}
  for {set step 0} {$step < $clock_leaf_late_steps} {incr step} {
    set latest [latest_unit $units]
    set driver [get_cells -of_objects [get_pins [driver_pin [lindex $latest 0 0 0]]]]
    set driver_name [get_full_name $driver]
    if {![string match BUF* [get_property $driver ref_name]] || $driver_name in $sized} {
      break
    }
    lappend sized $driver_name
    set best [list [get_property $driver ref_name] [lindex $latest 1]]
    foreach cell $clock_leaf_sizes {
      replace_cell $driver $cell
      estimate_parasitics -placement
      set high [branch_latest $units]
      if {[output_slew $driver_name] <= $cts_max_slew && [input_slew $driver_name] <= $cts_max_slew
          && $high < [lindex $best 1] - 0.25} {
        set best [list $cell $high]
      }
    }
    replace_cell $driver [lindex $best 0]
    estimate_parasitics -placement
  }
  set latest [branch_latest $units]
  set aim [expr {$latest - $window}]

  # EARLY LEAVES
  # The driver of early units first takes the size that brings its earliest register closest to
  # the aim without passing the branch's latest. A driver that also feeds buffers keeps its size,
  # since that would move the tree below it. A pad adds at least 15 ps at SS, so it serves only
  # the units that are still that early.
  set groups {}
  foreach unit $units {
    dict lappend groups [driver_pin [lindex $unit 0 0]] $unit
  }
  set resized 0
  dict for {driver members} $groups {
    set pins [concat {*}[lmap unit $members {lindex $unit 1}]]
    set low [lindex [unit_span [list {} $pins]] 0]
    set cell [get_cells -of_objects [get_pins $driver]]
    set cell_name [get_full_name $cell]
    set feeds_tree 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
      if {[regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $load] ref_name]]} {
        set feeds_tree 1
      }
    }
    if {$low >= $aim - 0.5 || $feeds_tree || ![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set original [get_property $cell ref_name]
    set best [list $original $low]
    foreach size $clock_leaf_sizes {
      replace_cell [get_cells $cell_name] $size
      estimate_parasitics -placement
      lassign [unit_span [list {} $pins]] trial_low trial_high
      if {[output_slew $cell_name] <= $cts_max_slew && [input_slew $cell_name] <= $cts_max_slew && $trial_high <= $latest + 0.5
          && abs($aim - $trial_low) < abs($aim - [lindex $best 1])} {
        set best [list $size $trial_low]
      }
    }
    replace_cell [get_cells $cell_name] [lindex $best 0]
    estimate_parasitics -placement
    if {[lindex $best 0] ne $original} {
      incr resized
    }
  }
  estimate_parasitics -placement
  set spans [lmap unit $units {unit_span $unit}]
  puts [format "LEAVES: %s %d units, registers at %.1f to %.1f ps before, %.1f to %.1f ps once sized, %d late and %d early drivers sized" \
    $name [llength $units] $before_low $before_high [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
    [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]] [llength $sized] $resized]
  set early {}
  foreach unit $units span $spans {
    if {[lindex $span 0] < $aim - 0.5} {
      lappend early [list [expr {$aim - [lindex $span 0]}] $unit $aim $latest]
    }
  }
  return $early
}

# Below each root gate, or below the clock ports where a level has none. The pads switch at every
# edge of their branch, so a level takes at most clock_leaf_pad_limit of them, for the earliest
# units first.
proc balance_leaves {} {
  global root_gate_pattern clock_leaf_window clock_leaf_pad_limit
  set roots {}
  if {$root_gate_pattern ne {}} {
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" $root_gate_pattern] {
      lappend roots [get_full_name $gate] [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    }
  } else {
    foreach clock [all_clocks] {
      set port [lindex [get_property $clock sources] 0]
      lappend roots [get_name $clock] [get_nets -of_objects $port]
    }
  }
  set early {}
  foreach {name net} $roots {
    lappend early {*}[balance_branch $name $net $clock_leaf_window]
  }
  set pads 0
  set padded 0
  foreach entry [lsort -real -decreasing -index 0 $early] {
    if {$pads >= $clock_leaf_pad_limit} {
      break
    }
    lassign $entry - unit aim latest
    set added [pad_leaf {*}$unit $aim $latest]
    incr pads $added
    incr padded [expr {$added > 0}]
  }
  puts [format "LEAVES: %d units early by more than 0.5 ps once sized, %d of them padded with %d pads" [llength $early] $padded $pads]
  foreach {name net} $roots {
    set spans [lmap unit [leaf_units $net] {unit_span $unit}]
    if {[llength $spans] > 0} {
      puts [format "LEAVES: %s registers at %.1f to %.1f ps after the balance" $name \
        [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
    }
  }
}

# A branch that comes out after its target has the buffers of its first two levels moved to the
# centroid of what they drive and sized, each kept where it brings the branch closer.
proc speed_branch {gate below target} {
  global clock_leaf_sizes
  set level [list $gate]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach cell $level {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]] -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $load ref_name]]} {
          lappend next [get_full_name $load]
        }
      }
    }
    foreach buffer $next {
      set before [branch_need $below $target]
      set inst [[ord::get_db_block] findInst $buffer]
      set location [$inst getLocation]
      set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]] -filter "direction == input"] {get_full_name $pin}]
      place_at $buffer {*}[centroid $loads]
      estimate_parasitics -placement
      if {abs([branch_need $below $target]) >= abs($before)} {
        $inst setLocation {*}$location
        estimate_parasitics -placement
      }
      resize_best $buffer $clock_leaf_sizes [list branch_need $below $target]
    }
    set level $next
  }
  puts [format "CLOCK: %s made faster, registers %.1f ps from their target" $gate [expr {-[branch_need $below $target]}]]
}

# REBUILD
# The tree builder balances a gated branch against the rest of its clock, which can leave a large
# branch one level deeper than it needs. A branch whose registers arrive after the target is built
# again on its own, once with each of clock_rebuild_settings (sinks per cluster, cluster span), and
# the fastest tree within the slew aim is kept, the first one included. Each build also makes the
# trees below the branch's fine clock gates, so those are recorded and put back with it.
proc tree_buffers {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkbuf_* [get_full_name $cell]] && [regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set rule [[[ord::get_db_block] findNet [get_full_name $output]] getNonDefaultRule]
      lappend found [list [get_full_name $cell] [get_property $cell ref_name] \
        [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] [tree_ends $output] $rule]
      lappend found {*}[tree_buffers $output]
    } elseif {[string match ICG* [get_property $cell ref_name]] && [get_name $pin] eq "CLK"} {
      lappend found {*}[tree_buffers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $found
}

# Worst slew at the pins of a branch's tree buffers
proc tree_slew {net} {
  tcl::mathfunc::max 0 {*}[lmap entry [tree_buffers $net] {
    expr {max([output_slew [lindex $entry 0]], [input_slew [lindex $entry 0]])}}]
}

proc tree_ends {net} {
  set ends {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkbuf_* [get_full_name $cell]] && [regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      lappend ends {*}[tree_ends [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend ends [get_full_name $pin]
    }
  }
  return $ends
}

proc clear_tree {net} {
  set buffers [lmap entry [tree_buffers $net] {lindex $entry 0}]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
}

# The recorded tree goes back top down, each buffer taking the ends that it had below it.
proc restore_tree {net tree} {
  clear_tree $net
  foreach entry $tree {
    lassign $entry name master location ends rule
    set driver_net [get_nets -of_objects [get_pins [lindex $ends 0]]]
    set buffer [insert_buffer -net [get_full_name $driver_net] -load_pins $ends -buffer_cell $master \
      -buffer_name ${name}_kept -net_name ${name}_kept]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$rule ne "NULL"} {
      [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]] setNonDefaultRule $rule
    }
  }
  estimate_parasitics -placement
}

proc rebuild_branch {gate below target} {
  global clock_rebuild_settings cts_max_skew cts_max_slew cts_ndr
  set net [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
  set best [list [tree_buffers [get_nets $net]] [mean_arrival $below]]
  puts [format "CLOCK: %s registers at %.1f ps, %.1f ps after their target, with the first tree" $gate [lindex $best 1] \
    [expr {[lindex $best 1] - $target}]]
  foreach setting $clock_rebuild_settings {
    lassign $setting size span
    clear_tree [get_nets $net]
    clock_branch_build $net $cts_max_skew $cts_max_slew $size $span $cts_ndr
    estimate_parasitics -placement
    set mean [mean_arrival $below]
    puts [format "CLOCK: %s registers at %.1f ps built alone with clusters of %d sinks within %d um" $gate $mean $size $span]
    if {$mean < [lindex $best 1] - 0.5 && [tree_slew [get_nets $net]] <= $cts_max_slew} {
      set best [list [tree_buffers [get_nets $net]] $mean]
    }
  }
  restore_tree $net [lindex $best 0]
  puts [format "CLOCK: %s registers at %.1f ps, %.1f ps after their target, with the fastest tree" $gate [mean_arrival $below] \
    [expr {[mean_arrival $below] - $target}]]
}
