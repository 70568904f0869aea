source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/12_final.odb

# The views are timed without set_driving_cell, which would add the clock port's driver to every arc.
set sdc $build_dir/abstract_$corner.sdc
set source [open $::env(SDC)]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $sdc
set_propagated_clock [all_clocks]

# The wires are read from the extraction of the final DEF that sign-off also makes. The router's own
# extraction gives the nets about 10% more capacitance, which made the views' outputs late.
read_spef $::env(PARASITICS)

# Where the level asks for it, each input of a gate is timed alone, as sign-off times the flat paths
# that the views stand for (flow/stap_abstract.tcl, or INPUTS_ALONE from the layout include).
if {[info exists ::env(INPUTS_ALONE)] && $::env(INPUTS_ALONE)} {
  set abstract_inputs_alone 1
}
if {[info exists abstract_inputs_alone] && $abstract_inputs_alone} {
  time_inputs_alone
}

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
# The supply pin layer is closed over the whole block by the writer. The pins alone are left
# there, so the top can route between the straps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  set lef [open $build_dir/$level.lef]
  set lines [split [read $lef] \n]
  close $lef
  set kept {}
  set inside 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\M} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer in $abstract_open_layers}]
    }
    if {!($inside && $dropping)} {
      lappend kept $line
    }
  }
  set lef [open $build_dir/$level.lef w]
  puts -nonewline $lef [join $kept \n]
  close $lef
}
