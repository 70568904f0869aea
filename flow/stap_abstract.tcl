# The SoC's grid meets the top on M9. That layer is left open, and every other layer stays closed.
set abstract_open_layers {M9}
set supply_pin_layers {M9}
source [file join [file dirname [info script]] abstract.tcl]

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
