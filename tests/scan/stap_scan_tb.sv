`timescale 1ns / 1ps

module stap_scan_tb;

  localparam int CHAINS = 7;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD_NS = 10.0;

  // CLOCKS
  // Both clocks run at the shift period and rise together.
  logic clock = 1'b0;
  always #(PERIOD_NS / 2.0) clock = ~clock;

  // DESIGN
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;

  stap dut (
    .core_clk       (clock),
    .cfg_clk        (clock),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int extra = 256;                     // bits checked past the longest chain
  int seed = 1;
  bit pattern [CHAINS][MAX_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic bit next_bit(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  initial begin : main
    int unsigned state;
    int longest;
    int total;
    bit failed;

    longest = 0;
    failed = 1'b0;
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL no length for chain %0d", c);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", c), value));
      invert[c] = value[0];
      if (length[c] > longest)
        longest = length[c];
      checked[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    total = longest + extra;
    if (total > MAX_BITS) begin
      $display("SCAN FAIL chains of %0d bits exceed the bench's %0d", total, MAX_BITS);
      $finish;
    end

    // Random data on every chain, the same seed giving the same bits.
    state = 32'h2545_F491 ^ seed;
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < total; k++)
        pattern[c][k] = next_bit(state);

    // RESET
    // Scan needs no reset, but the ports are pulsed so the shift starts from
    // the state the design has after one.
    repeat (4) @(negedge clock);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // SHIFT
    // Bit k goes in before edge k + 1, so after edge k a chain of length L
    // shows bit k - L at its scan_out.
    @(negedge clock);
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    for (int k = 1; k <= total; k++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ invert[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0)
              first_mismatch[c] = k;
          end
        end
        if (k < total)
          scan_in[c] = pattern[c][k];
      end
    end

    // REPORT
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, inverting %0d, %0d bits checked, %0d mismatches (first after edge %0d)",
               c, length[c], invert[c], checked[c], mismatches[c], first_mismatch[c]);
      if (mismatches[c] != 0 || checked[c] < extra)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
