source [file join [file dirname [info script]] eco.tcl]

load_stage 4_repair
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
# The fill and every other cell stay as in 1.3, so nothing is placed here.
check_placement -verbose
check_supplies
drt::check_drc -output_file $build_dir/drc_final.rpt
set wiring_faults [wiring_check]
puts "FINISH: $wiring_faults wiring faults, report in drc_final.rpt"
if {$wiring_faults > 0} {
  error "FINISH: $wiring_faults wiring faults"
}

# RECORD
# The spares in use by group and kind, the pins moved, the nets routed again and the wire that
# they now carry
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $build_dir/eco_summary.tsv w]
puts $file "kind\tname\tdetail"
foreach line [record_lines cell] {
  puts $file "spare\t[lindex $line 0]\t[lindex $line 1] [lindex $line 2] [lindex $line 3]"
}
foreach line [record_lines pin] {
  puts $file "pin\t[lindex $line 0]/[lindex $line 1]\t[lindex $line 2] -> [lindex $line 3]"
}
foreach line [record_lines clock] {
  puts $file "clock\t[lindex $line 0]\t[lindex $line 1], slew [lindex $line 2] ps, arrival [lindex $line 3] ps (estimates at SS)"
}
# Wire lengths against those of 1.3, which the route stage noted before it took the wires
set base_length {}
foreach line [record_lines length] {
  dict set base_length [lindex $line 0] [lindex $line 1]
}
proc wire_length {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  return [expr {[[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set before 0.0
set after 0.0
foreach name [lsort [touched_nets]] {
  set old [expr {[dict exists $base_length $name] ? [dict get $base_length $name] : 0.0}]
  set new [wire_length $name]
  set before [expr {$before + $old}]
  set after [expr {$after + $new}]
  puts $file [format "net\t%s\t%.1f um, 1.3 %.1f um" $name $new $old]
}
close $file
puts [format "FINISH: %d spares in use, %d pins moved, %d nets routed again, their wire %.1f um against %.1f um in 1.3 (%+.1f um)" \
  [llength [record_lines cell]] [llength [record_lines pin]] [llength [touched_nets]] $after $before [expr {$after - $before}]]

save_eco_stage 5_final
write_db $build_dir/12_final.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# PARASITICS
extract_routed $build_dir/final.spef
