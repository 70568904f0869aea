`timescale 1ns / 1ps

module stap_xprop_tb;

  localparam real CORE_PERIOD_NS = 1.017;
  localparam int RESET_CYCLES = 16;    // the specification's minimum for core_rst_n, which also covers cfg_rst_n
  localparam int IDLE_CYCLES = 64;

  // CLOCKS
  // cfg_clk rises on every other core_clk edge.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
  end

  // DESIGN
  // Inputs are quiet and known from time 0, and the design starts from X.
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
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
  wire irq;
  wire [6:0] scan_out;

  stap dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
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
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (7'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 18;
  string names [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "irq"
  };
  logic [OUTPUTS-1:0] unknown;
  longint first_unknown [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] result;
    result[0] = $isunknown(s_axis_tready);
    result[1] = $isunknown(m_axis_tvalid);
    result[2] = $isunknown(m_axis_tlast);
    result[3] = $isunknown(s_axil_awready);
    result[4] = $isunknown(s_axil_wready);
    result[5] = $isunknown(s_axil_bvalid);
    result[6] = $isunknown(s_axil_bresp);
    result[7] = $isunknown(s_axil_arready);
    result[8] = $isunknown(s_axil_rvalid);
    result[9] = $isunknown(s_axil_rresp);
    for (int b = 0; b < 7; b++)
      result[10 + b] = $isunknown(scan_out[b]);
    result[17] = $isunknown(irq);
    return result;
  endfunction

  // MAIN
  // Outputs are sampled at three quarters of each core cycle, from the first
  // edge after both resets rise to the end of the idle stretch.
  initial begin : main
    int unknown_count;
    for (int k = 0; k < OUTPUTS; k++)
      first_unknown[k] = -1;
    unknown_count = 0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(CORE_PERIOD_NS * 0.75);
      unknown = unknown_outputs();
      for (int k = 0; k < OUTPUTS; k++)
        if (unknown[k] && first_unknown[k] < 0) begin
          first_unknown[k] = cycle;
          unknown_count++;
        end
    end

    for (int k = 0; k < OUTPUTS; k++)
      if (first_unknown[k] >= 0)
        $display("unknown: %s, first %0d cycles after reset", names[k], first_unknown[k]);
    $display("%0d of %0d control outputs unknown in %0d idle cycles after reset", unknown_count, OUTPUTS, IDLE_CYCLES);
    if (unknown_count != 0)
      $display("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
