source [file join [file dirname [info script]] .. flow load.tcl]

read_db $build_dir/12_final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints [list read_spef $build_dir/final.spef]

# LIMIT
# The smaller of the kit's clock slew limit and any set_max_transition -clock_path in the SDC.
set limit $::env(CLOCK_SLEW_LIMIT)
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_max_transition\M} $line] && [string match *-clock_path* $line]
      && [regexp {\s([0-9]+(?:\.[0-9]*)?)(?:\s|$)} $line -> value]} {
    set limit [expr {min($limit, $value)}]
  }
}
close $sdc

# CLOCK TREE PINS
# Every pin on the nets from the clock ports down through buffers, inverters and clock gates.
set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set seen {}
set tree_pins {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pending [$output getNet]
      }
    }
  }
}

# SLEWS
set worst 0.0
set worst_pin {}
set over 0
foreach name [lsort -unique $tree_pins] {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "CLOCK SLEW: %s %.1f ps over %.1f ps" $name $slew $limit]
    }
  }
}
puts [format "CLOCK SLEW: %s %s, %d tree pins, worst %.1f ps at %s, limit %.1f ps, %d over" \
  [file rootname [file tail $::env(SDC)]] $corner [llength [lsort -unique $tree_pins]] $worst $worst_pin $limit $over]
if {[llength $tree_pins] == 0} {
  error "CLOCK SLEW: no clock tree found"
}
if {$over > 0} {
  error "CLOCK SLEW: $over clock tree pins over $limit ps"
}
