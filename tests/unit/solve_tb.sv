// Testbench comparing the weights and the factored matrix of stap_solve with reference problems.
module solve_tb;

  // record: 36 matrix words, 16 STEER, 36 factored words, 8 r, 8 weights, pivot error
  localparam int WORDS_PER_PROBLEM = 105;
  localparam int STEER_AT = 36;
  localparam int FACTOR_AT = 52;
  localparam int WEIGHT_AT = 96;
  localparam int PIVOT_AT = 104;
  localparam int MAX_PROBLEMS = 1024;
  localparam int CYCLE_LIMIT = 760;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [511:0] steer = '0;
  logic         busy;
  logic         done;
  logic         pivot_error;
  logic [511:0] weights;
  logic         mat_ren;
  logic [5:0]   mat_raddr;
  logic [63:0]  mat_rdata;
  logic         mat_wen;
  logic [5:0]   mat_waddr;
  logic [63:0]  mat_wdata;

  logic [63:0]  vectors [0:WORDS_PER_PROBLEM*MAX_PROBLEMS-1];
  logic [63:0]  matrix [64];
  int           count;
  int           errors = 0;
  int           flip = -1;
  int           pivot_minimum = 0;
  int           pivot_cases = 0;
  int           cycles_min = 1 << 30;
  int           cycles_max = 0;
  string        file;

  stap_solve dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .steer       (steer),
    .busy        (busy),
    .done        (done),
    .pivot_error (pivot_error),
    .weights     (weights),
    .mat_ren     (mat_ren),
    .mat_raddr   (mat_raddr),
    .mat_rdata   (mat_rdata),
    .mat_wen     (mat_wen),
    .mat_waddr   (mat_waddr),
    .mat_wdata   (mat_wdata)
  );

  always #1 clk = ~clk;

  // MATRIX MEMORY
  // A read of the word written in the same cycle returns X, so that the bench
  // sees any schedule that relies on either order.
  always @(posedge clk) begin
    if (mat_ren) begin
      if (mat_wen && (mat_waddr == mat_raddr)) begin
        mat_rdata <= 'x;
      end else begin
        mat_rdata <= matrix[mat_raddr];
      end
    end
    if (mat_wen) begin
      matrix[mat_waddr] <= mat_wdata;
    end
  end

  function automatic int element(input int i, input int j);
    return i * (i + 1) / 2 + j;
  endfunction

  task automatic fail(input string text);
    if (errors < 400) begin
      $display("FAIL solve: %s", text);
    end
    errors++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "FAIL solve: no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "FAIL solve: no +count=N");
    end
    void'($value$plusargs("flip=%d", flip));
    void'($value$plusargs("pivot_min=%d", pivot_minimum));
    $readmemh(file, vectors, 0, WORDS_PER_PROBLEM * count - 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done) begin
      fail("busy or done after reset");
    end

    for (int p = 0; p < count; p++) begin
      int          base;
      int          cycles;
      logic [63:0] want;
      base = p * WORDS_PER_PROBLEM;
      // the upper triangle is free scratch, so it starts with noise
      for (int n = 0; n < 64; n++) begin
        matrix[n] = {$urandom(), $urandom()};
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j <= i; j++) begin
          matrix[8*i+j] = vectors[base + element(i, j)];
        end
      end
      for (int n = 0; n < 16; n++) begin
        steer[32*n +: 32] = vectors[base + STEER_AT + n][31:0];
      end

      // drive and sample at the falling edge
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 2000) begin
        if (!busy) begin
          fail($sformatf("problem %0d: busy low at cycle %0d", p, cycles));
        end
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        fail($sformatf("problem %0d: no done", p));
      end
      if (cycles < cycles_min) begin
        cycles_min = cycles;
      end
      if (cycles > cycles_max) begin
        cycles_max = cycles;
      end
      @(negedge clk);
      if (done) begin
        fail($sformatf("problem %0d: done longer than one cycle", p));
      end

      // Results are checked while the outputs must hold. After a pivot error
      // only the flag and the zero weights are defined.
      if (pivot_error !== vectors[base + PIVOT_AT][0]) begin
        fail($sformatf("problem %0d: pivot_error %0b, expected %0b", p, pivot_error, vectors[base + PIVOT_AT][0]));
      end
      if (!vectors[base + PIVOT_AT][0]) begin
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j <= i; j++) begin
            want = vectors[base + FACTOR_AT + element(i, j)];
            if (matrix[8*i+j] !== want) begin
              fail($sformatf("problem %0d: word %0d is %016h, expected %016h", p, 8*i+j, matrix[8*i+j], want));
            end
          end
        end
      end
      for (int d = 0; d < 8; d++) begin
        want = vectors[base + WEIGHT_AT + d];
        if ((p == flip) && (d == 0)) begin
          want[0] = ~want[0];
        end
        if (weights[64*d +: 64] !== want) begin
          fail($sformatf("problem %0d: w[%0d] is %016h, expected %016h", p, d, weights[64*d +: 64], want));
        end
      end
      if (pivot_error) begin
        pivot_cases++;
      end else if (cycles > CYCLE_LIMIT) begin
        fail($sformatf("problem %0d: %0d cycles", p, cycles));
      end
      steer = {16{$urandom()}};
      repeat ($urandom_range(3)) @(negedge clk);
    end

    $display("solve cycles from start to done: %0d to %0d", cycles_min, cycles_max);
    if (pivot_cases < pivot_minimum) begin
      fail($sformatf("only %0d pivot errors, %0d wanted", pivot_cases, pivot_minimum));
    end
    if (errors == 0) begin
      $display("PASS solve: %0d problems, %0d with a pivot error", count, pivot_cases);
    end else begin
      $fatal(1, "FAIL solve: %0d errors in %0d problems", errors, count);
    end
    $finish;
  end

endmodule
