// Matrix memory word array around the 64x64 register file macro.
module stap_sram_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .rclk     (rclk),
    .wclk     (wclk),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .ren_in   (ren),
    .wen_in   (wen),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
