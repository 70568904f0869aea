set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(VIEWS_NETLIST)
set top_spef $::env(VIEWS_SPEF)
set lane_lef $::env(VIEWS_LANE_LEF)
set lane_lib $::env(VIEWS_LANE_LIB)
set flat_ports $::env(VIEWS_FLAT_PORTS)
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
set report_dir $::env(VIEWS_REPORTS)
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]

foreach path [list $netlist $top_spef $lane_lef $lane_lib $flat_ports $sdc] {
  if {![file exists $path]} {
    puts "lane_views: FAIL missing input $path"
    exit 1
  }
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$tag

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_liberty $lane_lib

# NETLIST
# The top alone, with each lane as the cell of its view, as sign-off times it.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $lane_lef
read_verilog $netlist
link_design stap
read_spef $top_spef

read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# WORST SLACK
set failures 0
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  set slack [worst_slack -$check]
  if {![string is double -strict $slack] || abs($slack) > 1e5} {
    puts "lane_views: FAIL $mode $tag $kind: no timed path (worst slack '$slack')"
    incr failures
    continue
  }
  puts [format "lane_views: %s %s %s: worst slack %.1f ps through the views" $mode $tag $kind $slack]
}

# PORTS
# A view is optimistic at a port where its slack is above the flat one.
set handle [open $flat_ports]
set flat {}
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name direction setup hold
  dict set flat $name [list $direction $setup $hold]
}
close $handle
if {[dict size $flat] == 0} {
  puts "lane_views: FAIL no lane ports in $flat_ports"
  exit 1
}
set table [open ${prefix}_lane_views.tsv w]
puts $table "port\tdirection\tsetup_views\tsetup_flat\thold_views\thold_flat"
set compared 0
set optimism {setup {-1e9 {}} hold {-1e9 {}}}
set pessimism {setup {-1e9 {}} hold {-1e9 {}}}
dict for {name entry} $flat {
  lassign $entry direction flat_setup flat_hold
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne $direction} {
    puts "lane_views: FAIL flat port $name is not an $direction of a lane view"
    incr failures
    continue
  }
  set through [expr {$direction eq "input" ? "-to" : "-from"}]
  set row [list $name $direction]
  foreach check {max min} kind {setup hold} flat_slack [list $flat_setup $flat_hold] {
    set paths [find_timing_paths -path_delay $check $through $pin -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    lappend row $slack $flat_slack
    if {($slack eq "none") != ($flat_slack eq "none")} {
      puts "lane_views: FAIL $name $kind is timed only [expr {$slack eq "none" ? "flat" : "through the view"}]"
      incr failures
      continue
    }
    if {$slack eq "none"} {
      continue
    }
    incr compared
    set above [expr {$slack - $flat_slack}]
    if {$above > [lindex [dict get $optimism $kind] 0]} {
      dict set optimism $kind [list $above $name]
    }
    if {-$above > [lindex [dict get $pessimism $kind] 0]} {
      dict set pessimism $kind [list [expr {-$above}] $name]
    }
  }
  puts $table [join $row \t]
}
close $table
if {$compared == 0} {
  puts "lane_views: FAIL no lane port is timed"
  incr failures
}
foreach kind {setup hold} {
  lassign [dict get $optimism $kind] above worst_port
  lassign [dict get $pessimism $kind] below best_port
  if {$worst_port eq ""} {
    continue
  }
  puts [format "lane_views: %s %s %s: views at most %.1f ps optimistic (%s), at most %.1f ps pessimistic (%s)" \
    $mode $tag $kind $above $worst_port $below $best_port]
  puts "FIGURE lane_views_${mode}_${tag}_${kind}_optimism_ps [format %.1f $above]"
}

puts "lane_views: $mode $tag [expr {$failures ? "FAILED" : "passed"}], $compared port checks compared, $failures faults"
exit [expr {$failures ? 1 : 0}]
