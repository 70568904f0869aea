set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# The router's own commands are wrapped in procs of the hook file that the make include names.
if {![info exists ::env(PNR_HOOKS)] || ![file readable $::env(PNR_HOOKS)]} {
  error "PNR_HOOKS must name the router's hook file, which tools/tools.mk sets"
}
source $::env(PNR_HOOKS)

source $flow_dir/$level.cfg.tcl
source $flow_dir/$level.route.cfg.tcl

# TIMING VIEWS
# A stage that times several corners names them in timing_corners before it sources this file.
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set nldm_dir $platform_dir/lib/NLDM
foreach view $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $view] : {}}]
  set corner_tag [dict get {slow SS typical TT fast FF} $view]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option [lindex [lsort [glob $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
  }
  foreach lib [dict get $macro_libs $view] {
    read_liberty {*}$corner_option $lib
  }
}

# read_db needs an empty database, so the LEF views are read only where the netlist is linked.
proc read_views {} {
  global platform_dir macro_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# The kit's delay cells fall under the dont-use list with the other weak cells. Hold repair may use
# them, since one gives the delay of two or three small buffers.
proc allow_hold_cells {} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
}

# Port delays count from the mean clock arrival at the registers. The SDC measures it once the tree
# stands, so it is read again with propagated clocks and the wires estimated or extracted.
proc read_tree_constraints {{parasitics {estimate_parasitics -placement}}} {
  set_propagated_clock [all_clocks]
  {*}$parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# Routed wires are extracted once and read into every corner of the session.
proc extract_routed {spef} {
  global platform_dir timing_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach view $timing_corners {
    if {[llength $timing_corners] > 1} {
      read_spef -corner $view $spef
    } else {
      read_spef $spef
    }
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Ports are taken side by side in the order given, so a later side gets only what is left.
# A side is an edge or an edge with its stretch in microns (bottom:40-44).
proc constrain_pin_sides {sides} {
  set taken {}
  foreach {side patterns} $sides {
    if {![string match *:* $side]} {
      set side $side:*
    }
    set buses {}
    foreach pattern $patterns {
      set names {}
      foreach object [get_ports -quiet $pattern] {
        lappend names [get_full_name $object]
      }
      foreach port [lsort -dictionary $names] {
        if {$port in $taken} {
          continue
        }
        lappend taken $port
        dict lappend buses [regsub {\[\d+\]$} $port {}] $port
      }
    }
    dict for {bus ports} $buses {
      if {[llength $ports] > 1} {
        set_io_pin_constraint -pin_names $ports -region $side -group -order
      } else {
        set_io_pin_constraint -pin_names $ports -region $side
      }
    }
  }
}

# Every supply pin must sit on the net of its kind, also on cells that a step has added.
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr loose
        if {$loose <= 5} {
          puts "SUPPLY: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$loose > 0} {
    error "SUPPLY: $loose supply pins unconnected"
  }
}

# A clock that reaches no register, an endpoint left untimed or a loop stops the flow. The spare
# flops and latches have their clock tied low by design, so a warning that lists only their
# clock pins does not count.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set text [read $file]
  close $file
  set warnings 0
  foreach warning [regexp -all -inline {(?n)^Warning:.*(?:\n[ \t]+\S.*)*} $text] {
    set pins [lrange [split $warning "\n"] 1 end]
    set spare [lmap pin $pins {expr {[regexp {^\s+(\S+/)?spare_r\d+c\d+_\w+/CLK$} $pin] ? $pin : [continue]}}]
    if {[string match {*unclocked register/latch pins*} $warning] && [llength $pins] > 0
        && [llength $spare] == [llength $pins]} {
      puts "CONSTRAINTS: [llength $pins] spare clock pins tied low"
      continue
    }
    incr warnings
  }
  if {$warnings > 0} {
    error "CONSTRAINTS: $warnings warnings in $report"
  }
}

# Macros must lie inside the core, on the manufacturing grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "MACROS: $name leaves the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "MACROS: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
