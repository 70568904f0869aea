// Unit testbench of the output stream buffer with random traffic on both sides.
module axis_out_tb;

  localparam int BEATS = 20000;
  localparam int CAPACITY = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic [7:0]  in_user = '0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  always #508.5ps clk = !clk;

  stap_axis_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_user      (in_user),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // SCOREBOARD
  logic [72:0] sent [$];
  int          wrong;
  int          errors = 0;
  int          pushed = 0;
  int          taken = 0;
  int          held = 0;
  int          full_cycles = 0;
  int          input_percent = 50;
  int          output_percent = 50;
  logic        stalled = 1'b0;
  logic [72:0] stalled_beat;
  logic        accepted = 1'b0;
  logic        settled = 1'b0;              // in_ready rises one cycle after reset

  always @(posedge clk) begin
    if (rst_n) begin
      if (settled && in_ready !== (held < CAPACITY)) begin
        $error("in_ready %b with %0d beats held", in_ready, held);
        errors++;
      end
      full_cycles += int'(held == CAPACITY);

      if (stalled && {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== {1'b1, stalled_beat}) begin
        $error("output changed while stalled");
        errors++;
      end
      stalled <= m_axis_tvalid && !m_axis_tready;
      stalled_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (m_axis_tvalid && m_axis_tready) begin
        automatic logic [72:0] expected = sent.pop_front();
        if (wrong != 0 && taken == 10) begin
          expected[0] = !expected[0];
        end
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected) begin
          $error("beat %0d: got %h, expected %h", taken, {m_axis_tlast, m_axis_tuser, m_axis_tdata}, expected);
          errors++;
        end
        taken++;
      end
      if (in_valid && in_ready) begin
        sent.push_back({in_last, in_user, in_data});
        pushed++;
      end
      held = sent.size();
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("wrong=%d", wrong)) begin
      wrong = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || in_ready === 1'bx) begin
      $error("outputs unknown or active after reset");
      errors++;
    end
    settled = 1'b1;

    while (taken < BEATS) begin
      if ($urandom_range(499) == 0) begin
        input_percent = $urandom_range(100);
        output_percent = $urandom_range(100);
      end
      if (!in_valid || accepted) begin
        in_valid = $urandom_range(99) < input_percent;
        in_data = {$urandom, $urandom};
        in_user = 8'($urandom);
        in_last = 1'($urandom);
      end
      m_axis_tready = $urandom_range(99) < output_percent;
      @(posedge clk);
      accepted = in_valid && in_ready;
      @(negedge clk);
    end

    $display("axis_out_tb: %0d beats, %0d cycles full, %0d errors", taken, full_cycles, errors);
    if (full_cycles == 0) begin
      $error("the buffer never filled");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "axis_out_tb FAILED");
    end
    $display("axis_out_tb PASSED");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "axis_out_tb timed out");
  end

endmodule
