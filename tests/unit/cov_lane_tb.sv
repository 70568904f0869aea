// Unit testbench of the covariance lanes against the reference model's cov vectors.
module cov_lane_tb;
  import stap_pkg::*;

  localparam int RECORD = 106;             // words of one record as read by $readmemh
  localparam int MAX_RECORDS = 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic [39:0]  loading = '0;
  logic         snap_valid = 1'b0;
  logic [255:0] snap_data = '0;
  logic         finish = 1'b0;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][5:0]  res_addr;
  logic [LANES-1:0][63:0] res_data;
  logic [LANES-1:0]       res_ready = '0;
  logic [LANES-1:0]       res_last;
  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       scan_out;

  always #508.5ps clk = !clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    stap_cov_lane u_lane (
      .core_clk  (clk),
      .rst_n     (rst_n),
      .lane_id   (2'(l)),
      .scan_en   (1'b0),
      .scan_in   (1'b0),
      .scan_out  (scan_out[l]),
      .clear     (clear),
      .loading   (loading),
      .snap_valid(snap_valid),
      .snap_data (snap_data),
      .finish    (finish),
      .res_valid (res_valid[l]),
      .res_addr  (res_addr[l]),
      .res_data  (res_data[l]),
      .res_ready (res_ready[l]),
      .res_last  (res_last[l]),
      .busy      (busy[l])
    );
  end

  // VECTORS
  logic [255:0] vectors [RECORD * MAX_RECORDS];
  int           records;
  int           wrong;
  string        path;

  // RESULT CHECKERS
  int  problem;
  int  errors = 0;
  int  checked = 0;
  int  taken [LANES];
  int  ready_percent = 100;

  for (genvar l = 0; l < LANES; l++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && res_valid[l] && res_ready[l]) begin
        automatic int k = taken[l];
        automatic int n = k * LANES + l;
        automatic logic [63:0] expected = vectors[problem * RECORD + 35 + 2 * n][63:0];
        automatic logic [5:0] address = vectors[problem * RECORD + 34 + 2 * n][5:0];
        if (wrong != 0 && problem == 0 && n == 5) begin
          expected[0] = !expected[0];
        end
        if (k >= LANE_ELEMENTS) begin
          $error("problem %0d lane %0d: extra result", problem, l);
          errors++;
        end else if (res_data[l] !== expected || res_addr[l] !== address
                     || res_last[l] !== (k == LANE_ELEMENTS - 1)) begin
          $error("problem %0d lane %0d element %0d: got %h at %0d last %b, expected %h at %0d",
                 problem, l, n, res_data[l], res_addr[l], res_last[l], expected, address);
          errors++;
        end
        checked++;
        taken[l] = k + 1;
      end
      res_ready[l] <= ($urandom_range(99) < ready_percent);
    end
  end

  // STIMULUS
  task automatic run_problem(int index);
    int count;
    int base;
    int delay;
    int waited;
    bit with_clear;
    base = index * RECORD;
    count = int'(vectors[base]);
    for (int l = 0; l < LANES; l++) begin
      taken[l] = 0;
    end
    ready_percent = ($urandom_range(3) == 0) ? 30 + $urandom_range(60) : 100;

    // The first snapshot, or the finish of an empty set, may come with the clear.
    with_clear = $urandom_range(3) == 0;
    @(negedge clk);
    clear = 1'b1;
    loading = vectors[base + 1][39:0];
    if (!with_clear) begin
      @(negedge clk);
      clear = 1'b0;
      repeat ($urandom_range(2)) @(negedge clk);
    end

    for (int s = 0; s < count; s++) begin
      snap_valid = 1'b1;
      snap_data = vectors[base + 2 + s];
      @(negedge clk);
      clear = 1'b0;
      snap_valid = 1'b0;
      snap_data = {8{$urandom}};
      delay = ($urandom_range(3) == 0) ? $urandom_range(5) : 0;
      if (s == count - 1) begin
        delay = $urandom_range(2) == 0 ? 0 : $urandom_range(30);
      end else begin
        delay += LANE_ELEMENTS - 1;
      end
      repeat (delay) @(negedge clk);
    end

    finish = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    finish = 1'b0;

    waited = 0;
    while (busy != '0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (taken[l] != LANE_ELEMENTS) begin
        $error("problem %0d lane %0d: %0d results taken, expected %0d", index, l, taken[l], LANE_ELEMENTS);
        errors++;
      end
    end
  endtask

  // CORNER COVERAGE
  int corners [6];

  task automatic count_corners(int index);
    int base;
    int count;
    logic [39:0] load;
    bit full_scale;
    base = index * RECORD;
    count = int'(vectors[base]);
    load = vectors[base + 1][39:0];
    full_scale = 1'b0;
    for (int s = 0; s < count; s++) begin
      for (int h = 0; h < 16; h++) begin
        if (vectors[base + 2 + s][16 * h +: 16] == 16'h8000) begin
          full_scale = 1'b1;
        end
      end
    end
    corners[0] += int'(load == 40'd0);
    corners[1] += int'(load == 40'h80_0000_0000);
    corners[2] += int'(load == 40'hFF_FFFF_FFFF);
    corners[3] += int'(count == 0);
    corners[4] += int'(count == 32);
    corners[5] += int'(full_scale);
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
    if (busy !== '0 || res_valid !== '0 || scan_out !== '0) begin
      $error("lane outputs not idle after reset");
      errors++;
    end

    for (problem = 0; problem < records; problem++) begin
      run_problem(problem);
      count_corners(problem);
    end

    $display("cov_lane_tb corners: loading 0 %0d, 2^39 %0d, 2^40-1 %0d, empty %0d, full %0d, -32768 %0d",
             corners[0], corners[1], corners[2], corners[3], corners[4], corners[5]);
    for (int c = 0; c < 6; c++) begin
      if (corners[c] == 0) begin
        $error("corner case %0d not covered by the vectors", c);
        errors++;
      end
    end

    $display("cov_lane_tb: %0d problems, %0d results checked, %0d errors", records, checked, errors);
    if (errors != 0 || checked != records * LANES * LANE_ELEMENTS) begin
      $fatal(1, "cov_lane_tb FAILED");
    end
    $display("cov_lane_tb PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "cov_lane_tb timed out");
  end

endmodule
