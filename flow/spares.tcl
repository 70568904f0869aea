source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# GROUP
set members {}
set group_width 0.0
foreach {role cell} $spare_group {
  set master [$db findMaster $cell$spare_suffix]
  if {$master eq "NULL"} {
    error "SPARES: no cell $cell$spare_suffix"
  }
  lappend members $role $master
  set group_width [expr {$group_width + [$master getWidth] / double($dbu)}]
}

# BLOCKED AREAS
# Macros with their halo, the placement regions (the always-on cluster) and any blockage
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# FREE ROW SEGMENTS
# Each row less the blocked areas that cross it, kept where half a group fits
set half [expr {$group_width / 2.0 + 0.5}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set pieces [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  foreach area $blocked {
    lassign $area a0 b0 a1 b1
    if {$b0 >= $y1 || $b1 <= $y0} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$a1 <= $p0 || $a0 >= $p1} {
        lappend cut $piece
        continue
      }
      if {$a0 > $p0} {
        lappend cut [list $p0 $a0]
      }
      if {$a1 < $p1} {
        lappend cut [list $a1 $p1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece p0 p1
    if {$p1 - $p0 >= 2 * $half} {
      lappend segments [list [expr {$p0 + $half}] [expr {$p1 - $half}] $y0]
    }
  }
}

# Nearest place to a point, by Manhattan distance, where a group's two rows fit
proc nearest_free {x y} {
  global segments
  set best {}
  foreach segment $segments {
    lassign $segment x0 x1 row_y
    set along [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($along - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $along $row_y $distance]
    }
  }
  return $best
}

# GRID
# Rows 15 um apart and points 30 um apart, every other row shifted by half a pitch. One row and
# one point beyond the core's far edges are clamped onto it, since the edge lies outside the
# reach of the last row.
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_row_pitch))}]
set points [expr {int(ceil(($core_x1 - $core_x0) / $spare_point_pitch))}]
set placed {}
set moved 0
set dropped 0
for {set r 0} {$r <= $rows} {incr r} {
  set y [expr {min($core_y0 + $r * $spare_row_pitch, $core_y1)}]
  set shift [expr {$r % 2 ? $spare_point_pitch / 2.0 : 0.0}]
  for {set c 0} {$c <= $points} {incr c} {
    set x [expr {$core_x0 + $shift + $c * $spare_point_pitch}]
    if {$x > $core_x1 + $spare_point_pitch / 2.0} {
      continue
    }
    set x [expr {min($x, $core_x1)}]
    lassign [nearest_free $x $y] free_x free_y distance
    if {$distance eq {} || $distance > $spare_reach} {
      puts [format "SPARES: point r%02dc%02d at %.2f %.2f um has no free place within %.1f um, dropped" $r $c $x $y $spare_reach]
      incr dropped
      continue
    }
    if {$distance > 0.6} {
      incr moved
    }
    lappend placed [list [format r%02dc%02d $r $c] $free_x $free_y]
  }
}

# PLACE AND TIE
# The group takes two rows from its place, logic in the first and the sequential cells in the
# second, centred on the point. Inputs go to the group's own tie cells, outputs stay open.
proc row_at {y} {
  global block dbu
  foreach row [$block getRows] {
    if {abs([[$row getBBox] yMin] - round($y * $dbu)) < 2} {
      return $row
    }
  }
  return NULL
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set sequential {flop_a flop_b gate latch}
set cells 0
foreach point $placed {
  lassign $point name x y
  set high [odb::dbNet_create $block spare_${name}_high]
  set low [odb::dbNet_create $block spare_${name}_low]
  set instances {}
  foreach {role master} $members {
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    dict set instances $role $inst
    incr cells
  }
  foreach line [list [lmap {role master} $members {expr {$role in $sequential ? [continue] : $role}}] $sequential] \
      line_y [list $y [expr {$y + $row_height}]] {
    if {[row_at $line_y] eq "NULL"} {
      set line_y [expr {$y - $row_height}]
    }
    set width 0.0
    foreach role $line {
      set width [expr {$width + [[[dict get $instances $role] getMaster] getWidth] / double($dbu)}]
    }
    set along [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
    set row [row_at $line_y]
    foreach role $line {
      set inst [dict get $instances $role]
      $inst setOrient [expr {$row eq "NULL" ? "R0" : [$row getOrient]}]
      $inst setLocation [expr {round($along * $dbu)}] [expr {round($line_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set along [expr {$along + [[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
  dict for {role inst} $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie_high" && [$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $high
      } elseif {$role eq "tie_low" && [$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {[$iterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$role in $spare_tie_high ? $high : $low}]
      }
    }
    # The tree builder stops on a sequential cell that is held, so only the rest are.
    if {$role ni $sequential} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
puts [format "SPARES: %d groups of %d cells, %d cells in all, %d moved off their grid point, %d points dropped" \
  [llength $placed] [expr {[llength $members] / 2}] $cells $moved $dropped]

global_connect
check_supplies

save_stage 4_spares
