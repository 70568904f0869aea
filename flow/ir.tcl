source [file join [file dirname [info script]] load.tcl]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_constraints

# The platform gives M8 and M9 no resistance, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# LOADS
# Memories and hardened blocks draw the fixed powers of the IR budget, the cells their own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  }
}

report_power

# SOURCES
# Bump pads when the level has them, else its own supply pins on their layer.
foreach net {VDD VSS} {
  if {[file exists $build_dir/bumps_$net.vsrc]} {
    set sources [list -vsrc $build_dir/bumps_$net.vsrc]
  } else {
    set sources {-source_type FULL}
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $build_dir/ir_${stage}_$net.csv
}
