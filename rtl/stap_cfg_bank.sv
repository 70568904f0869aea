// Two configuration banks filled from the staging registers at problem starts.
module stap_cfg_bank
  import stap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Problem start from the loader
  input  logic         start,
  input  logic         start_commit,     // commit request when the first beat was taken
  output logic         start_bank,

  // Staging registers and commit request (cfg_clk domain)
  input  logic         commit_level,
  input  logic [63:0]  stage_mask,
  input  logic [39:0]  stage_loading,
  input  logic [511:0] stage_steer,
  output logic         commit_ack,       // held two cycles

  // Problems in flight
  input  logic [4:0]   sent_count,
  output logic [4:0]   started_count,

  // Bank reads
  input  logic         cov_bank,
  output logic [63:0]  cov_mask,
  output logic [39:0]  cov_loading,
  input  logic         solve_bank,
  output logic [511:0] solve_steer
);

  // BANK SELECTION
  // The first start after a core reset always copies, into the bank in use, since nothing is in flight.
  // A later commit goes to the other bank once every problem started before the last switch has been sent,
  // that is once no more problems are in flight than have started since the switch.
  logic       first;
  logic       current;
  logic [4:0] switch_mark;
  logic       ack_first;
  logic       ack_second;
  logic       older_free;
  logic       take_commit;
  logic       copy;
  logic       target;

  assign commit_ack = ack_first || ack_second;
  assign older_free = started_count - sent_count <= started_count - switch_mark;
  assign take_commit = start_commit && commit_level && !commit_ack;
  assign copy = start && (first || (take_commit && older_free));
  assign target = first ? current : !current;
  assign start_bank = copy ? target : current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
      current <= 1'b0;
      switch_mark <= 5'd0;
    end else if (copy) begin
      first <= 1'b0;
      current <= target;
      switch_mark <= started_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_count <= 5'd0;
    end else if (start) begin
      started_count <= started_count + 5'd1;
    end
  end

  // COMMIT ACKNOWLEDGE
  logic ack_now;

  assign ack_now = copy && take_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_first <= 1'b0;
      ack_second <= 1'b0;
    end else if (ack_now || commit_ack) begin
      ack_first <= ack_now;
      ack_second <= ack_first;
    end
  end

  // BANKS
  logic [63:0]  mask_bank [2];
  logic [39:0]  loading_bank [2];
  logic [511:0] steer_bank [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (copy && target == 1'(bank)) begin
        mask_bank[bank] <= stage_mask;
        loading_bank[bank] <= stage_loading;
        steer_bank[bank] <= stage_steer;
      end
    end
  end

  assign cov_mask = mask_bank[cov_bank];
  assign cov_loading = loading_bank[cov_bank];
  assign solve_steer = steer_bank[solve_bank];

endmodule
