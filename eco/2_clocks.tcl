source [file join [file dirname [info script]] eco.tcl]

load_stage 1_logic
read_tree_constraints [list read_spef $base_dir/final.spef]

# ESTIMATES
# Each new clock pin is tried on its candidate nets before routing. A 1.3 net that gains a pin is
# estimated again by the timer with the pin and its route. A new net carries its pins and, as
# wire load, a route from the nearest pin of the net with a detour of half again at the clock
# layers' capacitance. A net passes only if its worst pin stays below the slew limit less the
# margin, and the registers behind it stay inside the range of all registers (below).
set clock_slew_limit $::env(CLOCK_SLEW_LIMIT)
set clock_slew_margin 2.0           ;# ps, for the estimate's error
set clock_shift_limit 2.0           ;# ps, at the sinks of the IRQ_ENABLE leaf
set clock_wire_cap 0.1445           ;# fF per um, the clock wire of setRC.tcl
set clock_detour 1.5

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc route_estimate {net inst} {
  return [route_estimate_at $net [location $inst] $inst]
}

proc route_estimate_at {net here {inst {}}} {
  global clock_wire_cap clock_detour
  set reach {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set length [distance $here [location [$iterm getInst]]]
    if {$reach eq "" || $length < $reach} {
      set reach $length
    }
  }
  return [expr {$reach eq "" ? 0.0 : $reach * $clock_detour * $clock_wire_cap}]
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
  }
  return $worst
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# The net's sinks and their arrivals now, to be compared after a pin is added
proc net_state {net} {
  set state {}
  foreach iterm [net_sinks $net] {
    dict set state [pin_name $iterm] [arrival $iterm]
  }
  return $state
}

proc largest_shift {state} {
  set shift 0.0
  dict for {name before} $state {
    set shift [expr {max($shift, abs([get_property [get_pins $name] arrival_max_rise] - $before))}]
  }
  return $shift
}

# Trial connections leave no record, since only the chosen one is routed.
proc trial_connect {iterm net} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $inst_kept
}

# Wire load on a net: the 1.3 nets carry extracted parasitics, to which the estimate is added,
# and a new net has only its pins.
proc add_wire_load {net load} {
  set_load $load [get_nets [$net getName]]
}

# TARGET
# The mean arrival of the cfg_clk registers at SS, which the new flops should meet, and the
# earliest and latest register of both clocks, which bound the nominal skew. A new flop must
# arrive inside that range, and the registers behind a leaf that gains a pin must stay inside it
# with the leaf's shift and a margin for the route, which moved the sinks of a rerouted trunk
# leaf by up to 4 ps at SS on this layout.
set route_margin 5.0                ;# ps
proc clocked_register {inst} {
  set clock_pin [$inst findITerm CLK]
  return [expr {$clock_pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [$clock_pin getNet] ne "NULL"
    && ![regexp {^spare_} [$inst getName]]}]
}
set arrivals {}
set earliest {}
set latest {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![clocked_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clocks [get_property [get_pins [pin_name $clock_pin]] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set value [arrival $clock_pin]
  if {[get_name [lindex $clocks 0]] eq "cfg_clk"} {
    lappend arrivals $value
  }
  set earliest [expr {$earliest eq "" ? $value : min($earliest, $value)}]
  set latest [expr {$latest eq "" ? $value : max($latest, $value)}]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "CLOCKS: %d cfg_clk registers, mean arrival %.1f ps at SS; registers of both clocks from %.1f to %.1f ps" \
  [llength $arrivals] $target $earliest $latest]

# The register clock pins behind a net, through buffers, inverters and clock gates
proc registers_behind {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending next]
    if {[dict exists $seen [$next getName]]} {
      continue
    }
    dict set seen [$next getName] 1
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [clocked_register $inst]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc arrival_range {iterms} {
  set low {}
  set high {}
  foreach iterm $iterms {
    set value [arrival $iterm]
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    set high [expr {$high eq "" ? $value : max($high, $value)}]
  }
  return [list $low $high]
}

# IRQ_ENABLE[6]
# The flop joins its register's leaf where that leaf has margin, else it goes behind a spare gate
# on the leaf gate's enable.
set enable6 [role_instance enable6]
set enable_register [role_instance enable_register]
set leaf [pin_net $enable_register CLK]
set state [net_state $leaf]
set slew_before [worst_slew $leaf]
set wire [route_estimate $leaf $enable6]
move_iterm [$enable6 findITerm CLK] $leaf
set slew_after [worst_slew $leaf]
set shift [largest_shift $state]
set enable6_arrival [arrival [$enable6 findITerm CLK]]
puts [format "CLOCKS: IRQ_ENABLE\[6\] on %s: worst slew %.1f -> %.1f ps, route %.2f fF, other sinks move %.2f ps, arrival %.1f ps" \
  [$leaf getName] $slew_before $slew_after $wire $shift $enable6_arrival]
lassign [arrival_range [registers_behind $leaf]] behind_low behind_high
if {$slew_after > $clock_slew_limit - $clock_slew_margin || $shift > $clock_shift_limit
    || $behind_high + $route_margin > $latest || $behind_low - $route_margin < $earliest} {
  error "CLOCKS: the IRQ_ENABLE leaf has no margin for bit 6, which needs a spare gate on [[pin_net [net_driver $leaf] A] getName]"
}
record clock [plain [$enable6 getName]]/CLK [$leaf getName] [format %.1f $slew_after] [format %.1f $enable6_arrival]

# REFUSED
# The spare gate takes an ungated cfg_clk leaf. Each trunk leaf within reach is tried with the
# gate driving the flop and its lockup latch directly, and through the group's spare buffer, and
# the choice is the one whose flop arrival comes nearest the target with every slew in margin.
set refused [role_instance refused]
set gate [role_instance refused_gate]
set lockup [role_instance refused_lockup]
set buffer [role_instance refused_buffer]
set gate_clock [pin_net $gate GCLK]
set gate_reach 60.0

set candidates {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match *cfg_clk_trunk_leaf_* [$driver getName]]
      && [regexp {^BUF} [[$driver getMaster] getName]]
      && [distance [location $driver] [location $gate]] < $gate_reach} {
    lappend candidates $net
  }
}
if {[llength $candidates] == 0} {
  error "CLOCKS: no cfg_clk trunk leaf within $gate_reach um of [$gate getName]"
}

# The pins leave their tie nets once, for every trial.
foreach iterm [list [$gate findITerm CLK] [$refused findITerm CLK] [$lockup findITerm CLK] [$buffer findITerm A]] {
  record net [[$iterm getNet] getName]
  trial_connect $iterm NULL
}

# Each trial starts from the routed parasitics. A net that gains a pin is estimated again by the
# timer, with the new pin and its route, so the shift of its other sinks includes the estimate's
# own error against extraction.
set choice {}
foreach net $candidates {
  read_spef $base_dir/final.spef
  set state [net_state $net]
  set behind [registers_behind $net]
  lassign [arrival_range $behind] behind_low behind_high
  set slew_before [worst_slew $net]

  foreach buffered {0 1} {
    trial_connect [$gate findITerm CLK] $net
    if {$buffered} {
      set flop_clock [odb::dbNet_create [ord::get_db_block] eco_refused_clock_trial]
      trial_connect [$buffer findITerm A] $gate_clock
      trial_connect [$buffer findITerm Y] $flop_clock
    } else {
      set flop_clock $gate_clock
    }
    trial_connect [$refused findITerm CLK] $flop_clock
    trial_connect [$lockup findITerm CLK] $flop_clock
    add_wire_load $flop_clock [expr {[route_estimate $flop_clock $refused] + [route_estimate $flop_clock $lockup]}]
    set flop_arrival [arrival [$refused findITerm CLK]]
    set leaf_slew [worst_slew $net]
    set shift [largest_shift $state]
    set slews [list $leaf_slew [worst_slew $gate_clock] [worst_slew $flop_clock]]
    set fits [expr {[tcl::mathfunc::max {*}$slews] <= $clock_slew_limit - $clock_slew_margin
      && $flop_arrival >= $earliest + $route_margin && $flop_arrival <= $latest - $route_margin
      && ($behind eq "" || ($behind_high + $shift + $route_margin <= $latest && $behind_low - $shift - $route_margin >= $earliest))}]
    puts [format "CLOCKS: REFUSED gate on %s%s: leaf slew %.1f -> %.1f ps, gate and flop slews %.1f %.1f ps, other sinks move %.2f ps, %d registers behind at %s ps, flop arrival %.1f ps (target %.1f)%s" \
      [$net getName] [expr {$buffered ? ", buffered" : ""}] $slew_before {*}$slews $shift [llength $behind] \
      [expr {$behind eq "" ? "none" : [format "%.1f to %.1f" $behind_low $behind_high]}] $flop_arrival $target \
      [expr {$fits ? "" : ", out of margin"}]]
    if {$fits && ($choice eq "" || abs($flop_arrival - $target) < abs([lindex $choice 2] - $target))} {
      set choice [list $net $buffered $flop_arrival $leaf_slew]
    }

    # Back to the state before the trial
    add_wire_load $flop_clock 0
    foreach iterm [list [$gate findITerm CLK] [$refused findITerm CLK] [$lockup findITerm CLK] \
        [$buffer findITerm A] [$buffer findITerm Y]] {
      trial_connect $iterm NULL
    }
    if {$buffered} {
      odb::dbNet_destroy $flop_clock
    }
  }
}
if {$choice eq ""} {
  error "CLOCKS: no trunk leaf has margin for the REFUSED gate"
}

# The choice, connected for routing
lassign $choice net buffered flop_arrival slew
move_iterm [$gate findITerm CLK] $net
if {$buffered} {
  set flop_clock [new_net eco_refused_clock_buffered]
  move_iterm [$buffer findITerm A] $gate_clock
  move_iterm [$buffer findITerm Y] $flop_clock
  $buffer setDoNotTouch 1
  regexp {^spare_(r\d+c\d+)_(\w+)$} [$buffer getName] -> group role
  record cell [$buffer getName] $group $role [[$buffer getMaster] getName]
} else {
  set flop_clock $gate_clock
}
move_iterm [$refused findITerm CLK] $flop_clock
move_iterm [$lockup findITerm CLK] $flop_clock
record clock [plain [$gate getName]]/CLK [$net getName] [format %.1f $slew] [format %.1f $flop_arrival]
puts [format "CLOCKS: REFUSED gate on %s%s, flop arrival %.1f ps against %.1f ps" [$net getName] \
  [expr {$buffered ? " through the spare buffer" : ""}] $flop_arrival $target]

save_eco_stage 2_clocks
