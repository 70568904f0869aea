// Reciprocal square root by seed table and two fixed-point Newton steps.
module stap_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] d,
  output logic        soon,
  output logic        done,
  output logic [31:0] result
);

  // SEQUENCE
  // One shared multiplier, three cycles a product: X*T0, Y0*V0, Y1*Y1, X*T1, Y1*V1.
  // A product loads its operands, forms the partial products and adds them. The first
  // takes its operands with the seed.
  localparam logic [4:0] SEED = 5'd1;
  localparam logic [4:0] LAST = 5'd16;

  logic       active;
  logic [4:0] step;
  logic       operand_load;
  logic       partial_load;
  logic       product_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= active && (step == LAST) && !start;
      if (start) begin
        active <= 1'b1;
        step <= SEED;
      end else if (active) begin
        if (step == LAST) begin
          active <= 1'b0;
        end
        step <= step + 5'd1;
      end
    end
  end

  assign operand_load = active && ((step == 5'd4) || (step == 5'd7) || (step == 5'd10) || (step == 5'd13));
  assign partial_load = active && ((step == 5'd2) || (step == 5'd5) || (step == 5'd8) || (step == 5'd11) || (step == 5'd14));
  assign product_ready = active && ((step == 5'd3) || (step == 5'd6) || (step == 5'd9) || (step == 5'd12) || (step == 5'd15));

  // Three cycles ahead of done, so that the engine can schedule the first use
  // of the result for the cycle in which it appears.
  assign soon = active && (step == LAST - 5'd2);

  // INPUT REGISTER
  logic [31:0] d_q;

  always_ff @(posedge clk) begin
    if (start) begin
      d_q <= d;
    end
  end

  // SEED TABLE
  // S = floor(256 / sqrt(mid) + 1/2) and its square, indexed by {p, f[22:18]}.
  logic [5:0]  seed_index;
  logic [23:0] seed;

  assign seed_index = {!d_q[23], d_q[22:18]};

  always_comb begin
    case (seed_index)
      6'd0: seed = {8'd254, 16'd64516};
      6'd1: seed = {8'd250, 16'd62500};
      6'd2: seed = {8'd247, 16'd61009};
      6'd3: seed = {8'd243, 16'd59049};
      6'd4: seed = {8'd240, 16'd57600};
      6'd5: seed = {8'd236, 16'd55696};
      6'd6: seed = {8'd233, 16'd54289};
      6'd7: seed = {8'd230, 16'd52900};
      6'd8: seed = {8'd228, 16'd51984};
      6'd9: seed = {8'd225, 16'd50625};
      6'd10: seed = {8'd222, 16'd49284};
      6'd11: seed = {8'd220, 16'd48400};
      6'd12: seed = {8'd217, 16'd47089};
      6'd13: seed = {8'd215, 16'd46225};
      6'd14: seed = {8'd212, 16'd44944};
      6'd15: seed = {8'd210, 16'd44100};
      6'd16: seed = {8'd208, 16'd43264};
      6'd17: seed = {8'd206, 16'd42436};
      6'd18: seed = {8'd204, 16'd41616};
      6'd19: seed = {8'd202, 16'd40804};
      6'd20: seed = {8'd200, 16'd40000};
      6'd21: seed = {8'd198, 16'd39204};
      6'd22: seed = {8'd196, 16'd38416};
      6'd23: seed = {8'd194, 16'd37636};
      6'd24: seed = {8'd193, 16'd37249};
      6'd25: seed = {8'd191, 16'd36481};
      6'd26: seed = {8'd189, 16'd35721};
      6'd27: seed = {8'd188, 16'd35344};
      6'd28: seed = {8'd186, 16'd34596};
      6'd29: seed = {8'd185, 16'd34225};
      6'd30: seed = {8'd183, 16'd33489};
      6'd31: seed = {8'd182, 16'd33124};
      6'd32: seed = {8'd180, 16'd32400};
      6'd33: seed = {8'd177, 16'd31329};
      6'd34: seed = {8'd174, 16'd30276};
      6'd35: seed = {8'd172, 16'd29584};
      6'd36: seed = {8'd169, 16'd28561};
      6'd37: seed = {8'd167, 16'd27889};
      6'd38: seed = {8'd165, 16'd27225};
      6'd39: seed = {8'd163, 16'd26569};
      6'd40: seed = {8'd161, 16'd25921};
      6'd41: seed = {8'd159, 16'd25281};
      6'd42: seed = {8'd157, 16'd24649};
      6'd43: seed = {8'd155, 16'd24025};
      6'd44: seed = {8'd154, 16'd23716};
      6'd45: seed = {8'd152, 16'd23104};
      6'd46: seed = {8'd150, 16'd22500};
      6'd47: seed = {8'd149, 16'd22201};
      6'd48: seed = {8'd147, 16'd21609};
      6'd49: seed = {8'd146, 16'd21316};
      6'd50: seed = {8'd144, 16'd20736};
      6'd51: seed = {8'd143, 16'd20449};
      6'd52: seed = {8'd141, 16'd19881};
      6'd53: seed = {8'd140, 16'd19600};
      6'd54: seed = {8'd139, 16'd19321};
      6'd55: seed = {8'd137, 16'd18769};
      6'd56: seed = {8'd136, 16'd18496};
      6'd57: seed = {8'd135, 16'd18225};
      6'd58: seed = {8'd134, 16'd17956};
      6'd59: seed = {8'd133, 16'd17689};
      6'd60: seed = {8'd132, 16'd17424};
      6'd61: seed = {8'd131, 16'd17161};
      6'd62: seed = {8'd130, 16'd16900};
      6'd63: seed = {8'd129, 16'd16641};
      default: seed = 24'd0;
    endcase
  end

  // OPERAND REGISTERS
  logic [25:0] x_q;                       // X = 2M or 4M
  logic [27:0] y_q;
  logic [27:0] t_q;
  logic [29:0] v_q;
  logic [7:0]  exp_q;                     // 126 - k
  logic [25:0] x_seed;
  logic [27:0] t_seed;

  logic [57:0] product;

  assign x_seed = d_q[23] ? {2'b01, d_q[22:0], 1'b0} : {1'b1, d_q[22:0], 2'b00};
  assign t_seed = {seed[15:0], 12'd0};

  always_ff @(posedge clk) begin
    if (active && (step == SEED)) begin
      x_q <= x_seed;
      y_q <= {seed[23:16], 20'd0};
      t_q <= t_seed;
      exp_q <= 8'((9'd380 - {1'b0, d_q[30:23]}) >> 1);
    end else if (product_ready) begin
      case (step)
        5'd6, 5'd15: begin
          y_q <= product[56:29];
        end
        5'd9: begin
          t_q <= product[55:28];
        end
        default: begin
          v_q <= 30'h30000000 - {1'b0, product[52:24]};
        end
      endcase
    end
  end

  // MULTIPLIER OPERANDS
  // The operands are chosen a cycle ahead into registers of their own, so the
  // select does not sit in front of the partial products.
  logic [29:0] mul_p;
  logic [27:0] mul_q;

  always_ff @(posedge clk) begin
    if (active && (step == SEED)) begin
      mul_p <= {4'd0, x_seed};
      mul_q <= t_seed;
    end else if (operand_load) begin
      case (step)
        5'd10: begin
          mul_p <= {4'd0, x_q};
          mul_q <= t_q;
        end
        5'd7: begin
          mul_p <= {2'd0, y_q};
          mul_q <= y_q;
        end
        default: begin
          mul_p <= v_q;
          mul_q <= y_q;
        end
      endcase
    end
  end

  // MULTIPLIER
  // Stage a forms two partial products from the operand registers, stage b adds them.
  logic [43:0] part_low;
  logic [43:0] part_high;

  always_ff @(posedge clk) begin
    if (partial_load) begin
      part_low <= mul_p * mul_q[13:0];
      part_high <= mul_p * mul_q[27:14];
    end
  end

  assign product = {14'd0, part_low} + {part_high, 14'd0};

  // ROUND AND PACK
  logic [27:0] y_final;
  logic        round_up;
  logic [24:0] mantissa;

  assign y_final = y_q[27] ? y_q : 28'h8000000;
  assign round_up = y_final[3] && (y_final[2:0] != 3'd0 || y_final[4]);
  assign mantissa = {1'b0, y_final[27:4]} + {24'd0, round_up};

  always_ff @(posedge clk) begin
    if (active && (step == LAST)) begin
      if (mantissa[24]) begin
        result <= {1'b0, exp_q + 8'd1, 23'd0};
      end else begin
        result <= {1'b0, exp_q, mantissa[22:0]};
      end
    end
  end

endmodule
