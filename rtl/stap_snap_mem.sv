// Snapshot memory of two sets of four SRAMs with one read arbiter per set.
module stap_snap_mem
  import stap_pkg::*;
(
  input  logic         core_clk,
  input  logic [1:0]   set_clk,
  input  logic         rst_n,
  input  logic         check_en,          // assertions only
  input  logic [1:0]   serving,

  // Loader writes
  input  logic         wr_valid,
  input  logic         wr_set,
  input  logic [1:0]   wr_sram,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,

  // Lane read port, with the lane controls carried in read order
  input  logic         lane_req,
  input  logic         lane_set,
  input  logic [7:0]   lane_addr,
  output logic         lane_grant,
  input  logic         lane_clear,
  input  logic         lane_finish,
  output logic         lane_valid,
  output logic         lane_clear_out,
  output logic         lane_finish_out,
  output logic [255:0] lane_data,

  // Weight-apply read port
  input  logic         wapply_req,
  input  logic         wapply_set,
  input  logic [7:0]   wapply_addr,
  output logic         wapply_grant,
  output logic         wapply_valid,
  output logic [255:0] wapply_data
);

  // ARBITERS
  // The weight apply reads first, and a lane read on the same set waits a cycle.
  assign wapply_grant = wapply_req && serving[wapply_set];
  assign lane_grant = lane_req && serving[lane_set] && !(wapply_grant && wapply_set == lane_set);

  // SETS
  logic [255:0] set_rdata [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       grant_wapply;
    logic       grant_lane;
    logic       read;
    logic [7:0] read_addr;

    assign grant_wapply = wapply_grant && wapply_set == 1'(s);
    assign grant_lane = lane_grant && lane_set == 1'(s);

    always_ff @(posedge set_clk[s]) begin
      if (!rst_n) begin
        read <= 1'b0;
      end else if (grant_wapply || grant_lane || read) begin
        read <= grant_wapply || grant_lane;
      end
    end

    always_ff @(posedge set_clk[s]) begin
      if (grant_wapply) begin
        read_addr <= wapply_addr;
      end else if (grant_lane) begin
        read_addr <= lane_addr;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_sram
      logic write;
      assign write = wr_valid && wr_set == 1'(s) && wr_sram == 2'(k);
      stap_sram_256x64 u_sram (
        .clk  (set_clk[s]),
        .ce   (read || write),
        .we   (!read),
        .addr (read ? read_addr : wr_addr),
        .wdata(wr_data),
        .rdata(set_rdata[s][64*k +: 64])
      );
    end

    always_ff @(posedge core_clk) begin
      if (check_en) begin
        assert (!(read && wr_valid && wr_set == 1'(s)));
        assert (!(grant_wapply && grant_lane));
      end
    end
  end

  // READ PIPELINE
  // Grant, SRAM read, then the source register of each 256-bit bus.
  logic lane_valid_first;
  logic lane_valid_second;
  logic lane_set_first;
  logic lane_set_second;
  logic lane_clear_first;
  logic lane_clear_second;
  logic lane_finish_first;
  logic lane_finish_second;
  logic lane_any;

  assign lane_any = lane_grant || lane_clear || lane_finish
                 || lane_valid_first || lane_clear_first || lane_finish_first
                 || lane_valid_second || lane_clear_second || lane_finish_second
                 || lane_valid || lane_clear_out || lane_finish_out;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid_first <= 1'b0;
      lane_clear_first <= 1'b0;
      lane_finish_first <= 1'b0;
      lane_valid_second <= 1'b0;
      lane_clear_second <= 1'b0;
      lane_finish_second <= 1'b0;
      lane_valid <= 1'b0;
      lane_clear_out <= 1'b0;
      lane_finish_out <= 1'b0;
    end else if (lane_any) begin
      lane_valid_first <= lane_grant;
      lane_clear_first <= lane_clear;
      lane_finish_first <= lane_finish;
      lane_valid_second <= lane_valid_first;
      lane_clear_second <= lane_clear_first;
      lane_finish_second <= lane_finish_first;
      lane_valid <= lane_valid_second;
      lane_clear_out <= lane_clear_second;
      lane_finish_out <= lane_finish_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_grant) begin
      lane_set_first <= lane_set;
    end
    if (lane_valid_first) begin
      lane_set_second <= lane_set_first;
    end
    if (lane_valid_second) begin
      lane_data <= set_rdata[lane_set_second];
    end
  end

  logic wapply_valid_first;
  logic wapply_valid_second;
  logic wapply_set_first;
  logic wapply_set_second;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wapply_valid_first <= 1'b0;
      wapply_valid_second <= 1'b0;
      wapply_valid <= 1'b0;
    end else if (wapply_grant || wapply_valid_first || wapply_valid_second || wapply_valid) begin
      wapply_valid_first <= wapply_grant;
      wapply_valid_second <= wapply_valid_first;
      wapply_valid <= wapply_valid_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wapply_grant) begin
      wapply_set_first <= wapply_set;
    end
    if (wapply_valid_first) begin
      wapply_set_second <= wapply_set_first;
    end
    if (wapply_valid_second) begin
      wapply_data <= set_rdata[wapply_set_second];
    end
  end

endmodule
