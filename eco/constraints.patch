--- a/constraints/stap_func.sdc
+++ b/constraints/stap_func.sdc
@@ -15,7 +15,7 @@
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
 set_load 8 [get_ports m_axis_*]
-set_load 4 [get_ports -filter "direction == output" {s_axis_* s_axil_* scan_*}]
+set_load 4 [get_ports -filter "direction == output" {s_axis_* s_axil_* scan_* irq}]
 
 # DERATES
 set_timing_derate -early 0.95 -cell_delay
@@ -53,6 +53,10 @@
 set_output_delay {*}$cfg_reference -max 915 $control_out
 set_output_delay {*}$cfg_reference -min 0 $control_out
 
+# Interrupt, on the AXI4-Lite budget
+set_output_delay {*}$cfg_reference -max 915 [get_ports irq]
+set_output_delay {*}$cfg_reference -min 0 [get_ports irq]
+
 # Scan, 40% of the chain's clock. Chain 4 holds the cfg_clk flops.
 set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]}]
 set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]}]
--- a/constraints/stap_shift.sdc
+++ b/constraints/stap_shift.sdc
@@ -13,7 +13,7 @@
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
 set_load 8 [get_ports m_axis_*]
-set_load 4 [get_ports -filter "direction == output" {s_axis_* s_axil_* scan_*}]
+set_load 4 [get_ports -filter "direction == output" {s_axis_* s_axil_* scan_* irq}]
 
 # DERATES
 set_timing_derate -early 0.95 -cell_delay
@@ -39,7 +39,7 @@
 set_output_delay {*}$core_reference -min 0 $core_out
 
 set cfg_in [get_ports -filter "direction == input" {s_axil_* scan_in[4]}]
-set cfg_out [get_ports -filter "direction == output" {s_axil_* scan_out[4]}]
+set cfg_out [get_ports -filter "direction == output" {s_axil_* scan_out[4] irq}]
 set_input_delay {*}$cfg_reference -max 4000 $cfg_in
 set_input_delay {*}$cfg_reference -min 0 $cfg_in
 set_output_delay {*}$cfg_reference -max 4000 $cfg_out
