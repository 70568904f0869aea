// Two matrix memories, one written by the lanes while the engine works in place in the other.
module stap_mat_mem
  import stap_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_en,    // assertions only

  // Engine port on its matrix
  input  logic              engine_matrix,
  input  logic              engine_ren,
  input  logic [5:0]        engine_raddr,
  output logic [63:0]       engine_rdata,
  input  logic              engine_wen,
  input  logic [5:0]        engine_waddr,
  input  logic [63:0]       engine_wdata,

  // Lane results into the other matrix
  input  logic              lane_matrix,
  input  logic              lane_enable,
  input  logic [LANES-1:0]  res_valid,
  input  logic [LANES-1:0][5:0]  res_addr,
  input  logic [LANES-1:0][63:0] res_data,
  output logic [LANES-1:0]  res_ready
);

  localparam int TURN_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // LANE WRITES
  // The lanes take turns a cycle each, so ready does not wait on valid across the lane boundary.
  logic [TURN_BITS-1:0] turn;
  logic                 lane_wen;
  logic                 lane_wmatrix;
  logic [5:0]           lane_waddr;
  logic [63:0]          lane_wdata;
  logic                 taken;
  logic [5:0]           taken_addr;
  logic [63:0]          taken_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (lane_enable) begin
      turn <= (turn == TURN_BITS'(LANES - 1)) ? '0 : turn + 1'b1;
    end
  end

  always_comb begin
    taken = 1'b0;
    taken_addr = res_addr[0];
    taken_data = res_data[0];
    for (int l = 0; l < LANES; l++) begin
      res_ready[l] = lane_enable && turn == TURN_BITS'(l);
      if (res_ready[l] && res_valid[l]) begin
        taken = 1'b1;
        taken_addr = res_addr[l];
        taken_data = res_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wen <= 1'b0;
    end else if (taken || lane_wen) begin
      lane_wen <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      lane_wmatrix <= lane_matrix;
      lane_waddr <= taken_addr;
      lane_wdata <= taken_data;
    end
  end

  // MEMORIES
  logic [63:0] rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_matrix
    logic lane_here;
    logic engine_here;
    assign lane_here = lane_wen && lane_wmatrix == 1'(m);
    assign engine_here = engine_matrix == 1'(m);

    stap_sram_64x64 u_sram (
      .wclk (clk),
      .rclk (clk),
      .wen  (lane_here || (engine_wen && engine_here)),
      .waddr(lane_here ? lane_waddr : engine_waddr),
      .wdata(lane_here ? lane_wdata : engine_wdata),
      .ren  (engine_ren && engine_here),
      .raddr(engine_raddr),
      .rdata(rdata[m])
    );

    always_ff @(posedge clk) begin
      if (check_en) begin
        assert (!(lane_here && engine_wen && engine_here));
      end
    end
  end

  assign engine_rdata = rdata[engine_matrix];

endmodule
