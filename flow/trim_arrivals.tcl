set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(TRIM_NETLIST)
set spef $::env(TRIM_SPEF)
set lane_netlist $::env(TRIM_LANE_NETLIST)
set lane_spef $::env(TRIM_LANE_SPEF)
set lane_module $::env(TRIM_LANE_MODULE)
set sdc $::env(TRIM_SDC)
set out $::env(TRIM_OUT)
set tag [dict get {slow SS typical TT fast FF} $::env(TRIM_CORNER)]
set swaps_file [expr {[info exists ::env(TRIM_SWAPS)] ? $::env(TRIM_SWAPS) : ""}]

foreach path [list $netlist $spef $lane_netlist $lane_spef $sdc] {
  if {![file exists $path]} {
    puts "TRIM: FAIL missing input $path"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $lane_netlist
read_verilog $netlist
link_design -hier stap
read_spef $spef
set lanes {}
foreach cell [get_cells *] {
  if {[string match $lane_module* [get_property $cell ref_name]]} {
    lappend lanes [get_full_name $cell]
    read_spef -path [get_full_name $cell] $lane_spef
  }
}
if {[llength $lanes] == 0} {
  puts "TRIM: FAIL no instance of $lane_module"
  exit 1
}

# CONSTRAINTS
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SWAPS
set swapped 0
if {$swaps_file ne ""} {
  set handle [open $swaps_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line \t] name from to
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne $from} {
      puts "TRIM: FAIL $name is no $from"
      exit 1
    }
    replace_cell $cell $to
    incr swapped
  }
  close $handle
}

# SLACK
if {[info exists ::env(TRIM_TIMING)]} {
  foreach check {max min} {
    set kind [dict get {max setup min hold} $check]
    puts [format "TRIM: %s %s worst %s slack %.1f ps, %d swaps" $::env(TRIM_MODE) $tag $kind [worst_slack -$check] $swapped]
  }
  # A path's clock pins are the launching register's and the capturing register's or clock gate's.
  set handle [open $out/paths_$::env(TRIM_MODE)_$tag.tsv w]
  set count 0
  foreach check {max min} {
    set kind [dict get {max setup min hold} $check]
    foreach path [find_timing_paths -path_delay $check -slack_max $::env(TRIM_TIMING) -group_path_count 1000000 \
                    -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      set launch -
      if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
          if {[get_property $pin is_register_clock]} {
            set launch [get_full_name $pin]
            break
          }
        }
      }
      set end [get_property $path endpoint]
      set capture -
      if {![get_property $end is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
          if {[get_property $pin is_register_clock] || ([get_property $pin direction] eq "input" && [get_name $pin] eq "CLK")} {
            set capture [get_full_name $pin]
            break
          }
        }
      }
      puts $handle [join [list $kind [format %.3f [get_property $path slack]] $launch $capture [get_full_name $end]] \t]
      incr count
    }
  }
  close $handle
  puts "TRIM: $::env(TRIM_MODE) $tag $count paths under $::env(TRIM_TIMING) ps"
  exit 0
}

# The register skew is judged on nominal arrivals.
unset_timing_derate

# REGISTERS
set registers {}
set handle [open $out/arrivals_$tag.tsv w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    lappend registers $name
    puts $handle [join [list [get_name $clock] $name [get_property [get_cells -of_objects $pin] ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
}
puts $handle "end\t[llength $registers]\t[join $lanes ,]"
close $handle
puts "TRIM: $tag arrivals of [llength $registers] register clock pins, $swapped swaps made first"
if {$swaps_file ne ""} {
  exit 0
}

# CLOCK CELLS OF THE TOP
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
set below [dict create]
# The clock gates' clock pins count too, since their enables are timed against them.
set nodes $registers
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  if {![regexp "^([join $lanes |])/" [get_full_name $gate]]} {
    lappend nodes [get_full_name $gate]/CLK
  }
}
puts "TRIM: [expr {[llength $nodes] - [llength $registers]}] clock gates of the top"
# A lane register's clock is followed through the lane to its clock port, and on at the top.
set lane_clock [expr {[info exists ::env(TRIM_LANE_CLOCK)] ? $::env(TRIM_LANE_CLOCK) : "core_clk"}]
foreach name $nodes {
  set pin $name
  set lane [lsearch -inline -exact $lanes [lindex [split $name /] 0]]
  while {1} {
    set cell [driver_cell $pin]
    if {$cell eq "" && $lane ne ""} {
      set pin $lane/$lane_clock
      set lane ""
      set cell [driver_cell $pin]
    }
    if {$cell eq ""} {
      break
    }
    set master [get_property $cell ref_name]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {![regexp {^(BUF|HB|INV|ICG)} $master]} {
      break
    }
    set cell_name [get_full_name $cell]
    if {![regexp "^([join $lanes |])/" $cell_name]} {
      dict lappend below $cell_name $name
    }
    set pin $cell_name/$input
  }
}

# FLAVOURS
# A cell's other threshold-voltage flavours share its footprint and pin shapes, so a swap needs
# neither placement nor routing. Each is tried in turn at the registers below the cell.
proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem own]} {
    return {}
  }
  set found {}
  foreach vt {R L SL} {
    if {$vt ne $own && [get_lib_cells -quiet */$stem$vt] ne ""} {
      lappend found $stem$vt
    }
  }
  return $found
}

set handle [open $out/candidates_$tag.tsv w]
set count 0
dict for {cell_name pins} $below {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  set base [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  foreach other [flavours $master] {
    replace_cell $cell $other
    set deltas [lmap pin $pins value $base {expr {[get_property [get_pins $pin] arrival_max_rise] - $value}}]
    set slew [tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin slew_max}]]
    set sum 0.0
    foreach delta $deltas {
      set sum [expr {$sum + $delta}]
    }
    puts $handle [join [list $cell_name $master $other [llength $pins] [format %.4f [expr {$sum / [llength $deltas]}]] \
      [format %.4f [tcl::mathfunc::min {*}$deltas]] [format %.4f [tcl::mathfunc::max {*}$deltas]] [format %.2f $slew]] \t]
    incr count
  }
  replace_cell $cell $master
}
close $handle
set handle [open $out/below_$tag.tsv w]
dict for {cell_name pins} $below {
  puts $handle [join [concat [list $cell_name] $pins] \t]
}
close $handle
puts "TRIM: $tag [dict size $below] clock cells of the top, $count flavour trials"
