// Output stream buffer that holds up to eight beats behind registered AXI4-Stream outputs.
module stap_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_user,
  input  logic        in_last,
  output logic        in_ready,
  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // The output register is one of the eight places, so the queue behind it holds seven.
  localparam int QUEUE = 7;
  localparam int WIDTH = 73;

  logic [WIDTH-1:0] queue [QUEUE];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       queued;          // beats in the queue, 0 to 7
  logic             push;
  logic             take;
  logic             load;
  logic             bypass;
  logic             enqueue;
  logic             dequeue;
  logic [WIDTH-1:0] in_beat;
  logic [3:0]       held_next;

  assign in_beat = {in_last, in_user, in_data};
  assign push = in_valid && in_ready;
  assign take = m_axis_tvalid && m_axis_tready;
  assign load = !m_axis_tvalid || m_axis_tready;
  assign dequeue = load && queued != 3'd0;
  assign bypass = load && queued == 3'd0 && push;
  assign enqueue = push && !bypass;

  // QUEUE
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (enqueue && int'(write_pointer) == i) begin
        queue[i] <= in_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= (int'(write_pointer) == QUEUE - 1) ? 3'd0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (int'(read_pointer) == QUEUE - 1) ? 3'd0 : read_pointer + 1'b1;
      end
      queued <= queued + 3'(enqueue) - 3'(dequeue);
    end
  end

  // OUTPUT REGISTER
  // The head of the queue, else the input, is chosen without m_axis_tready, which then only
  // enables the output register. This keeps the path from the port short.
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] next_beat;

  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE; i++) begin
      head = head | (queue[i] & {WIDTH{int'(read_pointer) == i}});
    end
  end

  assign next_beat = (queued != 3'd0) ? head : in_beat;

  always_ff @(posedge clk) begin
    if (dequeue || bypass) begin
      m_axis_tuser <= next_beat[71:64];
      m_axis_tdata <= next_beat[63:0];
    end
  end

  assign held_next = 4'(queued) + 4'(m_axis_tvalid) + 4'(push) - 4'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= dequeue || bypass;
        m_axis_tlast <= (dequeue || bypass) && next_beat[72];
      end
      in_ready <= held_next < 4'd8;
    end
  end

endmodule
