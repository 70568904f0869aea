source [file join [file dirname [info script]] eco.tcl]

load_stage 4_port
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set eco_insts [eco_instances]

# START POINTS
# Each new cell starts at the mean place of the pins that it shares a net with, clock and scan
# enable nets aside. Cells that meet only new cells take their places in a second round.
proc start_point {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
        continue
      }
      lassign [dict get $placed $other_inst] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting $eco_insts
for {set round 0} {$round < 4 && [llength $waiting] > 0} {incr round} {
  set points {}
  foreach inst $waiting {
    set point [start_point $inst $placed]
    if {$point ne {}} {
      dict set points $inst $point
    }
  }
  set left {}
  foreach inst $waiting {
    if {[dict exists $points $inst]} {
      dict set placed $inst [dict get $points $inst]
    } else {
      lappend left $inst
    }
  }
  set waiting $left
}
if {[llength $waiting] > 0} {
  error "ECO: no start point for [llength $waiting] cells"
}

# LEGALISATION
# The fillers go, and the fill stage lays them again around the new cells. Every 1.0 cell is
# locked while the new cells are legalised, so that none of them moves.
remove_fillers
foreach inst $eco_insts {
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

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
detailed_placement
dict for {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0.0
foreach inst $eco_insts {
  lassign [dict get $placed $inst] x y
  lassign [$inst getLocation] final_x final_y
  set moved [expr {max($moved, (abs($final_x - $x) + abs($final_y - $y)) / double($units))}]
}
puts [format "PLACE: %d new cells legalised, at most %.1f um from their start points" [llength $eco_insts] $moved]

save_eco_stage 5_place
