--- a/tb/stap_tb.sv
+++ b/tb/stap_tb.sv
@@ -22,6 +22,7 @@
   localparam int FRAME = 3;
   localparam int SATURATION = 4;
   localparam int DONE = 5;
+  localparam int REFUSED = 6;
   localparam int IDLE = 8;
   localparam int LOADER_AWAKE = 9;
 
@@ -40,7 +41,7 @@
   localparam logic [7:0] LOAD_HI_ADDR = 8'h2C;
   localparam logic [7:0] STEER_ADDR = 8'h40;
   localparam logic [31:0] ID_VALUE = 32'h5354_4150;
-  localparam logic [31:0] PARAM_VALUE = 32'h0000_0202;
+  localparam logic [31:0] PARAM_VALUE = 32'h0000_0302;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -209,6 +210,16 @@
     $finish;
   endfunction
 
+  // DIRECTED CASES
+  // A test lists its cases when it starts, and the run fails unless each one printed what it saw.
+  string cases_due [$];
+  bit cases_seen [string];
+
+  function automatic void report_case(string name, string seen);
+    cases_seen[name] = 1'b1;
+    $display("case %s: %s", name, seen);
+  endfunction
+
   function automatic real edge_ns(longint edge_number);
     return edge_number * period_ns;
   endfunction
@@ -585,7 +596,7 @@
   // any cycle that can be a rise, and must be set once a surely low cycle is followed by a surely high one.
   // IDLE cannot fall and rise again within 16 cycles of being surely high, since a woken loader stays
   // awake that long. The edge that first sees s_axis_tvalid wakes the loader.
-  logic [5:0] irq_enable = '0;         // as a read would return it now
+  logic [6:0] irq_enable = '0;         // as a read would return it now
   bit done_may = 1'b0;
   longint done_must_from = -1;         // read edge from which DONE must read 1
   longint last_busy_edge = -1000000;
@@ -596,7 +607,7 @@
   longint flag_clear_edge [6];         // last write 1 to clear, or cfg_rst_n
   logic [5:0] flag_seen = '0;          // flags that a read or irq showed set
   logic [5:0] irq_group = '0;          // irq showed one of these set
-  logic [5:0] irq_open = '0;           // enabled flags whose state the bench does not know
+  logic [6:0] irq_open = '0;           // enabled flags whose state the bench does not know
   int irq_due = 0;                     // irq after the next cfg_clk edge: 0, 1, or -1 for either
   bit irq_before = 1'b0;
   int irq_rises = 0;
@@ -661,12 +672,34 @@
         flag_seen[b] = 1'b1;
   endfunction
 
-  function automatic void flags_known(longint e, output logic [5:0] sure, output logic [5:0] possible);
+  function automatic void flags_known(longint e, output logic [6:0] sure, output logic [6:0] possible);
     int must;
     int may;
     flag_bounds(e, must, may);
-    sure = 6'(must) | flag_seen | (done_must(e) ? 6'(1 << DONE) : 6'd0);
-    possible = 6'(may) | (done_may ? 6'(1 << DONE) : 6'd0) | sure;
+    sure = 7'(must) | 7'(flag_seen) | (done_must(e) ? 7'(1 << DONE) : 7'd0) | {refused, 6'd0};
+    possible = 7'(may) | (done_may ? 7'(1 << DONE) : 7'd0) | {refused_open, 6'd0} | sure;
+  endfunction
+
+  // REFUSED MODEL
+  // The flag as a read taken at the next edge would return it. A staging write that may meet the
+  // end of a commit can be answered either way, so the flag stays open until its response shows,
+  // which is always before irq or a read can show the flag.
+  bit refused = 1'b0;
+  bit refused_open = 1'b0;
+  int refused_sets = 0;
+  int refused_open_count = 0;
+
+  function automatic void set_refused();
+    refused = 1'b1;
+    refused_sets++;
+  endfunction
+
+  function automatic void settle_refused();
+    if (!refused_open || !cfg_rst_n || !s_axil_bvalid)
+      return;
+    refused_open = 1'b0;
+    if (s_axil_bresp == SLVERR || s_axil_bresp == DECERR)
+      set_refused();
   endfunction
 
   // Between cfg_clk edges irq holds the value formed at the last one.
@@ -682,8 +715,8 @@
 
   // irq shows at cfg_clk edge e + 2 what a read taken at edge e returns.
   function automatic void check_irq(longint e);
-    logic [5:0] sure;
-    logic [5:0] possible;
+    logic [6:0] sure;
+    logic [6:0] possible;
     logic [5:0] open_now;
     if (!cfg_rst_n || !cfg_judged) begin
       irq_due = 0;
@@ -700,7 +733,7 @@
     if (irq_due < 0)
       irq_either++;
     if (irq_due < 0 && irq) begin
-      open_now = irq_open;
+      open_now = irq_open[5:0];
       for (int b = 0; b <= DONE; b++)
         if (flag_clear_edge[b] >= e - 2)
           open_now[b] = 1'b0;
@@ -884,6 +917,7 @@
   int read_awake = -1;
   bit read_done_must = 1'b0;
   bit read_done_may = 1'b0;
+  int read_refused = 0;
   longint read_taken_edge = 0;
   logic [31:0] last_rdata = '0;
   logic [1:0] last_rresp = '0;
@@ -1114,6 +1148,7 @@
     monitor_output(e);
     track_idle(e);
     if (!cfg_clk) begin
+      settle_refused();
       check_irq(e);
       monitor_axil(e);
     end else begin
@@ -1169,6 +1204,8 @@
       write_due = -1;
       read_due = -1;
       irq_enable = '0;
+      refused = 1'b0;
+      refused_open = 1'b0;
       flag_seen = '0;
       irq_group = '0;
       done_may = 1'b0;
@@ -1466,12 +1503,14 @@
           if (data[DONE])
             clear_done(e);
           clear_seen(data[5:0], e);
+          if (data[REFUSED])
+            refused = 1'b0;
         end
       end
       REG_IRQ_ENABLE: begin
         write_allowed = 1 << OKAY;
         if (strobe[0])
-          irq_enable = data[5:0];
+          irq_enable = data[6:0];
       end
       REG_SAT_COUNT: begin
         write_allowed = 1 << OKAY;
@@ -1499,6 +1538,12 @@
         end
       end
     endcase
+    if (write_allowed == (1 << SLVERR) || write_allowed == (1 << DECERR))
+      set_refused();
+    else if (write_allowed != (1 << OKAY)) begin
+      refused_open = 1'b1;
+      refused_open_count++;
+    end
   endfunction
 
   function automatic void check_write_response(longint e);
@@ -1530,6 +1575,7 @@
         read_may = may | int'(flag_seen[4:0]);
         read_done_must = done_must(e) || flag_seen[DONE];
         read_done_may = done_may || read_done_must;
+        read_refused = refused_open ? -1 : int'(refused);
         if (all_quiet(e))
           read_idle = 1;
         else if (problem_in_flight_surely(e))
@@ -1547,7 +1593,7 @@
         read_high = high;
       end
       REG_STAGING: read_expected = staging[staging_index(address)];
-      REG_IRQ_ENABLE: read_expected = {26'd0, irq_enable};
+      REG_IRQ_ENABLE: read_expected = {25'd0, irq_enable};
       default: ;
     endcase
   endfunction
@@ -1568,8 +1614,10 @@
           fail($sformatf("CONTROL reads %h, COMMIT expected %0d", value, read_commit));
       end
       REG_STATUS: begin
-        if (value[31:10] !== '0 || value[7:6] !== '0)
+        if (value[31:10] !== '0 || value[7] !== 1'b0)
           fail($sformatf("STATUS reads %h, with reserved bits set", value));
+        if (read_refused >= 0 && value[REFUSED] !== read_refused[0])
+          fail($sformatf("STATUS reads %h, REFUSED expected %0d", value, read_refused));
         if (read_done_must && value[DONE] !== 1'b1)
           fail($sformatf("STATUS reads %h, DONE must be set", value));
         if (!read_done_may && value[DONE] !== 1'b0)
@@ -1785,11 +1833,14 @@
     wait_edge(fall + length + 1);
   endtask
 
+  // REFUSED drives irq from the start of every run, so that irq shows the flag in each cycle until a
+  // test writes its own enables.
   task automatic start_up(int config_index);
     pulse_reset(1'b1, 1'b1, 20);
     wait_cycles(4);
     if (config_index >= 0)
       write_config(config_index);
+    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
     check_register(ID_ADDR);
     check_register(PARAM_ADDR);
   endtask
@@ -2657,15 +2708,177 @@
     write_register(STATUS_ADDR, 32'h3F);
   endtask
 
+  // REFUSED ACROSS RESETS
+  string reset_cases [7] = '{
+    "REFUSED through core_rst_n alone", "refused write during core_rst_n",
+    "refused write in the first cycle after core_rst_n", "cfg_rst_n alone in mid-traffic",
+    "refused write held through cfg_rst_n", "both resets", "refused write in the first cycle after both resets"
+  };
+
+  // A read of STATUS and a refused write offered together for edge at, or held through a reset.
+  task automatic refuse_with_read(longint at, logic [7:0] address, output int read_serial_here, output int write_serial_here);
+    request_t request;
+    request = make_request(STATUS_ADDR, '0, 4'h0);
+    request.at_edge = at;
+    read_serial_here = queue_read(request);
+    request = make_request(address, random_word(), 4'(random_below(16)));
+    request.at_edge = at;
+    write_serial_here = queue_write(request);
+  endtask
+
+  task automatic refused_reset_cases();
+    request_t request;
+    longint fall;
+    longint at;
+    longint fall_before;
+    int response;
+    int answer;
+    int read_serial_here;
+    int write_serial_here;
+    logic [31:0] value;
+    logic [31:0] other;
+    string seen;
+
+    write_config(0);
+    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
+    auto_gap = 20;
+    auto_stream = 1'b1;
+
+    // core_rst_n alone keeps the flag, and irq with it
+    refuse(PARAM_ADDR, 4'hF, SLVERR, seen);
+    wait_output_midway();
+    wait_cycles(4);
+    fall_before = irq_fall_edge;
+    fall = edge_count + 4;
+    request = make_request(STATUS_ADDR, '0, 4'h0);
+    request.at_edge = fall + 10;
+    read_serial_here = queue_read(request);
+    pulse_reset(1'b1, 1'b0, 16, fall);
+    wait_read(read_serial_here, response, value);
+    at = read_taken_edge;
+    read_status(other);
+    if (value[REFUSED] !== 1'b1 || other[REFUSED] !== 1'b1 || irq !== 1'b1 || irq_fall_edge != fall_before || at > fall + 16)
+      fail($sformatf("core_rst_n alone: STATUS %h during it and %h after, irq %b", value, other, irq));
+    report_case("REFUSED through core_rst_n alone",
+                $sformatf("STATUS %h at edge %0d of the reset and %h after it, irq high throughout", value, at - fall, other));
+
+    // a refused write answered while the core is in reset
+    clear_refused();
+    wait_output_midway();
+    fall = edge_count + 4;
+    request = make_request(8'h30 + 8'(4 * random_below(4)), random_word(), 4'hF);
+    request.at_edge = fall + 6;
+    write_serial_here = queue_write(request);
+    request = make_request(STATUS_ADDR, '0, 4'h0);
+    request.at_edge = fall + 12;
+    read_serial_here = queue_read(request);
+    pulse_reset(1'b1, 1'b0, 16, fall);
+    wait_write(write_serial_here, response);
+    wait_read(read_serial_here, answer, value);
+    if (response != DECERR || write_taken_edge <= fall || read_taken_edge > fall + 16 || value[REFUSED] !== 1'b1
+        || irq_rise_edge != write_taken_edge + 2)
+      fail($sformatf("a write refused in core_rst_n answered %0d, then STATUS %h, irq rose %0d cycles after it",
+                     response, value, irq_rise_edge - write_taken_edge));
+    report_case("refused write during core_rst_n", $sformatf("taken at edge %0d of the reset, answered %0d, STATUS %h at edge %0d, irq rose 2 cycles after",
+                                                              write_taken_edge - fall, response, value, read_taken_edge - fall));
+
+    // a refused write and a read of STATUS in the first cycle after core_rst_n
+    clear_refused();
+    wait_output_midway();
+    fall = edge_count + 4;
+    at = first_access_edge(fall + 16);
+    refuse_with_read(at, ID_ADDR, read_serial_here, write_serial_here);
+    pulse_reset(1'b1, 1'b0, 16, fall);
+    wait_read(read_serial_here, answer, value);
+    wait_write(write_serial_here, response);
+    if (read_taken_edge != at || write_taken_edge != at)
+      fail("bench: the accesses meant for the first cycle after core_rst_n landed elsewhere");
+    read_status(other);
+    if (response != SLVERR || value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1)
+      fail($sformatf("first cycle after core_rst_n: write answered %0d, STATUS %h on its edge and %h after", response, value, other));
+    report_case("refused write in the first cycle after core_rst_n",
+                $sformatf("both taken on the first cfg_clk edge after the pin rose: answered %0d, STATUS %h on that edge and %h after",
+                          response, value, other));
+
+    // cfg_rst_n alone in mid-traffic, falling while a refused write waits for its response
+    wait_output_midway();
+    at = edge_count + 10 + (edge_count % 2);
+    request = make_request(8'h38, random_word(), 4'hF);
+    request.at_edge = at;
+    write_serial_here = queue_write(request);
+    pulse_reset(1'b0, 1'b1, 16, at + 1);
+    wait_write(write_serial_here, response);
+    if (write_taken_edge != at || response != -1)
+      fail("bench: the refused write meant for the edge before cfg_rst_n was not taken there");
+    wait_cycles(8);
+    read_status(value);
+    read_register(IRQ_ENABLE_ADDR, other);
+    if (value[REFUSED] !== 1'b0 || other !== '0 || irq !== 1'b0 || irq_fall_edge > at + 2)
+      fail($sformatf("cfg_rst_n alone: STATUS %h, IRQ_ENABLE %h, irq %b after it", value, other, irq));
+    report_case("cfg_rst_n alone in mid-traffic",
+                $sformatf("flag set and irq high, the pin fell after the edge that took a refused write, whose response was lost; irq fell at once; STATUS %h and IRQ_ENABLE %h after release",
+                          value, other));
+
+    // a refused write held through cfg_rst_n, taken in the first cycle after it
+    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
+    refuse(8'hE0, 4'h3, DECERR, seen);
+    wait_output_midway();
+    fall = edge_count + 4;
+    refuse_with_read(fall + 8, 8'h3C, read_serial_here, write_serial_here);
+    pulse_reset(1'b0, 1'b1, 16, fall);
+    wait_read(read_serial_here, answer, value);
+    wait_write(write_serial_here, response);
+    if (read_taken_edge != cfg_first_sight + 4 || write_taken_edge != cfg_first_sight + 4)
+      fail("bench: the accesses held through cfg_rst_n were not taken first");
+    read_status(other);
+    if (response != DECERR || value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1)
+      fail($sformatf("held through cfg_rst_n: write answered %0d, STATUS %h on its edge and %h after", response, value, other));
+    report_case("refused write held through cfg_rst_n",
+                $sformatf("taken %0d edges after the pin rose: answered %0d, STATUS %h on that edge and %h after",
+                          write_taken_edge - cfg_release_edge, response, value, other));
+
+    // both resets in mid-traffic with the flag set, then a refused write held through them
+    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
+    wait_output_midway();
+    auto_stream = 1'b0;
+    wait_cycles(4);
+    if (irq !== 1'b1)
+      fail("irq low with REFUSED set and enabled before both resets");
+    fall = edge_count + 4;
+    refuse_with_read(fall + 8, PROBLEMS_OUT_ADDR, read_serial_here, write_serial_here);
+    pulse_reset(1'b1, 1'b1, 16, fall);
+    source_queue.delete();
+    source_active = 1'b0;
+    wait_read(read_serial_here, answer, value);
+    wait_write(write_serial_here, response);
+    if (read_taken_edge != cfg_first_sight + 4 || write_taken_edge != cfg_first_sight + 4)
+      fail("bench: the accesses held through both resets were not taken first");
+    read_status(other);
+    if (response != SLVERR || value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1 || irq_fall_edge > fall + 2)
+      fail($sformatf("both resets: write answered %0d, STATUS %h on its edge and %h after", response, value, other));
+    report_case("both resets", $sformatf("irq high before, low from the fall, REFUSED %b on the first edge after", value[REFUSED]));
+    report_case("refused write in the first cycle after both resets",
+                $sformatf("taken %0d edges after the pins rose: answered %0d, STATUS %h on that edge and %h after",
+                          write_taken_edge - cfg_release_edge, response, value, other));
+    clear_refused();
+    write_config(5);
+    check_all_registers();
+    send(make_packet(random_below(problem_total)));
+    wait_quiet();
+  endtask
+
   task automatic test_reset();
     int sweep_cfg;
     int current;
     reset_order = seed % 3;
     sweep_cfg = seed % 2;
-    watchdog_limit = 120000;
+    watchdog_limit = 150000;
+    foreach (reset_cases[i])
+      cases_due.push_back(reset_cases[i]);
     first_reset();
     wait_cycles(4);
     write_config(0);
+    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
     check_all_registers();
 
     // core_rst_n alone, with a beat and a register read waiting at release
@@ -2746,6 +2959,8 @@
     check_idle_registers();
     interrupt_resets();
     check_idle_registers();
+    refused_reset_cases();
+    check_idle_registers();
   endtask
 
   // FRAMING, BACKPRESSURE AND REGISTER COLLISIONS
@@ -2923,12 +3138,255 @@
     check_all_registers();
   endtask
 
+  // REFUSED WRITES
+  string register_cases [15] = '{
+    "write to ID", "write to PARAM", "write to PROBLEMS_IN", "write to PROBLEMS_OUT",
+    "writes in the gap 0x30 to 0x3C", "writes above the map", "writes answered OKAY", "reads",
+    "clear of REFUSED alone", "clear of REFUSED with other flags", "STATUS write with wstrb[0] low",
+    "IRQ_ENABLE[6] on and off", "read of STATUS on the edge of a refused write",
+    "staging write while COMMIT reads 1", "IRQ_ENABLE write while COMMIT reads 1"
+  };
+
+  task automatic write_answered(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output int response);
+    wait_write(queue_write(make_request(address, data, strobe)), response);
+  endtask
+
+  task automatic read_status(output logic [31:0] value);
+    read_register(STATUS_ADDR, value);
+  endtask
+
+  task automatic clear_refused();
+    write_register(STATUS_ADDR, 32'h1 << REFUSED, 4'h1);
+  endtask
+
+  // One write that must be refused with the flag clear before it: the answer, and the flag before and after.
+  task automatic refuse(logic [7:0] address, logic [3:0] strobe, int answer, output string seen);
+    int response;
+    logic [31:0] first;
+    logic [31:0] second;
+    clear_refused();
+    read_status(first);
+    write_answered(address, random_word(), strobe, response);
+    read_status(second);
+    if (response != answer || first[REFUSED] !== 1'b0 || second[REFUSED] !== 1'b1)
+      fail($sformatf("write to %h with strobes %b answered %0d (expected %0d), REFUSED %b before and %b after",
+                     address, strobe, response, answer, first[REFUSED], second[REFUSED]));
+    seen = $sformatf("%h/%b answered %0d, STATUS %h then %h", address, strobe, response, first, second);
+  endtask
+
+  task automatic refused_register_cases();
+    logic [7:0] read_only [4];
+    string names [4];
+    string seen;
+    string line;
+    int response;
+    int okay_count;
+    logic [31:0] value;
+    logic [31:0] other;
+    request_t read_request;
+    request_t write_request;
+    packet_t packet;
+    longint at;
+
+    // read-only registers, every strobe pattern refused alike
+    read_only = '{ID_ADDR, PARAM_ADDR, PROBLEMS_IN_ADDR, PROBLEMS_OUT_ADDR};
+    names = '{"ID", "PARAM", "PROBLEMS_IN", "PROBLEMS_OUT"};
+    for (int k = 0; k < 4; k++) begin
+      refuse(read_only[k] | 8'(k), k == 1 ? 4'h0 : 4'(1 + random_below(15)), SLVERR, seen);
+      read_register(read_only[k], value);
+      report_case({"write to ", names[k]}, $sformatf("%s, the register reads %h", seen, value));
+    end
+
+    // unmapped offsets, in the gap and above the map
+    line = "";
+    for (int k = 0; k < 5; k++) begin
+      refuse(k < 4 ? 8'h30 + 8'(4 * k) : 8'h3F, k == 2 ? 4'h0 : 4'hF, DECERR, seen);
+      line = k == 0 ? seen : {line, "; ", seen};
+    end
+    report_case("writes in the gap 0x30 to 0x3C", line);
+    line = "";
+    for (int k = 0; k < 5; k++) begin
+      logic [7:0] address;
+      address = k == 0 ? 8'h80 : k == 1 ? 8'h80 + 8'(4 * random_below(32)) : k == 2 ? 8'hC0 : k == 3 ? 8'hFC : 8'hFF;
+      refuse(address, k == 3 ? 4'h0 : 4'(random_below(16)), DECERR, seen);
+      line = k == 0 ? seen : {line, "; ", seen};
+    end
+    report_case("writes above the map", line);
+
+    // every writable register answered OKAY, the staging words with their own values
+    clear_refused();
+    okay_count = 0;
+    for (int k = 0; k < 2 * STAGING_WORDS + 10; k++) begin
+      logic [7:0] address;
+      logic [31:0] data;
+      logic [3:0] strobe;
+      strobe = k % 2 == 0 ? 4'hF : 4'(random_below(16));
+      if (k < 2 * STAGING_WORDS) begin
+        address = staging_address(k / 2) | 8'(random_below(4));
+        data = staging[k / 2];
+      end else begin
+        case (k - 2 * STAGING_WORDS)
+          0, 1: begin address = CONTROL_ADDR; data = '0; end
+          2, 3: begin address = STATUS_ADDR; data = 32'hFFFF_FF80 & random_word(); end
+          4, 5: begin address = SAT_COUNT_ADDR; data = random_word(); end
+          6, 7: begin address = IRQ_ENABLE_ADDR; data = 32'h1 << REFUSED; end
+          default: begin address = STATUS_ADDR | 8'h3; data = '0; end
+        endcase
+      end
+      write_answered(address, data, strobe, response);
+      if (response != OKAY)
+        fail($sformatf("write to %h answered %0d, expected OKAY", address, response));
+      okay_count++;
+    end
+    if (staging_config() < 0)
+      fail("bench: the OKAY writes changed the staging values");
+    read_status(value);
+    if (value[REFUSED] !== 1'b0)
+      fail($sformatf("STATUS reads %h after writes answered OKAY", value));
+    report_case("writes answered OKAY", $sformatf("%0d writes answered OKAY, then STATUS %h", okay_count, value));
+
+    // reads of every word, mapped or not, never set the flag
+    okay_count = 0;
+    for (int w = 0; w < 64; w++) begin
+      int serial;
+      serial = queue_read(make_request(8'(4 * w) | 8'(random_below(4)), '0, 4'h0));
+      if (w == 63)
+        wait_read(serial, response, value);
+      okay_count++;
+    end
+    read_status(value);
+    if (value[REFUSED] !== 1'b0)
+      fail($sformatf("STATUS reads %h after reads of every word", value));
+    report_case("reads", $sformatf("%0d reads over 0x00 to 0xFF, the last answered %0d, then STATUS %h", okay_count, response, value));
+
+    // the clear of bit 6 alone and with another flag, set by a bad frame
+    packet = make_packet(random_below(problem_total));
+    packet.length = 12;
+    packet.last_at = 11;
+    send(packet);
+    wait_quiet();
+    refuse(8'h34, 4'hF, DECERR, seen);
+    read_status(value);
+    write_register(STATUS_ADDR, 32'h1 << REFUSED, 4'h1);
+    read_status(other);
+    if (value[FRAME] !== 1'b1 || other[FRAME] !== 1'b1 || other[REFUSED] !== 1'b0)
+      fail($sformatf("a clear of bit 6 alone took STATUS from %h to %h", value, other));
+    report_case("clear of REFUSED alone", $sformatf("STATUS %h, after writing %h it reads %h", value, 32'h1 << REFUSED, other));
+    refuse(8'h90, 4'h1, DECERR, seen);
+    read_status(value);
+    write_register(STATUS_ADDR, (32'h1 << REFUSED) | (32'h1 << FRAME) | 32'hFFFF_FF00, 4'h1);
+    read_status(other);
+    if (value[FRAME] !== 1'b1 || other[FRAME] !== 1'b0 || other[REFUSED] !== 1'b0)
+      fail($sformatf("a clear of bits 6 and 3 took STATUS from %h to %h", value, other));
+    report_case("clear of REFUSED with other flags", $sformatf("STATUS %h, after writing %h with wstrb 0001 it reads %h",
+                                                               value, (32'h1 << REFUSED) | (32'h1 << FRAME) | 32'hFFFF_FF00, other));
+
+    // a clear without byte 0
+    refuse(ID_ADDR, 4'hF, SLVERR, seen);
+    for (int k = 0; k < 3; k++) begin
+      logic [3:0] strobe;
+      strobe = k == 0 ? 4'hE : k == 1 ? 4'h0 : 4'(2 * (1 + random_below(7)));
+      write_answered(STATUS_ADDR, 32'hFFFF_FFFF, strobe, response);
+      read_status(value);
+      if (response != OKAY || value[REFUSED] !== 1'b1)
+        fail($sformatf("a STATUS write with wstrb %b answered %0d and left STATUS %h", strobe, response, value));
+      seen = $sformatf("wstrb %b answered %0d, STATUS %h", strobe, response, value);
+      line = k == 0 ? seen : {line, "; ", seen};
+    end
+    report_case("STATUS write with wstrb[0] low", line);
+
+    // the enable with the flag clear and set, and a clear with the enable set
+    clear_refused();
+    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
+    wait_cycles(8);
+    expect_irq(1'b0, "with IRQ_ENABLE[6] set and REFUSED clear");
+    for (int step = 0; step < 4; step++) begin
+      longint taken;
+      longint change;
+      string what;
+      case (step)
+        0: begin
+          write_register(8'hA8, random_word());
+          what = "refused write with the enable set";
+        end
+        1: begin
+          write_register(IRQ_ENABLE_ADDR, 32'h0);
+          what = "enable off";
+        end
+        2: begin
+          write_register(IRQ_ENABLE_ADDR, 32'hFFFF_FFC0);
+          what = "enable on with the flag set";
+        end
+        default: begin
+          clear_refused();
+          what = "clear with the enable set";
+        end
+      endcase
+      taken = write_taken_edge;
+      wait_cycles(8);
+      expect_irq(step % 2 == 0, $sformatf("after the step '%s'", what));
+      change = (step % 2 == 0 ? irq_rise_edge : irq_fall_edge) - taken;
+      if (change != 2)
+        fail($sformatf("irq changed %0d cycles after the step '%s', expected 2", change, what));
+      seen = $sformatf("%s: irq %b, changed %0d cycles after the write", what, irq, change);
+      line = step == 0 ? seen : {line, "; ", seen};
+    end
+    report_case("IRQ_ENABLE[6] on and off", line);
+
+    // a read of STATUS and a refused write taken on one edge
+    at = edge_count + 8 + (edge_count % 2);
+    read_request = make_request(STATUS_ADDR, '0, 4'h0);
+    read_request.at_edge = at;
+    write_request = make_request(8'h3C, random_word(), 4'hF);
+    write_request.at_edge = at;
+    begin
+      int read_serial_here;
+      int write_serial_here;
+      read_serial_here = queue_read(read_request);
+      write_serial_here = queue_write(write_request);
+      wait_read(read_serial_here, response, value);
+      wait_write(write_serial_here, response);
+    end
+    if (read_taken_edge != at || write_taken_edge != at)
+      fail("bench: the read and the refused write meant for one edge were taken apart");
+    read_status(other);
+    wait_cycles(4);
+    expect_irq(1'b1, "after a refused write with IRQ_ENABLE[6] set");
+    if (value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1 || irq_rise_edge != at + 2)
+      fail($sformatf("a read on the edge of a refused write saw %h, the next %h, irq rose %0d cycles after", value, other, irq_rise_edge - at));
+    report_case("read of STATUS on the edge of a refused write",
+                $sformatf("both taken at edge %0d: the read saw STATUS %h, the next read %h, irq rose 2 cycles after", at, value, other));
+    clear_refused();
+  endtask
+
+  // While COMMIT reads 1 a staging write is refused and an IRQ_ENABLE write is not.
+  task automatic refused_commit_cases();
+    string seen;
+    int response;
+    logic [31:0] value;
+    if (commit_reads(edge_count + 8) != 1)
+      fail("bench: no commit waits for the staging case");
+    refuse(staging_address(random_below(STAGING_WORDS)), 4'(random_below(16)), SLVERR, seen);
+    read_register(CONTROL_ADDR, value);
+    report_case("staging write while COMMIT reads 1", $sformatf("%s, CONTROL %h", seen, value));
+    clear_refused();
+    write_answered(IRQ_ENABLE_ADDR, 32'h1 << REFUSED, 4'hF, response);
+    read_status(value);
+    if (response != OKAY || value[REFUSED] !== 1'b0)
+      fail($sformatf("an IRQ_ENABLE write while COMMIT reads 1 answered %0d, then STATUS %h", response, value));
+    report_case("IRQ_ENABLE write while COMMIT reads 1", $sformatf("answered %0d, then STATUS %h", response, value));
+  endtask
+
   task automatic test_stream();
     int copied;
     watchdog_limit = 80000;
+    foreach (register_cases[i])
+      cases_due.push_back(register_cases[i]);
     start_up(2);
     sink_ready_percent = 60;
+    refused_register_cases();
     register_collisions();
+    refused_commit_cases();
     copied = copies;
     send(make_packet(6));
     wait_copy(copied);
@@ -3067,6 +3525,10 @@
       $display("%s", line);
     end
     $display("irq judged on %0d cfg_clk cycles, %0d of them with either level allowed", irq_judged, irq_either);
+    $display("REFUSED set %0d times, %0d writes whose answer was open until their response", refused_sets, refused_open_count);
+    foreach (cases_due[i])
+      if (!cases_seen.exists(cases_due[i]))
+        fail($sformatf("directed case \"%s\" was not reached", cases_due[i]));
     if (closest_free < 1000000)
       $display("closest commit to a freed bank: %0d cycles", closest_free);
     $display("BENCH PASS");
