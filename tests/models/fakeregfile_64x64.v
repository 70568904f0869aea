// Simulation model of the fakeregfile_64x64 register file macro with one read and one write port.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  integer    i;

  // READ PORT
  // An idle cycle holds rdata_out. A read of the word being written on the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

  // WRITE PORT
  // Bits whose mask is 0 keep their value. Unknown controls corrupt the bits they could have written.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !(^waddr_in === 1'bx)) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (i = 0; i < 64; i = i + 1) begin
          mem[i] <= mem[i] ^ (wmask_in & 64'bx);
        end
      end else begin
        mem[waddr_in] <= mem[waddr_in] ^ (wmask_in & 64'bx);
      end
    end
  end

endmodule
