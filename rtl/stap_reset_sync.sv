// Reset synchronizer with asynchronous assertion and a two-flop logic reset behind it.
module stap_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,     // falls with the pin, rises two edges after it
  output logic rst_n            // logic reset, changes on an edge only
);

  logic sync_first;
  logic sync_second;
  logic logic_first;
  logic logic_second;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // LOGIC RESET
  always_ff @(posedge clk) begin
    logic_first <= sync_second;
    logic_second <= logic_first;
  end

  assign rst_async_n = sync_second;
  assign rst_n = logic_second;

endmodule
