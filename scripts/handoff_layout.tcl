set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out_dir $::env(HANDOFF_DIR)

# LAYOUT
foreach lef [concat \
  [list $platform_dir/lef/asap7_tech_1x_201209.lef] \
  [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }] \
  $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# NETLIST
# Cells without a signal pin (taps and fill) have no timing view, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v

# PARASITICS
# The technology LEF gives the cuts no resistance, so each takes the kit's value from setRC.tcl (kilohms there).
set setrc [open $platform_dir/setRC.tcl]
foreach line [split [read $setrc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $setrc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$level.spef
