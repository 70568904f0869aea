  // COMPARISON
  int mismatches = 0;
  longint compared_cycles = 0;
  longint closed_cycles = 0;
  bit control_rose = 1'b0;
  bit shadow_rose = 1'b0;
  int output_checks = 0;
  int flop_checks = 0;

  function automatic void report_mismatch(string what, string design_value, string shadow_value);
    mismatches++;
    if (mismatches <= 8)
      $display("CONTROL FAIL %s differs in core cycle %0d (%0t): design %s, shadow %s",
               what, compared_cycles, $realtime, design_value, shadow_value);
  endfunction

  function automatic void report_rule(string rule);
    mismatches++;
    if (mismatches <= 8)
      $display("CONTROL FAIL %s in core cycle %0d (%0t)", rule, compared_cycles, $realtime);
  endfunction

`define CONTROL_OUTPUT(name) \
    output_checks++; \
    if (`CONTROL_DUT.name !== shadow.name) \
      report_mismatch(`"output name`", $sformatf("%h", `CONTROL_DUT.name), $sformatf("%h", shadow.name));

`define CONTROL_FLOP(path) \
    flop_checks++; \
    if (`CONTROL_DUT.path !== shadow.path) \
      report_mismatch(`"register path`", $sformatf("%p", `CONTROL_DUT.path), $sformatf("%p", shadow.path));

  // SHADOW
  // The shadow's control gate is held open, which is the clocking that release 1.1 had.
  `include "control_ports.svh"
  `include "control_flops.svh"

  initial force shadow.u_gate_control.enable = 1'b1;

  // CLOSED CYCLES
  // A core cycle counts as closed when the design's gated clock did not rise at its edge.
  // The shadow's must rise at every edge after the first, or the force has not taken.
  always @(posedge `CONTROL_DUT.u_gate_control.gated_clk)
    control_rose = 1'b1;

  always @(posedge shadow.u_gate_control.gated_clk)
    shadow_rose = 1'b1;

  // ENABLE TERMS
  // The control gate must be open at the edge after one that finds core_rst_n low, and
  // whenever the loader gate is open, because it wakes on the same terms in the same cycle.
  // An unknown enable before the first reset has acted is not judged.
  bit reset_at_edge = 1'b0;

  always @(posedge `CONTROL_DUT.core_clk)
    reset_at_edge = `CONTROL_DUT.core_rst_n === 1'b0;

  function automatic void check_enable_terms();
    if (`CONTROL_DUT.u_gate_control.test_enable === 1'b1)
      return;
    if (reset_at_edge && `CONTROL_DUT.u_gate_control.enable === 1'b0)
      report_rule("control gate closed at the edge after one in core reset");
    if (`CONTROL_DUT.u_gate_loader.enable === 1'b1 && `CONTROL_DUT.u_gate_control.enable === 1'b0)
      report_rule("control gate closed while the loader gate is open");
  endfunction

  // The sample point lies between the core edges, after the bench has driven its inputs.
  always @(posedge `CONTROL_SAMPLE) begin
    compared_cycles++;
    check_enable_terms();
    if (!control_rose)
      closed_cycles++;
    if (!shadow_rose && compared_cycles > 1)
      report_rule("shadow control clock stopped");
    control_rose = 1'b0;
    shadow_rose = 1'b0;
    output_checks = 0;
    flop_checks = 0;
    compare_outputs();
    compare_flops();

    // An empty macro would leave a list unchecked without a word, so the lists count themselves.
    if (output_checks != CONTROL_OUTPUTS || flop_checks != CONTROL_FLOP_VARIABLES)
      report_mismatch("number of comparisons", $sformatf("%0d outputs and %0d registers", output_checks, flop_checks),
                      $sformatf("%0d and %0d listed", CONTROL_OUTPUTS, CONTROL_FLOP_VARIABLES));
    if (mismatches > 0) begin
      $error("CONTROL FAIL %0d mismatches", mismatches);
      $finish;
    end
  end

  final
    $display("CONTROL SUMMARY %0d cycles compared, %0d with the control branch stopped, %0d register bits in %0d variables and %0d outputs",
             compared_cycles, closed_cycles, CONTROL_FLOP_BITS, CONTROL_FLOP_VARIABLES, CONTROL_OUTPUTS);
