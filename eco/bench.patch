--- a/tb/stap_tb.sv
+++ b/tb/stap_tb.sv
@@ -12,6 +12,8 @@
   localparam int SETTLE = 16;          // core cycles for an event to show in the register file
   localparam int QUIET = 64;           // input quiet long enough for the loader to stop
   localparam int COVARIANCE_PERIOD = 650;  // packets of one full set, two lanes
+  localparam int SENT_LAG = 4;         // core cycles from the last output beat to IDLE
+  localparam int SLEEP_LAG = 20;       // quiet input cycles until the loader has surely stopped
 
   // STATUS BITS
   localparam int MASK_OVER = 0;
@@ -19,6 +21,7 @@
   localparam int PIVOT = 2;
   localparam int FRAME = 3;
   localparam int SATURATION = 4;
+  localparam int DONE = 5;
   localparam int IDLE = 8;
   localparam int LOADER_AWAKE = 9;
 
@@ -30,13 +33,14 @@
   localparam logic [7:0] SAT_COUNT_ADDR = 8'h10;
   localparam logic [7:0] PROBLEMS_IN_ADDR = 8'h14;
   localparam logic [7:0] PROBLEMS_OUT_ADDR = 8'h18;
+  localparam logic [7:0] IRQ_ENABLE_ADDR = 8'h1C;
   localparam logic [7:0] MASK_LO_ADDR = 8'h20;
   localparam logic [7:0] MASK_HI_ADDR = 8'h24;
   localparam logic [7:0] LOAD_LO_ADDR = 8'h28;
   localparam logic [7:0] LOAD_HI_ADDR = 8'h2C;
   localparam logic [7:0] STEER_ADDR = 8'h40;
   localparam logic [31:0] ID_VALUE = 32'h5354_4150;
-  localparam logic [31:0] PARAM_VALUE = 32'h0000_0102;
+  localparam logic [31:0] PARAM_VALUE = 32'h0000_0202;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -44,7 +48,7 @@
 
   typedef enum int {
     REG_NONE, REG_ID, REG_PARAM, REG_CONTROL, REG_STATUS, REG_SAT_COUNT,
-    REG_PROBLEMS_IN, REG_PROBLEMS_OUT, REG_STAGING
+    REG_PROBLEMS_IN, REG_PROBLEMS_OUT, REG_STAGING, REG_IRQ_ENABLE
   } register_kind_t;
 
   // CLOCKS AND BENCH TICKS
@@ -122,6 +126,7 @@
   logic scan_en = 1'b0;
   logic [6:0] scan_in = '0;
   wire [6:0] scan_out;
+  wire irq;
 
   stap dut (
     .core_clk       (core_clk),
@@ -154,6 +159,7 @@
     .s_axil_rresp   (s_axil_rresp),
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (s_axil_rready),
+    .irq            (irq),
     .scan_en        (scan_en),
     .scan_in        (scan_in),
     .scan_out       (scan_out)
@@ -218,6 +224,7 @@
     if (word == 6'h04) return REG_SAT_COUNT;
     if (word == 6'h05) return REG_PROBLEMS_IN;
     if (word == 6'h06) return REG_PROBLEMS_OUT;
+    if (word == 6'h07) return REG_IRQ_ENABLE;
     if (word >= 6'h08 && word <= 6'h0B) return REG_STAGING;
     if (word >= 6'h10 && word <= 6'h1F) return REG_STAGING;
     return REG_NONE;
@@ -512,12 +519,15 @@
     must = 0;
     may = 0;
     for (int i = 0; i < record_count; i++) begin
+      longint settled;
+      // Every flag comes after the loader has closed the problem, and FRAME when it does.
+      settled = records[i].bad && records[i].close_edge >= 0 ? records[i].close_edge : records[i].end_edge;
       for (int b = 0; b <= SATURATION; b++) begin
-        if (records[i].flags_sure[b] && !records[i].dropped && records[i].end_edge >= 0
-            && records[i].start_edge > flag_sure_after[b] && records[i].end_edge + SETTLE < e)
+        if (records[i].flags_sure[b] && !records[i].dropped && settled >= 0
+            && records[i].start_edge > flag_sure_after[b] && settled + SETTLE < e)
           must |= 1 << b;
-        if (records[i].flags_possible[b] && records[i].start_edge < e
-            && (records[i].end_edge < 0 || records[i].end_edge + SETTLE >= flag_possible_after[b]))
+        if (records[i].flags_possible[b] && records[i].close_edge >= 0 && records[i].close_edge < e
+            && (settled < 0 || settled + SETTLE >= flag_possible_after[b]))
           may |= 1 << b;
       end
     end
@@ -569,6 +579,159 @@
            && core_release_edge + QUIET < e;
   endfunction
 
+  // INTERRUPT MODEL
+  // The bench cannot see IDLE, so it keeps its own view of it in each core cycle: surely low (a problem
+  // in flight, the loader running or the core in reset), surely high, or either. DONE may be set after
+  // any cycle that can be a rise, and must be set once a surely low cycle is followed by a surely high one.
+  // IDLE cannot fall and rise again within 16 cycles of being surely high, since a woken loader stays
+  // awake that long. The edge that first sees s_axis_tvalid wakes the loader.
+  logic [5:0] irq_enable = '0;         // as a read would return it now
+  bit done_may = 1'b0;
+  longint done_must_from = -1;         // read edge from which DONE must read 1
+  longint last_busy_edge = -1000000;
+  longint last_rise_edge = -1000000;   // last cycle in which IDLE may have risen
+  longint last_high_edge = -1000000;
+  longint valid_since = -1000000;      // first edge of the current run of s_axis_tvalid
+  int idle_before = 0;
+  longint flag_clear_edge [6];         // last write 1 to clear, or cfg_rst_n
+  logic [5:0] flag_seen = '0;          // flags that a read or irq showed set
+  logic [5:0] irq_group = '0;          // irq showed one of these set
+  logic [5:0] irq_open = '0;           // enabled flags whose state the bench does not know
+  int irq_due = 0;                     // irq after the next cfg_clk edge: 0, 1, or -1 for either
+  bit irq_before = 1'b0;
+  int irq_rises = 0;
+  longint irq_rise_edge = -1;          // cfg_clk edge at which irq last rose
+  longint irq_fall_edge = -1;
+  int irq_judged = 0;                  // cfg_clk cycles with irq checked
+  int irq_either = 0;                  // of them, cycles in which either level was allowed
+
+  function automatic int idle_state(longint e);
+    if (!core_rst_n || !core_judged || e <= core_release_edge + 2)
+      return 0;
+    if (problem_in_flight_surely(e) || (last_input_edge >= e - 12 && last_input_edge > core_release_edge))
+      return 0;
+    if (valid_since <= e - 2 && last_valid_edge >= e - 12 && valid_since > core_release_edge + 6)
+      return 0;
+    if (output_queue.size() == 0 && !(source_active && source_beat > 0) && last_output_edge + SENT_LAG < e
+        && last_valid_edge + SLEEP_LAG < e && last_input_edge + SLEEP_LAG < e && core_release_edge + SLEEP_LAG + 4 < e)
+      return 1;
+    return -1;
+  endfunction
+
+  function automatic void track_idle(longint e);
+    int state;
+    state = idle_state(e);
+    if (state != 0 && idle_before != 1 && !(last_high_edge >= e - 16 && last_busy_edge < last_high_edge)) begin
+      last_rise_edge = e;
+      done_may = 1'b1;
+    end
+    if (state == 0)
+      last_busy_edge = e;
+    if (state == 1)
+      last_high_edge = e;
+    if (state == 1 && idle_before != 1 && last_busy_edge >= flag_clear_edge[DONE] && done_must_from < 0)
+      done_must_from = e + 4;
+    idle_before = state;
+  endfunction
+
+  function automatic bit done_must(longint e);
+    return done_must_from >= 0 && e >= done_must_from;
+  endfunction
+
+  // A hardware set in the cycle of the clear survives it.
+  function automatic void clear_done(longint e);
+    flag_clear_edge[DONE] = e;
+    done_may = last_rise_edge >= e - 3;
+    done_must_from = -1;
+  endfunction
+
+  function automatic void clear_seen(logic [5:0] bits, longint e);
+    for (int b = 0; b <= DONE; b++)
+      if (bits[b])
+        flag_clear_edge[b] = e;
+    flag_seen &= ~bits;
+    if ((irq_group & bits) != 0)
+      irq_group = '0;
+  endfunction
+
+  // Flags shown set by an observation of the state at edge e, unless cleared at or after it.
+  function automatic void note_seen(logic [5:0] bits, longint e);
+    for (int b = 0; b <= DONE; b++)
+      if (bits[b] && flag_clear_edge[b] < e)
+        flag_seen[b] = 1'b1;
+  endfunction
+
+  function automatic void flags_known(longint e, output logic [5:0] sure, output logic [5:0] possible);
+    int must;
+    int may;
+    flag_bounds(e, must, may);
+    sure = 6'(must) | flag_seen | (done_must(e) ? 6'(1 << DONE) : 6'd0);
+    possible = 6'(may) | (done_may ? 6'(1 << DONE) : 6'd0) | sure;
+  endfunction
+
+  // Between cfg_clk edges irq holds the value formed at the last one.
+  bit irq_held = 1'b0;
+  bit irq_held_valid = 1'b0;
+
+  function automatic void check_irq_held();
+    irq_held_valid = cfg_rst_n && cfg_judged;
+    irq_held = irq;
+    if (irq_held_valid && irq_due >= 0 && irq !== irq_due[0])
+      fail($sformatf("irq is %b just after a cfg_clk edge, expected %0d", irq, irq_due));
+  endfunction
+
+  // irq shows at cfg_clk edge e + 2 what a read taken at edge e returns.
+  function automatic void check_irq(longint e);
+    logic [5:0] sure;
+    logic [5:0] possible;
+    logic [5:0] open_now;
+    if (!cfg_rst_n || !cfg_judged) begin
+      irq_due = 0;
+      irq_before = 1'b0;
+      return;
+    end
+    if ($isunknown(irq))
+      fail("irq is unknown");
+    if (irq_held_valid && irq !== irq_held)
+      fail("irq changed between cfg_clk edges");
+    if (irq_due >= 0 && irq !== irq_due[0])
+      fail($sformatf("irq is %b, expected %0d from enables %b and flags", irq, irq_due, irq_enable));
+    irq_judged++;
+    if (irq_due < 0)
+      irq_either++;
+    if (irq_due < 0 && irq) begin
+      open_now = irq_open;
+      for (int b = 0; b <= DONE; b++)
+        if (flag_clear_edge[b] >= e - 2)
+          open_now[b] = 1'b0;
+      if ($countones(open_now) == 1)
+        note_seen(open_now, e - 2);
+      else if (open_now != 0)
+        irq_group = open_now;
+    end
+    if (irq && !irq_before) begin
+      irq_rises++;
+      irq_rise_edge = e - 2;
+    end
+    if (!irq && irq_before)
+      irq_fall_edge = e - 2;
+    irq_before = irq;
+
+    irq_open = '0;
+    if (irq_enable == 0) begin
+      irq_due = 0;
+      return;
+    end
+    flags_known(e, sure, possible);
+    irq_open = irq_enable & possible & ~sure;
+    if ((irq_enable & sure) != 0 || (irq_group != 0 && (irq_enable & irq_group) == irq_group))
+      irq_due = 1;
+    else if (irq_open == 0)
+      irq_due = 0;
+    else
+      irq_due = -1;
+  endfunction
+
   // INPUT STREAM SOURCE
   typedef struct {
     int problem;                       // -1: chosen when beat 0 is offered
@@ -669,6 +832,8 @@
   int sink_ready_percent = 100;
   int sink_stall_permille = 0;         // chance per cycle that the sink stops for 10 to 300 cycles
   int sink_stall = 0;
+  bit sink_hold_last = 1'b0;           // hold each last beat until sink_release_edge
+  longint sink_release_edge = -1;
 
   // AXI4-LITE MASTER
   typedef struct {
@@ -717,6 +882,8 @@
   int read_may = 0;
   int read_idle = -1;
   int read_awake = -1;
+  bit read_done_must = 1'b0;
+  bit read_done_may = 1'b0;
   longint read_taken_edge = 0;
   logic [31:0] last_rdata = '0;
   logic [1:0] last_rresp = '0;
@@ -854,6 +1021,8 @@
     end else begin
       m_axis_tready = random_below(100) < sink_ready_percent;
     end
+    if (sink_hold_last && output_queue.size() != 0 && records[output_queue[0]].beats_out == 31)
+      m_axis_tready = edge_count + 1 == sink_release_edge;
   endtask
 
   task automatic drive_axil();
@@ -943,9 +1112,12 @@
     monitor_resets(e);
     monitor_input(e);
     monitor_output(e);
-    if (!cfg_clk)
+    track_idle(e);
+    if (!cfg_clk) begin
+      check_irq(e);
       monitor_axil(e);
-    else begin
+    end else begin
+      check_irq_held();
       aw_fire = 1'b0;
       ar_fire = 1'b0;
       b_fire = 1'b0;
@@ -996,6 +1168,11 @@
       held_r = 1'b0;
       write_due = -1;
       read_due = -1;
+      irq_enable = '0;
+      flag_seen = '0;
+      irq_group = '0;
+      done_may = 1'b0;
+      done_must_from = -1;
     end
     if (cfg_rst_n && !cfg_pin_seen) begin
       cfg_release_edge = e - 1;
@@ -1009,6 +1186,8 @@
       commit_pending = 1'b0;
       commit_reset_edge = -1;
       cfg_judged = 1'b1;
+      foreach (flag_clear_edge[b])
+        flag_clear_edge[b] = e - 1 + 8;
     end
     cfg_pin_seen = cfg_rst_n;
 
@@ -1026,6 +1205,8 @@
           || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
         fail($sformatf("AXI4-Lite ports not quiet in cfg_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                        s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
+      if (irq !== 1'b0)
+        fail($sformatf("irq is %b %0s", irq, cfg_rst_n ? "just after cfg_rst_n rose" : "while cfg_rst_n is low"));
     end
   endfunction
 
@@ -1074,6 +1255,8 @@
 
   function automatic void monitor_input(longint e);
     in_fire = 1'b0;
+    if (s_axis_tvalid && last_valid_edge != e - 1)
+      valid_since = e;
     if (s_axis_tvalid)
       last_valid_edge = e;
     if (!core_rst_n || !core_judged)
@@ -1276,10 +1459,19 @@
       end
       REG_STATUS: begin
         write_allowed = 1 << OKAY;
-        if (strobe[0])
+        if (strobe[0]) begin
           for (int b = 0; b <= SATURATION; b++)
             if (data[b])
               clear_flag(b, e);
+          if (data[DONE])
+            clear_done(e);
+          clear_seen(data[5:0], e);
+        end
+      end
+      REG_IRQ_ENABLE: begin
+        write_allowed = 1 << OKAY;
+        if (strobe[0])
+          irq_enable = data[5:0];
       end
       REG_SAT_COUNT: begin
         write_allowed = 1 << OKAY;
@@ -1334,8 +1526,10 @@
       REG_CONTROL: read_commit = commit_reads(e);
       REG_STATUS: begin
         flag_bounds(e, must, may);
-        read_must = must;
-        read_may = may;
+        read_must = must | int'(flag_seen[4:0]);
+        read_may = may | int'(flag_seen[4:0]);
+        read_done_must = done_must(e) || flag_seen[DONE];
+        read_done_may = done_may || read_done_must;
         if (all_quiet(e))
           read_idle = 1;
         else if (problem_in_flight_surely(e))
@@ -1353,6 +1547,7 @@
         read_high = high;
       end
       REG_STAGING: read_expected = staging[staging_index(address)];
+      REG_IRQ_ENABLE: read_expected = {26'd0, irq_enable};
       default: ;
     endcase
   endfunction
@@ -1373,8 +1568,15 @@
           fail($sformatf("CONTROL reads %h, COMMIT expected %0d", value, read_commit));
       end
       REG_STATUS: begin
-        if (value[31:10] !== '0 || value[7:5] !== '0)
+        if (value[31:10] !== '0 || value[7:6] !== '0)
           fail($sformatf("STATUS reads %h, with reserved bits set", value));
+        if (read_done_must && value[DONE] !== 1'b1)
+          fail($sformatf("STATUS reads %h, DONE must be set", value));
+        if (!read_done_may && value[DONE] !== 1'b0)
+          fail($sformatf("STATUS reads %h, DONE cannot be set", value));
+        note_seen(value[5:0], read_taken_edge);
+        if (!value[DONE] && last_rise_edge < read_taken_edge - 3 && flag_clear_edge[DONE] < read_taken_edge)
+          done_may = 1'b0;
         if ((value[4:0] & read_must[4:0]) !== read_must[4:0])
           fail($sformatf("STATUS reads %h, flags %b must be set", value, read_must[4:0]));
         if ((value[4:0] & ~read_may[4:0]) !== '0)
@@ -1480,6 +1682,7 @@
     check_register(SAT_COUNT_ADDR);
     check_register(PROBLEMS_IN_ADDR);
     check_register(PROBLEMS_OUT_ADDR);
+    check_register(IRQ_ENABLE_ADDR);
   endtask
 
   task automatic write_config(int config_index);
@@ -1608,6 +1811,53 @@
     return 1'b0;
   endfunction
 
+  // INTERRUPT STEPS
+  task automatic write_enable(logic [5:0] bits);
+    write_register(IRQ_ENABLE_ADDR, {26'd0, bits});
+  endtask
+
+  task automatic expect_irq(bit level, string when);
+    if (irq !== level)
+      fail($sformatf("irq is %b %s", irq, when));
+  endtask
+
+  // Take the last output beat of the only problem in flight on edge end_edge, of the given parity.
+  task automatic hold_output_end(int parity, output longint end_edge, output int index);
+    longint limit;
+    limit = edge_count + 20000;
+    sink_hold_last = 1'b1;
+    sink_release_edge = -1;
+    while (!(output_queue.size() == 1 && records[output_queue[0]].beats_out == 31 && m_axis_tvalid)) begin
+      if (edge_count > limit)
+        fail("bench: the last output beat never came");
+      @(posedge step_tick);
+    end
+    index = output_queue[0];
+    end_edge = edge_count + 12;
+    if (end_edge % 2 != parity)
+      end_edge++;
+    sink_release_edge = end_edge;
+  endtask
+
+  task automatic release_output_end(longint end_edge, int index);
+    wait_edge(end_edge + 1);
+    sink_hold_last = 1'b0;
+    if (records[index].end_edge != end_edge)
+      fail("bench: the held last beat was taken on another edge");
+  endtask
+
+  // One problem in flight, its input done and DONE cleared while it runs.
+  task automatic start_lone_problem(int problem);
+    int earlier_count;
+    earlier_count = record_count;
+    send(make_packet(problem));
+    wait_source_empty();
+    while (record_count == earlier_count)
+      @(posedge step_tick);
+    wait_cycles(2 * SETTLE);
+    write_register(STATUS_ADDR, 32'h1 << DONE);
+  endtask
+
   // WORKLOAD
   task automatic test_workload();
     int count;
@@ -1662,6 +1912,27 @@
     check_idle_registers();
   endtask
 
+  // INTERRUPT HANDLER
+  // Software's sequence: on irq, read STATUS and write the bits read back.
+  bit handler_on = 1'b0;
+  int handler_calls = 0;
+  int handler_done = 0;
+
+  initial begin : interrupt_handler
+    logic [31:0] value;
+    forever begin
+      @(posedge step_tick);
+      if (handler_on && irq === 1'b1) begin
+        handler_calls++;
+        read_register(STATUS_ADDR, value);
+        if (value[DONE])
+          handler_done++;
+        write_register(STATUS_ADDR, {26'd0, value[5:0]});
+        wait_cycles(4);
+      end
+    end
+  end
+
   // QUARTER LOAD AND IDLE
   task automatic test_quarter();
     int count;
@@ -1679,11 +1950,21 @@
       packet.earliest = start + 4096 * k;
       send(packet);
     end
+    write_register(STATUS_ADDR, 32'h3F);
+    write_enable(6'(1 << DONE));
+    handler_on = 1'b1;
     wait_drained();
     steady_input = 1'b0;
     $display("FIGURE power_from_ns %0.1f", edge_ns(records[first + 1].start_edge));
     $display("FIGURE power_to_ns %0.1f", edge_ns(records[first + 5].start_edge));
     check_idle_registers();
+    wait_cycles(16);
+    handler_on = 1'b0;
+    wait_cycles(16);
+    $display("DONE interrupts taken: %0d for %0d problems (%0d handler calls)", handler_done, count, handler_calls);
+    if (handler_done < 1 || handler_done > count)
+      fail($sformatf("%0d DONE interrupts for %0d problems", handler_done, count));
+    expect_irq(1'b0, "after the handler");
   endtask
 
   task automatic test_idle();
@@ -1706,6 +1987,125 @@
     $display("FIGURE power_to_ns %0.1f", edge_ns(edge_count));
     send(make_packet(3));
     check_idle_registers();
+
+    watchdog_limit = edge_count + 80000;
+    done_wake_sweep();
+    done_collisions();
+    check_idle_registers();
+  endtask
+
+  // DONE AROUND THE LOADER WAKE
+  // The next packet is offered from d cycles after the edge that takes the last output beat. While d is
+  // small the loader wakes before IDLE can rise, and DONE stays clear. At the first offset that sets DONE,
+  // IDLE is high for a single core cycle, and that offset must be the same at both cfg_clk phases.
+  localparam int WAKE_FIRST = -2;
+  localparam int WAKE_LAST = 3;
+  longint done_lag = -1;               // cfg_clk edge of the irq rise after a last beat on an even edge
+
+  task automatic done_wake_sweep();
+    int set_from [2];
+    longint lag [2];
+    write_enable(6'(1 << DONE));
+    start_lone_problem(random_below(problem_total));
+    for (int parity = 0; parity < 2; parity++) begin
+      set_from[parity] = WAKE_LAST + 1;
+      lag[parity] = -1;
+      for (int d = WAKE_FIRST; d <= WAKE_LAST; d++) begin
+        longint end_edge;
+        int index;
+        int rises;
+        logic [31:0] value;
+        packet_t packet;
+        rises = irq_rises;
+        hold_output_end(parity, end_edge, index);
+        packet = make_packet(random_below(problem_total));
+        packet.earliest = end_edge + d;
+        send(packet);
+        release_output_end(end_edge, index);
+        wait_edge(end_edge + 80);
+        if (records[record_count - 1].start_edge < end_edge + d)
+          fail("bench: the wake packet was offered early");
+        read_register(STATUS_ADDR, value);
+        $display("wake %0d cycles after the last beat on a %0s edge: DONE %b, irq rose %0d times", d,
+                 parity == 0 ? "cfg_clk" : "core_clk only", value[DONE], irq_rises - rises);
+        if (value[DONE]) begin
+          if (irq_rises != rises + 1 || irq !== 1'b1)
+            fail($sformatf("DONE set by a wake %0d cycles after the last beat, but irq rose %0d times", d, irq_rises - rises));
+          if (lag[parity] < 0)
+            lag[parity] = irq_rise_edge - end_edge;
+          if (irq_rise_edge - end_edge != lag[parity])
+            fail($sformatf("irq rose %0d cycles after the last beat, %0d before", irq_rise_edge - end_edge, lag[parity]));
+          if (set_from[parity] > d)
+            set_from[parity] = d;
+          write_register(STATUS_ADDR, 32'h1 << DONE);
+          wait_cycles(4);
+          expect_irq(1'b0, "after DONE was cleared");
+        end else begin
+          if (irq_rises != rises)
+            fail($sformatf("irq rose with DONE clear, wake %0d cycles after the last beat", d));
+          if (set_from[parity] <= WAKE_LAST)
+            fail($sformatf("DONE clear for a wake %0d cycles after the last beat, set for %0d", d, set_from[parity]));
+        end
+      end
+    end
+    $display("DONE set from a wake %0d cycles after the last beat (%0d at the other phase); irq %0d and %0d cycles after it",
+             set_from[0], set_from[1], lag[0], lag[1]);
+    if (set_from[0] <= WAKE_FIRST || set_from[0] > WAKE_LAST)
+      fail("the wake sweep did not reach the single-cycle IDLE");
+    if (set_from[0] != set_from[1])
+      fail("a single-cycle IDLE sets DONE at one cfg_clk phase only");
+    done_lag = lag[0];
+    wait_quiet();
+  endtask
+
+  // An enable write and a write 1 to clear on the edge that sets DONE, and one cfg_clk cycle either side.
+  task automatic done_collisions();
+    for (int trial = 0; trial < 6; trial++) begin
+      longint end_edge;
+      longint set_edge;
+      int index;
+      int offset;
+      int rises;
+      bit clearing;
+      request_t request;
+      logic [31:0] value;
+      clearing = trial >= 3;
+      offset = 2 * (trial % 3) - 2;
+      write_enable(clearing ? 6'(1 << DONE) : 6'd0);
+      start_lone_problem(random_below(problem_total));
+      rises = irq_rises;
+      hold_output_end(0, end_edge, index);
+      set_edge = end_edge + done_lag - 2;
+      request = clearing ? make_request(STATUS_ADDR, 32'h1 << DONE, 4'h1) : make_request(IRQ_ENABLE_ADDR, 32'h1 << DONE, 4'hF);
+      request.at_edge = set_edge + offset;
+      void'(queue_write(request));
+      release_output_end(end_edge, index);
+      wait_edge(end_edge + 60);
+      if (write_taken_edge != set_edge + offset)
+        fail("bench: the write meant for the DONE edge landed elsewhere");
+      read_register(STATUS_ADDR, value);
+      $display("%0s %0d cycles from the DONE set: DONE %b, irq rose %0d cycles after the set%0s", clearing ? "clear" : "enable",
+               offset, value[DONE], irq_rise_edge - set_edge,
+               irq_fall_edge > set_edge ? $sformatf(" and fell %0d cycles after it", irq_fall_edge - set_edge) : "");
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for DONE with a%0s %0d cycles from its set", irq_rises - rises,
+                       clearing ? " clear" : "n enable write", offset));
+      if (clearing) begin
+        if (irq_rise_edge != set_edge + 2)
+          fail($sformatf("irq rose %0d cycles after DONE was set, expected 2", irq_rise_edge - set_edge));
+        if (value[DONE] !== (offset <= 0))
+          fail($sformatf("DONE is %b after a clear %0d cycles from its set", value[DONE], offset));
+        if (offset > 0 && irq_fall_edge != set_edge + offset + 2)
+          fail("irq did not fall one cfg_clk cycle after the clear");
+        if (offset <= 0)
+          expect_irq(1'b1, "after a clear that met the DONE set");
+      end else begin
+        if (irq_rise_edge != set_edge + 2 + (offset > 0 ? offset : 0))
+          fail($sformatf("irq rose %0d cycles after DONE was set with the enable written at %0d", irq_rise_edge - set_edge, offset));
+      end
+      write_register(STATUS_ADDR, 32'h1 << DONE);
+    end
+    write_enable('0);
   endtask
 
   // FRAMES
@@ -1915,6 +2315,63 @@
     source_queue[0].earliest = probe_start;
   endtask
 
+  // INTERRUPT SOURCES
+  // Each enable alone, with its own flag raised by a problem whose only flag it is (DONE by any problem).
+  // DONE's clear without its enable leaves irq to the other flag.
+  task automatic interrupt_sources();
+    for (int k = 0; k <= DONE; k++) begin
+      packet_t packet;
+      int problem;
+      int config_index;
+      int rises;
+      problem = -1;
+      config_index = bank_config[current_bank];
+      if (k != FRAME && k != DONE)
+        for (int pair = 0; pair < problem_total * config_total && problem < 0; pair++)
+          if (status_flags(pair) == (1 << k)) begin
+            problem = pair / config_total;
+            config_index = pair % config_total;
+          end
+      if (k == FRAME || k == DONE)
+        for (int p = 0; p < problem_total && problem < 0; p++)
+          if (status_flags(p * config_total + config_index) == 0)
+            problem = p;
+      if (problem < 0)
+        fail($sformatf("bench: no case raises STATUS bit %0d alone", k));
+      wait_quiet();
+      write_register(STATUS_ADDR, 32'h3F);
+      write_enable(6'(1 << k));
+      if (config_index != bank_config[current_bank]) begin
+        write_config(config_index);
+        commit();
+      end
+      wait_cycles(8);
+      expect_irq(1'b0, $sformatf("with only enable %0d set and its flag clear", k));
+      rises = irq_rises;
+      packet = make_packet(problem);
+      if (k == FRAME) begin
+        packet.length = 100;
+        packet.last_at = 99;
+      end
+      send(packet);
+      wait_quiet();
+      expect_irq(1'b1, $sformatf("after STATUS bit %0d was raised with its enable set", k));
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times for STATUS bit %0d", irq_rises - rises, k));
+      check_register(STATUS_ADDR);
+      if (k != DONE) begin
+        write_register(STATUS_ADDR, 32'h1 << DONE);
+        wait_cycles(4);
+        expect_irq(1'b1, "after DONE alone was cleared");
+      end
+      write_register(STATUS_ADDR, 32'h1 << k);
+      wait_cycles(4);
+      expect_irq(1'b0, $sformatf("after STATUS bit %0d was cleared", k));
+      $display("interrupt from STATUS bit %0d: problem %0d, configuration %0d", k, problem, config_index);
+    end
+    write_enable('0);
+  endtask
+
   task automatic test_config();
     int copied;
     int next;
@@ -2030,6 +2487,8 @@
         fail("bench: the COMMIT read meant for the third cfg_clk edge after a copy landed elsewhere");
     end
     check_idle_registers();
+    interrupt_sources();
+    check_idle_registers();
   endtask
 
   // RESETS
@@ -2068,6 +2527,82 @@
     end
   endtask
 
+  // INTERRUPT ACROSS RESETS
+  // An access to IRQ_ENABLE on the first edge that can take it after each reset.
+  function automatic longint first_access_edge(longint rise);
+    return rise + 1 + (rise + 1) % 2;
+  endfunction
+
+  task automatic interrupt_resets();
+    packet_t packet;
+    request_t request;
+    longint fall;
+    longint at;
+    int rises;
+
+    // irq from FRAME and DONE stays high through core_rst_n
+    wait_quiet();
+    write_register(STATUS_ADDR, 32'h3F);
+    write_enable(6'h3F);
+    packet = make_packet(random_below(problem_total));
+    packet.length = 40;
+    packet.last_at = 39;
+    send(packet);
+    wait_quiet();
+    expect_irq(1'b1, "after a bad frame with every enable set");
+    fall = edge_count + 4;
+    at = first_access_edge(fall + 16);
+    request = make_request(IRQ_ENABLE_ADDR, '0, 4'h0);
+    request.at_edge = at;
+    void'(queue_read(request));
+    request = make_request(IRQ_ENABLE_ADDR, 32'h3F, 4'hF);
+    request.at_edge = at;
+    void'(queue_write(request));
+    pulse_reset(1'b1, 1'b0, 16, fall);
+    wait_cycles(16);
+    if (read_taken_edge != at || write_taken_edge != at)
+      fail("bench: the IRQ_ENABLE accesses meant for the first cycle after core_rst_n landed elsewhere");
+    check_register(STATUS_ADDR);
+    expect_irq(1'b1, "after core_rst_n alone");
+
+    // flags cleared during core_rst_n, DONE set again once the core leaves it
+    rises = irq_rises;
+    fall = edge_count + 4;
+    request = make_request(STATUS_ADDR, 32'h3F, 4'h1);
+    request.at_edge = fall + 6;
+    void'(queue_write(request));
+    pulse_reset(1'b1, 1'b0, 16, fall);
+    if (irq_fall_edge != write_taken_edge + 2 || write_taken_edge >= fall + 16)
+      fail("irq did not fall one cfg_clk cycle after the clear in core_rst_n");
+    wait_quiet();
+    expect_irq(1'b1, "after the core left reset with DONE enabled");
+    if (irq_rises != rises + 1 || irq_rise_edge <= fall + 16)
+      fail("irq did not rise once for DONE after core_rst_n");
+    check_register(STATUS_ADDR);
+
+    // cfg_rst_n alone while irq is high, with a write and a read of IRQ_ENABLE held through it
+    fall = edge_count + 4;
+    request = make_request(IRQ_ENABLE_ADDR, '0, 4'h0);
+    request.at_edge = fall + 8;
+    void'(queue_read(request));
+    request = make_request(IRQ_ENABLE_ADDR, 32'h3F, 4'hF);
+    request.at_edge = fall + 8;
+    void'(queue_write(request));
+    pulse_reset(1'b0, 1'b1, 16, fall);
+    wait_cycles(24);
+    if (read_taken_edge != cfg_first_sight + 4 || write_taken_edge != cfg_first_sight + 4)
+      fail("bench: the IRQ_ENABLE accesses held through cfg_rst_n were not taken first");
+    check_all_registers();
+    expect_irq(1'b0, "after cfg_rst_n, with no flag set since");
+
+    // DONE after a core reset raises irq again
+    pulse_reset(1'b1, 1'b0, 16);
+    wait_quiet();
+    expect_irq(1'b1, "after core_rst_n with every enable set");
+    write_enable('0);
+    write_register(STATUS_ADDR, 32'h3F);
+  endtask
+
   task automatic test_reset();
     int sweep_cfg;
     int current;
@@ -2155,6 +2690,8 @@
                start - fall, records[probe].config_index, current, target);
     end
     check_idle_registers();
+    interrupt_resets();
+    check_idle_registers();
   endtask
 
   // FRAMING, BACKPRESSURE AND REGISTER COLLISIONS
@@ -2252,6 +2789,17 @@
         fail("bench: read and write meant for one cycle were taken apart");
     end
     at = edge_count + 8 + (edge_count % 2);
+    read_request = make_request(IRQ_ENABLE_ADDR, '0, 4'h0);
+    read_request.at_edge = at;
+    write_request = make_request(IRQ_ENABLE_ADDR, random_word(), 4'hF);
+    write_request.at_edge = at;
+    void'(queue_read(read_request));
+    wait_write(queue_write(write_request), response);
+    wait_cycles(8);
+    if (read_taken_edge != write_taken_edge)
+      fail("bench: read and write of IRQ_ENABLE meant for one cycle were taken apart");
+    check_register(IRQ_ENABLE_ADDR);
+    at = edge_count + 8 + (edge_count % 2);
     read_request = make_request(SAT_COUNT_ADDR, '0, 4'h0);
     read_request.at_edge = at;
     write_request = make_request(SAT_COUNT_ADDR, '0, 4'h1);
@@ -2263,11 +2811,19 @@
     // decode errors change nothing
     for (int i = 0; i < 7; i++) begin
       logic [7:0] address;
-      address = i == 0 ? 8'h1C : i == 1 ? 8'h30 : i == 2 ? 8'h34 : i == 3 ? 8'h3C : i == 4 ? 8'h80 : i == 5 ? 8'hC6 : 8'hFD;
+      address = i == 0 ? 8'h38 : i == 1 ? 8'h30 : i == 2 ? 8'h34 : i == 3 ? 8'h3C : i == 4 ? 8'h80 : i == 5 ? 8'hC6 : 8'hFD;
       write_register(address, random_word());
       check_register(address);
     end
 
+    // IRQ_ENABLE at each byte offset, with and without byte 0, and its neighbours
+    for (int k = 0; k < 8; k++) begin
+      write_register(IRQ_ENABLE_ADDR | 8'(random_below(4)), random_word(), k < 2 ? 4'hE : 4'(random_below(16)));
+      check_register(IRQ_ENABLE_ADDR | 8'(random_below(4)));
+      check_register(PROBLEMS_OUT_ADDR);
+      check_register(MASK_LO_ADDR);
+    end
+
     // read-only registers refuse writes
     write_register(ID_ADDR, random_word());
     write_register(PARAM_ADDR, random_word());
@@ -2307,6 +2863,8 @@
     for (int k = 0; k < 4; k++) begin
       write_register(staging_address(random_below(STAGING_WORDS)), random_word(), 4'(random_below(16)));
       check_register(CONTROL_ADDR);
+      write_register(IRQ_ENABLE_ADDR, random_word(), 4'(random_below(16)));
+      check_register(IRQ_ENABLE_ADDR);
     end
     check_all_registers();
   endtask
@@ -2391,6 +2949,8 @@
       flag_sure_after[b] = 0;
       flag_possible_after[b] = 0;
     end
+    foreach (flag_clear_edge[b])
+      flag_clear_edge[b] = -1000000;
     for (int i = 0; i < MAX_PAIRS; i++)
       pair_covered[i] = 0;
     foreach (wake_quiet_seen[q])
@@ -2452,6 +3012,7 @@
           line = $sformatf("%s %0d:%0d", line, q, wake_quiet_seen[q]);
       $display("%s", line);
     end
+    $display("irq judged on %0d cfg_clk cycles, %0d of them with either level allowed", irq_judged, irq_either);
     if (closest_free < 1000000)
       $display("closest commit to a freed bank: %0d cycles", closest_free);
     $display("BENCH PASS");
