source [file join [file dirname [info script]] eco.tcl]

load_stage 2_scan
read_constraints
read_tree_constraints [list read_spef $base_dir/final.spef]
set block [ord::get_db_block]

# UNGATED TREE BUFFERS
# Every buffer that the clock reaches from its port before any clock gate.
proc ungated_buffers {clock} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst getName] in $found} {
          continue
        }
        lappend found [$inst getName]
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $found
}

# The buffer within reach of the registers it serves whose output arrives nearest the mean
# arrival of the clock's registers, or with "nearest" the buffer nearest them that drives flops.
proc pick_buffer {clock anchors reach {rule mean}} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach name $anchors {
    lassign [[register $name] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength $anchors])}]
    set y [expr {$y + $inst_y / double([llength $anchors])}]
  }
  set mean [mean_clock_arrival $clock]
  set units [$block getDbUnitsPerMicron]
  set best ""
  foreach name [ungated_buffers $clock] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / $units}]
    if {$distance > $reach} {
      continue
    }
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    set miss [expr {abs($arrival - $mean)}]
    if {$rule eq "nearest"} {
      set flops 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops == 0} {
        continue
      }
      set miss $distance
    }
    if {$best eq "" || $miss < $best_miss} {
      set best $inst
      set best_miss $miss
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no ungated $clock buffer within $reach um of [lindex $anchors 0]"
  }
  puts [format "CLOCK: %s from %s, %.1f ps at its output against a mean of %.1f ps, %.1f um away" \
    $clock [$best getName] $best_arrival $mean $best_distance]
  return [[$best findITerm Y] getNet]
}

# CONFIGURATION CLOCK
# The interrupt register and DONE sit with the flags, and the new gate with the write data.
set cfg_anchors {u_regs/sticky[0] u_regs/sticky[4] u_regs/w_data[0] u_regs/w_data[5]}
set cfg_net [pick_buffer cfg_clk $cfg_anchors 40]
foreach name {u_regs/clockgate_irq_enable u_regs/done$_DFF_P_ u_regs/irq$_DFF_P_} {
  [[find_instance $name] findITerm CLK] connect $cfg_net
}

# CORE CLOCK
# The event flops sit beside the counts that form IDLE, on the nearest leaf of the ungated trunk.
set core_anchors {u_bank/started_count[0] u_seq/sent_count[0] loader_enable}
set core_net [pick_buffer core_clk $core_anchors 40 nearest]
foreach name {u_seq/idle_seen$_DFF_P_ u_seq/done_first$_DFF_P_ u_seq/done_second$_DFF_P_} {
  [[find_instance $name] findITerm CLK] connect $core_net
}

save_eco_stage 3_clocks
