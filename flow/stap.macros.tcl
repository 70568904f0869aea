set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The memories' pins are on M4, whose tracks lie at 0.012 + k x 0.048 um. Each macro is moved
# by less than a track towards the inside of the core, so its pins sit on tracks in every orientation.
proc place_on_track {name x y orientation inward} {
  global block dbu
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set off [expr {fmod($pin_y - 0.012, 0.048)}]
  if {$off > 0.0005 && $off < 0.0475} {
    set y [expr {$inward > 0 ? $y + 0.048 - $off : $y - $off}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus LOCKED
}

# SNAPSHOT MEMORY
# Set A is the north row and set B the south row, SRAM k of each set in column k from the west.
# Pairs are mirrored so that their pin edges face one channel. The north row is also flipped,
# which keeps the address and control pins at the ends nearest the read multiplexer.
lassign [master_size fakeram_256x64] sram_width sram_height
set snapshot_srams [instances_of fakeram_256x64]
set set_a [lrange $snapshot_srams 0 3]
set set_b [lrange $snapshot_srams 4 7]
set column_x {}
set x [expr {$core_left + $loader_width}]
foreach step [list $pin_channel $pair_gap $pin_channel {}] {
  lappend column_x $x
  if {$step ne {}} {
    set x [expr {$x + $sram_width + $step}]
  }
}
set rows_east [expr {[lindex $column_x end] + $sram_width}]
foreach name $set_a x $column_x orientation {R180 MX R180 MX} {
  place_on_track $name $x [expr {$core_top - $sram_height}] $orientation -1
}
foreach name $set_b x $column_x orientation {MY R0 MY R0} {
  place_on_track $name $x $core_bottom $orientation 1
}

# LANES
# Both lanes face the read multiplexer with their snapshot edge, one each side of the bus.
lassign [master_size stap_cov_lane] lane_width lane_height
set lane_x [expr {ceil(($rows_east + $lane_spacing) / 0.432) * 0.432}]
set middle [expr {($core_bottom + $core_top) / 2}]
set lanes [instances_of stap_cov_lane]
foreach name $lanes y [list [expr {$middle + $lane_gap / 2}] [expr {$middle - $lane_gap / 2 - $lane_height}]] {
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $lane_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}
set lanes_east [expr {$lane_x + $lane_width}]

# MATRIX MEMORY
# Flush with the east edge, pins towards the engine, the output formatter between them.
lassign [master_size fakeregfile_64x64] matrix_width matrix_height
set matrix_srams [instances_of fakeregfile_64x64]
set matrix_x [expr {floor(($core_right - $matrix_width) / 0.054) * 0.054}]
place_on_track [lindex $matrix_srams 0] $matrix_x [expr {$core_top - $matrix_height}] MX -1
place_on_track [lindex $matrix_srams 1] $matrix_x $core_bottom R0 1

puts [format "MACROS: memory rows %.2f to %.2f, lanes %.2f to %.2f, matrix memories at %.2f" \
  [lindex $column_x 0] $rows_east $lane_x $lanes_east $matrix_x]
