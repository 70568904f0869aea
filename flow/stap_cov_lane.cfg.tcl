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
