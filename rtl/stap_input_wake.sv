// Input wake logic on the ungated clock that starts the loader branch and drives the stream ready.
module stap_input_wake
  import stap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tvalid,
  input  logic accept,            // a beat is taken on this edge
  input  logic loader_busy,
  input  logic accept_ok,
  input  logic gate_on,           // loader gate enable flop
  output logic stay,              // keep the loader branch running
  output logic tready
);

  localparam int QUIET_BITS = $clog2(LOADER_QUIET_CYCLES + 1);
  localparam logic [QUIET_BITS-1:0] QUIET_END = QUIET_BITS'(LOADER_QUIET_CYCLES);

  logic                  valid_seen;
  logic [QUIET_BITS-1:0] quiet;
  logic                  stay_longer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= tvalid;
    end
  end

  // QUIET COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (valid_seen || loader_busy) begin
      quiet <= '0;
    end else if (quiet != QUIET_END) begin
      quiet <= quiet + 1'b1;
    end
  end

  // READY
  // Ready needs the branch kept for one more cycle than now, so that a beat taken on
  // the last ready edge still finds the loader clocked on the edge after it. A beat taken
  // on this edge keeps the branch, so it keeps the ready too.
  assign stay = valid_seen || loader_busy || quiet != QUIET_END;
  assign stay_longer = accept || valid_seen || loader_busy || quiet < QUIET_END - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= stay_longer && gate_on && accept_ok;
    end
  end

endmodule
