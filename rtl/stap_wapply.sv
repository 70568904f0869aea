// Weight apply that filters the 64 range cells of a problem with block-floating-point weights.
module stap_wapply (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] weights,
  input  logic         zero,
  output logic         snap_req,
  output logic [5:0]   snap_cell,
  input  logic         snap_grant,
  input  logic         snap_valid,
  input  logic [255:0] snap_data,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [7:0]   out_user,
  output logic         out_last,
  input  logic         out_ready,
  output logic [2:0]   sat_inc,
  output logic         done,
  output logic         busy
);

  // Result buffer depth in beats. Every beat in flight holds a place from the request of its even cell,
  // so the pipeline never stalls and three places cover a read latency of up to about ten cycles.
  localparam int DEPTH = 3;
  localparam int PREP_CYCLES = 11;

  // CAPTURE
  logic [511:0] weight_word;
  logic         zero_weights;

  always_ff @(posedge clk) begin
    if (start) begin
      weight_word <= weights;
      zero_weights <= zero;
    end
  end

  // PREPARATION SEQUENCE
  // Cycle 0 takes group maxima of the exponents, cycle 1 the shared exponent,
  // cycles 2 to 9 convert one complex weight each and cycle 10 writes the last one.
  logic       prep_active;
  logic [3:0] prep_count;
  logic       requesting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_active <= 1'b0;
      prep_count <= '0;
    end else if (start) begin
      prep_active <= 1'b1;
      prep_count <= '0;
    end else if (prep_active) begin
      prep_count <= prep_count + 1'b1;
      if (int'(prep_count) == PREP_CYCLES - 1) begin
        prep_active <= 1'b0;
      end
    end
  end

  // SHARED EXPONENT
  logic [7:0] group_max [4];
  logic [7:0] shared_exponent;

  function automatic logic [7:0] max_exponent(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    if (prep_active && prep_count == 4'd0) begin
      for (int g = 0; g < 4; g++) begin
        group_max[g] <= max_exponent(max_exponent(weight_word[128 * g + 30 -: 8], weight_word[128 * g + 62 -: 8]),
                                     max_exponent(weight_word[128 * g + 94 -: 8], weight_word[128 * g + 126 -: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_active && prep_count == 4'd1) begin
      shared_exponent <= zero_weights ? 8'd0 : max_exponent(max_exponent(group_max[0], group_max[1]),
                                                            max_exponent(group_max[2], group_max[3]));
    end
  end

  assign out_user = shared_exponent;

  // WEIGHT CONVERSION, STAGE 1: ALIGN
  // A part is shifted right by the exponent difference plus 6, which keeps the rounding bit as bit 0.
  logic        align_valid;
  logic [2:0]  align_index;
  logic [2:0]  word_select [2];           // prep_count - 2, once for each part
  logic [31:0] convert_float [2];
  logic [17:0] align_value [2];
  logic        align_sticky [2];
  logic        align_sign [2];

  // The word select is counted a cycle ahead in flops of its own, so the wide read is not
  // decoded from prep_count.
  always_ff @(posedge clk) begin
    if (prep_active) begin
      for (int p = 0; p < 2; p++) begin
        word_select[p] <= 3'(prep_count - 4'd1);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      convert_float[p] = weight_word[64 * word_select[p] + 32 * p +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= prep_active && prep_count >= 4'd2 && prep_count <= 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_active && prep_count >= 4'd2 && prep_count <= 4'd9) begin
      align_index <= word_select[0];
      for (int p = 0; p < 2; p++) begin
        automatic logic [7:0]  part_exponent = convert_float[p][30:23];
        automatic logic [23:0] significand = (part_exponent != 8'd0) ? {1'b1, convert_float[p][22:0]} : 24'd0;
        automatic logic [8:0]  difference = {1'b0, shared_exponent} - {1'b0, part_exponent} + 9'd6;
        automatic logic [4:0]  shift = (difference > 9'd24) ? 5'd25 : difference[4:0];
        align_value[p] <= 18'(significand >> shift);
        align_sticky[p] <= (significand & ((24'd1 << shift) - 24'd1)) != 24'd0;
        align_sign[p] <= convert_float[p][31];
      end
    end
  end

  // WEIGHT CONVERSION, STAGE 2: ROUND AND SATURATE
  logic signed [17:0] q_re [8];
  logic signed [17:0] q_im [8];
  logic signed [17:0] rounded_part [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      automatic logic [17:0] magnitude = {1'b0, align_value[p][17:1]}
                                         + 18'(align_value[p][0] && (align_sticky[p] || align_value[p][1]));
      if (magnitude[17]) begin
        magnitude = 18'h1FFFF;
      end
      rounded_part[p] = align_sign[p] ? -$signed(magnitude) : $signed(magnitude);
      if (zero_weights) begin
        rounded_part[p] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (align_valid && int'(align_index) == d) begin
        q_re[d] <= rounded_part[0];
        q_im[d] <= rounded_part[1];
      end
    end
  end

  // SNAPSHOT REQUESTS
  // Grants are kept at least 4 cycles apart, so the fixed read latency delivers at most one snapshot
  // every 4 cycles and a single snapshot register suffices.
  logic [1:0] request_gap;
  logic [1:0] credits_used;
  logic       granted;
  logic       pop;

  assign granted = snap_req && snap_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      snap_req <= 1'b0;
      snap_cell <= '0;
      request_gap <= '0;
    end else if (start) begin
      requesting <= 1'b0;
      snap_req <= 1'b0;
      snap_cell <= '0;
      request_gap <= '0;
    end else if (prep_active && int'(prep_count) == PREP_CYCLES - 1) begin
      requesting <= 1'b1;
    end else if (granted) begin
      snap_req <= 1'b0;
      snap_cell <= snap_cell + 1'b1;
      request_gap <= 2'd2;
      if (snap_cell == 6'd63) begin
        requesting <= 1'b0;
      end
    end else if (requesting && !snap_req) begin
      if (request_gap != 2'd0) begin
        request_gap <= request_gap - 1'b1;
      end else if (snap_cell[0] || int'(credits_used) < DEPTH) begin
        snap_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      credits_used <= '0;
    end else if (granted && !snap_cell[0] && !pop) begin
      credits_used <= credits_used + 1'b1;
    end else if (pop && !(granted && !snap_cell[0])) begin
      credits_used <= credits_used - 1'b1;
    end
  end

  // SNAPSHOT AND PHASE
  logic [255:0] snapshot;
  logic [5:0]   arrive_cell;
  logic         snapshot_odd;
  logic         snapshot_last;
  logic         mac_active;
  logic [1:0]   phase;

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      snapshot <= snap_data;
      snapshot_odd <= arrive_cell[0];
      snapshot_last <= arrive_cell == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_cell <= '0;
      mac_active <= 1'b0;
      phase <= '0;
    end else begin
      if (start) begin
        arrive_cell <= '0;
      end else if (snap_valid) begin
        arrive_cell <= arrive_cell + 1'b1;
      end

      if (snap_valid) begin
        mac_active <= 1'b1;
        phase <= '0;
      end else if (mac_active) begin
        phase <= phase + 1'b1;
        if (phase == 2'd3) begin
          mac_active <= 1'b0;
        end
      end
    end
  end

  // OPERANDS
  // Phase p multiplies degrees of freedom 2p (a) and 2p+1 (b) of the current cell.
  logic signed [17:0] qa_re;
  logic signed [17:0] qa_im;
  logic signed [17:0] qb_re;
  logic signed [17:0] qb_im;
  logic signed [15:0] xa_re;
  logic signed [15:0] xa_im;
  logic signed [15:0] xb_re;
  logic signed [15:0] xb_im;
  logic               op_valid;
  logic               op_first;
  logic               op_complete;
  logic               op_odd;
  logic               op_last;

  always_ff @(posedge clk) begin
    if (mac_active) begin
      qa_re <= q_re[{phase, 1'b0}];
      qa_im <= q_im[{phase, 1'b0}];
      qb_re <= q_re[{phase, 1'b1}];
      qb_im <= q_im[{phase, 1'b1}];
      xa_re <= snapshot[64 * phase +: 16];
      xa_im <= snapshot[64 * phase + 16 +: 16];
      xb_re <= snapshot[64 * phase + 32 +: 16];
      xb_im <= snapshot[64 * phase + 48 +: 16];
      op_first <= phase == 2'd0;
      op_complete <= phase == 2'd3;
      op_odd <= snapshot_odd;
      op_last <= snapshot_last;
    end
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // Each sample is split into a signed high byte and an unsigned low byte, as in the covariance lane.
  logic signed [27:0] re_high;
  logic signed [27:0] re_low;
  logic signed [27:0] im_high;
  logic signed [27:0] im_low;
  logic               mul_valid;
  logic               mul_first;
  logic               mul_complete;
  logic               mul_odd;
  logic               mul_last;
  logic signed [7:0]  xa_re_high;
  logic signed [7:0]  xa_im_high;
  logic signed [7:0]  xb_re_high;
  logic signed [7:0]  xb_im_high;
  logic signed [8:0]  xa_re_low;
  logic signed [8:0]  xa_im_low;
  logic signed [8:0]  xb_re_low;
  logic signed [8:0]  xb_im_low;

  assign xa_re_high = xa_re[15:8];
  assign xa_im_high = xa_im[15:8];
  assign xb_re_high = xb_re[15:8];
  assign xb_im_high = xb_im[15:8];
  assign xa_re_low = $signed({1'b0, xa_re[7:0]});
  assign xa_im_low = $signed({1'b0, xa_im[7:0]});
  assign xb_re_low = $signed({1'b0, xb_re[7:0]});
  assign xb_im_low = $signed({1'b0, xb_im[7:0]});

  always_ff @(posedge clk) begin
    if (op_valid) begin
      re_high <= qa_re * xa_re_high + qa_im * xa_im_high + qb_re * xb_re_high + qb_im * xb_im_high;
      re_low <= qa_re * xa_re_low + qa_im * xa_im_low + qb_re * xb_re_low + qb_im * xb_im_low;
      im_high <= qa_re * xa_im_high - qa_im * xa_re_high + qb_re * xb_im_high - qb_im * xb_re_high;
      im_low <= qa_re * xa_im_low - qa_im * xa_re_low + qb_re * xb_im_low - qb_im * xb_re_low;
      mul_first <= op_first;
      mul_complete <= op_complete;
      mul_odd <= op_odd;
      mul_last <= op_last;
    end
  end

  // MULTIPLY, SUM
  logic signed [37:0] product_re;
  logic signed [37:0] product_im;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_complete;
  logic               sum_odd;
  logic               sum_last;

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      product_re <= (38'(re_high) <<< 8) + 38'(re_low);
      product_im <= (38'(im_high) <<< 8) + 38'(im_low);
      sum_first <= mul_first;
      sum_complete <= mul_complete;
      sum_odd <= mul_odd;
      sum_last <= mul_last;
    end
  end

  // ACCUMULATE
  logic signed [37:0] acc_re;
  logic signed [37:0] acc_im;
  logic               acc_complete;
  logic               acc_odd;
  logic               acc_last;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_re <= (sum_first ? 38'sd0 : acc_re) + product_re;
      acc_im <= (sum_first ? 38'sd0 : acc_im) + product_im;
      acc_odd <= sum_odd;
      acc_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      mul_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_complete <= 1'b0;
    end else begin
      op_valid <= mac_active;
      mul_valid <= op_valid;
      sum_valid <= mul_valid;
      acc_complete <= sum_valid && sum_complete;
    end
  end

  // ROUND AND SATURATE
  logic [15:0] cell_re;
  logic [15:0] cell_im;
  logic        cell_re_saturated;
  logic        cell_im_saturated;
  logic [31:0] even_cell;
  logic [1:0]  even_saturated;

  function automatic logic [16:0] round_part(input logic signed [37:0] value);
    logic signed [37:0] biased;
    logic signed [19:0] scaled;
    biased = value + 38'sd131072;
    scaled = biased[37:18];
    if (scaled > 20'sd32767) begin
      return {1'b1, 16'h7FFF};
    end else if (scaled < -20'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, scaled[15:0]};
  endfunction

  assign {cell_re_saturated, cell_re} = round_part(acc_re);
  assign {cell_im_saturated, cell_im} = round_part(acc_im);

  always_ff @(posedge clk) begin
    if (acc_complete && !acc_odd) begin
      even_cell <= {cell_im, cell_re};
      even_saturated <= 2'(cell_re_saturated) + 2'(cell_im_saturated);
    end
  end

  // RESULT BUFFER
  // Entry 0 drives the outputs. A pop shifts the entries down and a push fills the first free entry.
  logic [67:0] buffer_entry [DEPTH];   // last, saturated parts, data
  logic        buffer_valid [DEPTH];
  logic        push;
  logic [67:0] push_entry;
  logic [2:0]  push_saturated;

  logic [63:0] push_data;

  // A zeroed problem may read slots that were never written, so its beats are
  // forced to zero rather than left to the products of zero weights.
  assign push = acc_complete && acc_odd;
  assign push_saturated = zero_weights ? 3'd0 : 3'(even_saturated) + 3'(cell_re_saturated) + 3'(cell_im_saturated);
  assign push_data = zero_weights ? 64'd0 : {cell_im, cell_re, even_cell};
  assign push_entry = {acc_last, push_saturated, push_data};
  assign pop = buffer_valid[0] && out_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      automatic logic below_valid = (i == 0) ? 1'b1 : buffer_valid[i - 1];
      automatic logic above_valid = (i == DEPTH - 1) ? 1'b0 : buffer_valid[i + 1];
      automatic int   above = (i == DEPTH - 1) ? i : i + 1;
      if (pop && above_valid) begin
        buffer_entry[i] <= buffer_entry[above];
      end else if (push && (pop ? buffer_valid[i] && !above_valid : below_valid && !buffer_valid[i])) begin
        buffer_entry[i] <= push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      automatic logic below_valid = (i == 0) ? 1'b1 : buffer_valid[i - 1];
      automatic logic above_valid = (i == DEPTH - 1) ? 1'b0 : buffer_valid[i + 1];
      if (!rst_n || start) begin
        buffer_valid[i] <= 1'b0;
      end else if (pop) begin
        buffer_valid[i] <= above_valid || (push && buffer_valid[i]);
      end else if (push) begin
        buffer_valid[i] <= buffer_valid[i] || below_valid;
      end
    end
  end

  assign out_valid = buffer_valid[0];
  assign out_data = buffer_entry[0][63:0];
  assign out_last = buffer_entry[0][67];
  assign sat_inc = pop ? buffer_entry[0][66:64] : 3'd0;

  // DONE AND BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= pop && out_last;
      if (start) begin
        busy <= 1'b1;
      end else if (pop && out_last) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
