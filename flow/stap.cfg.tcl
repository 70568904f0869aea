set lane_dir [file join [file dirname [file normalize $build_dir]] stap_cov_lane]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $lane_dir/stap_cov_lane.lef]
set macro_libs {}
foreach view {slow typical fast} {
  dict set macro_libs $view [list \
    $platform_dir/lib/NLDM/fakeram_256x64.lib \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
    $lane_dir/stap_cov_lane_$view.lib]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* *_SL}
set macro_power_mw {fakeram_256x64 3.5 fakeregfile_64x64 2.0 stap_cov_lane 15.6}  ;# lane: its own figure at placement

# FLOORPLAN
# The lanes count by their own cell area, as written by the lane's floorplan.
set core_utilization 0.54
set core_aspect [expr {1 / 1.5}]        ;# height over width
set core_margin 1.08
set core_size {206.388 137.700}         ;# frozen from the first netlist
set block_cell_area {}
if {[file exists $lane_dir/outline.rpt]} {
  set outline [open $lane_dir/outline.rpt]
  regexp {cell_area_um2 (\S+)} [read $outline] -> lane_area
  close $outline
  dict set block_cell_area stap_cov_lane $lane_area
}

# MACROS
set sram_halo 2.16                      ;# rows cut around each memory
set loader_width 12.96                  ;# loader strip west of the memory rows
set pin_channel 10.8                    ;# between the two pin edges of a pair
set pair_gap 4.32                       ;# between the back edges of two pairs
set lane_spacing 8.64                   ;# memory rows to lanes
set lane_gap 4.32                       ;# between the two lanes
set lane_halo 1.08


# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer {}

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0}
set m8_strap {-width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0}
set m9_strap {-width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0}
set sram_m7_strap {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo $sram_halo

# SCAN
# Core chains split the core_clk flops evenly. Each lane keeps its own chain on a port of its own.
set scan_enable scan_en
set scan_chains {
  core0 {in scan_in[0] out scan_out[0] clocks {core_clk}}
  core1 {in scan_in[1] out scan_out[1] clocks {core_clk}}
  core2 {in scan_in[2] out scan_out[2] clocks {core_clk}}
  core3 {in scan_in[3] out scan_out[3] clocks {core_clk}}
  cfg   {in scan_in[4] out scan_out[4] clocks {cfg_clk}}
  lane0 {in scan_in[5] out scan_out[5] block u_lane0}
  lane1 {in scan_in[6] out scan_out[6] block u_lane1}
}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gated 1
set root_gate_pattern *u_gate_*

# PLACEMENT
set place_density 0.65

# SPARE CELLS
# One group of RVT spares on each point of a staggered grid over the standard-cell rows. A cell
# is at most spare_reach from the nearest point, measured as a route runs.
set spare_row_pitch 15.0
set spare_point_pitch 30.0
set spare_reach 15.0
set spare_suffix _ASAP7_75t_R
set spare_group {inv_a INVx1 inv_b INVx2 buf_a BUFx2 buf_b BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 hold_a HB1xp67 hold_b HB2xp67 flop_a SDFHx1 flop_b SDFHx1 gate ICGx1 latch DLLx1 tie_high TIEHIx1 tie_low TIELOx1}
set spare_tie_high {nand2 and2 oai22}   ;# inputs on the tie-high cell, all others on the tie-low

# ALWAYS-ON CLUSTER
# Beside the root gates, two cell rows clear of the lanes' halo, and the input handshake at the west edge
set clock_entry_ports {core_clk cfg_clk}
set always_on_height 8.1
set always_on_density 0.4
set west_edge_flops {u_wake?valid_seen* u_wake?tready*}
set west_edge_pins {s_axis_tvalid s_axis_tready}
set west_edge_width 3.0
