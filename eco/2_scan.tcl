source [file join [file dirname [info script]] eco.tcl]

load_stage 1_increment
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# The new flops take the scan enable branch of a 1.0 register of their own group, and the new
# gate that of the gates of the read data.
proc enable_net_of {inst} {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName] has no scan enable"
  }
  return $net
}
set cfg_enable [enable_net_of [register u_regs/sticky\[0\]]]
set core_enable [enable_net_of [register u_seq/sent_count\[0\]]]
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
