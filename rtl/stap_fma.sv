// FP32 fused multiply-add with flush to zero and saturation.
module stap_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  // The result leaves the rounding stage without a register, four cycles after
  // in_valid. The engine captures it, so that a dependent operation can issue
  // in that same cycle.

  // VALID PIPELINE
  logic valid_0;
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign out_valid = valid_3;

  // OPERAND REGISTERS
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_q <= a;
      b_q <= b;
      c_q <= c;
    end
  end

  // STAGE 1: UNPACK, PARTIAL PRODUCTS, ADDEND ALIGNMENT
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;
  logic        prod_sign;
  logic        prod_zero;
  logic [8:0]  exp_sum;
  logic signed [10:0] place;               // addend LSB position in the sum field
  logic        addend_high;
  logic [6:0]  shift;
  logic [97:0] addend_wide;
  logic signed [10:0] exp_base;

  assign exp_a = (a_q[30:23] == 8'hFF) ? 8'hFE : a_q[30:23];
  assign exp_b = (b_q[30:23] == 8'hFF) ? 8'hFE : b_q[30:23];
  assign exp_c = (c_q[30:23] == 8'hFF) ? 8'hFE : c_q[30:23];
  assign zero_a = (a_q[30:23] == 8'h00);
  assign zero_b = (b_q[30:23] == 8'h00);
  assign zero_c = (c_q[30:23] == 8'h00);
  assign mant_a = zero_a ? 24'd0 : {1'b1, a_q[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, b_q[22:0]};
  assign mant_c = zero_c ? 24'd0 : {1'b1, c_q[22:0]};
  assign prod_sign = a_q[31] ^ b_q[31];
  assign prod_zero = zero_a | zero_b;
  assign exp_sum = {1'b0, exp_a} + {1'b0, exp_b};

  // The product occupies bits [47:0] of the sum field. An addend more than two
  // bits above it is pinned at [73:50], where the product can only act as sticky,
  // and the field is then scaled from the addend's exponent.
  assign place = $signed({3'b000, exp_c}) - $signed({2'b00, exp_sum}) + 11'sd150;
  assign addend_high = !zero_c && (prod_zero || (place >= 11'sd50));

  always_comb begin
    if (addend_high) begin
      shift = 7'd0;
    end else if (place <= -11'sd24) begin
      shift = 7'd74;
    end else begin
      shift = 7'(11'sd50 - place);
    end
  end

  assign addend_wide = {mant_c, 74'd0} >> shift;
  assign exp_base = addend_high ? $signed({3'b000, exp_c}) : $signed({2'b00, exp_sum}) - 11'sd100;

  logic [35:0] part_low_1;
  logic [35:0] part_high_1;
  logic [73:0] addend_1;
  logic        addend_sticky_1;
  logic        subtract_1;
  logic        prod_sign_1;
  logic        neg_zero_1;
  logic signed [10:0] exp_base_1;

  always_ff @(posedge clk) begin
    if (valid_0) begin
      part_low_1 <= mant_a * mant_b[11:0];
      part_high_1 <= mant_a * mant_b[23:12];
      addend_1 <= addend_wide[97:24];
      addend_sticky_1 <= |addend_wide[23:0];
      subtract_1 <= prod_sign ^ c_q[31];
      prod_sign_1 <= prod_sign;
      neg_zero_1 <= prod_zero && zero_c && prod_sign && c_q[31];
      exp_base_1 <= exp_base;
    end
  end

  // STAGE 2: 3:2 COMPRESSION AND ADD
  logic [75:0] row_low;
  logic [75:0] row_high;
  logic [75:0] row_addend;
  logic [75:0] carry_save_sum;
  logic [75:0] carry_save_carry;
  logic [75:0] sum_0;
  logic [75:0] sum_1;
  logic [73:0] magnitude;
  logic        negative;

  assign row_low = {40'd0, part_low_1};
  assign row_high = {28'd0, part_high_1, 12'd0};
  assign row_addend = subtract_1 ? ~{2'b00, addend_1} : {2'b00, addend_1};
  assign carry_save_sum = row_low ^ row_high ^ row_addend;
  assign carry_save_carry = {(row_low[74:0] & row_high[74:0]) | (row_low[74:0] & row_addend[74:0]) | (row_high[74:0] & row_addend[74:0]), 1'b0};
  assign sum_0 = carry_save_sum + carry_save_carry;
  assign sum_1 = carry_save_sum + carry_save_carry + 76'd1;

  // Subtraction forms product + ~addend. Without addend sticky the exact
  // difference is sum_1, and its one's complement sum_0 gives the magnitude when
  // negative. With sticky the difference is positive and sum_0 is its floor.
  always_comb begin
    if (!subtract_1 || addend_sticky_1) begin
      magnitude = sum_0[73:0];
      negative = 1'b0;
    end else if (sum_1[75]) begin
      magnitude = ~sum_0[73:0];
      negative = 1'b1;
    end else begin
      magnitude = sum_1[73:0];
      negative = 1'b0;
    end
  end

  logic [73:0] magnitude_2;
  logic        sticky_2;
  logic        sign_2;
  logic        neg_zero_2;
  logic signed [10:0] exp_base_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      magnitude_2 <= magnitude;
      sticky_2 <= addend_sticky_1;
      sign_2 <= prod_sign_1 ^ negative;
      neg_zero_2 <= neg_zero_1;
      exp_base_2 <= exp_base_1;
    end
  end

  // STAGE 3: NORMALIZE
  logic [6:0]  lead_zeros;
  logic [73:0] normalized;
  logic [73:0] below_round;

  always_comb begin
    lead_zeros = 7'd74;
    for (int i = 0; i < 74; i++) begin
      if (magnitude_2[i]) begin
        lead_zeros = 7'(73 - i);
      end
    end
  end

  assign normalized = magnitude_2 << lead_zeros;

  // Bits that land below the round bit, found from the shift count rather than
  // from the shifted word, so that both run side by side.
  assign below_round = {74{1'b1}} >> (7'd25 + lead_zeros);

  logic [24:0] normalized_3;
  logic        sticky_3;
  logic        sign_3;
  logic        zero_3;
  logic        neg_zero_3;
  logic signed [10:0] exp_base_3;
  logic [6:0]  lead_zeros_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      normalized_3 <= normalized[73:49];
      sticky_3 <= sticky_2 || (|(magnitude_2 & below_round));
      sign_3 <= sign_2;
      zero_3 <= (lead_zeros == 7'd74);
      neg_zero_3 <= neg_zero_2;
      exp_base_3 <= exp_base_2;
      lead_zeros_3 <= lead_zeros;
    end
  end

  // STAGE 4: ROUND AND PACK
  logic        round_bit;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [10:0] exp_unrounded;
  logic signed [10:0] exponent;

  assign round_bit = normalized_3[0];
  assign round_up = round_bit && (sticky_3 || normalized_3[1]);
  assign rounded = {1'b0, normalized_3[24:1]} + {24'd0, round_up};
  assign exp_unrounded = exp_base_3 - $signed({4'd0, lead_zeros_3});
  assign exponent = rounded[24] ? exp_unrounded + 11'sd1 : exp_unrounded;

  always_comb begin
    if (zero_3) begin
      result = {neg_zero_3, 31'd0};
    end else if (exponent >= 11'sd255) begin
      result = {sign_3, 31'h7F7FFFFF};
    end else if (exponent <= 11'sd0) begin
      result = {sign_3, 31'd0};
    end else begin
      result = {sign_3, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
