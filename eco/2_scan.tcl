source [file join [file dirname [info script]] eco.tcl]

load_stage 1_increment
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# Each group of new flops takes the scan enable branch that serves 1.0 flops beside its logic: of
# the branches with a flop within reach, the one whose driver lies nearest and whose pins span the
# least. A long branch near its slew limit would break it with the new loads.
proc enable_net_of {inst} {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName] has no scan enable"
  }
  return $net
}

proc centre {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [[register $name] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength $names])}]
    set y [expr {$y + $inst_y / double([llength $names])}]
  }
  return [list $x $y]
}

proc enable_branch {anchors reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [centre $anchors] x y
  set best ""
  set seen {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > $reach * $units} {
      continue
    }
    set net [enable_net_of $inst]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [list $pin_x $pin_y]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cost [expr {(abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y) + $span) / $units}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO: no scan enable branch within $reach um of [lindex $anchors 0]"
  }
  puts [format "SCAN: enable branch %s for %s, %.1f um of driver distance and span" [$best getName] [lindex $anchors 0] $best_cost]
  return $best
}

set cfg_enable [enable_branch {u_regs/sticky[0] u_regs/sticky[4] u_regs/w_data[0] u_regs/w_data[5]} 15]
set core_enable [enable_branch {u_bank/started_count[0] u_seq/sent_count[0] loader_enable} 15]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "ECO: [$net getName] has no driver"
}
set read_gate [driver_of [[[register u_regs/rdata\[0\]] findITerm CLK] getNet]]
while {![string match ICG* [[$read_gate getMaster] getName]]} {
  set read_gate [driver_of [[$read_gate findITerm A] getNet]]
}
set gate_enable [enable_net_of $read_gate]

# SWAP
# Each new DFFHQNx1 becomes an SDFHx1, as the 1.0 flow swaps its flops after the floorplan.
set chain {}
foreach name $eco_cells {
  set inst [find_instance $name]
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
    continue
  }
  set db_name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] ${db_name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set enable [expr {[string match u_seq/* $name] ? $core_enable : $cfg_enable}]
  [$scan_inst findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan_inst rename $db_name
  dict set instance_index $name $scan_inst
  lappend chain $name
}
[[find_instance u_regs/clockgate_irq_enable] findITerm SE] connect $gate_enable
puts "SCAN: [llength $chain] flops swapped, the new gate's test enable joined"

# CHAIN 4
# Each group of new flops joins the cfg_clk chain after the chain flop nearest its logic, so that
# both hops stay short: the flop's link to its successor, buffers and all, now feeds the group's
# first flop, and the group's last flop feeds the successor. SDFH gives QN, so every flop inverts
# the chain, as the others do.
set file [open $base_dir/scan_chains.tsv]
set rows [split [string trim [read $file]] \n]
close $file
set header [lindex $rows 0]
set chain_rows {}
set other_rows {}
foreach row [lrange $rows 1 end] {
  lassign [split $row \t] chain_name position instance kind
  if {$chain_name eq "cfg"} {
    lappend chain_rows [list $position $instance $kind]
  } else {
    lappend other_rows $row
  }
}
set chain_rows [lsort -integer -index 0 $chain_rows]
set scan_input {flop SI lockup D}

proc join_after {anchors group} {
  global chain_rows scan_input
  lassign [centre $anchors] x y
  set best ""
  for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
    lassign [lindex $chain_rows $index] position instance kind
    if {$kind ne "flop"} {
      continue
    }
    lassign [[find_instance [plain $instance]] getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $chain_rows [expr {$best + 1}]] position next_name next_kind
  set next_pin [[find_instance [plain $next_name]] findITerm [dict get $scan_input $next_kind]]
  set link [$next_pin getNet]
  $next_pin disconnect
  foreach name $group {
    set inst [find_instance $name]
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  $next_pin connect $link
  set added [lmap name $group {list 0 [[find_instance $name] getName] flop}]
  set chain_rows [concat [lrange $chain_rows 0 $best] $added [lrange $chain_rows [expr {$best + 1}] end]]
  puts [format "SCAN: %s joins chain cfg after %s, %.1f um from its logic" [lindex $group 0] \
    [plain [lindex $chain_rows $best 1]] [expr {$best_distance / 1000.0}]]
}

join_after {u_regs/sticky[0] u_regs/sticky[4] u_regs/w_data[0] u_regs/w_data[5]} [lsearch -all -inline -not $chain u_seq/*]
join_after {u_bank/started_count[0] u_seq/sent_count[0] loader_enable} [lsearch -all -inline $chain u_seq/*]

set position 0
foreach row $chain_rows {
  lassign $row old_position instance kind
  lappend other_rows [join [list cfg [incr position] $instance $kind] \t]
}
puts "SCAN: chain cfg holds $position cells"
set file [open $build_dir/scan_chains.tsv w]
puts $file [join [concat [list $header] $other_rows] \n]
close $file

save_eco_stage 2_scan
