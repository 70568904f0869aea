set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(SKEW_NETLIST)
set lane_netlist $::env(SKEW_LANE_NETLIST)
set top_spef $::env(SKEW_SPEF)
set lane_spef $::env(SKEW_LANE_SPEF)
set sdc $::env(SKEW_SDC)
set table $::env(SKEW_TABLE)
set lanes $::env(SKEW_LANES)
set lane_module $::env(SKEW_LANE_MODULE)
set tag [dict get {slow SS fast FF} $::env(SKEW_CORNER)]
file delete $table

foreach path [list $netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file exists $path]} {
    puts "register_skew: FAIL missing input $path"
    exit 1
  }
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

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
foreach lane $lanes {
  # Linking gives each copy of the block a module name of its own, stap_cov_lane_u_lane1 say.
  set cell [get_cells -quiet $lane]
  if {$cell eq {} || ![string match $lane_module* [get_property $cell ref_name]]} {
    puts "register_skew: FAIL $lane is no instance of $lane_module"
    exit 1
  }
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# Nominal arrivals: the clocks are propagated as in sign-off, and the SDC's derates are taken off.
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# ARRIVALS
set handle [open $table.tmp w]
set count 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    puts $handle [join [list [get_name $clock] [get_full_name $pin] [get_property $cell ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    incr count
  }
}
puts $handle "end\t$count\t[join $lanes ,]"
close $handle
file rename -force $table.tmp $table
