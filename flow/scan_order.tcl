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

# CHAINS AS STITCHED
# Each chain is followed from its scan input. Repair may have put buffers or inverters on the
# chain's nets since the stitch, so the next scan pin is looked for behind them.
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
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
    if {$kind eq "end"} {
      return [list $elements $inst]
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

# Only the core_clk chains are ordered again. The cfg_clk chain and the lanes' chains keep their stitch.
set reordered {}
dict for {chain spec} $scan_chains {
  if {[dict exists $spec clocks] && [dict get $spec clocks] eq {core_clk}} {
    lappend reordered $chain
  }
}

set flops {}
set old_lockups {}
set ends {}
set old_length 0.0
foreach chain $reordered {
  lassign [trace_chain [dict get $scan_chains $chain in]] elements gate
  dict set ends $chain $gate
  set old_length [expr {$old_length + [chain_length $elements]}]
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      lappend flops $inst
    } else {
      lappend old_lockups $inst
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

set groups {}
foreach inst $flops {
  dict lappend groups [lindex [leaf_of $inst] 0] $inst
}

# ORDER
# The leaves are walked in horizontal bands that alternate direction, by the centre of their flops.
# Along a band they are taken a stretch at a time, and within a stretch from the latest clock to
# the earliest, so that at most crossings the capturing flop is clocked no later than the launching
# one. Within a leaf, each next flop is the nearest one left.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set band 12.0
set stretch 20.0
set keyed {}
dict for {leaf members} $groups {
  set x 0.0
  set y 0.0
  set arrival 0.0
  foreach inst $members {
    lassign [center $inst] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
    set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
  }
  set count [llength $members]
  set row [expr {int(($y / $count - $core_bottom) / $band)}]
  set along [expr {$row % 2 ? -$x / $count : $x / $count}]
  set step [expr {int(floor($along / $stretch))}]
  lappend keyed [list $row $step [expr {$arrival / $count}] $leaf]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -decreasing -index 2 $keyed]]]

set order {}
set here {}
foreach item $keyed {
  set left [dict get $groups [lindex $item end]]
  if {$here eq {}} {
    set here [center [lindex $left 0]]
  }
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
foreach gate [dict values $ends] {
  set pin [$gate findITerm A]
  lappend loose [[$pin getNet] getName]
  $pin disconnect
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
# The order is cut into chains of equal length, each from its scan input to its output gate,
# which moves next to the chain's new last flop.
proc net_of {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]__scan"]
    $iterm connect $net
  }
  return $net
}

set size [expr {([llength $order] + [llength $reordered] - 1) / [llength $reordered]}]
set crossings {}
set part 0
foreach chain $reordered {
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
  set gate [dict get $ends $chain]
  [$gate findITerm A] connect $previous
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  incr part
}

# LOCKUP LATCHES
# Where the scan input after a crossing has less hold slack than repair keeps in hand, a lockup
# latch clocked by the leaf that the chain leaves passes the bit on only once that clock falls.
# Other crossings are left to hold repair, which mends a few picoseconds with one buffer, a third
# of the latch's area. So are crossings that leave a clock gate, because a gate drives its flops
# with the tree's weakest cell and an extra clock pin there took the slow corner's clock slew to
# 59.8 ps against the limit of 60 ps.
estimate_parasitics -placement
set lockups 0
foreach crossing $crossings {
  lassign $crossing chain from to
  if {[hold_slack $to] >= $repair_hold_margin || [string match ICG* [lindex [leaf_of $from] 1]]} {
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
  [dict size $groups] [llength $crossings] $lockups $new_length [short_of_margin $flops]]
