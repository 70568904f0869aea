set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
set lane $::env(LANE)
set mode $::env(MODE)
set corner $::env(CORNER)
set variant $::env(VARIANT)
set label "$mode $corner $variant"

# INPUTS
# The lane is either its timing view, as sign-off reads it, or its netlist and parasitics.
set needed [list $handoff_dir/$top.v $handoff_dir/$top.spef $handoff_dir/${top}_${mode}_$corner.sdc]
if {$variant eq "flat"} {
  lappend needed $handoff_dir/$lane.v $handoff_dir/$lane.spef
} else {
  lappend needed $handoff_dir/${lane}_$corner.lib
}
foreach path $needed {
  if {![file readable $path]} {
    puts "handoff_check: $label FAIL missing $path"
    exit 1
  }
}

# LIBRARIES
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
if {$variant ne "flat"} {
  read_liberty $handoff_dir/${lane}_$corner.lib
}

# NETLISTS
if {$variant eq "flat"} {
  read_verilog $handoff_dir/$lane.v
}
read_verilog $handoff_dir/$top.v
link_design $top

# CONSTRAINTS
# Every message that reading the SDC gives counts as a fault, an unmatched name above all.
set failures 0
set failed [catch {with_output_to_variable messages [list read_sdc $handoff_dir/${top}_${mode}_$corner.sdc]} error]
set sdc_messages [regexp -all -line {^(Warning|Error)} $messages]
if {$failed} {
  puts "handoff_check: $label FAIL the SDC stops: $error"
  exit 1
}
if {$sdc_messages} {
  puts $messages
  puts "handoff_check: $label FAIL $sdc_messages messages while reading the SDC"
  incr failures
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
read_spef $handoff_dir/$top.spef
if {$variant eq "flat"} {
  foreach instance $::env(LANES) {
    read_spef -path $instance $handoff_dir/$lane.spef
  }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "handoff_check: $label FAIL no parasitic annotation report"
  exit 1
}

# The spare flops and latches have their clock tied low by design, so a warning that lists only
# their clock pins does not count.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set setup_warnings 0
foreach warning [regexp -all -inline {(?n)^Warning.*(?:\n[ \t]+\S.*)*} $setup_report] {
  set pins [lrange [split $warning "\n"] 1 end]
  set spare [lmap pin $pins {expr {[regexp {^\s+(\S+/)?spare_r\d+c\d+_\w+/CLK$} $pin] ? $pin : [continue]}}]
  if {[string match {*unclocked register/latch pins*} $warning] && [llength $pins] > 0
      && [llength $spare] == [llength $pins]} {
    puts "handoff_check: $label [llength $pins] spare clock pins tied low"
    continue
  }
  incr setup_warnings
}
if {$setup_warnings} {
  puts $setup_report
  puts "handoff_check: $label FAIL check_setup gives $setup_warnings warnings"
  incr failures
}

# SLACK
# Port paths are judged apart, since the plain port delays touch nothing else.
proc worst_path_slack {side args} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -digits 3 {*}$args]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    return NA
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}

set figures [list \
  setup [format %.3f [worst_slack -max]] \
  hold [format %.3f [worst_slack -min]] \
  input_setup [worst_path_slack max -from [all_inputs -no_clocks]] \
  input_hold [worst_path_slack min -from [all_inputs -no_clocks]] \
  output_setup [worst_path_slack max -to [all_outputs]] \
  output_hold [worst_path_slack min -to [all_outputs]] \
  unannotated $unannotated]
puts "handoff_check: $label [join [lmap {name value} $figures { string cat $name = $value }] { }]"
puts "handoff_check: $label [expr {$failures ? "FAILED" : "read"}]"
exit [expr {$failures ? 1 : 0}]
