// Reciprocal square root of the solver. The cycle after start splits the
// value into a mantissa m in [2^22, 2^24) and an exponent q, and the next
// reads the seed from m[23:20]. The Newton products run on a small
// sequential multiplier that takes four Booth digits of the multiplier per
// cycle and keeps the running sum shifted right by eight, so each product
// takes three cycles and t3 one more. u is out 33 cycles after start, and
// u * u / 2^23 three cycles later when asked for. early rises three cycles
// before done.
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

  localparam int SUM_WIDTH = 35;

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

  // Sequence: step 1 splits and step 2 reads the seed. Each Newton step
  // then takes ten cycles: u * u (positions 0 to 2), m * t1 (3 to 5), t3
  // (6) and u * t3 (7 to 9). The square, when asked for, takes three more.
  logic [5:0] step;
  logic       running;
  logic       square_wanted;
  logic       newton_phase;
  logic [3:0] position;
  logic [1:0] newton;
  logic       split_step;
  logic       seed_step;
  logic       t3_step;
  logic       multiply_step;
  logic       first_cycle;
  logic       last_cycle;
  logic [1:0] product;
  logic       last_step;

  assign split_step = running && (step == 6'd1);
  assign seed_step = running && (step == 6'd2);
  assign t3_step = newton_phase && (position == 4'd6);
  assign multiply_step = newton_phase && (position != 4'd6);
  assign first_cycle = (position == 4'd0) || (position == 4'd3) || (position == 4'd7);
  assign last_cycle = (position == 4'd2) || (position == 4'd5) || (position == 4'd9);
  assign last_step = step == (square_wanted ? 6'd35 : 6'd32);

  // 0 u * u, 1 m * t1, 2 u * t3, 3 the square
  always_comb begin
    if (newton == 2'd3) begin
      product = 2'd3;
    end else if (position <= 4'd2) begin
      product = 2'd0;
    end else if (position <= 4'd5) begin
      product = 2'd1;
    end else begin
      product = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      running <= 1'b0;
      square_wanted <= 1'b0;
      newton_phase <= 1'b0;
      position <= '0;
      newton <= '0;
      done <= 1'b0;
      early <= 1'b0;
    end else begin
      done <= running && last_step;
      early <= running && (step == (square_wanted ? 6'd32 : 6'd29));
      if (start) begin
        step <= 6'd1;
        running <= 1'b1;
        square_wanted <= want_square;
        newton_phase <= 1'b0;
      end else if (running) begin
        step <= step + 6'd1;
        if (last_step) begin
          running <= 1'b0;
          newton_phase <= 1'b0;
        end else if (seed_step) begin
          newton_phase <= 1'b1;
        end
      end
      if (seed_step) begin
        position <= '0;
        newton <= '0;
      end else if (newton_phase) begin
        if (position == 4'd9) begin
          position <= '0;
          newton <= newton + 2'd1;
        end else begin
          position <= position + 4'd1;
        end
      end
    end
  end

  // Multiplier. Each cycle adds a times four Booth digits of b to the running
  // sum shifted right by eight. b_rest keeps the bits of b not yet encoded,
  // from the top bit of the last window up.
  logic [24:0]          a_q;
  logic [16:0]          b_rest;
  logic [11:0]          code_q;
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH-1:0] row [4];
  logic [SUM_WIDTH-1:0] low_bits;
  logic [SUM_WIDTH-1:0] running_sum;
  logic [SUM_WIDTH-1:0] result;
  logic [25:0]          a_ext;

  // radix-4 digit of three bits: negative, one times, two times
  function automatic logic [2:0] digit(logic [2:0] bits);
    return {bits[2], bits[1] ^ bits[0], !(bits[1] ^ bits[0]) && (bits[2] ^ bits[1])};
  endfunction

  function automatic logic [11:0] window_code(logic [8:0] bits);
    return {digit(bits[8:6]), digit(bits[6:4]), digit(bits[4:2]), digit(bits[2:0])};
  endfunction

  assign a_ext = {1'b0, a_q};

  // partial products, each negated row completed by a one at its lowest bit
  for (genvar g = 0; g < 4; g++) begin : partial
    logic        negative;
    logic [26:0] magnitude;

    assign negative = code_q[3*g+2];
    assign magnitude = ({27{code_q[3*g+1]}} & {a_ext[25], a_ext}) | ({27{code_q[3*g]}} & {a_ext, 1'b0});
    assign row[g] = SUM_WIDTH'($signed(magnitude ^ {27{negative}})) << (2 * g);
    assign low_bits[2*g] = negative;
    assign low_bits[2*g+1] = 1'b0;
  end
  assign low_bits[SUM_WIDTH-1:8] = '0;

  // the running sum, or for t3 the complement of t2 with 3 * 2^23 + 1 in
  // place of the digit corrections
  logic [SUM_WIDTH-1:0] level1_sum;
  logic [SUM_WIDTH-1:0] level1_carry;
  logic [SUM_WIDTH-1:0] level2_sum;
  logic [SUM_WIDTH-1:0] level2_carry;
  logic [SUM_WIDTH-1:0] level3_sum;
  logic [SUM_WIDTH-1:0] level3_carry;
  logic [SUM_WIDTH-1:0] level4_sum;
  logic [SUM_WIDTH-1:0] level4_carry;
  logic [SUM_WIDTH-1:0] extra;

  always_comb begin
    if (t3_step) begin
      running_sum = ~SUM_WIDTH'($signed(sum_q) >>> 6);
      extra = SUM_WIDTH'(3) * (SUM_WIDTH'(1) << 23) + SUM_WIDTH'(1);
    end else begin
      running_sum = first_cycle ? '0 : SUM_WIDTH'($signed(sum_q) >>> 8);
      extra = low_bits;
    end
  end

  assign level1_sum = row[0] ^ row[1] ^ row[2];
  assign level1_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign level2_sum = row[3] ^ extra ^ running_sum;
  assign level2_carry = ((row[3] & extra) | (row[3] & running_sum) | (extra & running_sum)) << 1;
  assign level3_sum = level1_sum ^ level1_carry ^ level2_sum;
  assign level3_carry = ((level1_sum & level1_carry) | (level1_sum & level2_sum) | (level1_carry & level2_sum)) << 1;
  assign level4_sum = level3_sum ^ level3_carry ^ level2_carry;
  assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry)
                         | (level3_carry & level2_carry)) << 1;

  stap_solver_adder #(
    .WIDTH(SUM_WIDTH),
    .FAST (1'b1)
  ) u_adder (
    .a       (level4_sum),
    .b       (level4_carry),
    .carry_in(1'b0),
    .sum     (result)
  );

  // operand and result registers
  logic        work_gclk;
  logic [24:0] b_load;

  stap_clock_gate u_work_gate (
    .clk    (clk),
    .enable (split_step || seed_step || t3_step || multiply_step),
    .scan_en(scan_en),
    .gclk   (work_gclk)
  );

  always_comb begin
    b_load = '0;
    if (seed_step) begin
      b_load = {1'b0, seed, 1'b0};
    end else if (t3_step) begin
      b_load = {1'b0, u_q, 1'b0};
    end else if (last_cycle) begin
      case (product)
        2'd0: b_load = {1'b0, result[29:7], 1'b0};
        2'd1: b_load = '0;
        2'd2: b_load = {1'b0, result[30:8], 1'b0};
        default: b_load = '0;
      endcase
    end else begin
      b_load = {8'd0, b_rest};
    end
  end

  always_ff @(posedge work_gclk) begin
    if (split_step) begin
      m_q <= split_mantissa;
      exponent <= split_exponent;
    end else begin
      b_rest <= b_load[24:8];
      code_q <= window_code(b_load[8:0]);
      sum_q <= result;
      if (seed_step) begin
        u_q <= seed;
        a_q <= {2'b0, seed};
      end else if (t3_step) begin
        a_q <= result[24:0];
      end else if (last_cycle && (product == 2'd0)) begin
        a_q <= {1'b0, m_q};
      end else if (last_cycle && (product == 2'd2)) begin
        u_q <= result[30:8];
        a_q <= {2'b0, result[30:8]};
      end else if (last_cycle && (product == 2'd3)) begin
        square <= result[29:7];
      end
    end
  end

  assign mantissa = u_q;

endmodule
