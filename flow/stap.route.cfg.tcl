# CLOCK TREE
# The slew aim binds every pin of the tree, and leaves room under the sign-off limit of 60 ps at
# the typical corner, since the tree is built for the slow one.
set memory_masters {fakeram_256x64 fakeregfile_64x64}
set memory_clock_tolerance 10
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 30
set cts_max_slew 50
set cts_cluster_size 24
set cts_cluster_diameter 20

# The upper half of the tree is routed at double spacing. Its long nets then pick up less
# coupling, which brings the routed branches closer together.
set cts_ndr half

# CLOCK BALANCE
# cfg_clk has the smaller tree, so it is the one that gets delay at its root.
set balanced_clocks {core_clk cfg_clk}
set balance_buffers {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set balance_tolerance 6

# REPAIR
# Hold keeps 10 ps in hand at both corners, and 5 ps once the wires are extracted.
set port_buffer BUFx4_ASAP7_75t_R
set wide_constant_ports {scan_en}
set repair_setup_margin 5
set repair_hold_margin 10

# ROUTING
set route_adjustment 0.25
set route_setup_allowance 20
set eco_hold_margin 5

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
