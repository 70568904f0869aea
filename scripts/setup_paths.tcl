set platform_dir $::env(PLATFORM_DIR)
set level $::env(TRACE_LEVEL)
set top_signoff $::env(TRACE_TOP_SIGNOFF)
set lane_signoff $::env(TRACE_LANE_SIGNOFF)
set sdc $::env(TRACE_SDC)
set report_dir $::env(TRACE_REPORTS)
set inputs $::env(TRACE_INPUTS)
set count [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 6}]
set named [expr {[info exists ::env(TRACE_PATHS)] ? $::env(TRACE_PATHS) : {}}]
set lane stap_cov_lane

if {$level ni {flat lane} || $inputs ni {joint alone}} {
  puts "setup_paths: FAIL TRACE_LEVEL must be flat or lane and TRACE_INPUTS joint or alone"
  exit 1
}
set lane_netlist $lane_signoff/layout/final.v
set lane_spef $lane_signoff/parasitics/SS.spef
set top_netlist $top_signoff/layout/final.v
set top_spef $top_signoff/parasitics/SS.spef
set inputs_needed [list $lane_netlist $lane_spef $sdc]
if {$level eq "flat"} {
  lappend inputs_needed $top_netlist $top_spef
}
foreach path $inputs_needed {
  if {![file exists $path]} {
    puts "setup_paths: FAIL missing input $path"
    exit 1
  }
}
file mkdir $report_dir
set prefix $report_dir/${level}_$inputs

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# NETLISTS AND PARASITICS
# The same sign-off files that the flat check reads, with either the whole
# hierarchy or the lane alone under the lane's own constraints.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $lane_netlist
if {$level eq "flat"} {
  read_verilog $top_netlist
  link_design -hier stap
  read_spef $top_spef
  foreach instance {u_lane0 u_lane1} {
    read_spef -path $instance $lane_spef
  }
} else {
  link_design $lane
  read_spef $lane_spef
}

read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sign-off times each input of a gate alone. The router's timer by default
# times the inputs that carry one signal as switching together.
source $::env(PNR_HOOKS)
if {$inputs eq "alone"} {
  time_inputs_alone
}

# PATHS
# Each report is written twice, with the derates of the SDC and with every
# derate at 1, so that the clock arrivals can be read both ways.
proc write_paths {file named count} {
  set fields {slew capacitance input_pins fanout}
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 2 > $file
  foreach {from to} $named {
    set start [get_pins -quiet $from]
    set end [get_pins -quiet $to]
    if {$start eq "" || $end eq ""} {
      puts "setup_paths: FAIL no pin $from or $to"
      exit 1
    }
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
      -fields $fields -digits 2 >> $file
  }
}

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > ${prefix}_endpoints.rpt
write_paths ${prefix}_derated.rpt $named $count
puts [format "setup_paths: %s %s worst setup %.2f ps" $level $inputs [worst_slack -max]]

foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
if {$level eq "flat"} {
  set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -early 1.0 -cell_delay $memories
  set_timing_derate -late 1.0 -cell_delay $memories
}
write_paths ${prefix}_nominal.rpt $named $count
puts [format "setup_paths: %s %s worst setup without derates %.2f ps" $level $inputs [worst_slack -max]]
