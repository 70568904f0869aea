proc trunk_walk {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lassign [trunk_walk [$output getNet]] more_buffers more_sinks
          lappend buffers {*}$more_buffers
          lappend sinks {*}$more_sinks
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  list $buffers $sinks
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Register clock pins below a gate's output, through buffers and further gates
proc registers_below {cell_name} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $master] || ([string match ICG* $master] && [get_name $pin] eq "CLK")} {
      lappend pins {*}[registers_below [get_full_name $cell]]
    } else {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc is_block_branch {pins} {
  expr {[llength $pins] == 1 && [get_property [get_cells -of_objects [get_pins [lindex $pins 0]]] is_macro]}
}

proc branch_skew {gate} {
  global trunk_branch_skew
  foreach {pattern skew} $trunk_branch_skew {
    if {[string match $pattern $gate]} {
      return $skew
    }
  }
  return 0.0
}

proc clock_skew {clock} {
  global trunk_clock_skew
  if {[dict exists $trunk_clock_skew $clock]} {
    return [dict get $trunk_clock_skew $clock]
  }
  return 0.0
}

proc mean_arrival {pins} {
  mean [lmap pin $pins {arrival $pin}]
}

proc output_net {inst_name} {
  get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]]
}

proc input_pin {inst_name} {
  get_full_name [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
}

proc place_at {inst_name x y} {
  global trunk_dbu
  set inst [[ord::get_db_block] findInst $inst_name]
  $inst setLocation [expr {round($x * $trunk_dbu)}] [expr {round($y * $trunk_dbu)}]
  $inst setPlacementStatus PLACED
}

proc centroid {pins} {
  global trunk_dbu
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk_dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $trunk_dbu}]
  }
  list [mean $xs] [mean $ys]
}

proc trunk_buffer {net cell loads name x y} {
  global trunk_count
  incr trunk_count
  set options [expr {$loads eq {} ? {} : [list -load_pins $loads]}]
  set buffer [get_full_name [insert_buffer -net $net -buffer_cell $cell {*}$options \
    -buffer_name ${name}_$trunk_count -net_name ${name}_net_$trunk_count]]
  place_at $buffer $x $y
  return $buffer
}

# Mean shortfall of a leaf against its sinks' targets
proc leaf_need {leaf} {
  global leaf_sinks sink_target sink_measure
  mean [lmap pin [dict get $leaf_sinks $leaf] {expr {[dict get $sink_target $pin] - [mean_arrival [dict get $sink_measure $pin]]}}]
}

# Buffers after the driver pin, before loads (all of them if none is named), one at a time and each
# the cell that brings the shortfall that need_command gives closest to zero, while that gets closer.
# The cells are the trunk's pads unless others are given.
proc pad {driver loads need_command name xy {cells {}}} {
  global trunk_pad_buffers cts_max_slew
  if {$cells eq {}} {
    set cells $trunk_pad_buffers
  }
  set count 0
  while {1} {
    set need [{*}$need_command]
    set best {}
    foreach cell $cells {
      set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
      set buffer [trunk_buffer $net $cell $loads ${name}_trial {*}$xy]
      estimate_parasitics -placement
      set trial [{*}$need_command]
      set slew [output_slew $buffer]
      remove_buffers $buffer
      if {$slew <= $cts_max_slew && ($best eq {} || abs($trial) < abs([lindex $best 1]))} {
        set best [list $cell $trial]
      }
    }
    if {$best eq {} || abs([lindex $best 1]) >= abs($need)} {
      break
    }
    set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    set buffer [trunk_buffer $net [lindex $best 0] $loads $name {*}$xy]
    set loads [list [input_pin $buffer]]
    incr count
  }
  estimate_parasitics -placement
  return $count
}

# The cell on the way from tail_net to a leaf that tail_net drives
proc chain_head {leaf tail_net} {
  set head $leaf
  while {[get_full_name [get_nets -of_objects [get_pins [input_pin $head]]]] ne $tail_net} {
    set head [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [input_pin $head]]] -filter "direction == output"]]]
  }
  input_pin $head
}

proc link_cell {loads} {
  global trunk_link_buffers
  foreach {most cell} $trunk_link_buffers {
    if {$loads <= $most} {
      return $cell
    }
  }
  error "TRUNK: no link cell for $loads loads"
}

proc driver_pin {pin} {
  get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}

# Worst slew at the pins that a cell drives
proc output_slew {cell_name} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]]
  tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    expr {[get_property $pin slew_max_rise]}}]
}

# Worst slew on the net that drives a cell's input, 0 where a port drives it
proc input_slew {cell_name} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [input_pin $cell_name]]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  output_slew [get_full_name [get_cells -of_objects $driver]]
}

# The cell among candidates that brings need_command closest to zero within the slew aim
proc resize_best {cell_name candidates need_command} {
  global cts_max_slew
  set best [list [get_property [get_cells $cell_name] ref_name] [{*}$need_command] [output_slew $cell_name]]
  foreach cell $candidates {
    replace_cell [get_cells $cell_name] $cell
    estimate_parasitics -placement
    set need [{*}$need_command]
    set slew [output_slew $cell_name]
    if {($slew <= $cts_max_slew && (abs($need) < abs([lindex $best 1]) || [lindex $best 2] > $cts_max_slew))
        || ($slew > $cts_max_slew && $slew < [lindex $best 2] && [lindex $best 2] > $cts_max_slew)} {
      set best [list $cell $need $slew]
    }
  }
  replace_cell [get_cells $cell_name] [lindex $best 0]
  estimate_parasitics -placement
}

proc branch_need {pins target} {
  expr {$target - [mean_arrival $pins]}
}
