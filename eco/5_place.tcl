source [file join [file dirname [info script]] eco.tcl]

load_stage 4_port
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set eco_insts [eco_instances]

# START POINTS
# Each new cell starts at the mean place of the pins that it shares a net with, found by a few
# rounds of averaging in which the 1.0 cells stay put. Clock, scan and reset nets are left aside,
# because their far ends would draw the cells off their logic.
set far_nets {}
foreach name {u_cfg_reset.sync_second u_cfg_reset.logic_second u_core_reset.logic_second} {
  dict set far_nets [register_output $name] 1
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
set neighbours {}
foreach inst $eco_insts {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40 || [dict exists $far_nets $net]
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {CLK SE SI}} {
        lappend others [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # A new flop or gate is drawn to its clock buffer as well, twice over, so that its clock wire stays short.
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend others [$iterm getInst] [$iterm getInst]
      }
    }
  }
  dict set neighbours $inst $others
}

set points {}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $eco_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[llength $other] == 2} {
        set point $other
      } elseif {[dict exists $points $other]} {
        set point [dict get $points $other]
      } elseif {[dict exists $placed $other]} {
        set point [dict get $placed $other]
      } else {
        continue
      }
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set points $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $eco_insts {
  if {![dict exists $points $inst]} {
    error "ECO: no start point for [$inst getName]"
  }
  dict set placed $inst [dict get $points $inst]
}

# LEGALISATION
# The fillers go, and the fill stage lays them again around the new cells. Each new cell takes the
# free stretch of row nearest its start point that holds it, so that no 1.0 cell moves and no new
# cell lands far from its logic where the rows near it are broken into short gaps.
remove_fillers
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict set rows $row_y [list $row_x $site_width [$row getSiteCount] [$row getOrient] {}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupy {rows_name x0 y0 x1 y1} {
  upvar $rows_name rows
  global row_height
  dict for {row_y row} $rows {
    if {$row_y + $row_height <= $y0 || $row_y >= $y1} {
      continue
    }
    lassign $row row_x site_width site_count orient taken
    set first [expr {max(0, ($x0 - $row_x) / $site_width)}]
    set last [expr {min($site_count, ($x1 - $row_x + $site_width - 1) / $site_width)}]
    if {$first < $last} {
      lappend taken [list $first $last]
      dict set rows $row_y [list $row_x $site_width $site_count $orient $taken]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    occupy rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The nearest gap in one row, as {cost site}, or {} where none is wide enough
proc row_gap {row x sites_needed} {
  lassign $row row_x site_width site_count orient taken
  set best {}
  set start 0
  foreach interval [concat [lsort -integer -index 0 $taken] [list [list $site_count $site_count]]] {
    lassign $interval first last
    if {$first - $start >= $sites_needed} {
      set want [expr {round(double($x - $row_x) / $site_width)}]
      set site [expr {min(max($want, $start), $first - $sites_needed)}]
      set cost [expr {abs($row_x + $site * $site_width - $x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $site]
      }
    }
    set start [expr {max($start, $last)}]
  }
  return $best
}

foreach inst $eco_insts {
  lassign [dict get $placed $inst] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row_y [lsort -integer -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] [dict keys $rows]] {
    if {$best ne {} && abs($row_y - $y) >= [lindex $best 0]} {
      break
    }
    set row [dict get $rows $row_y]
    set sites_needed [expr {($width + [lindex $row 1] - 1) / [lindex $row 1]}]
    set gap [row_gap $row $x $sites_needed]
    if {$gap ne {}} {
      set cost [expr {[lindex $gap 0] + abs($row_y - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y [lindex $gap 1]]
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no room in any row for [$inst getName]"
  }
  lassign $best cost row_y site
  lassign [dict get $rows $row_y] row_x site_width site_count orient taken
  set new_x [expr {$row_x + $site * $site_width}]
  $inst setOrient $orient
  $inst setLocation $new_x $row_y
  $inst setPlacementStatus PLACED
  occupy rows $new_x $row_y [expr {$new_x + $width}] [expr {$row_y + $row_height}]
}

# The legaliser then only checks the new cells, with every 1.0 cell locked.
set new_cells {}
foreach inst $eco_insts {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  dict set locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set chosen [lmap inst $eco_insts {$inst getLocation}]
detailed_placement
dict for {inst status} $locked {
  $inst setPlacementStatus $status
}
set shifted 0
foreach inst $eco_insts location $chosen {
  if {[$inst getLocation] ne $location} {
    incr shifted
  }
}
puts "PLACE: the legaliser moved $shifted of the new cells from the chosen gaps"
check_placement -verbose

set moved 0.0
foreach inst $eco_insts {
  lassign [dict get $placed $inst] x y
  lassign [$inst getLocation] final_x final_y
  set moved [expr {max($moved, (abs($final_x - $x) + abs($final_y - $y)) / double($units))}]
}
puts [format "PLACE: %d new cells legalised, at most %.1f um from their start points" [llength $eco_insts] $moved]

save_eco_stage 5_place
