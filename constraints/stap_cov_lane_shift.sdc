# CLOCK
# Scan shift runs at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan enable is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set lane_inputs [all_inputs -no_clocks]
set lane_outputs [all_outputs]
# The block's timing views are written with the driving cells taken out.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_load 4 $lane_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Every port gets 40% of the shift period, as at the top.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set_input_delay {*}$core_reference -max 4000 $lane_inputs
set_input_delay {*}$core_reference -min 0 $lane_inputs
set_output_delay {*}$core_reference -max 4000 $lane_outputs
set_output_delay {*}$core_reference -min 0 $lane_outputs
