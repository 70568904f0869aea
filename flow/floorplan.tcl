source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER THE SCAN SWAP
# Every DFFHQNxN is counted as the SDFHxN that replaces it, and a hardened block as its own cell area.
set cell_area 0.0
set block_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set name [$master getName]
    if {[dict exists $block_cell_area $name]} {
      set block_area [expr {$block_area + [dict get $block_cell_area $name]}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core is sized once from the first netlist and then frozen in core_size.
set site_width 0.054
set row_height 0.270
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $block_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $build_dir/outline.rpt w]
set utilization [expr {($cell_area + $block_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "block_cell_area_um2 %.1f" $block_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization %.3f" $utilization]
close $report
puts [format "OUTLINE: core %.3f x %.3f um, cells %.1f um2, blocks %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $block_area $macro_area [expr {100 * $utilization}]]

# MACROS
if {[file exists $flow_dir/$level.macros.tcl]} {
  source $flow_dir/$level.macros.tcl
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS AND HELD CELLS
source $flow_dir/$level.floorplan.tcl

check_macros

save_stage 1_floorplan
