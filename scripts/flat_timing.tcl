set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(FLAT_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set report_dir $::env(FLAT_REPORTS)
set lane_instances [expr {[info exists ::env(FLAT_LANES)] ? $::env(FLAT_LANES) : {u_lane0 u_lane1}}]
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]

foreach path [list $netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file exists $path]} {
    puts "flat_timing: FAIL missing input $path"
    exit 1
  }
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$tag

# LIBRARIES
# One corner a session, as sign-off times them. The memories have one typical
# view, which the SDC derates.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# NETLISTS
# The lane netlist defines the module that the top instantiates, so linking
# puts every lane cell under its instance.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $lane_netlist
read_verilog $netlist
link_design -hier stap

# PARASITICS
read_spef $top_spef
foreach instance $lane_instances {
  read_spef -path $instance $lane_spef
}

# A driver without parasitics is timed on pin loads alone. Only an output
# that drives nothing, such as an unused carry, may be left out.
set failures 0
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt
set handle [open ${prefix}_annotation.rpt]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "flat_timing: FAIL cannot read ${prefix}_annotation.rpt"
  exit 1
}
set listed 0
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    puts "flat_timing: FAIL unannotated driver $name is not in the netlist"
    incr loaded
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      puts "flat_timing: FAIL driver $name has loads and no parasitics"
      incr loaded
      break
    }
  }
}
if {$listed != $unannotated + $partial} {
  puts "flat_timing: FAIL ${prefix}_annotation.rpt lists $listed drivers against [expr {$unannotated + $partial}] counted"
  exit 1
}
if {$loaded > 0 || $partial > 0} {
  puts "flat_timing: FAIL $loaded loaded drivers unannotated, $partial partly"
  incr failures
}

# CONSTRAINTS
# The port budgets in the SDC count from the mean clock arrival, so the SDC is
# read again once the clocks are propagated.
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
# Slack is in the library's time unit, picoseconds for this kit. A worst slack
# far beyond any period means that nothing was timed.
set summary [open ${prefix}_summary.txt w]
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  set slack [worst_slack -$check]
  set tns [total_negative_slack -$check]
  if {![string is double -strict $slack] || abs($slack) > 1e5} {
    puts "flat_timing: FAIL $mode $tag $kind: no timed path (worst slack '$slack')"
    incr failures
    continue
  }
  set endpoints ${prefix}_${kind}_endpoints.rpt
  report_checks -path_delay $check -slack_max 0 -format end -group_path_count 100000 -endpoint_path_count 1 > $endpoints
  set handle [open $endpoints]
  set failing [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  if {($slack < 0) != ($failing > 0)} {
    puts "flat_timing: FAIL $endpoints gives $failing failing endpoints against a worst slack of $slack"
    incr failures
  }
  report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 1 > ${prefix}_$kind.rpt
  set line [format "%s %s %s: worst slack %.1f ps, total %.1f ps, %d failing endpoints" \
    $mode $tag $kind $slack $tns $failing]
  puts "flat_timing: $line"
  puts $summary $line
  puts "FIGURE flat_${mode}_${tag}_${kind}_wns_ps [format %.1f $slack]"
  if {$slack < 0} {
    incr failures
  }
}

# LANE PORTS
# The worst path through each lane port, which scripts/lane_views.tcl sets
# against the same port timed through the lane's Liberty view.
set ports [open ${prefix}_lane_ports.tsv w]
foreach instance $lane_instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[get_property $pin name] eq "core_clk"} {
      continue
    }
    set slacks {}
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -through $pin -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $ports [join [list $name [get_property $pin direction] {*}$slacks] \t]
  }
}
close $ports

# CLOCKS
# The tool's skew takes every pair of clock pins joined by a path, clock gates
# included. Insertion delay is the rising-edge network latency at the register
# clock pins of both levels, and its spread is their skew alone.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set skew_report ${prefix}_${name}_skew.rpt
  set latency_report ${prefix}_${name}_latency.rpt
  report_clock_skew -clocks $clock -digits 1 > $skew_report
  report_clock_latency -clocks $clock -digits 1 > $latency_report
  set handle [open $skew_report]
  set found [regexp {(-?[0-9.]+) setup skew} [read $handle] -> skew]
  close $handle
  set handle [open $latency_report]
  set pattern {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*\n\s*(-?[0-9.]+) skew}
  set found [expr {$found && [regexp $pattern [read $handle] -> early late spread]}]
  close $handle
  if {!$found} {
    puts "flat_timing: FAIL no clock figures for $name"
    incr failures
    continue
  }
  set line [format "%s %s %s: skew %.1f ps, insertion %.1f to %.1f ps, spread %.1f ps" \
    $mode $tag $name $skew $early $late $spread]
  puts "flat_timing: $line"
  puts $summary $line
  puts "FIGURE flat_${mode}_${tag}_${name}_skew_ps $skew"
  puts "FIGURE flat_${mode}_${tag}_${name}_insertion_min_ps $early"
  puts "FIGURE flat_${mode}_${tag}_${name}_insertion_max_ps $late"
  puts "FIGURE flat_${mode}_${tag}_${name}_spread_ps $spread"
}
close $summary

puts "flat_timing: $mode $tag [expr {$failures ? "FAILED" : "passed"}], $failures faults"
exit [expr {$failures ? 1 : 0}]
