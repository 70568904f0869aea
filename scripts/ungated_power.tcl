# The design, parasitics, constraints and activity load as for the power ratios.
source [file join [file dirname [info script]] power_ratio.tcl]

set table $::env(UNGATED_TABLE)
set root_pattern $::env(UNGATED_ROOT_GATES)
file delete $table

proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell ne {} && [get_property $library_cell is_clock_gate]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return repeater
  }
  if {$library_cell ne {} && [get_property $library_cell is_sequential]} {
    return register
  }
  return other
}

# TRUNK
# Each clock is followed from its port through buffers and inverters. A clock gate ends the trunk,
# and so does the clock pin of a register.
set corner [sta::cmd_corner]
set handle [open $table.tmp w]
set seen {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [get_nets -of_objects [get_ports [get_full_name $source]]]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name $clock_name
      set kind [cell_kind $cell]
      set pin_name [get_name [get_pins $pin]]
      switch $kind {
        gate {
          set group [expr {[regexp $root_pattern $name] ? "root gate" : "trunk gate"}]
        }
        repeater {
          set group "trunk buffer"
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne {}} {
              lappend queue $next
            }
          }
        }
        register {
          set group [expr {[get_property $pin is_clock] ? "always-on register" : "other"}]
        }
        default {
          set group other
        }
      }
      set power [sta::instance_power $cell $corner]
      puts $handle [join [list $clock_name $group $name [get_property $cell ref_name] $pin_name {*}$power] \t]
    }
  }
}

# Root gates that the trunk did not reach are listed too, so that a misplaced gate shows.
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![dict exists $seen $name] && [regexp $root_pattern $name]} {
    puts $handle [join [list none "unreached root gate" $name [get_property $cell ref_name] - 0 0 0 0] \t]
  }
}
puts $handle "end\t[dict size $seen]"
close $handle
file rename -force $table.tmp $table
