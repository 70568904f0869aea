set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/7_cts.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
read_tree_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set scan_outputs [lmap spec [dict values $scan_chains] {dict get $spec out}]

# CHAINS AS STITCHED
# Each chain is followed from its scan input. Repair may have put buffers or inverters on the
# chain's nets since the stitch, so the next scan pin is looked for behind them.
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in $::scan_outputs} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list lockup $inst]
      } elseif {$pin eq "scan_in" && [[$inst getMaster] isBlock]} {
        lappend found [list block $inst]
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        lappend found [list end $inst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "SCAN: net [$net getName] feeds [llength $found] scan pins"
  }
  return [lindex $found 0]
}

proc trace_chain {port} {
  global block
  set elements {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    lassign [scan_load $net] kind inst
    if {$kind in {end port}} {
      return [list $elements [list $kind $inst]]
    }
    lappend elements [list $kind $inst]
    set net [[$inst findITerm [dict get {flop QN lockup Q block scan_out} $kind]] getNet]
  }
}

proc hold_slack {inst} {
  get_property [get_pins [$inst getName]/SI] slack_min
}

proc short_of_margin {flops} {
  global repair_hold_margin
  set count 0
  foreach inst $flops {
    if {[hold_slack $inst] < $repair_hold_margin} {
      incr count
    }
  }
  return $count
}

# Sum of the distances from each scan input to the element before it
proc chain_length {elements} {
  set length 0.0
  set previous {}
  foreach element $elements {
    set here [center [lindex $element 1]]
    if {$previous ne {}} {
      set length [expr {$length + [distance $previous $here]}]
    }
    set previous $here
  }
  return $length
}

# Chains are ordered again by the clock that they shift on: at the top the four core_clk chains as
# one family and the cfg_clk chain as another, in a lane its one chain. The lanes' chains at the top
# keep the order that the lanes' own layouts gave them.
set families {}
dict for {chain spec} $scan_chains {
  if {[dict exists $spec clocks]} {
    dict lappend families [dict get $spec clocks] $chain
  }
}
set reordered [concat {*}[dict values $families]]

set flops {}
set family_flops {}
set old_lockups {}
set ends {}
set old_length 0.0
dict for {family chains} $families {
  dict set family_flops $family {}
  foreach chain $chains {
    lassign [trace_chain [dict get $scan_chains $chain in]] elements gate
    dict set ends $chain $gate
    set old_length [expr {$old_length + [chain_length $elements]}]
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "flop"} {
        lappend flops $inst
        dict lappend family_flops $family $inst
      } else {
        lappend old_lockups $inst
      }
    }
  }
}

puts [format "SCAN: %d flops and %d lockup latches on %d chains, %.0f um of chain, %d scan inputs under the hold margin, as stitched" \
  [llength $flops] [llength $old_lockups] [llength $reordered] $old_length [short_of_margin $flops]]

# LEAF GROUPS
# A leaf is the tree buffer or clock gate that drives a flop's clock pin, or the clock port where
# no tree stands between them. Flops of one leaf see the same clock edge within a few
# picoseconds, so a chain can run through them without hold repair.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [list [$net getName] port]
  }
  set leaf [$driver getInst]
  list [$leaf getName] [[$leaf getMaster] getName]
}

proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

# BRANCHES
# A leaf's branch is the root gate above it, or the clock net at the port for the leaves of the
# trunk. Branches part at the root gates, so two leaves of different branches share the least clock
# path, and whole branches moved against each other between these estimates and the routed layout:
# every leaf of the output branch arrived about 5 ps later against the rest, and the loader's
# leaves 5 to 9 ps earlier (run 29).
proc branch_of {leaf_name} {
  global block root_gate_pattern branch_cache
  if {[info exists branch_cache($leaf_name)]} {
    return $branch_cache($leaf_name)
  }
  set inst [$block findInst $leaf_name]
  set branch $leaf_name
  while {$inst ne "NULL"} {
    if {[string match $root_gate_pattern [$inst getName]]} {
      set branch [$inst getName]
      break
    }
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      set branch [[$iterm getNet] getName]
      break
    }
    set inst [$driver getInst]
  }
  set branch_cache($leaf_name) $branch
  return $branch
}

# ORDER
# The leaves of each family are walked one at a time from the scan input of its first chain. The
# next leaf is the one with the least cost: the distance from the last flop to the centre of the
# leaf's flops, in microns; for a clock arrival more than neighbour_tolerance from that of the
# leaf before, neighbour_penalty microns for each picosecond over it; and branch_penalty microns
# for a change of branch, ten times that where the chain leaves a clock gate, after which no
# lockup latch can go. The specification lets scan neighbours lie at most 8 ps apart at FF, and a
# step between two leaves is as wide as their arrivals lie apart. Within a leaf, each next flop is
# the nearest one left.
set neighbour_tolerance 2.0
set neighbour_penalty 30.0
set branch_penalty 20.0
set orders {}
set leaf_count 0
dict for {family members_of_family} $family_flops {
  set groups {}
  foreach inst $members_of_family {
    dict lappend groups [lindex [leaf_of $inst] 0] $inst
  }
  incr leaf_count [dict size $groups]
  set leaves {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach inst $members {
      lassign [center $inst] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      set arrival [expr {$arrival + [clock_arrival $inst]}]
    }
    set count [llength $members]
    set gate [string match ICG* [lindex [leaf_of [lindex $members 0]] 1]]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] $leaf \
      [branch_of $leaf] $gate]
  }

  set port_box [[$block findBTerm [dict get $scan_chains [lindex [dict get $families $family] 0] in]] getBBox]
  set here [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
  set last_arrival {}
  set last_branch {}
  set last_gate 0
  set order {}
  while {[llength $leaves] > 0} {
    lassign $here here_x here_y
    set best {}
    set chosen 0
    set index 0
    foreach item $leaves {
      lassign $item leaf_x leaf_y leaf_arrival leaf leaf_branch
      set cost [expr {abs($leaf_x - $here_x) + abs($leaf_y - $here_y)}]
      if {$last_arrival ne {}} {
        set over [expr {abs($leaf_arrival - $last_arrival) - $neighbour_tolerance}]
        if {$over > 0} {
          set cost [expr {$cost + $neighbour_penalty * $over}]
        }
        if {$leaf_branch ne $last_branch} {
          set cost [expr {$cost + ($last_gate ? 10 : 1) * $branch_penalty}]
        }
      }
      if {$best eq {} || $cost < $best} {
        set best $cost
        set chosen $index
      }
      incr index
    }
    set item [lindex $leaves $chosen]
    set leaves [lreplace $leaves $chosen $chosen]
    lassign $item - - last_arrival leaf last_branch last_gate
    set left [dict get $groups $leaf]
    while {[llength $left] > 0} {
      set nearest 0
      set best {}
      for {set index 0} {$index < [llength $left]} {incr index} {
        set gap [distance $here [center [lindex $left $index]]]
        if {$best eq {} || $gap < $best} {
          set best $gap
          set nearest $index
        }
      }
      set inst [lindex $left $nearest]
      lappend order $inst
      set here [center $inst]
      set left [lreplace $left $nearest $nearest]
    }
  }
  dict set orders $family $order
}

# UNSTITCH
# Scan inputs leave their nets, the old lockup latches go, and whatever buffer or net served only
# the chain goes with them.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_repeater $inst]} {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  } elseif {[string match *__scan [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

set loose {}
foreach inst $flops {
  set pin [$inst findITerm SI]
  lappend loose [[$pin getNet] getName]
  $pin disconnect
}
# A chain that ends on its output port, ungated as a block's is, takes the port along. The net
# that the port leaves must not keep the port's name.
foreach end [dict values $ends] {
  lassign $end kind object
  if {$kind eq "end"} {
    set pin [$object findITerm A]
    lappend loose [[$pin getNet] getName]
    $pin disconnect
  } else {
    set net [$object getNet]
    $object disconnect
    if {[$net getName] eq [$object getName]} {
      $net rename "[regsub -all {[\[\]]} [$object getName] _]chain"
    }
    lappend loose [$net getName]
  }
}
foreach latch $old_lockups {
  foreach pin {D Q} {
    set net [[$latch findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend loose [$net getName]
    }
  }
  odb::dbInst_destroy $latch
}
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    prune $net
  }
}

# STITCH
# Each family's order is cut into chains of equal length, each from its scan input to its output
# gate, which moves next to the chain's new last flop.
proc net_of {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]__scan"]
    $iterm connect $net
  }
  return $net
}

set crossings {}
dict for {family chains} $families {
  set order [dict get $orders $family]
  set size [expr {([llength $order] + [llength $chains] - 1) / [llength $chains]}]
  set part 0
  foreach chain $chains {
    set previous [[$block findBTerm [dict get $scan_chains $chain in]] getNet]
    set previous_inst {}
    foreach inst [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      [$inst findITerm SI] connect $previous
      if {$previous_inst ne {} && [lindex [leaf_of $previous_inst] 0] ne [lindex [leaf_of $inst] 0]} {
        lappend crossings [list $chain $previous_inst $inst]
      }
      set previous [net_of [$inst findITerm QN]]
      set previous_inst $inst
    }
    lassign [dict get $ends $chain] kind object
    if {$kind eq "end"} {
      [$object findITerm A] connect $previous
      $object setLocation {*}[$previous_inst getLocation]
      $object setPlacementStatus PLACED
    } else {
      $object connect $previous
    }
    incr part
  }
}

# LOCKUP LATCHES
# A crossing takes a lockup latch, clocked by the leaf that the chain leaves, which passes the bit on
# only once that clock falls:
# - where the scan input after it has less hold slack than repair keeps in hand;
# - where the two flops' clocks arrive more than lockup_step apart on these estimates. Against the
#   routed layout the estimates of the tree's leaves were off by 2 ps (one standard deviation) and
#   by up to 9 ps at single leaves (run 29), so the step is kept well below the specification's
#   8 ps;
# - where either flop hangs on a leaf of the trunk (*_trunk_*), whose wires are estimated apart from
#   the tree's: its leaves arrived 3 to 14 ps earlier against the tree in the routed layout than
#   on these estimates (run 29);
# - where the chain passes from one branch to another.
# Other crossings are left to hold repair, which mends a few picoseconds with one buffer, a third
# of the latch's area. So are crossings that leave a clock gate, because a gate drives its flops
# with the tree's weakest cell and an extra clock pin there took the slow corner's clock slew to
# 59.8 ps against the limit of 60 ps.
set lockup_step 2.0
estimate_parasitics -placement
set lockups 0
foreach crossing $crossings {
  lassign $crossing chain from to
  set step [expr {abs([clock_arrival $to] - [clock_arrival $from])}]
  set from_leaf [leaf_of $from]
  set to_leaf [leaf_of $to]
  set apart [expr {[branch_of [lindex $from_leaf 0]] ne [branch_of [lindex $to_leaf 0]]}]
  set trunk [expr {[string match *_trunk_* [lindex $from_leaf 0]] || [string match *_trunk_* [lindex $to_leaf 0]]}]
  if {[string match ICG* [lindex $from_leaf 1]] \
      || ([hold_slack $to] >= $repair_hold_margin && $step <= $lockup_step && !$trunk && !$apart)} {
    continue
  }
  set pin [$to findITerm SI]
  set net [$pin getNet]
  $pin disconnect
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_$lockups"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
  [$latch findITerm Q] connect $latched
  $pin connect $latched
  $latch setLocation {*}[$from getLocation]
  $latch setPlacementStatus PLACED
  incr lockups
}

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage 7_scan_order

# CHAIN LIST
# Every chain is traced again from its scan input, so the list holds what the database holds.
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind"
set new_length 0.0
set stitched 0
dict for {chain spec} $scan_chains {
  set elements [lindex [trace_chain [dict get $spec in]] 0]
  if {$chain in $reordered} {
    set new_length [expr {$new_length + [chain_length $elements]}]
  }
  set position 0
  foreach element $elements {
    lassign $element kind inst
    puts $chain_file "$chain\t[incr position]\t[$inst getName]\t$kind"
  }
  puts "SCAN: chain $chain from [dict get $spec in] to [dict get $spec out], $position elements"
  if {$chain in $reordered} {
    incr stitched [llength [lsearch -all -index 0 $elements flop]]
  }
}
close $chain_file
if {$stitched != [llength $flops]} {
  error "SCAN: [llength $flops] flops ordered, $stitched on the chains"
}

estimate_parasitics -placement
puts [format "SCAN: %d leaves, %d crossings between them, %d lockup latches, %.0f um of chain, %d scan inputs under the hold margin, as ordered" \
  $leaf_count [llength $crossings] $lockups $new_length [short_of_margin $flops]]

# NEIGHBOUR STEPS
# The clock arrival steps between scan neighbours on the reordered chains, from the placement's
# wire estimates. The specification's limit is 8 ps at FF, measured on the final layout by the
# project's register skew check; these figures only show how the order serves it.
set steps {}
foreach chain $reordered {
  set elements [lindex [trace_chain [dict get $scan_chains $chain in]] 0]
  set previous {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop" && $previous ne {}} {
      lappend steps [list [expr {abs([clock_arrival $inst] - [clock_arrival $previous])}] \
        [$previous getName] [$inst getName]]
    }
    set previous [expr {$kind eq "flop" ? $inst : {}}]
  }
}
set steps [lsort -real -decreasing -index 0 $steps]
puts [format "SCAN: %d neighbour steps, the largest %.1f ps, %d over 8 ps, on placement estimates" \
  [llength $steps] [lindex $steps 0 0] [llength [lmap step $steps { expr {[lindex $step 0] > 8.0 ? 1 : [continue]} }]]]
foreach step [lrange $steps 0 4] {
  puts [format "SCAN: neighbour step %.1f ps from %s to %s" {*}$step]
}
