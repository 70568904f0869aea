// Covariance controller that walks the training mask and feeds snapshots to the lanes.
module stap_train
  import stap_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Problem from the sequencer
  input  logic             start,
  input  logic [63:0]      mask,
  input  logic [39:0]      loading_in,
  output logic             done,

  // Snapshot reads
  output logic             read_req,
  output logic [5:0]       read_cell,
  input  logic             read_grant,

  // Lane controls, issued in the order and spacing of the reads
  output logic             clear,
  output logic             finish,
  output logic [39:0]      loading,

  // Results into the matrix memory
  output logic             results,
  input  logic [LANES-1:0] result_last,     // a lane's last result was taken

  // Status events
  output logic             mask_over,
  output logic             mask_empty
);

  localparam int TIMER_BITS = $clog2(LANE_ELEMENTS);
  localparam logic [TIMER_BITS-1:0] SPACING = TIMER_BITS'(LANE_ELEMENTS - 1);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    RESULT
  } state_t;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  state_t                state;
  logic [63:0]           remaining;
  logic [5:0]            taken;
  logic [TIMER_BITS-1:0] timer;
  logic [5:0]            next_cell;
  logic [LANES-1:0]      lanes_done;
  logic                  more;
  logic                  grant;
  logic                  reads_over;
  logic                  all_done;
  logic [63:0]           remaining_after;

  assign more = remaining != 64'd0 && taken != 6'(TRAIN_CELLS);
  assign read_req = state == READ && timer == '0 && more;
  assign read_cell = next_cell;
  assign grant = read_req && read_grant;
  assign remaining_after = remaining & ~(64'd1 << next_cell);
  assign reads_over = state == READ && timer == '0 && !more;
  assign all_done = &(lanes_done | result_last);
  assign results = state == RESULT;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (reads_over) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (all_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TRAINING LIST
  // The next cell is found over two cycles after each read, in groups of 16 and then across the groups,
  // which the read spacing leaves room for.
  logic [2:0] group_any;                  // the last group is taken when no other has a bit
  logic [3:0] group_low [4];

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      remaining <= mask;
      taken <= 6'd0;
      loading <= loading_in;
    end else if (grant) begin
      remaining <= remaining_after;
      taken <= taken + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      for (int g = 0; g < 4; g++) begin
        group_low[g] <= lowest_set(remaining[16*g +: 16]);
      end
      for (int g = 0; g < 3; g++) begin
        group_any[g] <= remaining[16*g +: 16] != 16'd0;
      end
      if (group_any[0]) begin
        next_cell <= {2'd0, group_low[0]};
      end else if (group_any[1]) begin
        next_cell <= {2'd1, group_low[1]};
      end else if (group_any[2]) begin
        next_cell <= {2'd2, group_low[2]};
      end else begin
        next_cell <= {2'd3, group_low[3]};
      end
    end
  end

  // Snapshots reach the lanes at most once every LANE_ELEMENTS cycles, and finish keeps the same spacing.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      timer <= SPACING;
    end else if (grant) begin
      timer <= SPACING;
    end else if (timer != '0) begin
      timer <= timer - 1'b1;
    end
  end

  // LANE CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      finish <= 1'b0;
    end else if (start || reads_over || clear || finish) begin
      clear <= state == IDLE && start;
      finish <= reads_over;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_done <= '0;
    end else if (state == IDLE && start) begin
      lanes_done <= '0;
    end else if (|result_last) begin
      lanes_done <= lanes_done | result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if ((state == RESULT && all_done) || done) begin
      done <= state == RESULT && all_done;
    end
  end

  // EVENTS
  // The empty mask is seen in the clear cycle, when the training list still holds the whole mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_over <= 1'b0;
      mask_empty <= 1'b0;
    end else if (clear || grant || mask_over || mask_empty) begin
      mask_over <= grant && taken == 6'(TRAIN_CELLS - 1) && remaining_after != 64'd0;
      mask_empty <= clear && remaining == 64'd0;
    end
  end

endmodule
