// Testbench comparing every result bit of stap_rsqrt with reference vectors.
module rsqrt_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY = 17;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] d = '0;
  logic        soon;
  logic        done;
  logic [31:0] result;

  logic [31:0] vectors [0:2*MAX_VECTORS-1];   // d result
  int          count;
  int          errors = 0;
  int          flip = -1;
  string       file;

  stap_rsqrt dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .d      (d),
    .soon   (soon),
    .done   (done),
    .result (result)
  );

  always #1 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "FAIL rsqrt: no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "FAIL rsqrt: no +count=N");
    end
    void'($value$plusargs("flip=%d", flip));
    $readmemh(file, vectors, 0, 2 * count - 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < count; n++) begin
      logic [31:0] want;
      int          cycles;
      want = vectors[2*n+1];
      if (n == flip) begin
        want[0] = ~want[0];
      end
      // drive and sample at the falling edge, away from the DUT's edge
      @(negedge clk);
      start = 1'b1;
      d = vectors[2*n];
      @(negedge clk);
      start = 1'b0;
      d = $urandom();
      cycles = 1;
      while (!done && cycles < 40) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles != LATENCY) begin
        $display("FAIL rsqrt vector %0d: latency %0d, expected %0d", n, cycles, LATENCY);
        errors++;
      end
      if (result !== want) begin
        if (errors < 10) begin
          $display("FAIL rsqrt vector %0d: d %08h got %08h want %08h", n, vectors[2*n], result, want);
        end
        errors++;
      end
      repeat ($urandom_range(1)) @(negedge clk);
    end
    if (errors == 0) begin
      $display("PASS rsqrt: %0d vectors, latency %0d", count, LATENCY);
    end else begin
      $fatal(1, "FAIL rsqrt: %0d errors in %0d vectors", errors, count);
    end
    $finish;
  end

endmodule
