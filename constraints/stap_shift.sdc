# CLOCKS
# Both clocks run at 100 MHz in scan shift, edge-aligned and timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets 40% of the shift period on its own clock.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# Chain 4 holds the cfg_clk flops.
set core_in [get_ports -filter "direction == input" {s_axis_* m_axis_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]}]
set core_out [get_ports -filter "direction == output" {s_axis_* m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 4000 $core_in
set_input_delay {*}$core_reference -min 0 $core_in
set_output_delay {*}$core_reference -max 4000 $core_out
set_output_delay {*}$core_reference -min 0 $core_out

set cfg_in [get_ports -filter "direction == input" {s_axil_* scan_in[4]}]
set cfg_out [get_ports -filter "direction == output" {s_axil_* scan_out[4] irq}]
set_input_delay {*}$cfg_reference -max 4000 $cfg_in
set_input_delay {*}$cfg_reference -min 0 $cfg_in
set_output_delay {*}$cfg_reference -max 4000 $cfg_out
set_output_delay {*}$cfg_reference -min 0 $cfg_out

# RESETS
# Each reset is asserted asynchronously and released through its
# synchronizer, so only a bound on its delay is checked, one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check: both edges of an asynchronous reset may come at any time
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
