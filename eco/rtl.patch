--- a/rtl/stap.sv
+++ b/rtl/stap.sv
@@ -39,6 +39,9 @@
   output logic        s_axil_rvalid,
   input  logic        s_axil_rready,
 
+  // Interrupt
+  output logic        irq,
+
   // Scan
   input  logic        scan_en,
   input  logic [6:0]  scan_in,
@@ -185,6 +188,7 @@
   logic         commit_level;
   logic         commit_ack;
   logic [4:0]   status_event;
+  logic         done_event;
   logic         idle;
   logic [31:0]  sat_count;
   logic [31:0]  problems_in;
@@ -195,6 +199,7 @@
   logic         arready;
   logic         bvalid;
   logic         rvalid;
+  logic         irq_level;
 
   stap_axil_regs u_regs (
     .clk           (cfg_clk),
@@ -223,14 +228,17 @@
     .commit        (commit_level),
     .commit_ack    (commit_ack),
     .status_event  (status_event),
+    .done_event    (done_event),
     .idle          (idle),
     .loader_awake  (loader_enable),
     .sat_count     (sat_count),
     .problems_in   (problems_in),
     .problems_out  (problems_out),
-    .sat_clear     (sat_clear)
+    .sat_clear     (sat_clear),
+    .irq           (irq_level)
   );
 
+  assign irq = irq_level && cfg_async_n;
   assign s_axil_awready = awready && cfg_async_n;
   assign s_axil_wready = wready && cfg_async_n;
   assign s_axil_arready = arready && cfg_async_n;
@@ -378,6 +386,7 @@
     .loader_awake (loader_enable),
     .sent_count   (sent_count),
     .status_event (status_event),
+    .done_event   (done_event),
     .idle         (idle),
     .sat_count    (sat_count),
     .problems_in  (problems_in),
--- a/rtl/stap_axil_regs.sv
+++ b/rtl/stap_axil_regs.sv
@@ -34,12 +34,14 @@
 
   // Core-domain state
   input  logic [4:0]   status_event,     // held two core cycles
+  input  logic         done_event,       // held two core cycles
   input  logic         idle,
   input  logic         loader_awake,
   input  logic [31:0]  sat_count,
   input  logic [31:0]  problems_in,
   input  logic [31:0]  problems_out,
-  output logic         sat_clear         // one cfg_clk cycle
+  output logic         sat_clear,        // one cfg_clk cycle
+  output logic         irq
 );
 
   localparam int STAGING_WORDS = 20;
@@ -55,6 +57,7 @@
   localparam logic [5:0] WORD_SAT_COUNT = 6'h04;
   localparam logic [5:0] WORD_PROBLEMS_IN = 6'h05;
   localparam logic [5:0] WORD_PROBLEMS_OUT = 6'h06;
+  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h07;
 
   // Staging word of a register word, or -1 outside the staging block
   function automatic int staging_index(input logic [5:0] word);
@@ -171,7 +174,8 @@
   assign write_read_only = aw_word == WORD_ID || aw_word == WORD_PARAM
                         || aw_word == WORD_PROBLEMS_IN || aw_word == WORD_PROBLEMS_OUT;
   assign write_known = write_staging || write_read_only || aw_word == WORD_CONTROL
-                    || aw_word == WORD_STATUS || aw_word == WORD_SAT_COUNT;
+                    || aw_word == WORD_STATUS || aw_word == WORD_SAT_COUNT
+                    || aw_word == WORD_IRQ_ENABLE;
   assign write_refused = write_read_only || (write_staging && commit_pending);
   assign write_apply = write_take && write_known && !write_refused;
   assign byte0 = w_strb[0];
@@ -242,8 +246,11 @@
   // STATUS
   logic [4:0] sticky;
   logic [4:0] status_clear;
+  logic       done;
+  logic       done_clear;
 
   assign status_clear = (write_apply && aw_word == WORD_STATUS && byte0) ? w_data[4:0] : 5'd0;
+  assign done_clear = write_apply && aw_word == WORD_STATUS && byte0 && w_data[5];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -253,6 +260,37 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      done <= 1'b0;
+    end else begin
+      done <= (done && !done_clear) || done_event;
+    end
+  end
+
+  // INTERRUPT
+  // IRQ_ENABLE is no staging register, so a write takes effect while COMMIT is set.
+  logic [5:0] irq_enable;
+  logic       enable_write;
+
+  assign enable_write = write_apply && aw_word == WORD_IRQ_ENABLE && byte0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_enable <= 6'd0;
+    end else if (enable_write) begin
+      irq_enable <= w_data[5:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq <= 1'b0;
+    end else begin
+      irq <= |(irq_enable & {done, sticky});
+    end
+  end
+
   // SAT_COUNT CLEAR
   logic clear_request;
 
@@ -280,10 +318,11 @@
       WORD_ID:           read_value = BLOCK_ID;
       WORD_PARAM:        read_value = {16'd0, MAP_VERSION, 8'(LANES)};
       WORD_CONTROL:      read_value = {31'd0, commit_pending};
-      WORD_STATUS:       read_value = {22'd0, loader_awake, idle, 3'd0, sticky};
+      WORD_STATUS:       read_value = {22'd0, loader_awake, idle, 2'd0, done, sticky};
       WORD_SAT_COUNT:    read_value = sat_count;
       WORD_PROBLEMS_IN:  read_value = problems_in;
       WORD_PROBLEMS_OUT: read_value = problems_out;
+      WORD_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
       default: begin
         read_known = read_index >= 0;
         for (int word = 0; word < STAGING_WORDS; word++) begin
--- a/rtl/stap_pkg.sv
+++ b/rtl/stap_pkg.sv
@@ -19,7 +19,7 @@
 
   // REGISTERS AND TEST
   parameter logic [31:0] BLOCK_ID = 32'h5354_4150;
-  parameter logic [7:0] MAP_VERSION = 8'd1;
+  parameter logic [7:0] MAP_VERSION = 8'd2;
   parameter int SCAN_CHAINS = 7;
 
 endpackage
--- a/rtl/stap_seq.sv
+++ b/rtl/stap_seq.sv
@@ -58,6 +58,7 @@
   input  logic        loader_awake,
   output logic [4:0]  sent_count,
   output logic [4:0]  status_event,     // held two cycles
+  output logic        done_event,       // held two cycles
   output logic        idle,
   output logic [31:0] sat_count,
   output logic [31:0] problems_in,
@@ -486,6 +487,26 @@
   assign status_event = event_first | event_second;
   assign idle = started_count == sent_count && !loader_awake;
 
+  // DONE EVENT
+  // These flops run on the ungated clock, because every gated branch may stop as IDLE rises.
+  logic idle_seen;
+  logic done_first;
+  logic done_second;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      idle_seen <= 1'b0;
+      done_first <= 1'b0;
+      done_second <= 1'b0;
+    end else begin
+      idle_seen <= idle;
+      done_first <= idle && !idle_seen;
+      done_second <= done_first;
+    end
+  end
+
+  assign done_event = done_first || done_second;
+
   // BRANCH RUN REQUESTS
   // The engine branch also clocks the matrix memories, so it runs while the lanes write their results.
   logic engine_first;
