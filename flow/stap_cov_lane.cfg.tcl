set macro_lefs {}
set macro_libs {slow {} typical {} fast {}}
set block_cell_area {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* *_SL}
set macro_power_mw {}

# FLOORPLAN
set core_utilization 0.60
set core_aspect 1.0                     ;# height over width
set core_margin 1.08                    ;# four rows, twenty sites
set core_size {49.626 49.680}           ;# frozen from the first netlist

# PINS
# Each side takes the ports that match its patterns and no earlier side; * takes the rest.
set pin_sides {
  left   {snap_*}
  right  {res_* busy}
  bottom {*}
}
set pin_layers {M4 M5}
set clock_ports {core_clk}

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
set supply_pin_layer M6

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.258 -pitch 0.756 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.513}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0

# SCAN
# One chain. The keys name ports, so the top can join them to its own.
set scan_enable scan_en
set scan_chains {
  lane {in scan_in out scan_out clocks {core_clk}}
}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gated 0
set root_gate_pattern {}                ;# the root gates are at the top

# ABSTRACT
set abstract_open_layers {M6}

# PLACEMENT
set place_density 0.70

# SPARE CELLS
# One group of RVT spares on each point of a staggered grid over the standard-cell rows. A cell
# is at most spare_reach from the nearest point, measured as a route runs.
set spare_row_pitch 15.0
set spare_point_pitch 30.0
set spare_reach 15.0
set spare_suffix _ASAP7_75t_R
set spare_group {inv_a INVx1 inv_b INVx2 buf_a BUFx2 buf_b BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 hold_a HB1xp67 hold_b HB2xp67 flop_a SDFHx1 flop_b SDFHx1 gate ICGx1 latch DLLx1 tie_high TIEHIx1 tie_low TIELOx1}
set spare_tie_high {nand2 and2 oai22}   ;# inputs on the tie-high cell, all others on the tie-low
