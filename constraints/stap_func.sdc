# CLOCKS
# cfg_clk is divided from the same source as core_clk, and every one of its
# rising edges meets a rising edge of core_clk. The two are timed as one
# synchronous system, so no clock groups are set between them.
create_clock -name core_clk -period 1017 [get_ports core_clk]
create_clock -name cfg_clk -period 2034 -waveform {0 1017} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [get_ports m_axis_*]
set_load 4 [get_ports -filter "direction == output" {s_axis_* s_axil_* scan_* irq}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# Input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_reference -max 410 $stream_in
set_input_delay {*}$core_reference -min 0 $stream_in
set_output_delay {*}$core_reference -max 410 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$core_reference -max 530 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_axis_tready]
set stream_out [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_reference -max 530 $stream_out
set_output_delay {*}$core_reference -min 0 $stream_out

# AXI4-Lite
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_reference -max 915 $control_in
set_input_delay {*}$cfg_reference -min 0 $control_in
set_output_delay {*}$cfg_reference -max 915 $control_out
set_output_delay {*}$cfg_reference -min 0 $control_out

# Interrupt, on the AXI4-Lite budget
set_output_delay {*}$cfg_reference -max 915 [get_ports irq]
set_output_delay {*}$cfg_reference -min 0 [get_ports irq]

# Scan, 40% of the chain's clock. Chain 4 holds the cfg_clk flops.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 407 $scan_core_in
set_input_delay {*}$core_reference -min 0 $scan_core_in
set_output_delay {*}$core_reference -max 407 $scan_core_out
set_output_delay {*}$core_reference -min 0 $scan_core_out
set_input_delay {*}$cfg_reference -max 814 [get_ports {scan_in[4]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$cfg_reference -max 814 [get_ports {scan_out[4]}]
set_output_delay {*}$cfg_reference -min 0 [get_ports {scan_out[4]}]

# RESETS
# Each reset is asserted asynchronously: it clears its synchronizer and masks
# the ready and valid outputs of its ports at once. It is released through
# the synchronizer, so only a bound on its delay is checked, one period of its
# own clock, which is far below the minimum reset length.
set_max_delay 1017 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2034 -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check: both edges of an asynchronous reset may come at any time
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
