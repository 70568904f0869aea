# TRUNK
# The tree builder pads the ungated ends of each clock to the insertion delay of the gated
# branches, with large buffers that run at every edge. Its trunk is taken out here and built
# again from the clock port: one root buffer, the root gates straight on its net, and for the
# always-on flops and clock gates a chain of small delay buffers with leaf buffers at its taps.
# Whatever delay the tree builder had put above a root gate goes below it, into the gated branch,
# so every register keeps its arrival. The two flops of the input handshake are reached by a
# buffered run to the west edge, which taps the chain like a leaf.

# The tree builder's buffers are legalized first, since that moves whole branches by several ps.
detailed_placement
estimate_parasitics -placement

set trunk_root_gates {}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($trunk_dbu)}]
set core_west [expr {[$core xMin] / double($trunk_dbu)}]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  lassign [trunk_walk $port_net] buffers sinks
  if {[llength $buffers] == 0} {
    error "TRUNK: $name has no buffer between its port and its ends"
  }
  set register_mean [mean [register_latencies $name]]

  # TARGETS
  # Flops take the mean arrival of their clock's registers. A clock gate keeps its arrival, and a
  # root gate keeps the arrival at the first ends of its branch, where the delay it loses is put back.
  set sink_target {}
  set sink_measure {}
  set sink_bin {}
  set root_gates {}
  set west {}
  set cluster {}
  foreach pin $sinks {
    set cell [get_cells -of_objects [get_pins $pin]]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] && [string match $root_gate_pattern $cell_name]} {
      set below [registers_below $cell_name]
      set flops [lmap end $below {expr {[get_property [get_cells -of_objects [get_pins $end]] is_macro] ? [continue] : $end}}]
      if {[llength $flops] > 0} {
        set below $flops
      }
      lappend root_gates [list $cell_name $below {} [mean_arrival $below] [arrival $pin]]
      continue
    }
    if {[string match ICG* $master]} {
      set below [registers_below $cell_name]
      dict set sink_measure $pin $below
      dict set sink_bin $pin [arrival $pin]
    } else {
      dict set sink_measure $pin [list $pin]
      dict set sink_bin $pin $register_mean
    }
    dict set sink_target $pin [mean_arrival [dict get $sink_measure $pin]]
    set is_west 0
    foreach pattern $west_edge_flops {
      if {[string match $pattern $cell_name]} {
        set is_west 1
      }
    }
    if {$is_west} {
      lappend west $pin
    } else {
      lappend cluster $pin
    }
  }

  # Other ends beside the west-edge flops, such as a scan lockup latch, join their run.
  if {[llength $west] > 0} {
    lassign [centroid $west] west_x west_y
    set near {}
    foreach pin $cluster {
      lassign [centroid [list $pin]] x y
      if {abs($x - $west_x) + abs($y - $west_y) < $trunk_run_pitch} {
        lappend near $pin
      }
    }
    set west [concat $west $near]
    set cluster [lmap pin $cluster {expr {$pin in $near ? [continue] : $pin}}]
  }
  puts [format "TRUNK: %s had %d buffers above %d root gates and %d always-on ends, registers at %.1f ps" \
    $name [llength $buffers] [llength $root_gates] [expr {[llength $west] + [llength $cluster]}] $register_mean]

  remove_buffers {*}$buffers
  set root_net [get_full_name [get_nets -of_objects $port]]
  set port_box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $trunk_dbu}]

  # ROOT
  # The root gates have a driver of their own, so that they are reached early.
  if {[llength $root_gates] > 0 && $trunk_gate_buffer ne {}} {
    set gate_pins [lmap gate $root_gates {expr {"[lindex $gate 0]/CLK"}}]
    trunk_buffer $root_net $trunk_gate_buffer $gate_pins ${name}_trunk_gates {*}[centroid $gate_pins]
  }
  set root [trunk_buffer $root_net $trunk_root_buffer [concat $cluster $west] ${name}_trunk_root \
    $port_x [expr {$core_south + 0.27}]]
  set root_net [output_net $root]
  estimate_parasitics -placement

  # TARGET
  # Every register is aimed at the designed arrival, as the placement estimate reads it. Each
  # branch is padded up to it below its root gate, moved by the branch's planned skew, and a branch
  # that arrives later is made faster once its leaves are balanced. A hard block's branch keeps its
  # place against the registers' mean, which the tree builder's own step has set. The always-on
  # registers and gates of both clocks take the same arrival.
  set common [expr {$clock_designed_arrival + [dict get $clock_estimate_excess $name] + [clock_skew $name]}]
  if {[llength $root_gates] > 0} {
    foreach gate $root_gates {
      lassign $gate cell_name below
      if {![is_block_branch $below]} {
        puts [format "TRUNK: %s registers at %.1f ps with no delay below the gate" $cell_name [mean_arrival $below]]
        if {[mean_arrival $below] > $common + [branch_skew $cell_name] + $clock_rebuild_margin} {
          rebuild_branch $cell_name $below [expr {$common + [branch_skew $cell_name]}]
        }
      }
    }
    set root_gates [lmap gate $root_gates {
      lassign $gate cell_name below - old
      if {[is_block_branch $below]} {
        set pin [get_pins [lindex $below 0]]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set lib [lsearch -inline -glob [dict get $macro_libs $corner] */${master}_$corner.lib]
        set pin_target [expr {[get_property $pin arrival_max_rise] - [block_gap $pin $lib [expr {$clock_designed_arrival + $clock_block_excess}]]}]
        puts [format "TRUNK: %s clock pin at %.1f ps with a slew of %.1f ps, aimed at %.1f ps" [get_full_name $pin] \
          [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $pin_target]
        lreplace $gate 3 3 $pin_target
      } else {
        lreplace $gate 3 3 [expr {$common + [branch_skew $cell_name]}]
      }
    }]
  }
  dict for {pin target} $sink_target {
    dict set sink_target $pin $common
  }
  puts [format "TRUNK: %s registers aimed at %.1f ps" $name $common]

  # LEAVES
  # Always-on ends in groups of like clock pin arrival, each group split by place into leaves of at
  # most trunk_leaf_fanout ends. A clock gate's target is the mean arrival of the registers below it.
  set leaf_sinks {}
  set ordered [lsort -real -index 1 [lmap pin $cluster {list $pin [dict get $sink_bin $pin]}]]
  while {[llength $ordered] > 0} {
    set low [lindex $ordered 0 1]
    set group [lmap entry $ordered {expr {[lindex $entry 1] <= $low + $trunk_bin_ps ? [lindex $entry 0] : [continue]}}]
    set ordered [lrange $ordered [llength $group] end]
    set by_x [lsort -real -index 1 [lmap pin $group {list $pin [lindex [centroid [list $pin]] 0]}]]
    set count [expr {int(ceil([llength $by_x] / double($trunk_leaf_fanout)))}]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set start 0} {$start < [llength $by_x]} {incr start $size} {
      set loads [lmap entry [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $entry 0}]
      lassign [centroid $loads] x y
      set leaf [trunk_buffer $root_net $trunk_leaf_buffer $loads ${name}_trunk_leaf $x $y]
      dict set leaf_sinks $leaf $loads
    }
  }

  # WEST RUN
  # Repeaters at an even pitch on the straight line from the root to the west-edge flops
  if {[llength $west] > 0} {
    lassign [centroid $west] west_x west_y
    set run_leaf [trunk_buffer $root_net $trunk_run_buffer $west ${name}_trunk_west $west_x $west_y]
    dict set leaf_sinks $run_leaf $west
    set length [expr {abs($port_x - $west_x) + abs($west_y - $core_south)}]
    set hops [expr {int(ceil($length / $trunk_run_pitch)) - 1}]
    set run_head $run_leaf
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set share [expr {double($hop) / ($hops + 1)}]
      set x [expr {$west_x + ($port_x - $west_x) * $share}]
      set y [expr {$west_y + ($core_south - $west_y) * $share}]
      set run_head [trunk_buffer $root_net $trunk_run_buffer [input_pin $run_head] ${name}_trunk_run $x $y]
    }
  }
  estimate_parasitics -placement

  # CHAIN
  # Each link takes the leaves that would still fall short by more than half of what it adds. A
  # trial link shows what it adds with those leaves on it, and is tried again without the leaves
  # that it would carry past their targets. Its cell follows the number of leaves that it drives.
  set leaves [dict keys $leaf_sinks]
  set tail_net $root_net
  set cluster_xy [centroid $cluster]
  set waiting [lmap leaf $leaves {expr {[leaf_need $leaf] > $trunk_link_ps / 2.0 ? $leaf : [continue]}}]
  while {[llength $waiting] > 0} {
    while {1} {
      set heads [lmap leaf $waiting {chain_head $leaf $tail_net}]
      set cell [link_cell [llength $heads]]
      set before [lmap leaf $waiting {leaf_need $leaf}]
      set link [trunk_buffer $tail_net $cell $heads ${name}_trunk_link {*}$cluster_xy]
      estimate_parasitics -placement
      set steps [lmap leaf $waiting old $before {expr {$old - [leaf_need $leaf]}}]
      set keep [lmap leaf $waiting old $before step $steps {expr {$old > $step / 2.0 ? $leaf : [continue]}}]
      if {[llength $keep] == [llength $waiting]} {
        break
      }
      remove_buffers $link
      estimate_parasitics -placement
      set waiting $keep
      if {[llength $waiting] == 0} {
        break
      }
    }
    if {[llength $waiting] == 0} {
      break
    }
    if {[mean $steps] <= 0} {
      error "TRUNK: a link on $name adds no delay"
    }
    set tail_net [output_net $link]
    set waiting [lmap leaf $waiting {expr {[leaf_need $leaf] > [mean $steps] / 2.0 ? $leaf : [continue]}}]
  }

  # FINE SIZE
  # Each leaf takes the size that brings its ends closest to their targets within the slew aim.
  foreach leaf $leaves {
    resize_best $leaf $trunk_leaf_sizes [list leaf_need $leaf]
  }

  # PADS
  # Each leaf that still falls short gets delay buffers of its own.
  foreach leaf $leaves {
    set head $leaf
    while {[get_full_name [get_nets -of_objects [get_pins [input_pin $head]]]] ni [list $tail_net $root_net]
           && ![string match *_trunk_link_* [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [input_pin $head]]] -filter "direction == output"]]]]} {
      set head [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [input_pin $head]]] -filter "direction == output"]]]
    }
    pad [driver_pin [input_pin $head]] [list [input_pin $head]] [list leaf_need $leaf] ${name}_trunk_pad [centroid [list [input_pin $head]]]
  }

  # ROOT GATES
  # Delay buffers below each root gate until its branch's first ends are back at their arrival
  foreach gate $root_gates {
    lassign $gate cell_name below - target
    set added [pad $cell_name/GCLK {} [list branch_need $below $target] ${name}_branch_delay \
      [centroid [list $cell_name/CLK]]]
    puts [format "TRUNK: %s at %.1f ps, its registers %.1f ps from their mean arrival, %d delay buffers below the gate" \
      $cell_name [arrival $cell_name/CLK] [expr {[mean_arrival $below] - $target}] $added]
  }

  # SETTLE
  # Legalizing moves the new buffers a little, so the pads and leaves are sized again once placed.
  detailed_placement
  estimate_parasitics -placement
  foreach gate $root_gates {
    lassign $gate cell_name below - target
    set first [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $cell_name/GCLK]] -filter "direction == input"]]]
    if {[string match *_branch_delay_* $first]} {
      resize_best $first $trunk_pad_buffers [list branch_need $below $target]
    }
  }
  foreach leaf $leaves {
    resize_best $leaf $trunk_leaf_sizes [list leaf_need $leaf]
  }

  lappend trunk_root_gates {*}$root_gates

  # REPORT
  foreach gate $root_gates {
    lassign $gate cell_name below - target
    puts [format "TRUNK: %s registers %.1f ps from their target once placed" $cell_name [expr {[mean_arrival $below] - $target}]]
  }
  foreach leaf $leaves {
    puts [format "TRUNK: leaf %s drives %d ends, %.1f ps short of their targets" $leaf \
      [llength [dict get $leaf_sinks $leaf]] [leaf_need $leaf]]
  }
  set after [lindex [trunk_walk $port_net] 0]
  set misses [lmap pin [concat $cluster $west] {expr {[dict get $sink_target $pin] - [mean_arrival [dict get $sink_measure $pin]]}}]
  foreach pin [concat $cluster $west] miss $misses {
    if {abs($miss) > $trunk_report_ps} {
      puts [format "TRUNK: %s %.1f ps from its target" $pin [expr {-$miss}]]
    }
  }
  puts [format "TRUNK: %s now has %d buffers, always-on ends %.1f to %.1f ps from their targets" \
    $name [llength $after] [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
}
