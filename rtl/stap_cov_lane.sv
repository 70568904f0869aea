// Covariance lane that accumulates its share of the lower triangle and streams it out as FP32.
module stap_cov_lane
  import stap_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         clear,
  input  logic [39:0]  loading,
  input  logic         snap_valid,
  input  logic [255:0] snap_data,
  input  logic         finish,
  output logic         res_valid,
  output logic [5:0]   res_addr,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  output logic         res_last,
  output logic         busy
);

  localparam int STEP_BITS = $clog2(LANE_ELEMENTS);
  localparam int PART_BITS = STEP_BITS + 1;
  localparam int LAST_STEP = LANE_ELEMENTS - 1;
  localparam int LAST_PART = 2 * LANE_ELEMENTS - 1;

  // Matrix word of owned element number step (element n = step * LANES + lane).
  function automatic logic [5:0] element_address(input logic [1:0] lane, input logic [STEP_BITS-1:0] step);
    int n;
    int index;
    element_address = '0;
    n = int'(step) * LANES + int'(lane);
    index = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j <= i; j++) begin
        if (index == n) begin
          element_address = 6'(8 * i + j);
        end
        index++;
      end
    end
  endfunction

  function automatic logic [LANE_ELEMENTS-1:0] one_hot(input logic [STEP_BITS-1:0] step);
    one_hot = '0;
    for (int k = 0; k < LANE_ELEMENTS; k++) begin
      if (int'(step) == k) begin
        one_hot[k] = 1'b1;
      end
    end
  endfunction

  // The chain is stitched in the layout, so the RTL ties its output low.
  assign scan_out = 1'b0;

  // CONTROL
  logic                 fresh;             // no snapshot since clear
  logic                 trained;           // at least one snapshot since clear
  logic                 snapshot_first;
  logic                 mac_active;
  logic [STEP_BITS-1:0] mac_step;
  logic                 finish_pending;
  logic                 converting;
  logic [PART_BITS-1:0] convert_part;
  logic                 advance;
  logic                 issue;
  logic                 start_convert;
  logic                 op_valid;
  logic                 mul_valid;

  assign advance = !res_valid || res_ready;
  assign issue = converting && advance;
  assign start_convert = finish_pending && !converting && !mac_active && !op_valid && !mul_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      trained <= 1'b0;
      snapshot_first <= 1'b0;
      mac_active <= 1'b0;
      mac_step <= '0;
    end else begin
      if (clear) begin
        fresh <= !snap_valid;
        trained <= snap_valid;
      end else if (snap_valid) begin
        fresh <= 1'b0;
        trained <= 1'b1;
      end

      if (snap_valid) begin
        snapshot_first <= fresh || clear;
        mac_active <= 1'b1;
        mac_step <= '0;
      end else if (clear) begin
        mac_active <= 1'b0;
      end else if (mac_active) begin
        mac_step <= mac_step + 1'b1;
        if (int'(mac_step) == LAST_STEP) begin
          mac_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      converting <= 1'b0;
      convert_part <= '0;
    end else if (clear) begin
      finish_pending <= finish;
      converting <= 1'b0;
    end else begin
      if (finish) begin
        finish_pending <= 1'b1;
      end else if (start_convert) begin
        finish_pending <= 1'b0;
      end

      if (start_convert) begin
        converting <= 1'b1;
        convert_part <= '0;
      end else if (issue) begin
        convert_part <= convert_part + 1'b1;
        if (int'(convert_part) == LAST_PART) begin
          converting <= 1'b0;
        end
      end
    end
  end

  // ELEMENT TABLE
  // The MAC steps and the conversion never overlap, so they share one table.
  logic [STEP_BITS-1:0] table_step;
  logic [5:0]           table_address;
  logic                 table_diagonal;

  assign table_step = converting ? convert_part[PART_BITS-1:1] : mac_step;
  assign table_address = element_address(lane_id, table_step);
  assign table_diagonal = table_address[5:3] == table_address[2:0];

  // SNAPSHOT
  logic [255:0] snapshot;

  always_ff @(posedge core_clk) begin
    if (snap_valid) begin
      snapshot <= snap_data;
    end
  end

  // OPERANDS
  logic signed [15:0]   row_re;
  logic signed [15:0]   row_im;
  logic signed [15:0]   col_re;
  logic signed [15:0]   col_im;
  logic [STEP_BITS-1:0] op_step;
  logic                 op_first;

  always_ff @(posedge core_clk) begin
    if (mac_active) begin
      row_re <= snapshot[32 * table_address[5:3] +: 16];
      row_im <= snapshot[32 * table_address[5:3] + 16 +: 16];
      col_re <= snapshot[32 * table_address[2:0] +: 16];
      col_im <= snapshot[32 * table_address[2:0] + 16 +: 16];
      op_step <= mac_step;
      op_first <= snapshot_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= mac_active && !clear;
    end
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // Each 16x16 product is split on the column operand into a signed high byte and an unsigned low byte.
  logic signed [24:0]   re_high;
  logic signed [24:0]   re_low;
  logic signed [24:0]   im_high;
  logic signed [24:0]   im_low;
  logic [STEP_BITS-1:0] mul_step;
  logic                 mul_first;
  logic signed [8:0]    col_re_low;
  logic signed [8:0]    col_im_low;

  assign col_re_low = $signed({1'b0, col_re[7:0]});
  assign col_im_low = $signed({1'b0, col_im[7:0]});

  always_ff @(posedge core_clk) begin
    if (op_valid) begin
      re_high <= row_re * $signed(col_re[15:8]) + row_im * $signed(col_im[15:8]);
      re_low <= row_re * col_re_low + row_im * col_im_low;
      im_high <= row_im * $signed(col_re[15:8]) - row_re * $signed(col_im[15:8]);
      im_low <= row_im * col_re_low - row_re * col_im_low;
      mul_step <= op_step;
      mul_first <= op_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid && !clear;
    end
  end

  // MULTIPLY, SUM AND ACCUMULATOR SELECT
  // This register set also carries the conversion reads, with the loading as the real addend.
  // The select is held twice, once for each accumulator word, so that no flop drives both reads.
  logic signed [40:0]       add_re;
  logic signed [39:0]       add_im;
  logic [LANE_ELEMENTS-1:0] add_select_re;
  logic [LANE_ELEMENTS-1:0] add_select_im;
  logic [LANE_ELEMENTS-1:0] add_write;
  logic                     add_convert;
  logic                     add_imag;
  logic                     add_diagonal;
  logic                     add_last;
  logic [5:0]               add_address;

  always_ff @(posedge core_clk) begin
    if (mul_valid) begin
      add_re <= 41'($signed({re_high, 8'd0})) + 41'(re_low);
      add_im <= 40'($signed({im_high, 8'd0})) + 40'(im_low);
      add_select_re <= mul_first ? '0 : one_hot(mul_step);
      add_select_im <= mul_first ? '0 : one_hot(mul_step);
    end else if (issue) begin
      add_re <= (table_diagonal && !convert_part[0]) ? {1'b0, loading} : '0;
      add_im <= '0;
      add_select_re <= trained ? one_hot(convert_part[PART_BITS-1:1]) : '0;
      add_select_im <= trained ? one_hot(convert_part[PART_BITS-1:1]) : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      add_imag <= convert_part[0];
      add_diagonal <= table_diagonal;
      add_last <= int'(convert_part) == LAST_PART;
      add_address <= table_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      add_write <= '0;
      add_convert <= 1'b0;
    end else begin
      add_write <= (mul_valid && !clear) ? one_hot(mul_step) : '0;
      if (clear) begin
        add_convert <= 1'b0;
      end else if (advance) begin
        add_convert <= converting;
      end
    end
  end

  // ACCUMULATE
  // An all-zero select reads as zero. The first snapshot after clear and an empty training set use it,
  // so the accumulators are never cleared.
  logic signed [39:0] acc_re [LANE_ELEMENTS];
  logic signed [39:0] acc_im [LANE_ELEMENTS];
  logic signed [39:0] old_re;
  logic signed [39:0] old_im;
  logic signed [40:0] sum_re;
  logic signed [39:0] sum_im;

  always_comb begin
    old_re = '0;
    old_im = '0;
    for (int k = 0; k < LANE_ELEMENTS; k++) begin
      old_re = old_re | (acc_re[k] & {40{add_select_re[k]}});
      old_im = old_im | (acc_im[k] & {40{add_select_im[k]}});
    end
  end

  assign sum_re = old_re + add_re;
  assign sum_im = old_im + add_im;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANE_ELEMENTS; k++) begin
      if (add_write[k]) begin
        acc_re[k] <= sum_re[39:0];
        acc_im[k] <= sum_im;
      end
    end
  end

  // CONVERT, STAGE 1: VALUE
  // The diagonal sum with the loading is a 41-bit unsigned value and is zero-extended.
  logic               conv_valid;
  logic signed [41:0] conv_value;
  logic               conv_imag;
  logic               conv_last;
  logic [5:0]         conv_address;

  always_ff @(posedge core_clk) begin
    if (advance && add_convert) begin
      if (add_imag) begin
        conv_value <= 42'(sum_im);
      end else if (add_diagonal) begin
        conv_value <= $signed({1'b0, sum_re});
      end else begin
        conv_value <= 42'(sum_re);
      end
      conv_imag <= add_imag;
      conv_last <= add_last;
      conv_address <= add_address;
    end
  end

  // CONVERT, STAGE 2: MAGNITUDE
  logic        mag_valid;
  logic [40:0] mag;
  logic        mag_sign;
  logic        mag_imag;
  logic        mag_last;
  logic [5:0]  mag_address;

  always_ff @(posedge core_clk) begin
    if (advance && conv_valid) begin
      mag <= conv_value[41] ? 41'(-conv_value) : conv_value[40:0];
      mag_sign <= conv_value[41];
      mag_imag <= conv_imag;
      mag_last <= conv_last;
      mag_address <= conv_address;
    end
  end

  // CONVERT, STAGE 3: NORMALIZE
  logic [5:0]  leading_zeros;
  logic        norm_valid;
  logic [40:0] norm;
  logic [7:0]  norm_exponent;
  logic        norm_sign;
  logic        norm_imag;
  logic        norm_last;
  logic [5:0]  norm_address;

  always_comb begin
    leading_zeros = 6'd41;
    for (int b = 0; b < 41; b++) begin
      if (mag[b]) begin
        leading_zeros = 6'(40 - b);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && mag_valid) begin
      norm <= mag << leading_zeros;
      norm_exponent <= 8'(167 - leading_zeros);
      norm_sign <= mag_sign;
      norm_imag <= mag_imag;
      norm_last <= mag_last;
      norm_address <= mag_address;
    end
  end

  // CONVERT, STAGE 4: ROUND AND PACK
  // A zero value has no leading one after normalizing and packs as +0.
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;
  logic [31:0] result;
  logic [31:0] res_real;

  assign round_up = norm[16] && (norm[17] || (norm[15:0] != '0));
  assign rounded = {1'b0, norm[40:17]} + 25'(round_up);
  assign exponent = norm_exponent + 8'(rounded[24]);
  assign result = norm[40] ? {norm_sign, exponent, rounded[22:0]} : 32'd0;

  always_ff @(posedge core_clk) begin
    if (advance && norm_valid) begin
      if (norm_imag) begin
        res_data <= {result, res_real};
        res_addr <= norm_address;
      end else begin
        res_real <= result;
      end
    end
  end

  // PIPELINE VALIDS AND HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      conv_valid <= 1'b0;
      mag_valid <= 1'b0;
      norm_valid <= 1'b0;
    end else if (advance) begin
      conv_valid <= add_convert;
      mag_valid <= conv_valid;
      norm_valid <= mag_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (advance && norm_valid && norm_imag) begin
      res_valid <= 1'b1;
      res_last <= norm_last;
    end else if (res_ready) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (clear) begin
      busy <= 1'b1;
    end else if (res_valid && res_ready && res_last) begin
      busy <= 1'b0;
    end
  end

endmodule
