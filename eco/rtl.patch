--- a/rtl/stap_axil_regs.sv
+++ b/rtl/stap_axil_regs.sv
@@ -268,18 +268,37 @@
     end
   end
 
+  // REFUSED
+  // Every write answered SLVERR or DECERR sets the flag on the edge that takes it. A write to
+  // STATUS is never refused, so a set and a clear never meet. The reset is synchronous, as for
+  // the other flags.
+  logic refused;
+  logic refused_set;
+  logic refused_clear;
+
+  assign refused_set = write_take && (!write_known || write_refused);
+  assign refused_clear = write_apply && aw_word == WORD_STATUS && byte0 && w_data[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused <= 1'b0;
+    end else if (refused_set || refused_clear) begin
+      refused <= refused_set;
+    end
+  end
+
   // INTERRUPT
   // IRQ_ENABLE is no staging register, so a write takes effect while COMMIT is set.
-  logic [5:0] irq_enable;
+  logic [6:0] irq_enable;
   logic       enable_write;
 
   assign enable_write = write_apply && aw_word == WORD_IRQ_ENABLE && byte0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_enable <= 6'd0;
+      irq_enable <= 7'd0;
     end else if (enable_write) begin
-      irq_enable <= w_data[5:0];
+      irq_enable <= w_data[6:0];
     end
   end
 
@@ -287,7 +306,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_enable & {done, sticky});
+      irq <= |(irq_enable & {refused, done, sticky});
     end
   end
 
@@ -318,11 +337,11 @@
       WORD_ID:           read_value = BLOCK_ID;
       WORD_PARAM:        read_value = {16'd0, MAP_VERSION, 8'(LANES)};
       WORD_CONTROL:      read_value = {31'd0, commit_pending};
-      WORD_STATUS:       read_value = {22'd0, loader_awake, idle, 2'd0, done, sticky};
+      WORD_STATUS:       read_value = {22'd0, loader_awake, idle, 1'd0, refused, done, sticky};
       WORD_SAT_COUNT:    read_value = sat_count;
       WORD_PROBLEMS_IN:  read_value = problems_in;
       WORD_PROBLEMS_OUT: read_value = problems_out;
-      WORD_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
+      WORD_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
       default: begin
         read_known = read_index >= 0;
         for (int word = 0; word < STAGING_WORDS; word++) begin
--- a/rtl/stap_pkg.sv
+++ b/rtl/stap_pkg.sv
@@ -22,7 +22,7 @@
 
   // REGISTERS AND TEST
   parameter logic [31:0] BLOCK_ID = 32'h5354_4150;
-  parameter logic [7:0] MAP_VERSION = 8'd2;
+  parameter logic [7:0] MAP_VERSION = 8'd3;
   parameter int SCAN_CHAINS = 7;
 
 endpackage
