--- a/tb/stap_tb.sv
+++ b/tb/stap_tb.sv
@@ -1820,11 +1820,53 @@
 
   // PAIRS
   // Every pair runs once, back to back, so the output rate is the design's own capacity.
+  localparam int DIRECTED_MAX = 4;
+  localparam int DIRECTED_WORDS = 2 + 256 + 32;   // configuration, flags, input beats, output beats
+
+  logic [71:0] directed_words [0:DIRECTED_MAX*DIRECTED_WORDS];
+  int directed_total = 0;
+  int directed_config [DIRECTED_MAX];
+
+  // Directed problems take the problem slots after the case set, each paired with one
+  // configuration of the set, so the monitor checks them as it checks every pair. A short
+  // file leaves words at all ones, which no output beat can be, because the shared exponent
+  // of a finite weight is at most 254.
+  function automatic void load_directed();
+    foreach (directed_words[n])
+      directed_words[n] = '1;
+    $readmemh("tests/cases/directed.hex", directed_words);
+    if (directed_words[0] == 0 || directed_words[0] > DIRECTED_MAX
+        || problem_total + int'(directed_words[0]) > MAX_PROBLEMS)
+      fail("tests/cases/directed.hex is missing or out of range");
+    directed_total = int'(directed_words[0]);
+    for (int k = 0; k < directed_total; k++) begin
+      int base;
+      int problem;
+      int pair;
+      base = 1 + k * DIRECTED_WORDS;
+      problem = problem_total + k;
+      directed_config[k] = int'(directed_words[base]);
+      if (directed_config[k] >= config_total || directed_words[base + DIRECTED_WORDS - 1] == '1)
+        fail($sformatf("tests/cases/directed.hex: case %0d is incomplete", k));
+      pair = problem * config_total + directed_config[k];
+      pair_info[pair] = directed_words[base + 1][31:0];
+      for (int b = 0; b < 256; b++)
+        problem_beats[problem * 256 + b] = directed_words[base + 2 + b][63:0];
+      for (int b = 0; b < 32; b++)
+        expected_beats[pair * 32 + b] = directed_words[base + 258 + b];
+    end
+  endfunction
+
+  function automatic int directed_pair(int k);
+    return (problem_total + k) * config_total + directed_config[k];
+  endfunction
+
   task automatic test_numeric();
     int first;
     int covered;
     real cycles;
     watchdog_limit = 260000;
+    load_directed();
     start_up(0);
     auto_stream = 1'b1;
     auto_gap = 0;
@@ -1838,9 +1880,15 @@
         commit();
         wait_copy(copied);
       end
+      for (int k = 0; k < directed_total; k++)
+        if (directed_config[k] == c)
+          send(make_packet(problem_total + k));
       for (int p = 0; p < problem_total; p++)
         while (pair_covered[p * config_total + c] == 0 && !pair_started(p, c))
           wait_cycles(16);
+      for (int k = 0; k < directed_total; k++)
+        while (directed_config[k] == c && pair_covered[directed_pair(k)] == 0 && !pair_started(problem_total + k, c))
+          wait_cycles(16);
       if (c % 3 == 1)
         check_register(STATUS_ADDR);
     end
@@ -1852,6 +1900,12 @@
     $display("pairs checked: %0d of %0d", covered, problem_total * config_total);
     if (covered != problem_total * config_total)
       fail("bench: not every problem and configuration pair was run");
+    covered = 0;
+    for (int k = 0; k < directed_total; k++)
+      covered += pair_covered[directed_pair(k)] != 0;
+    $display("directed cases checked: %0d of %0d", covered, directed_total);
+    if (covered != directed_total)
+      fail("bench: not every directed case was run");
     cycles = real'(records[record_count - 1].end_edge - records[first + 7].end_edge) / (record_count - first - 8);
     $display("FIGURE capacity_cycles_per_problem %0.1f", cycles);
     check_idle_registers();
