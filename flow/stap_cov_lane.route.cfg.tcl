# CLOCK TREE
# The slew aim binds every pin of the tree, and leaves room under the sign-off limit of 60 ps at
# the typical corner, since the tree is built for the slow one.
set memory_masters {}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 30
set cts_max_slew 50
set cts_cluster_size 24
set cts_cluster_diameter 20
set cts_ndr none

# LEAF BALANCE
# No leaf of registers may arrive more than clock_leaf_window before the latest.
set clock_leaf_window 10
set clock_leaf_pad_limit 4
set clock_leaf_late_steps 8
set clock_leaf_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_pad_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L}

# CLOCK BALANCE
set balanced_clocks {}

# REPAIR
# Hold keeps 10 ps in hand, since hold inside the block reads a few ps worse when the top is timed flat.
set port_buffer BUFx4_ASAP7_75t_R
set wide_constant_ports {}
set repair_setup_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair_hold_margin 10

# ROUTING
set route_adjustment 0.25
set route_setup_allowance 20
set eco_hold_margin 5

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
