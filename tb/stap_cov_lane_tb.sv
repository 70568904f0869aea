`timescale 1ns / 1ps

module stap_cov_lane_tb;
  import stap_pkg::*;

  // LIMITS
  localparam int MAX_CASES = 32;
  localparam int MAX_SNAPSHOTS = TRAIN_CELLS * MAX_CASES;
  localparam int MAX_EXPECTED = ELEMENTS * MAX_CASES;
  localparam int RUN_CYCLES = 12000;     // watchdog for the whole run
  localparam int RESULT_CYCLES = 400;    // finish to last result, at any backpressure
  localparam int QUIET_CYCLES = 40;      // idle cycles watched for a stray result

  // CLOCK AND BENCH TICKS
  // Inputs change a quarter period after each edge and the checker samples at three quarters,
  // so it sees exactly what the next edge takes. The driver decides at seven eighths, when the
  // outcome of that edge is known.
  logic core_clk = 1'b0;
  logic drive_tick = 1'b0;
  logic sample_tick = 1'b0;
  logic step_tick = 1'b0;
  real period_ns = 1.017;

  initial begin : clock_generator
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.017;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      core_clk = 1'b1;
      #((period_ps / 4) / 1000.0);
      drive_tick = 1'b1;
      #((period_ps / 2 - period_ps / 4) / 1000.0);
      core_clk = 1'b0;
      drive_tick = 1'b0;
      #(((3 * period_ps) / 4 - period_ps / 2) / 1000.0);
      sample_tick = 1'b1;
      #(((7 * period_ps) / 8 - (3 * period_ps) / 4) / 1000.0);
      sample_tick = 1'b0;
      step_tick = 1'b1;
      #((period_ps - (7 * period_ps) / 8) / 1000.0);
      step_tick = 1'b0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic [1:0] lane_id = '0;
  logic clear = 1'b0;
  logic [39:0] loading = '0;
  logic snap_valid = 1'b0;
  logic [255:0] snap_data = '0;
  logic finish = 1'b0;
  logic res_ready = 1'b0;
  wire res_valid;
  wire [5:0] res_addr;
  wire [63:0] res_data;
  wire res_last;
  wire busy;
  wire scan_out;

  stap_cov_lane dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .lane_id    (lane_id),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out),
    .clear      (clear),
    .loading    (loading),
    .snap_valid (snap_valid),
    .snap_data  (snap_data),
    .finish     (finish),
    .res_valid  (res_valid),
    .res_addr   (res_addr),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .busy       (busy)
  );

  // CASES
  logic [31:0] case_counts [0:0];
  logic [47:0] problem_words [0:MAX_CASES-1];
  logic [255:0] snapshot_words [0:MAX_SNAPSHOTS-1];
  logic [71:0] expected_words [0:MAX_EXPECTED-1];
  int case_count;
  int snapshot_base [MAX_CASES];

  function automatic int snapshots_of(int index);
    return int'(problem_words[index][47:40]);
  endfunction

  function automatic logic [39:0] loading_of(int index);
    return problem_words[index][39:0];
  endfunction

  // RUN STATE
  int cycle = 0;
  int lane = 0;
  int owned_count = 0;
  int ready_percent = 100;
  int hold_from = -1;                    // res_ready low once this many results are taken
  bit resetting = 1'b0;
  int next_case = 0;                     // case that the next clear starts
  int results_checked = 0;
  int problems_checked = 0;
  bit failed = 1'b0;

  // The statements after a $finish still run in their time step, so only the first error prints.
  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL: cycle %0d, lane %0d: %s", cycle, lane, reason);
    failed = 1'b1;
    $finish;
  endtask

  // SCOREBOARD
  // State after the last edge: the problem in progress, how many of its results were taken,
  // and what the outputs may do in the cycle that follows.
  bit armed = 1'b0;                      // a reset has been applied
  bit busy_expected = 1'b0;
  bit finished = 1'b0;
  bit quiet = 1'b0;                      // res_valid must be low (first cycle after reset or clear)
  bit held = 1'b0;                       // a result was offered and not taken
  int problem = -1;
  int taken = 0;

  always @(posedge sample_tick) begin : scoreboard
    int index;
    cycle = cycle + 1;
    if (cycle > RUN_CYCLES)
      fail("watchdog: run too long");

    // OUTPUTS IN THIS CYCLE
    if (armed) begin
      if (busy !== busy_expected)
        fail($sformatf("busy %b, expected %b (problem %0d, %0d of %0d results taken)",
                       busy, busy_expected, problem, taken, owned_count));
      if (scan_out !== 1'b0)
        fail("scan_out not low");
      if (quiet && res_valid !== 1'b0)
        fail("res_valid high in the first cycle after reset or clear");
      if (held && res_valid !== 1'b1)
        fail("res_valid withdrawn before res_ready");
      if (res_valid === 1'b1) begin
        index = problem * ELEMENTS + lane + taken * LANES;
        if (problem < 0 || !finished)
          fail("result offered before finish");
        else if (taken >= owned_count)
          fail($sformatf("result offered after the last one (address %02h)", res_addr));
        else if (res_addr !== expected_words[index][69:64])
          fail($sformatf("case %0d result %0d: address %02h, expected %02h",
                         problem, taken, res_addr, expected_words[index][69:64]));
        else if (res_data !== expected_words[index][63:0])
          fail($sformatf("case %0d result %0d (address %02h): data %016h, expected %016h",
                         problem, taken, res_addr, res_data, expected_words[index][63:0]));
        else if (res_last !== (taken == owned_count - 1))
          fail($sformatf("case %0d result %0d: res_last %b", problem, taken, res_last));
      end
    end

    // STATE AFTER THE EDGE
    quiet = 1'b0;
    held = 1'b0;
    if (rst_n !== 1'b1) begin
      armed = 1'b1;
      busy_expected = 1'b0;
      finished = 1'b0;
      quiet = 1'b1;
      problem = -1;
      taken = 0;
    end else if (armed) begin
      if (res_valid === 1'b1 && res_ready) begin
        taken = taken + 1;
        results_checked = results_checked + 1;
        if (taken == owned_count) begin
          busy_expected = 1'b0;
          problems_checked = problems_checked + 1;
        end
      end else if (res_valid === 1'b1) begin
        held = 1'b1;
      end
      if (clear) begin
        problem = next_case;
        taken = 0;
        finished = 1'b0;
        busy_expected = 1'b1;
        quiet = 1'b1;
        held = 1'b0;
      end
      if (finish)
        finished = 1'b1;
    end
  end

  // DRIVER
  // Loading is held only while a problem owns it, and snapshot data only while snap_valid is
  // high, so a lane that samples either at the wrong time reads noise.
  function automatic logic [255:0] noise();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  logic [39:0] problem_loading = '0;

  task automatic step(bit start, bit last, bit valid, logic [255:0] data);
    @(posedge drive_tick);
    rst_n = !resetting;
    res_ready = !(hold_from >= 0 && taken >= hold_from) && ($urandom_range(99) < ready_percent);
    clear = start;
    finish = last;
    snap_valid = valid;
    snap_data = valid ? data : noise();
    if (start || busy_expected)
      loading = problem_loading;
    else
      loading = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
    @(posedge step_tick);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step(1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic reset(int cycles);
    resetting = 1'b1;
    idle(cycles);
    resetting = 1'b0;
    hold_from = -1;
  endtask

  // Snapshots are LANE_ELEMENTS cycles apart plus up to extra_gap, and finish follows the last
  // one after finish_gap cycles. together puts the first snapshot, or the finish of an empty
  // set, in the clear cycle. A nonzero stop_after returns after that many snapshots.
  task automatic start_case(int index, int extra_gap, int finish_gap, bit together, int stop_after = 0);
    int count;
    int sent;
    count = snapshots_of(index);
    next_case = index;
    problem_loading = loading_of(index);
    sent = 0;
    if (together && count > 0) begin
      step(1'b1, 1'b0, 1'b1, snapshot_words[snapshot_base[index]]);
      sent = 1;
    end else if (together) begin
      step(1'b1, 1'b1, 1'b0, '0);
      hold_from = -1;
      return;
    end else begin
      step(1'b1, 1'b0, 1'b0, '0);
    end
    hold_from = -1;
    if (sent == 0)
      idle($urandom_range(extra_gap));

    while (sent < count) begin
      if (stop_after > 0 && sent == stop_after)
        return;
      if (sent > 0)
        idle(LANE_ELEMENTS - 1 + $urandom_range(extra_gap));
      step(1'b0, 1'b0, 1'b1, snapshot_words[snapshot_base[index] + sent]);
      sent = sent + 1;
    end
    if (stop_after > 0 && sent == stop_after)
      return;

    idle(finish_gap - 1);
    step(1'b0, 1'b1, 1'b0, '0);
  endtask

  task automatic wait_results();
    int waited;
    waited = 0;
    while (busy_expected) begin
      if (waited == RESULT_CYCLES)
        fail($sformatf("case %0d: %0d of %0d results after %0d cycles",
                       problem, taken, owned_count, RESULT_CYCLES));
      idle(1);
      waited = waited + 1;
    end
  endtask

  task automatic run_case(int index, int extra_gap, int finish_gap, bit together);
    start_case(index, extra_gap, finish_gap, together);
    wait_results();
  endtask

  // Waits until result number count of the problem is offered and not taken. The hold lasts
  // into the cycle of the next clear or reset.
  task automatic hold_at(int count);
    int waited;
    waited = 0;
    hold_from = count;
    while (!(taken == count && held)) begin
      if (waited == RESULT_CYCLES)
        fail($sformatf("case %0d: result %0d never offered", problem, count));
      idle(1);
      waited = waited + 1;
    end
  endtask

  function automatic int pick(int low, int high);
    return low + $urandom_range(high - low);
  endfunction

  // STIMULUS
  initial begin : stimulus
    int seed;
    int corrupt;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("lane=%d", lane))
      lane = 0;
    if (lane < 0 || lane >= LANES)
      fail($sformatf("+lane=%0d is not a lane of %0d", lane, LANES));
    lane_id = 2'(lane);
    owned_count = (ELEMENTS - lane + LANES - 1) / LANES;

    $readmemh("tests/cases/lane_counts.hex", case_counts);
    $readmemh("tests/cases/lane_problems.hex", problem_words);
    $readmemh("tests/cases/lane_snapshots.hex", snapshot_words);
    $readmemh("tests/cases/lane_expected.hex", expected_words);
    case_count = int'(case_counts[0]);
    if (case_count < 16 || case_count > MAX_CASES)
      fail($sformatf("tests/cases/lane_counts.hex gives %0d cases", case_count));
    snapshot_base[0] = 0;
    for (int c = 1; c < case_count; c++)
      snapshot_base[c] = snapshot_base[c - 1] + snapshots_of(c - 1);
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      if (corrupt < 0 || corrupt >= case_count * ELEMENTS)
        fail($sformatf("+corrupt=%0d is not an expected word", corrupt));
      expected_words[corrupt][0] = !expected_words[corrupt][0];
    end

    // RESET
    reset(6);
    idle(QUIET_CYCLES);

    // EVERY CASE
    // Even cases send their snapshots at the minimum spacing and odd cases with gaps. Finish comes
    // 1 to LANE_ELEMENTS + 4 cycles after the last snapshot.
    for (int c = 0; c < case_count; c++) begin
      ready_percent = (c % 4 == 0) ? 100 : (c % 4 == 1) ? 60 : (c % 4 == 2) ? 30 : 15;
      run_case(c, (c % 2) ? 6 : 0, pick(1, LANE_ELEMENTS + 4), $urandom_range(1));
      if (c % 3 == 0)
        idle($urandom_range(3));
    end
    ready_percent = 100;
    idle(QUIET_CYCLES);

    // FINISH WITH CLEAR, SNAPSHOT WITH CLEAR
    ready_percent = 50;
    run_case(1, 0, 1, 1'b1);
    run_case(3, 0, 1, 1'b1);
    run_case(2, 0, 1, 1'b1);

    // CLEAR WHILE ACCUMULATING
    start_case(12, 0, 1, 1'b0, 3);
    idle(pick(0, LANE_ELEMENTS));
    run_case(6, 0, 1, 1'b0);
    start_case(11, 0, 1, 1'b0, 2);
    run_case(14, 0, 2, 1'b1);

    // CLEAR WITH FINISH PENDING OR JUST TAKEN
    start_case(10, 0, 1, 1'b0);
    idle(2);
    run_case(15, 0, 1, 1'b0);
    start_case(9, 0, LANE_ELEMENTS + 2, 1'b0);
    run_case(0, 0, 1, 1'b1);

    // CLEAR WITH A RESULT WAITING
    ready_percent = 70;
    start_case(10, 0, 3, 1'b0);
    hold_at(pick(1, owned_count - 2));
    run_case(7, 0, 1, 1'b0);
    start_case(8, 0, 1, 1'b0);
    hold_at(owned_count - 1);
    run_case(8, 0, 1, 1'b1);

    // SAME CASE TWICE
    run_case(14, 0, 1, 1'b0);
    run_case(14, 0, 1, 1'b0);

    // RESET WHILE ACCUMULATING
    ready_percent = 100;
    start_case(13, 0, 1, 1'b0, 4);
    reset(1);
    idle(QUIET_CYCLES);
    run_case(15, 0, 1, 1'b0);

    // RESET WITH FINISH PENDING
    start_case(3, 0, 1, 1'b0);
    idle(1);
    reset(1);
    idle(QUIET_CYCLES);

    // RESET WITH A RESULT WAITING
    ready_percent = 50;
    start_case(3, 0, 1, 1'b0);
    hold_at(pick(1, owned_count - 1));
    reset(1);
    ready_percent = 100;
    idle(QUIET_CYCLES);
    run_case(9, 0, 1, 1'b1);

    // RESET RIGHT AFTER THE LAST RESULT
    ready_percent = 30;
    start_case(15, 0, 1, 1'b0);
    wait_results();
    reset(1);
    ready_percent = 100;
    idle(QUIET_CYCLES);
    run_case(0, 0, 1, 1'b1);
    idle(QUIET_CYCLES);

    if (busy_expected)
      fail("problem still open at the end");
    $display("lane %0d: %0d problems, %0d results checked in %0d cycles",
             lane, problems_checked, results_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
