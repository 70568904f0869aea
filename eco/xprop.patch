--- a/tests/xprop/stap_xprop_tb.sv
+++ b/tests/xprop/stap_xprop_tb.sv
@@ -36,6 +36,7 @@
   wire [31:0] s_axil_rdata;
   wire [1:0] s_axil_rresp;
   wire s_axil_rvalid;
+  wire irq;
   wire [6:0] scan_out;
 
   stap dut (
@@ -69,18 +70,19 @@
     .s_axil_rresp   (s_axil_rresp),
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (1'b1),
+    .irq            (irq),
     .scan_en        (1'b0),
     .scan_in        (7'd0),
     .scan_out       (scan_out)
   );
 
   // CONTROL OUTPUTS
-  localparam int OUTPUTS = 17;
+  localparam int OUTPUTS = 18;
   string names [OUTPUTS] = '{
     "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
     "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
     "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
-    "scan_out[6]"
+    "scan_out[6]", "irq"
   };
   logic [OUTPUTS-1:0] unknown;
   longint first_unknown [OUTPUTS];
@@ -99,6 +101,7 @@
     result[9] = $isunknown(s_axil_rresp);
     for (int b = 0; b < 7; b++)
       result[10 + b] = $isunknown(scan_out[b]);
+    result[17] = $isunknown(irq);
     return result;
   endfunction
 
