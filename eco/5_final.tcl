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
set total 0.0
foreach name [lsort [touched_nets]] {
  set net [[ord::get_db_block] findNet $name]
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  set total [expr {$total + $length}]
  puts $file [format "net\t%s\t%.1f um" $name $length]
}
close $file
puts [format "FINISH: %d spares in use, %d pins moved, %d nets routed again with %.1f um of wire" \
  [llength [record_lines cell]] [llength [record_lines pin]] [llength [touched_nets]] $total]

save_eco_stage 5_final
write_db $build_dir/12_final.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# PARASITICS
extract_routed $build_dir/final.spef
