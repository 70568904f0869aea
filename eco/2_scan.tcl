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
# The new flops go at the end of the cfg_clk chain, ahead of its output gate, the cfg_clk flops
# first. SDFH gives QN, so every flop inverts the chain, as the others do.
set file [open $base_dir/scan_chains.tsv]
set rows [split [string trim [read $file]] \n]
close $file
set last_position 0
foreach row [lrange $rows 1 end] {
  lassign [split $row \t] chain_name position instance kind
  if {$chain_name eq "cfg" && $position > $last_position} {
    set last_position $position
    set last_instance $instance
  }
}
set order [concat [lsearch -all -inline -not $chain u_seq/*] [lsearch -all -inline $chain u_seq/*]]
set output_gate [find_instance scan_out_gate_cfg]
set previous [[[find_instance [plain $last_instance]] findITerm QN] getNet]
if {[[$output_gate findITerm A] getNet] ne $previous} {
  error "ECO: the cfg chain does not end at [plain $last_instance]"
}
set position $last_position
foreach name $order {
  set inst [find_instance $name]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  lappend rows [join [list cfg [incr position] [$inst getName] flop] \t]
}
[$output_gate findITerm A] disconnect
[$output_gate findITerm A] connect $previous
puts "SCAN: chain cfg runs to position $position"

set file [open $build_dir/scan_chains.tsv w]
puts $file [join $rows \n]
close $file

save_eco_stage 2_scan
