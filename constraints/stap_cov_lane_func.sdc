# CLOCK
create_clock -name core_clk -period 1017 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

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
# Inputs come from top registers up to 100 um away: clock to output 95 ps,
# two repeaters 100 ps and 40 ps of skew between the top's tree and the
# lane's, 250 ps with the derate. Outputs leave lane flops and cross the
# same distance to the top's lane select (50 ps) and a matrix memory (setup
# 55 ps with its derate), about 250 ps, which is raised to 400 ps because
# the lane needs little of the period for clock to output alone.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set_input_delay {*}$core_reference -max 250 $lane_inputs
set_input_delay {*}$core_reference -min 0 $lane_inputs
set_output_delay {*}$core_reference -max 400 $lane_outputs
set_output_delay {*}$core_reference -min 0 $lane_outputs
