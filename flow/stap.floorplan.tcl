# PINS
# Every pin keeps the place that it has in the integrator's floorplan, from the table. The clocks
# enter at the south edge under the lanes, next to the root gate cluster.
set clock_x [expr {($lane_x + $lanes_east) / 2}]
set pin_file [open $flow_dir/$level.pins]
set placed_pins {}
foreach line [split [read $pin_file] "\n"] {
  if {[string match #* $line] || [string trim $line] eq {}} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "PINS: $name in the pin table is no port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins} {
    error "PINS: [$bterm getName] has no place in the pin table"
  }
}

# ROOT GATES
# The root gates are the clock gates fed from a clock port through buffers alone. They are put
# in a column just north of the clock pins, beside the taps, and held there.
proc feeds_from_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
          return [feeds_from_port [$input getNet]]
        }
      }
    }
  }
  return 0
}

set root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $root_gate_pattern [$inst getName]]
      && [feeds_from_port [[$inst findITerm CLK] getNet]]} {
    lappend root_gates $inst
  }
}

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc is_free {x0 y0 x1 y1} {
  global occupied
  foreach box $occupied {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# One gate to every other row, so no stretch of rail feeds two of them.
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.270 * $dbu)}]
set x_start [expr {round(($clock_x - 2.0) / 0.054) * $site}]
set y [expr {[$core yMin] + 2 * $row}]
foreach gate $root_gates {
  set width [[$gate getMaster] getWidth]
  set x $x_start
  while {![is_free $x $y [expr {$x + $width}] [expr {$y + $row}]]} {
    incr x $site
  }
  foreach placement_row [$block getRows] {
    if {[[$placement_row getBBox] yMin] == $y} {
      $gate setOrient [$placement_row getOrient]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $row}]]
  incr y [expr {2 * $row}]
}
puts "ROOT GATES: [llength $root_gates] placed at x [format %.2f $clock_x] um"
