source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/1_floorplan.odb
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/$level.pdn.tcl

# The top has no supply pins, since its bumps are modelled as sources on M9.
set terminals [expr {$supply_pin_layer eq {} ? "-dont_require_terminals" : ""}]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning {*}$terminals
}

save_stage 2_pdn
