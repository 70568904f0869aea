// AXI4-Lite register file with the staging registers, status and the commit request.
module stap_axil_regs
  import stap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  // AXI4-Lite slave
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Staging values and commit
  output logic [63:0]  mask,
  output logic [39:0]  loading,
  output logic [511:0] steer,
  output logic         commit,
  input  logic         commit_ack,       // held two core cycles

  // Core-domain state
  input  logic [4:0]   status_event,     // held two core cycles
  input  logic         done_event,       // held two core cycles
  input  logic         idle,
  input  logic         loader_awake,
  input  logic [31:0]  sat_count,
  input  logic [31:0]  problems_in,
  input  logic [31:0]  problems_out,
  output logic         sat_clear,        // one cfg_clk cycle
  output logic         irq
);

  localparam int STAGING_WORDS = 20;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Word numbers (byte offset / 4)
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_PARAM = 6'h01;
  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_SAT_COUNT = 6'h04;
  localparam logic [5:0] WORD_PROBLEMS_IN = 6'h05;
  localparam logic [5:0] WORD_PROBLEMS_OUT = 6'h06;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h07;

  // Staging word of a register word, or -1 outside the staging block
  function automatic int staging_index(input logic [5:0] word);
    staging_index = -1;
    if (word >= 6'h08 && word <= 6'h0B) begin
      staging_index = int'(word) - 8;
    end
    if (word >= 6'h10 && word <= 6'h1F) begin
      staging_index = int'(word) - 12;
    end
  endfunction

  // INPUT REGISTERS
  logic        aw_seen;
  logic        w_seen;
  logic        ar_seen;
  logic [5:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [5:0]  ar_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_seen <= 1'b0;
      w_seen <= 1'b0;
      ar_seen <= 1'b0;
    end else begin
      aw_seen <= s_axil_awvalid;
      w_seen <= s_axil_wvalid;
      ar_seen <= s_axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid) begin
      aw_word <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (s_axil_arvalid) begin
      ar_word <= s_axil_araddr[7:2];
    end
  end

  // HANDSHAKE
  // Ready rises one cycle after both valids were seen, so every port is registered.
  // A transfer is never taken while the reset pin is low.
  logic write_ready;
  logic read_ready;
  logic write_take;
  logic read_take;
  logic bvalid;
  logic rvalid;
  logic [1:0] bresp;
  logic [1:0] rresp;
  logic [31:0] rdata;

  assign write_take = write_ready && rst_async_n;
  assign read_take = read_ready && rst_async_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= aw_seen && w_seen && !bvalid && !write_ready;
      read_ready <= ar_seen && !rvalid && !read_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
    end else if (write_take) begin
      bvalid <= 1'b1;
    end else if (bvalid && s_axil_bready && rst_async_n) begin
      bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else if (read_take) begin
      rvalid <= 1'b1;
    end else if (rvalid && s_axil_rready && rst_async_n) begin
      rvalid <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bvalid = bvalid;
  assign s_axil_bresp = bresp;
  assign s_axil_rvalid = rvalid;
  assign s_axil_rresp = rresp;
  assign s_axil_rdata = rdata;

  // WRITE DECODE
  logic commit_pending;
  logic write_read_only;
  logic write_staging;
  logic write_known;
  logic write_refused;
  logic write_apply;
  logic byte0;
  int   write_index;

  assign write_index = staging_index(aw_word);
  assign write_staging = write_index >= 0;
  assign write_read_only = aw_word == WORD_ID || aw_word == WORD_PARAM
                        || aw_word == WORD_PROBLEMS_IN || aw_word == WORD_PROBLEMS_OUT;
  assign write_known = write_staging || write_read_only || aw_word == WORD_CONTROL
                    || aw_word == WORD_STATUS || aw_word == WORD_SAT_COUNT
                    || aw_word == WORD_IRQ_ENABLE;
  assign write_refused = write_read_only || (write_staging && commit_pending);
  assign write_apply = write_take && write_known && !write_refused;
  assign byte0 = w_strb[0];

  // The response codes are reset so that no output of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp <= RESP_OKAY;
    end else if (write_take) begin
      if (!write_known) begin
        bresp <= RESP_DECERR;
      end else if (write_refused) begin
        bresp <= RESP_SLVERR;
      end else begin
        bresp <= RESP_OKAY;
      end
    end
  end

  // STAGING REGISTERS
  // LOAD_HI keeps only its low byte.
  logic [31:0] staging [STAGING_WORDS];

  for (genvar word = 0; word < STAGING_WORDS; word++) begin : g_staging
    for (genvar part = 0; part < 4; part++) begin : g_byte
      if (word == 3 && part > 0) begin : g_zero
        assign staging[word][8*part +: 8] = 8'h00;
      end else begin : g_flop
        logic       byte_write;
        logic [7:0] value;
        assign byte_write = write_apply && write_index == word && w_strb[part];
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            value <= (word == 0) ? 8'hFF : 8'h00;
          end else if (byte_write) begin
            value <= w_data[8*part +: 8];
          end
        end
        assign staging[word][8*part +: 8] = value;
      end
    end
  end

  assign mask = {staging[1], staging[0]};
  assign loading = {staging[3][7:0], staging[2]};
  for (genvar n = 0; n < 16; n++) begin : g_steer
    assign steer[32*n +: 32] = staging[4 + n];
  end

  // COMMIT
  // The acknowledge clears the bit even when a write of 1 meets it, since that write asks for the copy just made.
  logic commit_set;

  assign commit_set = write_apply && aw_word == WORD_CONTROL && byte0 && w_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_ack) begin
      commit_pending <= 1'b0;
    end else if (commit_set) begin
      commit_pending <= 1'b1;
    end
  end

  assign commit = commit_pending;

  // STATUS
  logic [4:0] sticky;
  logic [4:0] status_clear;
  logic       done;
  logic       done_clear;

  assign status_clear = (write_apply && aw_word == WORD_STATUS && byte0) ? w_data[4:0] : 5'd0;
  assign done_clear = write_apply && aw_word == WORD_STATUS && byte0 && w_data[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else if (|status_clear || |status_event) begin
      sticky <= (sticky & ~status_clear) | status_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (done && !done_clear) || done_event;
    end
  end

  // REFUSED
  // Every write answered SLVERR or DECERR sets the flag on the edge that takes it. A write to
  // STATUS is never refused, so a set and a clear never meet. The reset is synchronous, as for
  // the other flags.
  logic refused;
  logic refused_set;
  logic refused_clear;

  assign refused_set = write_take && (!write_known || write_refused);
  assign refused_clear = write_apply && aw_word == WORD_STATUS && byte0 && w_data[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (refused_set || refused_clear) begin
      refused <= refused_set;
    end
  end

  // INTERRUPT
  // IRQ_ENABLE is no staging register, so a write takes effect while COMMIT is set.
  logic [6:0] irq_enable;
  logic       enable_write;

  assign enable_write = write_apply && aw_word == WORD_IRQ_ENABLE && byte0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 7'd0;
    end else if (enable_write) begin
      irq_enable <= w_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_enable & {refused, done, sticky});
    end
  end

  // SAT_COUNT CLEAR
  logic clear_request;

  assign clear_request = write_apply && aw_word == WORD_SAT_COUNT && byte0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_clear <= 1'b0;
    end else if (clear_request || sat_clear) begin
      sat_clear <= clear_request;
    end
  end

  // READ
  logic [31:0] read_value;
  logic        read_known;
  int          read_index;

  assign read_index = staging_index(ar_word);

  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (ar_word)
      WORD_ID:           read_value = BLOCK_ID;
      WORD_PARAM:        read_value = {16'd0, MAP_VERSION, 8'(LANES)};
      WORD_CONTROL:      read_value = {31'd0, commit_pending};
      WORD_STATUS:       read_value = {22'd0, loader_awake, idle, 1'd0, refused, done, sticky};
      WORD_SAT_COUNT:    read_value = sat_count;
      WORD_PROBLEMS_IN:  read_value = problems_in;
      WORD_PROBLEMS_OUT: read_value = problems_out;
      WORD_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
      default: begin
        read_known = read_index >= 0;
        for (int word = 0; word < STAGING_WORDS; word++) begin
          if (read_index == word) begin
            read_value = staging[word];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rresp <= RESP_OKAY;
    end else if (read_take) begin
      rresp <= read_known ? RESP_OKAY : RESP_DECERR;
    end
  end

endmodule
