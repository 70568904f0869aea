set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(POWER_NETLIST)
set lane_netlist $::env(POWER_LANE_NETLIST)
set top_spef $::env(POWER_SPEF)
set lane_spef $::env(POWER_LANE_SPEF)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)
set lane_instances [expr {[info exists ::env(POWER_LANES)] ? $::env(POWER_LANES) : {u_lane0 u_lane1}}]
set propagated [expr {[info exists ::env(POWER_PROPAGATED)] ? $::env(POWER_PROPAGATED) : 1}]

foreach path [list $netlist $lane_netlist $top_spef $lane_spef $sdc $activity] {
  if {![file exists $path]} {
    puts "power_ratio: FAIL missing input $path"
    exit 1
  }
}

# LIBRARIES
# Typical corner, as for the sign-off power figure. The memory views carry no
# real power data.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# NETLISTS AND PARASITICS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $lane_netlist
read_verilog $netlist
link_design -hier stap
read_spef $top_spef
foreach instance $lane_instances {
  read_spef -path $instance $lane_spef
}

read_sdc $sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# ACTIVITY
# The simulator's SAIF names nets alone, so its figures come as pin settings.
source $activity
report_activity_annotation > $report.activity
report_power -digits 6 > $report
report_power -digits 6
