// Cholesky factor and forward and back solve of one 8x8 matrix in FP32.
module stap_solve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] steer,
  output logic         busy,
  output logic         done,
  output logic         pivot_error,
  output logic [511:0] weights,
  output logic         mat_ren,
  output logic [5:0]   mat_raddr,
  input  logic [63:0]  mat_rdata,
  output logic         mat_wen,
  output logic [5:0]   mat_waddr,
  output logic [63:0]  mat_wdata
);

  // The sequencer emits one operation a cycle into a two-stage pipeline: the
  // read stage drives the matrix read, the issue stage selects the operands and
  // starts both FMAs. Every dependent pair of operations is emitted exactly
  // LATENCY cycles apart, so the second takes the first's result straight from
  // the FMA output.
  localparam int LATENCY = 4;

  localparam logic [1:0] A_CACHE = 2'd0;
  localparam logic [1:0] A_MEM = 2'd1;
  localparam logic [1:0] A_RECIP = 2'd2;

  localparam logic [1:0] B_CACHE = 2'd0;
  localparam logic [1:0] B_VECTOR = 2'd1;
  localparam logic [1:0] B_RESULT = 2'd2;
  localparam logic [1:0] B_MEM = 2'd3;

  localparam logic [1:0] C_MEM = 2'd0;
  localparam logic [1:0] C_VECTOR = 2'd1;
  localparam logic [1:0] C_RESULT = 2'd2;
  localparam logic [1:0] C_NEG_ZERO = 2'd3;

  typedef struct packed {
    logic       issue;                  // start the FMAs
    logic       single;                 // FMA 1 idle
    logic       pivot_read;             // first pivot from the matrix read
    logic       read;
    logic [5:0] read_addr;
    logic [1:0] a_sel;
    logic [2:0] a_idx;
    logic       a0_im;
    logic       a0_neg;
    logic       a1_im;
    logic       a1_neg;
    logic [1:0] b_sel;
    logic [2:0] b_idx;
    logic       b0_im;
    logic       b1_im;
    logic [1:0] c_sel;
    logic [2:0] c_idx;
    logic       to_cache;
    logic       to_vector;
    logic       to_mem;
    logic       mem_real;               // write {+0, FMA 0}
    logic       mem_recip;              // write {+0, r}
    logic       to_rsqrt;
    logic [2:0] dest_idx;
    logic [5:0] dest_addr;
  } op_t;

  typedef struct packed {
    logic       to_cache;
    logic       to_vector;
    logic       to_mem;
    logic       mem_real;
    logic       mem_recip;
    logic       to_rsqrt;
    logic [2:0] dest_idx;
    logic [5:0] dest_addr;
  } tag_t;

  typedef enum logic [3:0] {
    IDLE,
    PIVOT,
    WAIT_RECIP,
    SCALE,
    GAP,
    UPDATE,
    BACK,
    DRAIN
  } phase_t;

  // ELEMENT KINDS OF THE UPDATE
  localparam logic [1:0] DIAG = 2'd0;
  localparam logic [1:0] TERM = 2'd1;   // forward term t[k]
  localparam logic [1:0] OFF = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] row;
    logic [2:0] col;
    logic [2:0] column;
  } element_t;

  // SEQUENCER STATE
  phase_t     phase;
  logic [2:0] column;                   // j
  logic [2:0] slot;                     // scale slot
  logic [2:0] since_scale;
  logic [1:0] kind;                     // next update element
  logic [2:0] row;
  logic [2:0] col;
  logic       elements_left;
  logic [2:0] back_row;                 // back substitution j
  logic [2:0] back_col;                 // back substitution k
  logic       back_half;
  logic       back_mul;
  logic [3:0] wait_count;
  logic       failed;
  logic       recip_pending;
  logic       recip_ready;
  logic       rsqrt_soon;
  logic [31:0] recip;                  // r(j), held until the next result

  element_t   delay [LATENCY];
  logic       delay_busy;

  op_t        op_gen;
  op_t        op_read;
  op_t        op_issue;
  element_t   element_next;
  logic       emit_second;
  logic       emit_first;

  logic [2:0] rows_below;               // 7 - j
  logic [2:0] scale_row;
  logic       scale_is_y;

  assign rows_below = 3'd7 - column;
  always_comb begin
    delay_busy = 1'b0;
    for (int n = 0; n < LATENCY; n++) begin
      delay_busy = delay_busy || delay[n].valid;
    end
  end

  // SCALE SLOT ORDER
  // L(j+1) first because the first update needs it, then y(j), then L(j+2) to L(7).
  always_comb begin
    scale_is_y = 1'b0;
    scale_row = column + slot;
    if (column == 3'd7) begin
      scale_is_y = 1'b1;
    end else if (slot == 3'd0) begin
      scale_row = column + 3'd1;
    end else if (slot == 3'd1) begin
      scale_is_y = 1'b1;
    end
  end

  // Second halves go first in every phase, so the next column can begin
  // while the last ones are still on their way.
  assign emit_second = delay[LATENCY-1].valid;
  assign emit_first = (phase == UPDATE) && !emit_second && elements_left;

  always_comb begin
    element_next = '0;
    element_next.valid = emit_first;
    element_next.kind = kind;
    element_next.row = row;
    element_next.col = col;
    element_next.column = column;
  end

  // OPERATION GENERATION
  element_t second;

  assign second = delay[LATENCY-1];

  always_comb begin
    op_gen = '0;
    if (emit_second) begin
      op_gen.issue = 1'b1;
      op_gen.c_sel = C_RESULT;
      op_gen.a_sel = A_CACHE;
      op_gen.a0_im = 1'b1;
      case (second.kind)
        DIAG: begin
          op_gen.single = 1'b1;
          op_gen.a_idx = second.row;
          op_gen.a0_neg = 1'b1;
          op_gen.b_sel = B_CACHE;
          op_gen.b_idx = second.row;
          op_gen.b0_im = 1'b1;
          op_gen.to_mem = 1'b1;
          op_gen.mem_real = 1'b1;
          op_gen.to_rsqrt = (second.row == second.column + 3'd1);
          op_gen.dest_addr = {second.row, second.row};
        end
        TERM: begin
          op_gen.a_idx = second.row;
          op_gen.a1_im = 1'b1;
          op_gen.a1_neg = 1'b1;
          op_gen.b_sel = B_VECTOR;
          op_gen.b_idx = second.column;
          op_gen.b0_im = 1'b1;
          op_gen.to_vector = 1'b1;
          op_gen.dest_idx = second.row;
        end
        default: begin
          op_gen.a_idx = second.row;
          op_gen.a0_neg = 1'b1;
          op_gen.b_sel = B_CACHE;
          op_gen.b_idx = second.col;
          op_gen.b0_im = 1'b1;
          op_gen.b1_im = 1'b1;
          op_gen.to_mem = 1'b1;
          op_gen.dest_addr = {second.row, second.col};
        end
      endcase
    end else begin
      case (phase)
        PIVOT: begin
          op_gen.pivot_read = 1'b1;
          op_gen.read = 1'b1;
          op_gen.read_addr = 6'd0;
        end

        SCALE: begin
          op_gen.issue = 1'b1;
          op_gen.a_sel = A_RECIP;
          op_gen.b1_im = 1'b1;
          op_gen.c_sel = C_NEG_ZERO;
          if (scale_is_y) begin
            op_gen.b_sel = B_VECTOR;
            op_gen.b_idx = column;
            op_gen.to_vector = 1'b1;
            op_gen.to_mem = 1'b1;
            op_gen.mem_recip = 1'b1;
            op_gen.dest_idx = column;
            op_gen.dest_addr = {column, column};
          end else begin
            op_gen.read = 1'b1;
            op_gen.read_addr = {scale_row, column};
            op_gen.b_sel = B_MEM;
            op_gen.to_cache = 1'b1;
            op_gen.to_mem = 1'b1;
            op_gen.dest_idx = scale_row;
            op_gen.dest_addr = {scale_row, column};
          end
        end

        UPDATE: begin
          if (emit_first) begin
            op_gen.issue = 1'b1;
            op_gen.a_sel = A_CACHE;
            op_gen.a_idx = row;
            op_gen.a0_neg = 1'b1;
            op_gen.a1_neg = 1'b1;
            case (kind)
              DIAG: begin
                op_gen.single = 1'b1;
                op_gen.read = 1'b1;
                op_gen.read_addr = {row, row};
                op_gen.b_sel = B_CACHE;
                op_gen.b_idx = row;
                op_gen.c_sel = C_MEM;
              end
              TERM: begin
                op_gen.b_sel = B_VECTOR;
                op_gen.b_idx = column;
                op_gen.b1_im = 1'b1;
                op_gen.c_sel = C_VECTOR;
                op_gen.c_idx = row;
              end
              default: begin
                op_gen.read = 1'b1;
                op_gen.read_addr = {row, col};
                op_gen.a1_im = 1'b1;
                op_gen.b_sel = B_CACHE;
                op_gen.b_idx = col;
                op_gen.c_sel = C_MEM;
              end
            endcase
          end
        end

        BACK: begin
          if (wait_count == 4'd0) begin
            op_gen.issue = 1'b1;
            if (back_mul) begin
              op_gen.c_sel = C_NEG_ZERO;
              op_gen.b1_im = 1'b1;
              op_gen.to_vector = 1'b1;
              op_gen.dest_idx = back_row;
              if (back_row == 3'd7) begin
                op_gen.a_sel = A_RECIP;
                op_gen.b_sel = B_VECTOR;
                op_gen.b_idx = 3'd7;
              end else begin
                op_gen.read = 1'b1;
                op_gen.read_addr = {back_row, back_row};
                op_gen.a_sel = A_MEM;
                op_gen.b_sel = B_RESULT;
              end
            end else begin
              op_gen.read = 1'b1;
              op_gen.read_addr = {back_col, back_row};
              op_gen.a_sel = A_MEM;
              op_gen.a0_neg = 1'b1;
              if (!back_half) begin
                op_gen.a1_neg = 1'b1;
                op_gen.b1_im = 1'b1;
                if (back_col == back_row + 3'd1) begin
                  op_gen.b_sel = B_RESULT;
                  op_gen.c_sel = C_VECTOR;
                  op_gen.c_idx = back_row;
                end else begin
                  op_gen.b_sel = B_VECTOR;
                  op_gen.b_idx = back_col;
                  op_gen.c_sel = C_RESULT;
                end
              end else begin
                op_gen.a0_im = 1'b1;
                op_gen.a1_im = 1'b1;
                op_gen.b_sel = B_VECTOR;
                op_gen.b_idx = back_col;
                op_gen.b0_im = 1'b1;
                op_gen.c_sel = C_RESULT;
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      column <= 3'd0;
      slot <= 3'd0;
      since_scale <= 3'd0;
      kind <= DIAG;
      row <= 3'd0;
      col <= 3'd0;
      elements_left <= 1'b0;
      back_row <= 3'd0;
      back_col <= 3'd0;
      back_half <= 1'b0;
      back_mul <= 1'b0;
      wait_count <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
      pivot_error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PIVOT;
            column <= 3'd0;
            busy <= 1'b1;
            pivot_error <= 1'b0;
          end
        end

        PIVOT: begin
          phase <= WAIT_RECIP;
        end

        WAIT_RECIP: begin
          if (failed) begin
            if (!delay_busy) begin
              phase <= DRAIN;
              wait_count <= 4'(LATENCY + 3);
            end
          end else if (recip_ready || (rsqrt_soon && recip_pending)) begin
            phase <= SCALE;
            slot <= 3'd0;
            since_scale <= 3'd0;
          end
        end

        SCALE: begin
          if ((since_scale != 3'd7) && (!emit_second || (slot != 3'd0))) begin
            since_scale <= since_scale + 3'd1;
          end
          if (!emit_second) begin
            slot <= slot + 3'd1;
          end
          if (!emit_second && (slot == rows_below)) begin
            if (column == 3'd7) begin
              phase <= BACK;
              wait_count <= 4'(LATENCY);
              back_row <= 3'd7;
              back_mul <= 1'b1;
            end else begin
              phase <= (since_scale >= 3'(LATENCY)) ? UPDATE : GAP;
              kind <= DIAG;
              row <= column + 3'd1;
              col <= column + 3'd1;
              elements_left <= 1'b1;
            end
          end
        end

        GAP: begin
          since_scale <= since_scale + 3'd1;
          if (since_scale >= 3'(LATENCY)) begin
            phase <= UPDATE;
          end
        end

        UPDATE: begin
          if (emit_first) begin
            case (kind)
              DIAG: begin
                kind <= TERM;
              end
              TERM: begin
                if (col == 3'd7) begin
                  elements_left <= 1'b0;
                end else begin
                  kind <= OFF;
                  row <= col + 3'd1;
                end
              end
              default: begin
                if (row == 3'd7) begin
                  kind <= DIAG;
                  row <= col + 3'd1;
                  col <= col + 3'd1;
                end else begin
                  row <= row + 3'd1;
                end
              end
            endcase
          end else if (!elements_left) begin
            phase <= WAIT_RECIP;
            column <= column + 3'd1;
          end
        end

        BACK: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            wait_count <= 4'(LATENCY - 1);
            if (back_mul) begin
              if (back_row == 3'd0) begin
                phase <= DRAIN;
                wait_count <= 4'(LATENCY + 2);
              end else begin
                back_row <= back_row - 3'd1;
                back_col <= back_row;
                back_half <= 1'b0;
                back_mul <= 1'b0;
              end
            end else if (!back_half) begin
              back_half <= 1'b1;
            end else if (back_col == 3'd7) begin
              back_mul <= 1'b1;
            end else begin
              back_col <= back_col + 3'd1;
              back_half <= 1'b0;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            phase <= IDLE;
            done <= 1'b1;
            pivot_error <= failed;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // SECOND-HALF DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < LATENCY; n++) begin
        delay[n] <= '0;
      end
    end else begin
      delay[0] <= element_next;
      for (int n = 1; n < LATENCY; n++) begin
        delay[n] <= delay[n-1];
      end
    end
  end

  // READ AND ISSUE STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_read <= '0;
      op_issue <= '0;
    end else begin
      op_read <= op_gen;
      op_issue <= op_read;
    end
  end

  assign mat_ren = op_read.read;
  assign mat_raddr = op_read.read_addr;

  // VECTOR AND COLUMN CACHE
  logic [63:0] vector [8];              // steering vector, then y, then w
  logic [63:0] cache [1:7];             // L(i, j) of the current column
  logic [31:0] result_0;
  logic [31:0] result_1;
  logic [63:0] result;

  assign result = {result_1, result_0};

  // OPERAND SELECTION
  logic [63:0] a_word;
  logic [63:0] b_word;
  logic [63:0] c_word;
  logic [31:0] fma0_a;
  logic [31:0] fma0_b;
  logic [31:0] fma0_c;
  logic [31:0] fma1_a;
  logic [31:0] fma1_b;
  logic [31:0] fma1_c;

  // Index 0 has no cache entry and selects entry 1, so the multiplexer is total.
  function automatic logic [63:0] cache_word(input logic [2:0] index);
    cache_word = cache[1];
    for (int n = 2; n < 8; n++) begin
      if (index == 3'(n)) begin
        cache_word = cache[n];
      end
    end
  endfunction

  always_comb begin
    case (op_issue.a_sel)
      A_CACHE: a_word = cache_word(op_issue.a_idx);
      A_MEM: a_word = mat_rdata;
      default: a_word = {recip, recip};
    endcase
    case (op_issue.b_sel)
      B_CACHE: b_word = cache_word(op_issue.b_idx);
      B_VECTOR: b_word = vector[op_issue.b_idx];
      B_RESULT: b_word = result;
      default: b_word = mat_rdata;
    endcase
    case (op_issue.c_sel)
      C_MEM: c_word = mat_rdata;
      C_VECTOR: c_word = vector[op_issue.c_idx];
      C_RESULT: c_word = result;
      default: c_word = {2{32'h80000000}};
    endcase
  end

  assign fma0_a = (op_issue.a0_im ? a_word[63:32] : a_word[31:0]) ^ {op_issue.a0_neg, 31'd0};
  assign fma1_a = (op_issue.a1_im ? a_word[63:32] : a_word[31:0]) ^ {op_issue.a1_neg, 31'd0};
  assign fma0_b = op_issue.b0_im ? b_word[63:32] : b_word[31:0];
  assign fma1_b = op_issue.b1_im ? b_word[63:32] : b_word[31:0];
  assign fma0_c = c_word[31:0];
  assign fma1_c = c_word[63:32];

  // FMAS
  stap_fma fma_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (op_issue.issue),
    .a         (fma0_a),
    .b         (fma0_b),
    .c         (fma0_c),
    .out_valid (),
    .result    (result_0)
  );

  stap_fma fma_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (op_issue.issue && !op_issue.single),
    .a         (fma1_a),
    .b         (fma1_b),
    .c         (fma1_c),
    .out_valid (),
    .result    (result_1)
  );

  // RESULT TAGS
  tag_t tag [LATENCY];
  logic tag_valid [LATENCY];
  tag_t done_tag;
  logic done_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < LATENCY; n++) begin
        tag_valid[n] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= op_issue.issue;
      for (int n = 1; n < LATENCY; n++) begin
        tag_valid[n] <= tag_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_issue.issue) begin
      tag[0] <= '{
        to_cache: op_issue.to_cache,
        to_vector: op_issue.to_vector,
        to_mem: op_issue.to_mem,
        mem_real: op_issue.mem_real,
        mem_recip: op_issue.mem_recip,
        to_rsqrt: op_issue.to_rsqrt,
        dest_idx: op_issue.dest_idx,
        dest_addr: op_issue.dest_addr
      };
    end
    for (int n = 1; n < LATENCY; n++) begin
      if (tag_valid[n-1]) begin
        tag[n] <= tag[n-1];
      end
    end
  end

  assign done_tag = tag[LATENCY-1];
  assign done_valid = tag_valid[LATENCY-1];

  // RECIPROCAL SQUARE ROOT AND PIVOT CHECK
  logic        rsqrt_start;
  logic [31:0] pivot;
  logic        rsqrt_done;

  assign rsqrt_start = op_issue.pivot_read || (done_valid && done_tag.to_rsqrt);
  assign pivot = op_issue.pivot_read ? mat_rdata[31:0] : result_0;

  stap_rsqrt rsqrt (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (rsqrt_start),
    .d      (pivot),
    .soon   (rsqrt_soon),
    .done   (rsqrt_done),
    .result (recip)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
      recip_pending <= 1'b0;
      recip_ready <= 1'b0;
    end else begin
      if (phase == IDLE) begin
        failed <= 1'b0;
      end else if (rsqrt_start && (pivot[31] || (pivot[30:23] == 8'd0))) begin
        failed <= 1'b1;
      end
      // A result counts only if this problem started it, because a bad pivot
      // of the last problem can leave one on its way.
      if (rsqrt_start) begin
        recip_pending <= 1'b1;
      end else if ((phase == IDLE) || rsqrt_done) begin
        recip_pending <= 1'b0;
      end
      if (rsqrt_start || (phase == IDLE) || ((phase == WAIT_RECIP) && !failed)) begin
        recip_ready <= 1'b0;
      end else if (rsqrt_soon && recip_pending) begin
        recip_ready <= 1'b1;
      end
    end
  end

  // WRITE BACK
  always_ff @(posedge clk) begin
    for (int n = 1; n < 8; n++) begin
      if (done_valid && done_tag.to_cache && (done_tag.dest_idx == 3'(n))) begin
        cache[n] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if ((phase == IDLE) && start) begin
        vector[n] <= steer[64*n +: 64];
      end else if ((phase == DRAIN) && (wait_count == 4'd0) && failed) begin
        vector[n] <= 64'd0;
      end else if (done_valid && done_tag.to_vector && (done_tag.dest_idx == 3'(n))) begin
        vector[n] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_wen <= 1'b0;
    end else begin
      mat_wen <= done_valid && done_tag.to_mem;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid && done_tag.to_mem) begin
      mat_waddr <= done_tag.dest_addr;
      if (done_tag.mem_recip) begin
        mat_wdata <= {32'd0, recip};
      end else if (done_tag.mem_real) begin
        mat_wdata <= {32'd0, result_0};
      end else begin
        mat_wdata <= result;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      weights[64*n +: 64] = vector[n];
    end
  end

endmodule
