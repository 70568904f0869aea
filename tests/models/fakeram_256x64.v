// Simulation model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    i;

  // A read updates rd_out, an idle cycle holds it, and a write leaves it undefined.
  // Unknown controls or an unknown write address corrupt what they could have touched.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !(^addr_in === 1'bx)) begin
      mem[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end else if (ce_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= 64'bx;
        end
      end else begin
        mem[addr_in] <= 64'bx;
      end
      rd_out <= 64'bx;
    end
  end

endmodule
