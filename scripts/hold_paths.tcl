set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(HOLD_NETLIST)
set spef $::env(HOLD_SPEF)
set sdc $::env(HOLD_SDC)
set lane_lib $::env(HOLD_LANE_LIB)
set table $::env(HOLD_TABLE)
set buffer_pattern $::env(HOLD_BUFFERS)
set root_pattern $::env(HOLD_ROOT_GATES)
set tag [dict get {slow SS fast FF} $::env(HOLD_CORNER)]
file delete $table

foreach path [list $netlist $spef $sdc $lane_lib] {
  if {![file exists $path]} {
    puts "hold_buffers: FAIL missing input $path"
    exit 1
  }
}

# DESIGN
# The top alone, with the lanes as their timing views, as its own repair and sign-off time it.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
read_liberty $lane_lib
read_verilog $netlist
link_design stap
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK BRANCHES
# A clock pin belongs to the root gate that it traces back to through buffers, inverters and
# other clock gates, or to the trunk of its clock port.
set branch_of_net {}
proc branch {net} {
  global branch_of_net root_pattern
  set name [get_full_name $net]
  if {[dict exists $branch_of_net $name]} {
    return [dict get $branch_of_net $name]
  }
  set result "unknown"
  set port [get_ports -quiet -of_objects $net]
  if {$port ne {} && [get_property $port direction] eq "input"} {
    set result "trunk [get_full_name $port]"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell ne {} && [get_property $library_cell is_clock_gate]} {
      if {[regexp $root_pattern [get_full_name $cell]]} {
        set result [get_full_name $cell]
      } else {
        set result [branch [get_nets -of_objects [clock_pin $cell]]]
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
      set result [branch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    }
  }
  dict set branch_of_net $name $result
  return $result
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return {}
}

# A path end as instance, cell and branch, or a port.
proc describe {pin} {
  set port [get_ports -quiet [get_full_name $pin]]
  if {$port ne {} && [get_property $pin is_port]} {
    return [list [get_full_name $port] PORT -]
  }
  set cell [get_cells -of_objects $pin]
  set clock [clock_pin $cell]
  set where [expr {$clock eq {} ? "-" : [branch [get_nets -of_objects $clock]]}]
  return [list [get_full_name $pin] [get_property $cell ref_name] $where]
}

# HOLD PATHS
# The worst hold path through each buffer's output names the end that its delay serves.
set handle [open $table.tmp w]
set count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $buffer_pattern $name]} {
    continue
  }
  incr count
  set worst {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq {}} {
    puts $handle [join [list $name [get_property $cell ref_name] none - - - - - -] \t]
    continue
  }
  puts $handle [join [list $name [get_property $cell ref_name] [format %.2f [get_property $worst slack]] \
    {*}[describe [get_property $worst startpoint]] {*}[describe [get_property $worst endpoint]]] \t]
}
puts $handle "end\t$count"
close $handle
file rename -force $table.tmp $table
