// Unit testbench of the weight apply and output stream against the reference model's wapply vectors.
module wapply_tb;

  localparam int RECORD = 106;
  localparam int MAX_RECORDS = 1000;
  localparam int MAX_LATENCY = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [511:0] weights = '0;
  logic         zero = 1'b0;
  logic         snap_req;
  logic [5:0]   snap_cell;
  logic         snap_grant;
  logic         snap_valid;
  logic [255:0] snap_data;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [7:0]   out_user;
  logic         out_last;
  logic         out_ready;
  logic [2:0]   sat_inc;
  logic         done;
  logic         busy;
  logic         m_axis_tvalid;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;

  always #508.5ps clk = !clk;

  stap_wapply u_wapply (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .weights   (weights),
    .zero      (zero),
    .snap_req  (snap_req),
    .snap_cell (snap_cell),
    .snap_grant(snap_grant),
    .snap_valid(snap_valid),
    .snap_data (snap_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_user  (out_user),
    .out_last  (out_last),
    .out_ready (out_ready),
    .sat_inc   (sat_inc),
    .done      (done),
    .busy      (busy)
  );

  stap_axis_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (out_valid),
    .in_data      (out_data),
    .in_user      (out_user),
    .in_last      (out_last),
    .in_ready     (out_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // VECTORS
  logic [255:0] vectors [RECORD * MAX_RECORDS];
  int           records;
  int           wrong;
  int           latency;
  string        path;
  int           problem;
  int           errors = 0;

  // SNAPSHOT MEMORY
  // Grants are withheld at random, and granted reads return after a fixed latency.
  int           grant_percent = 100;
  logic         read_valid [MAX_LATENCY] = '{default: 1'b0};
  logic [5:0]   read_cell [MAX_LATENCY];
  int           last_grant = -100;
  int           cycle = 0;
  int           expected_cell = 0;

  assign snap_valid = read_valid[latency - 1];
  assign snap_data = snap_valid ? vectors[problem * RECORD + 9 + int'(read_cell[latency - 1])] : 'x;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && snap_req && snap_grant) begin
      if (cycle - last_grant < 4) begin
        $error("problem %0d: grants %0d cycles apart", problem, cycle - last_grant);
        errors++;
      end
      if (int'(snap_cell) != expected_cell) begin
        $error("problem %0d: cell %0d requested, expected %0d", problem, snap_cell, expected_cell);
        errors++;
      end
      last_grant <= cycle;
      expected_cell <= expected_cell + 1;
    end
    read_valid[0] <= rst_n && snap_req && snap_grant;
    read_cell[0] <= snap_cell;
    for (int i = 1; i < MAX_LATENCY; i++) begin
      read_valid[i] <= read_valid[i - 1];
      read_cell[i] <= read_cell[i - 1];
    end
    snap_grant <= $urandom_range(99) < grant_percent;
  end

  // OUTPUT CHECKS
  int   ready_mode = 0;
  int   stall = 0;
  int   beats = 0;
  int   saturated = 0;
  int   done_count = 0;
  logic held_valid = 1'b0;
  logic [72:0] held_beat;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      automatic logic [71:0] expected = vectors[problem * RECORD + 73 + beats][71:0];
      if (wrong != 0 && problem == 0 && beats == 5) begin
        expected[0] = !expected[0];
      end
      if ({m_axis_tuser, m_axis_tdata} !== expected || m_axis_tlast !== (beats == 31)) begin
        $error("problem %0d beat %0d: got %h %h last %b, expected %h %h", problem, beats,
               m_axis_tuser, m_axis_tdata, m_axis_tlast, expected[71:64], expected[63:0]);
        errors++;
      end
      beats <= beats + 1;
    end

    if (held_valid && {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== {1'b1, held_beat}) begin
      $error("problem %0d: output changed while stalled", problem);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (rst_n && out_valid && out_ready) begin
      saturated <= saturated + int'(sat_inc);
    end else if (rst_n && sat_inc !== 3'd0) begin
      $error("problem %0d: sat_inc %0d without a beat", problem, sat_inc);
      errors++;
    end
    done_count <= done_count + int'(done === 1'b1);
    held_back <= held_back + int'(rst_n && out_valid && !out_ready);

    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= 1'($urandom_range(1));
      default: begin
        if (stall > 0) begin
          stall <= stall - 1;
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= 1'b1;
          if ($urandom_range(15) == 0) begin
            stall <= 10 + $urandom_range(60);
          end
        end
      end
    endcase
  end

  // STIMULUS
  int corners [5];
  int held_back = 0;
  int fastest = 0;
  int slowest = 0;

  task automatic run_problem(int index);
    int base;
    int started;
    int waited;
    int expected_saturated;
    base = index * RECORD;
    beats = 0;
    saturated = 0;
    done_count = 0;
    held_back = 0;
    expected_cell = 0;
    ready_mode = $urandom_range(2);
    grant_percent = ($urandom_range(1) == 0) ? 100 : 40 + $urandom_range(50);
    expected_saturated = int'(vectors[base + 105]);

    @(negedge clk);
    for (int d = 0; d < 8; d++) begin
      weights[64 * d +: 64] = vectors[base + d][63:0];
    end
    zero = vectors[base + 8][0];
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    weights = {16{$urandom}};
    zero = 1'($urandom_range(1));

    waited = 0;
    while (done !== 1'b1 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (ready_mode == 0 && grant_percent == 100) begin
      slowest = (cycle - started > slowest) ? cycle - started : slowest;
      fastest = (fastest == 0 || cycle - started < fastest) ? cycle - started : fastest;
    end
    if (busy !== 1'b0) begin
      $error("problem %0d: busy after done", index);
      errors++;
    end
    waited = 0;
    while (beats < 32 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (beats != 32 || done_count != 1 || saturated != expected_saturated) begin
      $error("problem %0d: %0d beats, %0d done pulses, %0d saturated parts (expected 32, 1, %0d)",
             index, beats, done_count, saturated, expected_saturated);
      errors++;
    end

    corners[0] += int'(vectors[base + 8][0]);
    corners[1] += int'(expected_saturated != 0);
    corners[2] += int'(ready_mode != 0);
    corners[3] += int'(grant_percent != 100);
    corners[4] += int'(held_back != 0);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("records=%d", records)) begin
      $fatal(1, "no +records= count");
    end
    if (records < 1 || records > MAX_RECORDS) begin
      $fatal(1, "records %0d out of range", records);
    end
    if (!$value$plusargs("wrong=%d", wrong)) begin
      wrong = 0;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 2;
    end
    if (latency < 1 || latency > MAX_LATENCY) begin
      $fatal(1, "latency %0d out of range", latency);
    end
    for (int i = 0; i < RECORD * records; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(path, vectors, 0, RECORD * records - 1);
    if ($isunknown(vectors[RECORD * records - 1])) begin
      $fatal(1, "%s holds fewer than %0d records", path, records);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || snap_req !== 1'b0 || out_valid !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      $error("outputs not idle after reset");
      errors++;
    end

    for (problem = 0; problem < records; problem++) begin
      run_problem(problem);
    end

    $display("wapply_tb corners: zero %0d, saturating %0d, backpressure %0d, withheld grants %0d, full buffer %0d",
             corners[0], corners[1], corners[2], corners[3], corners[4]);
    $display("wapply_tb cycles from start to done at full rate: %0d to %0d (read latency %0d)",
             fastest, slowest, latency);
    for (int c = 0; c < 5; c++) begin
      if (corners[c] == 0) begin
        $error("corner case %0d not covered", c);
        errors++;
      end
    end
    $display("wapply_tb: %0d problems, %0d errors", records, errors);
    if (errors != 0) begin
      $fatal(1, "wapply_tb FAILED");
    end
    $display("wapply_tb PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "wapply_tb timed out");
  end

endmodule
