// Sequencer for the snapshot sets, the problem pipeline, the counters and the branch run requests.
module stap_seq
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_en,          // assertions only

  // Loader
  input  logic        loader_busy,
  input  logic        close,
  input  logic        close_bad,
  input  logic [1:0]  close_slot,
  input  logic        close_bank,
  output logic        fill_valid,
  output logic        fill_set,
  output logic [2:0]  fill_count,
  output logic        other_serving,
  output logic [1:0]  serving,

  // Covariance
  output logic        cov_start,
  output logic        cov_set,
  output logic [1:0]  cov_slot,
  output logic        cov_bank,
  output logic        cov_matrix,
  input  logic        cov_done,
  input  logic        cov_results,
  output logic        engine_live,

  // Factor and solve
  output logic        solve_start,
  output logic        solve_bank,
  output logic        solve_matrix,
  input  logic        solve_done,
  input  logic        pivot_error,

  // Weight apply
  output logic        wapply_start,
  output logic        wapply_zero,
  output logic        wapply_set,
  output logic [1:0]  wapply_slot,
  input  logic        wapply_grant,
  input  logic        wapply_done,
  input  logic        wapply_beat,
  input  logic [2:0]  sat_inc,

  // Output port
  input  logic        packet_sent,

  // Events from other units
  input  logic        mask_over,
  input  logic        mask_empty,

  // Counters and status for the register file
  input  logic        sat_clear,        // one cfg_clk cycle
  input  logic [4:0]  started_count,
  input  logic        loader_awake,
  output logic [4:0]  sent_count,
  output logic [4:0]  status_event,     // held two cycles
  output logic        idle,
  output logic [31:0] sat_count,
  output logic [31:0] problems_in,
  output logic [31:0] problems_out,

  // Branch run requests
  output logic [1:0]  set_run,
  output logic        lane_run,
  output logic        engine_run,
  output logic        wapply_run,
  output logic        output_run
);

  localparam int IDLE_BITS = $clog2(IDLE_CLOSE_CYCLES + 1);
  localparam logic [IDLE_BITS-1:0] IDLE_END = IDLE_BITS'(IDLE_CLOSE_CYCLES);
  localparam int WAKE_BITS = $clog2(WAKE_CYCLES + 1);
  localparam logic [WAKE_BITS-1:0] WAKE_START = WAKE_BITS'(WAKE_CYCLES);
  localparam int PTR_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam int CELL_BITS = $clog2(CELLS + 1);

  // SNAPSHOT SETS
  logic [1:0]           serving_q;
  logic [2:0]           count_q [2];
  logic                 fill_set_q;
  logic                 fill_valid_q;
  logic [IDLE_BITS-1:0] quiet_count;
  logic [1:0]           release_set;
  logic                 seal_full;
  logic                 seal_idle;

  logic [1:0]           serving_next;
  logic [2:0]           count_next [2];
  logic                 fill_set_next;
  logic                 fill_valid_next;

  // A set closes when its fourth problem closes, or when the input has been quiet
  // long enough and the other set is free, so the next problem always has a set to fill.
  // The quiet count only runs while the fill set holds a problem, the only time it can
  // seal a set, so that it stands still by the time the control branch stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (loader_busy) begin
      quiet_count <= '0;
    end else if (quiet_count != IDLE_END && count_q[fill_set_q] != 3'd0) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign seal_full = close && count_q[fill_set_q] == 3'(SLOTS - 1);
  assign seal_idle = fill_valid_q && !close && !loader_busy && quiet_count == IDLE_END
                  && count_q[fill_set_q] != 3'd0 && !serving_q[!fill_set_q];

  always_comb begin
    serving_next = serving_q;
    count_next = count_q;
    fill_set_next = fill_set_q;
    fill_valid_next = fill_valid_q;
    if (close) begin
      count_next[fill_set_q] = count_q[fill_set_q] + 3'd1;
    end
    if (seal_full || seal_idle) begin
      serving_next[fill_set_q] = 1'b1;
      if (serving_q[!fill_set_q]) begin
        fill_valid_next = 1'b0;
      end else begin
        fill_set_next = !fill_set_q;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (release_set[s]) begin
        serving_next[s] = 1'b0;
        count_next[s] = 3'd0;
        if (!fill_valid_next) begin
          fill_set_next = 1'(s);
          fill_valid_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving_q <= 2'b00;
      count_q[0] <= 3'd0;
      count_q[1] <= 3'd0;
      fill_set_q <= 1'b0;
      fill_valid_q <= 1'b1;
    end else if (close || seal_idle || |release_set) begin
      serving_q <= serving_next;
      count_q <= count_next;
      fill_set_q <= fill_set_next;
      fill_valid_q <= fill_valid_next;
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_set = fill_set_q;
  assign fill_count = count_q[fill_set_q];
  assign other_serving = serving_q[!fill_set_q];
  assign serving = serving_q;

  // PROBLEM QUEUE
  // Problems are taken in the order they closed, and every stage keeps its own pointer.
  logic                entry_set [QUEUE_DEPTH];
  logic [1:0]          entry_slot [QUEUE_DEPTH];
  logic                entry_bank [QUEUE_DEPTH];
  logic                entry_bad [QUEUE_DEPTH];
  logic [PTR_BITS-1:0] push_ptr;
  logic [PTR_BITS-1:0] cov_ptr;
  logic [PTR_BITS-1:0] solve_ptr;
  logic [PTR_BITS-1:0] wapply_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr <= '0;
    end else if (close) begin
      push_ptr <= push_ptr + 1'b1;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (close && push_ptr[PTR_BITS-2:0] == (PTR_BITS-1)'(e)) begin
        entry_set[e] <= fill_set_q;
        entry_slot[e] <= close_slot;
        entry_bank[e] <= close_bank;
        entry_bad[e] <= close_bad;
      end
    end
  end

  // COVARIANCE STAGE
  logic                 cov_busy;
  logic [WAKE_BITS-1:0] cov_wake;
  logic [1:0]           matrix_full;
  logic                 cov_ready;
  logic                 cov_skip;
  logic                 cov_take;
  logic [PTR_BITS-2:0]  cov_entry;

  assign cov_entry = cov_ptr[PTR_BITS-2:0];
  assign cov_ready = !cov_busy && cov_ptr != push_ptr && serving_q[entry_set[cov_entry]];
  assign cov_skip = cov_ready && entry_bad[cov_entry];
  assign cov_take = cov_ready && !entry_bad[cov_entry] && !matrix_full[cov_matrix];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_busy <= 1'b0;
      cov_wake <= '0;
      cov_start <= 1'b0;
    end else begin
      if (cov_take || cov_done) begin
        cov_busy <= cov_take;
      end
      if (cov_take) begin
        cov_wake <= WAKE_START;
      end else if (cov_wake != '0) begin
        cov_wake <= cov_wake - 1'b1;
      end
      if (cov_wake != '0 || cov_start) begin
        cov_start <= cov_wake == WAKE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cov_take) begin
      cov_set <= entry_set[cov_entry];
      cov_slot <= entry_slot[cov_entry];
      cov_bank <= entry_bank[cov_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_ptr <= '0;
      cov_matrix <= 1'b0;
    end else if (cov_skip || cov_done) begin
      cov_ptr <= cov_ptr + 1'b1;
      cov_matrix <= cov_matrix ^ cov_done;
    end
  end

  // FACTOR AND SOLVE STAGE
  // A solve starts only after the weight apply has taken the previous weights, which the engine holds until then.
  logic                 solve_busy;
  logic [WAKE_BITS-1:0] solve_wake;
  logic                 solve_ready;
  logic                 solve_skip;
  logic                 solve_take;
  logic [PTR_BITS-2:0]  solve_entry;
  logic                 pivot_held;

  assign solve_entry = solve_ptr[PTR_BITS-2:0];
  assign solve_ready = !solve_busy && solve_ptr != cov_ptr && wapply_ptr == solve_ptr;
  assign solve_skip = solve_ready && entry_bad[solve_entry];
  assign solve_take = solve_ready && !entry_bad[solve_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_busy <= 1'b0;
      solve_wake <= '0;
      solve_start <= 1'b0;
    end else begin
      if (solve_take || solve_done) begin
        solve_busy <= solve_take;
      end
      if (solve_take) begin
        solve_wake <= WAKE_START;
      end else if (solve_wake != '0) begin
        solve_wake <= solve_wake - 1'b1;
      end
      if (solve_wake != '0 || solve_start) begin
        solve_start <= solve_wake == WAKE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solve_take) begin
      solve_bank <= entry_bank[solve_entry];
    end
    if (solve_done) begin
      pivot_held <= pivot_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_ptr <= '0;
      solve_matrix <= 1'b0;
    end else if (solve_skip || solve_done) begin
      solve_ptr <= solve_ptr + 1'b1;
      solve_matrix <= solve_matrix ^ solve_done;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_matrix
    logic filled;
    logic freed;
    assign filled = cov_done && cov_matrix == 1'(m);
    assign freed = solve_done && solve_matrix == 1'(m);
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        matrix_full[m] <= 1'b0;
      end else if (filled || freed) begin
        matrix_full[m] <= filled;
      end
    end
  end

  // WEIGHT APPLY STAGE
  logic                 wapply_busy;
  logic [WAKE_BITS-1:0] wapply_wake;
  logic                 wapply_ready;
  logic                 wapply_take;
  logic [PTR_BITS-2:0]  wapply_entry;
  logic                 wapply_last;
  logic                 wapply_released;
  logic [CELL_BITS-1:0] wapply_reads;
  logic [1:0]           drain;
  logic                 reads_finished;
  logic                 release_now;

  assign wapply_entry = wapply_ptr[PTR_BITS-2:0];
  assign wapply_ready = !wapply_busy && wapply_ptr != solve_ptr;
  assign wapply_take = wapply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wapply_busy <= 1'b0;
      wapply_wake <= '0;
      wapply_start <= 1'b0;
    end else begin
      if (wapply_take || wapply_done) begin
        wapply_busy <= wapply_take;
      end
      if (wapply_take) begin
        wapply_wake <= WAKE_START;
      end else if (wapply_wake != '0) begin
        wapply_wake <= wapply_wake - 1'b1;
      end
      if (wapply_wake != '0 || wapply_start) begin
        wapply_start <= wapply_wake == WAKE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wapply_take) begin
      wapply_set <= entry_set[wapply_entry];
      wapply_slot <= entry_slot[wapply_entry];
      wapply_zero <= entry_bad[wapply_entry] || pivot_held;
      wapply_last <= {1'b0, entry_slot[wapply_entry]} == count_q[entry_set[wapply_entry]] - 3'd1;
    end
  end

  // The pointer moves when the start pulse has gone out, because the weights are sampled then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wapply_ptr <= '0;
    end else if (wapply_start) begin
      wapply_ptr <= wapply_ptr + 1'b1;
    end
  end

  // SET RELEASE
  // The set of a last problem is released a few cycles after its 64th weight-apply read,
  // once the read data has left the SRAM, or at the latest when the weight apply is done.
  always_ff @(posedge clk) begin
    if (wapply_take) begin
      wapply_reads <= '0;
    end else if (wapply_grant) begin
      wapply_reads <= wapply_reads + 1'b1;
    end
  end

  assign reads_finished = wapply_reads == CELL_BITS'(CELLS);

  always_ff @(posedge clk) begin
    if (wapply_take) begin
      drain <= 2'd0;
    end else if (reads_finished && drain != 2'd3) begin
      drain <= drain + 2'd1;
    end
  end

  assign release_now = wapply_busy && wapply_last && !wapply_released
                    && ((reads_finished && drain == 2'd3) || wapply_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wapply_released <= 1'b0;
    end else if (wapply_take || release_now) begin
      wapply_released <= release_now;
    end
  end

  assign release_set[0] = release_now && !wapply_set;
  assign release_set[1] = release_now && wapply_set;

  // OUTPUT PACKETS
  logic       sent_seen;
  logic [3:0] out_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_seen <= 1'b0;
    end else if (packet_sent || sent_seen) begin
      sent_seen <= packet_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pending <= 4'd0;
    end else if (wapply_take != sent_seen) begin
      out_pending <= wapply_take ? out_pending + 4'd1 : out_pending - 4'd1;
    end
  end

  // COUNTERS
  logic       clear_seen;
  logic       sat_clear_now;
  logic [2:0] sat_add;
  logic [32:0] sat_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      problems_in <= 32'd0;
    end else if (close) begin
      problems_in <= problems_in + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      problems_out <= 32'd0;
      sent_count <= 5'd0;
    end else if (sent_seen) begin
      problems_out <= problems_out + 32'd1;
      sent_count <= sent_count + 5'd1;
    end
  end

  // The clear request lasts one cfg_clk cycle, two core cycles, so only its first cycle counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else if (sat_clear || clear_seen) begin
      clear_seen <= sat_clear;
    end
  end

  assign sat_clear_now = sat_clear && !clear_seen;
  assign sat_add = wapply_beat ? sat_inc : 3'd0;
  assign sat_sum = {1'b0, sat_count} + {30'd0, sat_add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_count <= 32'd0;
    end else if (sat_clear_now) begin
      sat_count <= {29'd0, sat_add};
    end else if (sat_add != 3'd0) begin
      sat_count <= sat_sum[32] ? 32'hFFFF_FFFF : sat_sum[31:0];
    end
  end

  // STATUS EVENTS
  // Each event is held for two core cycles so that exactly one cfg_clk edge sees it.
  logic [4:0] event_now;
  logic [4:0] event_first;
  logic [4:0] event_second;

  assign event_now = {sat_add != 3'd0, close && close_bad, solve_done && pivot_error, mask_empty, mask_over};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= 5'd0;
      event_second <= 5'd0;
    end else if (|event_now || |event_first || |event_second) begin
      event_first <= event_now;
      event_second <= event_first;
    end
  end

  assign status_event = event_first | event_second;
  assign idle = started_count == sent_count && !loader_awake;

  // BRANCH RUN REQUESTS
  // The engine branch also clocks the matrix memories, so it runs while the lanes write their results.
  logic engine_first;
  logic engine_second;

  assign set_run = serving_q;
  assign lane_run = cov_busy;
  assign engine_run = solve_busy || cov_results;
  assign wapply_run = wapply_busy;
  assign output_run = out_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_first <= 1'b0;
      engine_second <= 1'b0;
    end else if (engine_run || engine_first || engine_second) begin
      engine_first <= engine_run;
      engine_second <= engine_run && engine_first;
    end
  end

  assign engine_live = engine_run && engine_second;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_en) begin
      assert (!(close && !fill_valid_q));
      assert (push_ptr - wapply_ptr <= PTR_BITS'(QUEUE_DEPTH));
      assert (!(cov_done && !cov_busy));
      assert (!(solve_done && !solve_busy));
      assert (!(wapply_grant && wapply_reads == CELL_BITS'(CELLS)));
    end
  end

endmodule
