# The SoC's grid meets the top on M9. That layer is left open, and every other layer stays closed.
set abstract_open_layers {M9}
set supply_pin_layers {M9}
# The top's views time each input of a gate alone, as sign-off does. The router's timer takes the
# inputs of a gate that carry one signal as switching together, and m_axis_tready reaches one AO32x1
# in u_out on two inputs, which put that port's rising hold arc 2.6 ps above the flat path (run 28).
# The lane's views keep the router's default: at every path that the hand-off check compares they
# agree with the flat lane within 0.5 ps, and timed alone their tables move by up to 0.2 ps, which
# moved the top's placement and put its deepest clock branch 25 ps later (run 29).
set abstract_inputs_alone 1
source [file join [file dirname [info script]] abstract.tcl]

# DERATED OUTPUT ARCS
# The writer applies the constraints' derates to the port checks and leaves the clock-to-output arcs
# nominal. Each output's arcs are scaled by the ratio of its derated arrival to its nominal one, the
# late ratio on the max arcs and the early one on the min arcs (those that the writer marks with an
# sdf_cond), so that the view gives the derated paths and the SoC must not derate the block again.
proc output_arrivals {} {
  set arrivals {}
  foreach port [get_ports -filter "direction == output" *] {
    foreach side {max min} {
      set ends [find_timing_paths -to $port -path_delay $side]
      if {[llength $ends]} {
        set points [get_property [lindex $ends 0] points]
        dict set arrivals [get_full_name $port] $side [get_property [lindex $points end] arrival]
      }
    }
  }
  return $arrivals
}
set derated [output_arrivals]
unset_timing_derate
set nominal [output_arrivals]

set lib $build_dir/${level}_$corner.lib
set handle [open $lib]
set lines [split [read $handle] \n]
close $handle
set kept {}
set pin ""
set group {}
set depth 0
set ratios {max {} min {}}
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    if {![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend kept $line
      continue
    }
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  # One timing group is complete.
  set text [join $group \n]
  regexp {timing_type\s*:\s*(\w+)} $text -> kind
  if {[string match combinational* $kind]} {
    error "ABSTRACT: $pin has a $kind arc, which is not derated here"
  }
  if {$kind ni {rising_edge falling_edge}} {
    lappend kept {*}$group
    set group {}
    continue
  }
  set side [expr {[regexp {sdf_cond} $text] ? "min" : "max"}]
  if {![dict exists $derated $pin $side] || ![dict exists $nominal $pin $side]} {
    error "ABSTRACT: no $side path to the output $pin, which has a clock-to-output arc"
  }
  set ratio [expr {[dict get $derated $pin $side] / [dict get $nominal $pin $side]}]
  dict set ratios $side $pin $ratio
  set delay 0
  foreach row $group {
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $row]} {
      set delay 1
    } elseif {[regexp {\}} $row]} {
      set delay 0
    } elseif {$delay} {
      set changes {}
      foreach {quoted numbers} [regexp -all -inline {"([^"]*)"} $row] {
        set values [lmap value [split $numbers ,] { format %.2f [expr {$value * $ratio}] }]
        lappend changes $quoted "\"[join $values ,]\""
      }
      set row [string map $changes $row]
    }
    lappend kept $row
  }
  set group {}
}
if {$depth != 0} {
  error "ABSTRACT: $lib ends inside a group"
}
dict for {side table} $ratios {
  if {![dict size $table]} {
    error "ABSTRACT: $lib has no $side clock-to-output arc"
  }
  set values [lsort -real [dict values $table]]
  puts [format "ABSTRACT: %d %s clock-to-output arcs derated by %.4f to %.4f" \
    [dict size $table] $side [lindex $values 0] [lindex $values end]]
}
set handle [open $lib w]
puts -nonewline $handle [join $kept \n]
close $handle

# SUPPLY PINS
# The writer gives each supply pin the whole grid, vias included. The pins keep their M9 straps only,
# and the layers below are left to the obstruction that covers the block.
if {$corner eq "slow"} {
  set lef [open $build_dir/$level.lef]
  set lines [split [read $lef] \n]
  close $lef
  set kept {}
  set pin ""
  set supply 0
  set layer ""
  set shapes {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply 0
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\M} $line]} {
      set supply 1
      dict set shapes $pin 0
    }
    if {$supply && $pin ne ""} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer ni $supply_pin_layers} {
          continue
        }
      } elseif {[regexp {^\s*VIA\M} $line]} {
        continue
      } elseif {[regexp {^\s*(RECT|POLYGON)\M} $line]} {
        if {$layer ni $supply_pin_layers} {
          continue
        }
        dict incr shapes $pin
      }
    }
    lappend kept $line
  }
  # Via definitions that no shape uses any longer are dropped with the rest.
  set used {}
  foreach line $kept {
    if {[regexp {^\s+VIA\s+\S+\s+\S+\s+(\S+)\s*;} $line -> name]} {
      dict set used $name 1
    }
  }
  set lines $kept
  set kept {}
  set dropping 0
  foreach line $lines {
    if {[regexp {^VIA\s+(\S+)} $line -> name]} {
      set dropping [expr {![dict exists $used $name]}]
      set via $name
    }
    if {!$dropping} {
      lappend kept $line
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $via} {
      set dropping 0
    }
  }

  if {![dict size $shapes]} {
    error "ABSTRACT: $level.lef has no supply pin"
  }
  dict for {name count} $shapes {
    if {$count == 0} {
      error "ABSTRACT: supply pin $name has no shape on $supply_pin_layers"
    }
    puts "ABSTRACT: supply pin $name keeps $count shapes on $supply_pin_layers"
  }
  set lef [open $build_dir/$level.lef w]
  puts -nonewline $lef [join $kept \n]
  close $lef
}
