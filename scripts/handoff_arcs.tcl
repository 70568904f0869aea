set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
set lane $::env(LANE)
set corner $::env(CORNER)

# LIBRARIES AND NETLISTS
set tag [dict get {slow SS typical TT fast FF} $corner]
# The sequential cells come from copies without the clock gates' arc condition.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib_dir [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : "$platform_dir/lib/NLDM"}]
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_verilog $handoff_dir/$lane.v
read_verilog $handoff_dir/$top.v
link_design $top

# CONSTRAINTS
# As the timing views are written: no driving cells, so every port and both clock ports switch
# ideally, and no uncertainty. Each measured port counts from its clock's edge.
set filtered $::env(ARCS_DIR)/${top}_func_$corner.sdc
set source [open $handoff_dir/${top}_func_$corner.sdc]
set target [open $filtered w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $filtered
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $::env(ARC_PORTS) {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# PARASITICS
read_spef $handoff_dir/$top.spef
foreach instance $::env(LANES) {
  read_spef -path $instance $handoff_dir/$lane.spef
}

# ARCS
# Setup is the period less the slack, hold the negative slack. Clock to output is the data arrival,
# which is the period less the setup slack and the hold slack itself.
proc path_slack {side args} {
  with_output_to_variable text [list report_checks -path_delay $side -digits 3 {*}$args]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path [join $args]"
  }
  return $slack
}

foreach {port clock} $::env(ARC_PORTS) {
  set period [get_property [get_clocks $clock] period]
  if {[get_property [get_ports $port] direction] eq "input"} {
    puts [format "arc %s %s setup %.2f" $corner $port [expr {$period - [path_slack max -from [get_ports $port]]}]]
    puts [format "arc %s %s hold %.2f" $corner $port [expr {-[path_slack min -from [get_ports $port]]}]]
  } else {
    puts [format "arc %s %s clock_to_output_max %.2f" $corner $port [expr {$period - [path_slack max -to [get_ports $port]]}]]
    puts [format "arc %s %s clock_to_output_min %.2f" $corner $port [path_slack min -to [get_ports $port]]]
  }
}
