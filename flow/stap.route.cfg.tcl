# CLOCK TREE
# The slew aim binds every pin of the tree, and leaves room under the sign-off limit of 60 ps at
# the typical corner, since the tree is built for the slow one.
set memory_masters {fakeram_256x64 fakeregfile_64x64}
set memory_clock_advance 30
set memory_clock_buffer BUFx4_ASAP7_75t_L
set memory_clock_taps {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_clock_tolerance 20
set memory_relay_cell BUFx6f_ASAP7_75t_L
set memory_relay_pitch 30
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 60                     ;# the trunk balances the branches, not the tree builder
set cts_max_slew 50
set cts_cluster_size 24
set cts_cluster_diameter 20

# The upper half of the tree is routed at double spacing. Its long nets then pick up less
# coupling, which brings the routed branches closer together.
set cts_ndr half

# TRUNK
# Small cells above the always-on ends, since they switch at every edge. A link of the chain
# adds about trunk_link_ps at SS, and a leaf drives at most trunk_leaf_fanout ends.
set trunk_root_buffer BUFx4_ASAP7_75t_L
set trunk_gate_buffer {BUFx16f_ASAP7_75t_L}
set trunk_report_ps 10
set trunk_pad_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The output branch is planned 5 ps late: its clock gates' enables come from m_axis_tready, and a
# gate's check falls well before the branches' mean arrival, from which the port delay counts.
# The control branch is planned 4 ps late, because its snapshot registers hand 256 bits to the
# weight apply's over short paths, which otherwise took a hold buffer a bit.
set trunk_branch_skew {*u_gate_output* 5 *u_gate_control* 4}
# cfg_clk is planned 5 ps late, within the skew target, because its staging registers hand their
# bits to the core_clk configuration banks over short paths.
set trunk_clock_skew {cfg_clk 5}
set trunk_leaf_buffer BUFx4_ASAP7_75t_L
set trunk_leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_leaf_fanout 16
set trunk_bin_ps 10
set trunk_link_buffers {2 BUFx2_ASAP7_75t_L 6 BUFx4_ASAP7_75t_L 1000 BUFx8_ASAP7_75t_L}
set trunk_link_ps 15
set trunk_run_buffer BUFx4_ASAP7_75t_L
set trunk_run_pitch 35

# CLOCK ARRIVAL
# Both clocks' registers are aimed at one designed arrival at SS, counted without derates as
# sign-off's extraction gives it. The placement estimate reads clock_estimate_excess above that
# at each clock's registers of the top, and clock_block_excess at a hard block's, through its
# timing view.
# Inside each gated branch no leaf of registers may arrive more than clock_leaf_window before
# the branch's latest.
set clock_designed_arrival 320
set clock_estimate_excess {core_clk 7 cfg_clk 3}
set clock_block_excess 12
set clock_leaf_window 10
set clock_leaf_pad_limit 12
set clock_rebuild_margin 4
set clock_rebuild_settings {{24 20} {16 15} {32 30}}
set clock_leaf_late_steps 8
set clock_leaf_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_pad_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L}

# CLOCK BALANCE
# cfg_clk has the smaller tree, so it is the one that gets delay at its root. The third figure is
# the planned gap of core_clk after cfg_clk at their crossing registers.
set balanced_clocks {core_clk cfg_clk -5}
set balance_buffers {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set balance_tolerance 6

# REPAIR
# Hold keeps 6 ps in hand at both corners until routing, and 5 ps once the wires are extracted.
set port_buffer BUFx4_ASAP7_75t_R
set wide_constant_ports {scan_en}
set repair_setup_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair_hold_margin 6

# ROUTING
set route_adjustment 0.25
set route_setup_allowance 20
set eco_hold_margin 5
set eco_gate_slew 58

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
