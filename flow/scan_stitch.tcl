source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/4_spares.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]__scan"]
    $iterm connect $net
  }
  return $net
}

# CLOCK ROOT AND BRANCH OF EACH FLOP
# A branch is the root gate nearest the clock port. Buffers and inverters are walked through,
# and any other gate on the way is an error.
set root_of_net {}
proc clock_root {net} {
  global root_of_net root_gate_pattern
  if {[dict exists $root_of_net $net]} {
    return [dict get $root_of_net $net]
  }
  set root {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] {}]
    }
  }
  if {$root eq {}} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "SCAN: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_root [[$inst findITerm CLK] getNet]] port branch
      if {$branch eq {} && [string match $root_gate_pattern [$inst getName]]} {
        set branch [$inst getName]
      }
      set root [list $port $branch]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}
      }]
      set root [clock_root [[lindex $inputs 0] getNet]]
    } else {
      error "SCAN: clock net [$net getName] is driven by $master"
    }
  }
  dict set root_of_net $net $root
  return $root
}

# Spare flops have their clock tied low and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] port branch
  lassign [$inst getLocation] x y
  lappend flops [list $inst $port $branch [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ORDER
# Flops are grouped by branch, the groups from west to east, and each group is walked in
# horizontal bands that alternate direction. Chains of one clock split the result evenly.
set band 4.0
proc serpentine {flops} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst port branch x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc branch_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 2] $flop
  }
  set keyed {}
  dict for {branch members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 3]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $branch]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $item 1]]]
  }
  return $ordered
}

# The last flop of a chain has no reset, so at the top each scan output is gated by scan_en:
# it reads 0 in functional operation and does not toggle with the data. A block leaves its
# own output ungated, so that its timing view keeps a clocked arc to it.
proc gate_scan_out {chain net location} {
  global block db scan_enable scan_out_gated
  if {!$scan_out_gated} {
    return $net
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $scan_enable] getNet]
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $gated
}

# Hardened blocks carry their own chain, which is joined to the top's ports as it stands.
proc join_block_chain {chain instance scan_in scan_out} {
  global block scan_enable
  set inst [$block findInst $instance]
  set in_net [[$block findBTerm $scan_in] getNet]
  set pin [$inst findITerm scan_in]
  if {[$pin getNet] ne $in_net} {
    $pin disconnect
    $pin connect $in_net
  }
  set enable_pin [$inst findITerm $scan_enable]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {[$enable_pin getNet] ne $enable_net} {
    $enable_pin disconnect
    $enable_pin connect $enable_net
  }
  set port_box [[$block findBTerm $scan_out] getBBox]
  set port_location [list [$port_box xMin] [$port_box yMin]]
  connect_scan_out $scan_out [gate_scan_out $chain [net_of [$inst findITerm scan_out]] $port_location]
}

# A scan output tied low in the netlist loses its tie, and whatever drove only the tie goes too.
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_cone $input
  }
}

proc connect_scan_out {port net} {
  global block
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    # A net that keeps the port's name after the port has left it reads as the port in the DEF,
    # which then shows a loop through the scan output gate. It is renamed.
    if {[$old getName] eq $port} {
      $old rename "[regsub -all {[\[\]]} $port _]chain"
    }
    remove_dead_cone $old
  }
}

# STITCH
set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind"
set lockups 0
set used {}
dict for {chain spec} $scan_chains {
  if {[dict exists $spec block]} {
    join_block_chain $chain [dict get $spec block] [dict get $spec in] [dict get $spec out]
    puts $chain_file "$chain\t0\t[dict get $spec block]\tblock"
    puts "SCAN: chain $chain from [dict get $spec in] to [dict get $spec out] through [dict get $spec block]"
    continue
  }
  set clocks [dict get $spec clocks]
  set domain [lmap flop $flops {expr {[lindex $flop 1] in $clocks ? $flop : [continue]}}]
  set sharing [lmap {name other} $scan_chains {expr {[dict exists $other clocks] && [dict get $other clocks] eq $clocks ? $name : [continue]}}]
  set part [lsearch $sharing $chain]
  set ordered [branch_order $domain]
  set size [expr {([llength $ordered] + [llength $sharing] - 1) / [llength $sharing]}]
  set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

  set previous [[$block findBTerm [dict get $spec in]] getNet]
  set previous_flop {}
  set position 0
  foreach flop $members {
    lassign $flop inst port branch x y
    # A lockup latch holds the bit for half a cycle where the chain crosses between root gates.
    if {$previous_flop ne {} && [lindex $previous_flop 2] ne $branch} {
      set from [lindex $previous_flop 0]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$from getLocation]
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain\t[incr position]\t[$latch getName]\tlockup"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
    set previous_flop $flop
    puts $chain_file "$chain\t[incr position]\t[$inst getName]\tflop"
    lappend used $inst
  }
  set previous [gate_scan_out $chain $previous [[lindex $previous_flop 0] getLocation]]
  connect_scan_out [dict get $spec out] $previous
  puts "SCAN: chain $chain from [dict get $spec in] to [dict get $spec out], $position elements"
}
close $chain_file

if {[llength $used] != [llength $flops]} {
  error "SCAN: [expr {[llength $flops] - [llength $used]}] flops are on no chain"
}
puts "SCAN: [llength $used] flops stitched, $lockups lockup latches"

global_connect

save_stage 5_stitch
