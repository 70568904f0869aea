// Testbench comparing every result bit of stap_fma with reference vectors.
module fma_tb;

  localparam int MAX_VECTORS = 131072;
  localparam int LATENCY = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [31:0]  a = '0;
  logic [31:0]  b = '0;
  logic [31:0]  c = '0;
  logic         out_valid;
  logic [31:0]  result;

  logic [31:0]  vectors [0:4*MAX_VECTORS-1];  // a b c result
  logic [31:0]  expected [$];
  int           issued_at [$];
  int           cycle = 0;
  int           count;
  int           checked = 0;
  int           errors = 0;
  int           flip = -1;
  string        file;

  stap_fma dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .result    (result)
  );

  always #1 clk = ~clk;

  // CHECK
  // Inputs are driven and outputs sampled at the falling edge.
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL fma: result without an operation");
        errors++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (cycle - issued_at.pop_front() != LATENCY) begin
          $display("FAIL fma vector %0d: latency is not %0d", checked, LATENCY);
          errors++;
        end
        if (result !== want) begin
          if (errors < 10) begin
            $display("FAIL fma vector %0d: got %08h want %08h", checked, result, want);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "FAIL fma: no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "FAIL fma: no +count=N");
    end
    void'($value$plusargs("flip=%d", flip));
    $readmemh(file, vectors, 0, 4 * count - 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      logic [31:0] want;
      // idle cycles now and then, so that the stage enables are exercised
      while ($urandom_range(7) == 0) begin
        in_valid = 1'b0;
        a = $urandom();
        b = $urandom();
        c = $urandom();
        @(negedge clk);
      end
      in_valid = 1'b1;
      want = vectors[4*n+3];
      a = vectors[4*n];
      b = vectors[4*n+1];
      c = vectors[4*n+2];
      if (n == flip) begin
        want[0] = ~want[0];
      end
      expected.push_back(want);
      issued_at.push_back(cycle);
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (checked != count) begin
      $display("FAIL fma: %0d of %0d results seen", checked, count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fma: %0d vectors, latency %0d", checked, LATENCY);
    end else begin
      $fatal(1, "FAIL fma: %0d of %0d vectors wrong", errors, count);
    end
    $finish;
  end

endmodule
