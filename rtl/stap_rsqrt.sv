// Reciprocal square root of the solver. The cycle after start splits the
// value into a mantissa m in [2^22, 2^24) and an exponent q, and the next
// reads the seed from m[23:20]. Three Newton steps follow on one Booth lane,
// two cycles per product, so u is out 21 cycles after start, and u * u / 2^23
// two cycles later when asked for. early rises three cycles before done.
module stap_rsqrt
  import stap_solver_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [47:0]       value,
  input  logic              want_square,

  output logic              early,
  output logic              done,
  output logic [22:0]       mantissa,
  output logic signed [5:0] exponent,
  output logic [22:0]       square
);

  localparam int LANE_WIDTH = 52;
  localparam int SUM_WIDTH = 50;
  localparam logic [127:0] OFFSET = booth_offset(25, 26);
  // 3 * 2^45 - P rounded down after the shift by 22 equals 3 * 2^23 - (P >> 22)
  // rounded the other way, hence the 2^22 - 1
  localparam logic [SUM_WIDTH-1:0] NEWTON_BIAS = SUM_WIDTH'(3) << 45;
  localparam logic [SUM_WIDTH-1:0] NEWTON_CONSTANT = NEWTON_BIAS + SUM_WIDTH'(2)
                                                      + (SUM_WIDTH'(1) << 22) - SUM_WIDTH'(1)
                                                      - OFFSET[SUM_WIDTH-1:0];

  // split and seed
  logic [23:0]       m_q;
  logic [22:0]       u_q;
  logic [47:0]       value_q;
  logic [4:0]        shift;
  logic signed [5:0] split_exponent;
  logic [23:0]       split_mantissa;
  logic [22:0]       seed;
  logic              input_gclk;

  stap_clock_gate u_input_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    value_q <= value;
  end

  // Left-justify by even steps until one of the top two bits is set; the
  // mantissa is then the upper half and q = 12 minus the number of steps.
  logic [47:0] stage32;
  logic [47:0] stage16;
  // bits below the mantissa drop out at the last step
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] stage8;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:22] stage4;

  assign shift[4] = value_q[47:16] == '0;
  assign stage32 = shift[4] ? value_q << 32 : value_q;
  assign shift[3] = stage32[47:32] == '0;
  assign stage16 = shift[3] ? stage32 << 16 : stage32;
  assign shift[2] = stage16[47:40] == '0;
  assign stage8 = shift[2] ? stage16 << 8 : stage16;
  assign shift[1] = stage8[47:44] == '0;
  assign stage4 = shift[1] ? stage8[43:18] : stage8[47:22];
  assign shift[0] = stage4[47:46] == '0;

  assign split_exponent = 6'sd12 - $signed({1'b0, shift});
  assign split_mantissa = shift[0] ? stage4[45:22] : stage4[47:24];

  always_comb begin
    case (m_q[23:20])
      4'd4: seed = 23'd7908855;
      4'd5: seed = 23'd7153828;
      4'd6: seed = 23'd6580565;
      4'd7: seed = 23'd6126173;
      4'd8: seed = 23'd5754537;
      4'd9: seed = 23'd5443247;
      4'd10: seed = 23'd5177561;
      4'd11: seed = 23'd4947331;
      4'd12: seed = 23'd4745313;
      4'd13: seed = 23'd4566179;
      4'd14: seed = 23'd4405912;
      default: seed = 23'd4261417;
    endcase
  end

  // sequence: step 1 splits, step 2 reads the seed, product k multiplies in
  // step 2k + 3 and adds in step 2k + 4, and the add step loads the operands
  // of the next product, so the lane is fed straight from registers
  logic [4:0] step;
  logic       running;
  logic       square_wanted;
  logic [3:0] product;
  logic       split_step;
  logic       seed_step;
  logic       multiply_step;
  logic       add_step;
  logic       last_step;

  assign product = 4'((step - 5'd3) >> 1);
  assign split_step = running && (step == 5'd1);
  assign seed_step = running && (step == 5'd2);
  assign multiply_step = running && step[0] && (step != 5'd1);
  assign add_step = running && !step[0] && (step != 5'd2);
  assign last_step = step == (square_wanted ? 5'd22 : 5'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      running <= 1'b0;
      square_wanted <= 1'b0;
      done <= 1'b0;
      early <= 1'b0;
    end else begin
      done <= running && last_step;
      early <= running && (step == (square_wanted ? 5'd19 : 5'd17));
      if (start) begin
        step <= 5'd1;
        running <= 1'b1;
        square_wanted <= want_square;
      end else if (running) begin
        step <= step + 5'd1;
        if (last_step) begin
          running <= 1'b0;
        end
      end
    end
  end

  // products in turn: (u, u), (m, t1), (u, t3), and (u, u) again for the square
  logic [23:0]        operand_a;
  logic [38:0]        operand_b;
  logic [1:0]         phase;
  logic [1:0]         phase_q;
  logic [3:0]         product_q;
  // products stay below 2^48, so the top lane bits are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANE_WIDTH-1:0] lane_sum;
  logic [LANE_WIDTH-1:0] lane_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]  sum_q;
  logic [SUM_WIDTH-1:0]  carry_q;
  logic                  lane_gclk;

  always_comb begin
    case (product)
      4'd1, 4'd4, 4'd7: phase = 2'd1;
      4'd2, 4'd5, 4'd8: phase = 2'd2;
      default: phase = 2'd0;
    endcase
  end

  stap_solver_lane #(
    .A_WIDTH(25),
    .B_WIDTH(26)
  ) u_lane (
    .a     ($signed({1'b0, operand_a})),
    .b_code(operand_b),
    .sum   (lane_sum),
    .carry (lane_carry)
  );

  stap_clock_gate u_lane_gate (
    .clk    (clk),
    .enable (multiply_step),
    .scan_en(scan_en),
    .gclk   (lane_gclk)
  );

  always_ff @(posedge lane_gclk) begin
    sum_q <= lane_sum[SUM_WIDTH-1:0];
    carry_q <= lane_carry[SUM_WIDTH-1:0];
    phase_q <= phase;
    product_q <= product;
  end

  // resolve the product, or 3 * 2^45 + 2^22 - 1 minus it for t3
  logic                 newton;
  logic [SUM_WIDTH-1:0] x;
  logic [SUM_WIDTH-1:0] y;
  logic [SUM_WIDTH-1:0] z;
  logic [SUM_WIDTH-1:0] csa_sum;
  logic [SUM_WIDTH-1:0] csa_carry;
  // the low sum bits only carry into the bits that are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] resolved;
  /* verilator lint_on UNUSEDSIGNAL */

  assign newton = phase_q == 2'd1;
  assign x = sum_q ^ {SUM_WIDTH{newton}};
  assign y = carry_q ^ {SUM_WIDTH{newton}};
  assign z = newton ? NEWTON_CONSTANT : OFFSET[SUM_WIDTH-1:0];
  assign csa_sum = x ^ y ^ z;
  assign csa_carry = ((x & y) | (x & z) | (y & z)) << 1;

  stap_solver_adder #(
    .WIDTH(SUM_WIDTH),
    .FAST (1'b1)
  ) u_adder (
    .a       (csa_sum),
    .b       (csa_carry),
    .carry_in(1'b0),
    .sum     (resolved)
  );

  // state registers
  logic state_gclk;

  stap_clock_gate u_state_gate (
    .clk    (clk),
    .enable (split_step || seed_step || add_step),
    .scan_en(scan_en),
    .gclk   (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (split_step) begin
      m_q <= split_mantissa;
      exponent <= split_exponent;
    end else if (seed_step) begin
      u_q <= seed;
      operand_a <= {1'b0, seed};
      operand_b <= booth_encode({3'b0, seed});
    end else if (product_q == 4'd9) begin
      square <= resolved[45:23];
    end else begin
      case (phase_q)
        2'd0: begin
          operand_a <= m_q;
          operand_b <= booth_encode({3'b0, resolved[45:23]});
        end
        2'd1: begin
          operand_a <= {1'b0, u_q};
          operand_b <= booth_encode({1'b0, resolved[46:22]});
        end
        default: begin
          u_q <= resolved[46:24];
          operand_a <= {1'b0, resolved[46:24]};
          operand_b <= booth_encode({3'b0, resolved[46:24]});
        end
      endcase
    end
  end

  assign mantissa = u_q;

endmodule
