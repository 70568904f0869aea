# ALWAYS-ON CLUSTER
# The flops and clock gates that the clock ports reach through buffers alone, other than the root
# gates, run at every edge. They are held in a region beside the root gate column, so that their
# share of the trunk is short, except the two flops of the input stream's handshake, which stay
# at the west edge beside their pins because every port is registered at the boundary.
proc trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend sinks {*}[trunk_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc region_of {name cells x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "REGION: %s holds %d cells in %.2f %.2f %.2f %.2f um" $name [llength $cells] $x0 $y0 $x1 $y1]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set always_on {}
set root_gates {}
foreach port $clock_entry_ports {
  foreach inst [trunk_sinks [[$block findBTerm $port] getNet]] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $root_gate_pattern [$inst getName]]} {
      lappend root_gates $inst
    } else {
      lappend always_on $inst
    }
  }
}
set west_edge {}
foreach inst $always_on {
  foreach pattern $west_edge_flops {
    if {[string match $pattern [$inst getName]]} {
      lappend west_edge $inst
    }
  }
}
if {[llength $west_edge] != 2} {
  error "REGION: [llength $west_edge] trunk flops match $west_edge_flops"
}
set cluster [lmap inst $always_on {expr {$inst in $west_edge ? [continue] : $inst}}]

# Beside the root gate column, west of it and south of the lanes
set core [$block getCoreArea]
set south [expr {[$core yMin] / double($dbu)}]
set west [expr {[$core xMin] / double($dbu)}]
set area 0.0
foreach inst $cluster {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_height $always_on_height
set cluster_width [expr {ceil($area / $always_on_density / $cluster_height)}]
set cluster_east [expr {[tcl::mathfunc::min {*}[lmap gate $root_gates {[$gate getBBox] xMin}]] / double($dbu) - 0.5}]
region_of always_on $cluster [expr {$cluster_east - $cluster_width}] $south $cluster_east [expr {$south + $cluster_height}]

set pin_y [lmap port $west_edge_pins {expr {[lindex [[[$block findBTerm $port] getBBox] yMin]] / double($dbu)}}]
region_of west_edge $west_edge $west [expr {[tcl::mathfunc::min {*}$pin_y] - 1.5}] \
  [expr {$west + $west_edge_width}] [expr {[tcl::mathfunc::max {*}$pin_y] + 1.5}]
