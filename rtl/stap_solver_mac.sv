// Complex multiply-accumulate datapath of the solver. Two Booth lanes, one
// for the I part and one for the Q part, take the four products of a pass
// over two cycles, operand lanes 0 and 2 in the first and 1 and 3 in the
// second. Both lanes of a cycle share one Booth-coded multiplier, and a lane
// negates its product by flipping the digit signs. The operands are loaded
// in cycle O, the lanes run in O + 1 and O + 2, and each product is added
// into the chosen accumulator the cycle after, so the sum is there from
// cycle O + 4. A pass with a constant multiplier can skip its second cycle.
module stap_solver_mac
  import stap_solver_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // operand stage
  input  logic                        op_load,
  input  logic signed [24:0]          op_a [4],
  input  logic signed [25:0]          op_b_first,
  input  logic signed [25:0]          op_b_second,
  input  logic [3:0]                  op_negate,
  input  logic [1:0]                  op_shift,
  input  logic                        op_acc_b,
  input  logic                        op_clear,
  input  logic                        op_init,
  input  logic                        op_conj,
  input  logic                        op_single,

  // covariance entry added with the first product of an initializing pass
  input  logic signed [25:0]          init_i,
  input  logic signed [23:0]          init_q,
  output logic                        init_pop,

  output logic signed [ACC_WIDTH-1:0] acc_a_i,
  output logic signed [ACC_WIDTH-1:0] acc_a_q,
  output logic signed [ACC_WIDTH-1:0] acc_b_i,
  output logic signed [ACC_WIDTH-1:0] acc_b_q
);

  localparam int LANE_WIDTH = 52;
  localparam logic [127:0] OFFSET = booth_offset(25, 26);

  // shift codes: first and second product shifted by (0, 0), (24, 24), (0, 24), (24, 48)
  localparam logic [1:0] SHIFT_NONE = 2'd0;
  localparam logic [1:0] SHIFT_HIGH = 2'd1;
  localparam logic [1:0] SHIFT_SPLIT = 2'd2;
  localparam logic [1:0] SHIFT_CHUNK = 2'd3;

  // second half of the pass, held while the first is in the lanes
  logic signed [24:0] second_a [2];
  logic [25:0]        second_b;
  logic [1:0]         second_negate;
  logic               hold_gclk;

  stap_clock_gate u_hold_gate (
    .clk    (clk),
    .enable (op_load),
    .scan_en(scan_en),
    .gclk   (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    second_a <= '{op_a[1], op_a[3]};
    second_b <= op_b_second;
    second_negate <= {op_negate[3], op_negate[1]};
  end

  // lane operands, the multiplier already in Booth digits
  logic               m_valid;
  logic               m_second;
  logic [1:0]         pass_shift;
  logic               pass_acc_b;
  logic               pass_clear;
  logic               pass_init;
  logic               pass_conj;
  logic               pass_single;
  logic signed [24:0] lane_a [2];
  logic [38:0]        lane_code;
  logic [1:0]         lane_negate;
  logic               lane_load;
  logic               operand_gclk;

  assign lane_load = op_load || (m_valid && !m_second && !pass_single);

  stap_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (lane_load),
    .scan_en(scan_en),
    .gclk   (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    if (op_load) begin
      lane_a <= '{op_a[0], op_a[2]};
      lane_code <= booth_encode(op_b_first);
      lane_negate <= {op_negate[2], op_negate[0]};
    end else begin
      lane_a <= second_a;
      lane_code <= booth_encode(second_b);
      lane_negate <= second_negate;
    end
  end

  // control of the lane stage, one product per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_second <= 1'b0;
      pass_shift <= '0;
      pass_acc_b <= 1'b0;
      pass_clear <= 1'b0;
      pass_init <= 1'b0;
      pass_conj <= 1'b0;
      pass_single <= 1'b0;
    end else begin
      m_valid <= lane_load;
      m_second <= !op_load && lane_load;
      if (op_load) begin
        pass_shift <= op_shift;
        pass_acc_b <= op_acc_b;
        pass_clear <= op_clear;
        pass_init <= op_init;
        pass_conj <= op_conj;
        pass_single <= op_single;
      end
    end
  end

  // lanes: lane 0 gives the I product, lane 1 the Q product
  logic [LANE_WIDTH-1:0] lane_sum [2];
  logic [LANE_WIDTH-1:0] lane_carry [2];
  logic [LANE_WIDTH-1:0] l_sum [2];
  logic [LANE_WIDTH-1:0] l_carry [2];
  logic                  lane_gclk;

  for (genvar l = 0; l < 2; l++) begin : lane
    logic [38:0] code;

    // a negated digit gives -a * b with the same offset
    for (genvar g = 0; g < 13; g++) begin : digit
      assign code[3*g+2] = lane_code[3*g+2] ^ lane_negate[l];
      assign code[3*g+1:3*g] = lane_code[3*g+1:3*g];
    end

    stap_solver_lane #(
      .A_WIDTH(25),
      .B_WIDTH(26)
    ) u_lane (
      .a     (lane_a[l]),
      .b_code(code),
      .sum   (lane_sum[l]),
      .carry (lane_carry[l])
    );
  end

  stap_clock_gate u_lane_gate (
    .clk    (clk),
    .enable (m_valid),
    .scan_en(scan_en),
    .gclk   (lane_gclk)
  );

  always_ff @(posedge lane_gclk) begin
    l_sum <= lane_sum;
    l_carry <= lane_carry;
  end

  // control of the accumulate stage
  logic       s_valid;
  logic       s_acc_b;
  logic       s_init;
  logic       s_conj;
  logic       s_clear;
  logic [1:0] s_code;
  logic [2:0] s_start [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_acc_b <= 1'b0;
      s_init <= 1'b0;
      s_conj <= 1'b0;
      s_clear <= 1'b0;
      s_code <= '0;
      s_start <= '{3'b0, 3'b0};
    end else begin
      s_valid <= m_valid;
      if (m_valid) begin
        s_acc_b <= pass_acc_b;
        s_conj <= pass_conj;
        // only the first product of a pass clears or takes the entry
        s_clear <= pass_clear && !m_second;
        s_init <= pass_init && !m_second;
        if (m_second) begin
          case (pass_shift)
            SHIFT_NONE: s_code <= 2'd0;
            SHIFT_HIGH, SHIFT_SPLIT: s_code <= 2'd1;
            default: s_code <= 2'd2;
          endcase
        end else begin
          s_code <= {1'b0, (pass_shift == SHIFT_HIGH) || (pass_shift == SHIFT_CHUNK)};
        end
        // one-hot start of each part: covariance entry, accumulator A or B
        for (int p = 0; p < 2; p++) begin
          s_start[p] <= {pass_clear && pass_init && !m_second, !(pass_clear && !m_second) && !pass_acc_b,
                         !(pass_clear && !m_second) && pass_acc_b};
        end
      end
    end
  end

  assign init_pop = s_valid && s_clear && s_init;

  // accumulate: placed product, its offset and the start value
  function automatic logic [ACC_WIDTH-1:0] place(logic [LANE_WIDTH-1:0] value, logic [1:0] code);
    case (code)
      2'd0: return ACC_WIDTH'(value);
      2'd1: return ACC_WIDTH'(value) << 24;
      default: return ACC_WIDTH'(value) << 48;
    endcase
  endfunction

  // sum + carry + OFFSET is the lane's product, placed the same way
  function automatic logic [ACC_WIDTH-1:0] offset_at(logic [1:0] code);
    case (code)
      2'd0: return OFFSET[ACC_WIDTH-1:0];
      2'd1: return OFFSET[ACC_WIDTH-1:0] << 24;
      default: return OFFSET[ACC_WIDTH-1:0] << 48;
    endcase
  endfunction

  logic [ACC_WIDTH-1:0] start_value [2];
  logic [ACC_WIDTH-1:0] next_value [2];
  logic [ACC_WIDTH-1:0] init_value_i;
  logic [ACC_WIDTH-1:0] init_value_q;
  logic                 negate_init;

  assign init_value_i = ACC_WIDTH'({{(ACC_WIDTH-48){init_i[25]}}, init_i, 22'd0});
  assign negate_init = s_init && s_conj;
  assign init_value_q = ACC_WIDTH'({{(ACC_WIDTH-46){init_q[23]}}, init_q, 22'd0});

  assign start_value[0] = ({ACC_WIDTH{s_start[0][2]}} & init_value_i) | ({ACC_WIDTH{s_start[0][1]}} & acc_a_i)
                          | ({ACC_WIDTH{s_start[0][0]}} & acc_b_i);
  assign start_value[1] = ({ACC_WIDTH{s_start[1][2]}} & (init_value_q ^ {ACC_WIDTH{negate_init}}))
                          | ({ACC_WIDTH{s_start[1][1]}} & acc_a_q) | ({ACC_WIDTH{s_start[1][0]}} & acc_b_q);

  for (genvar p = 0; p < 2; p++) begin : add
    logic [ACC_WIDTH-1:0] product_sum;
    logic [ACC_WIDTH-1:0] product_carry;
    logic [ACC_WIDTH-1:0] offset;
    logic [ACC_WIDTH-1:0] level1_sum;
    logic [ACC_WIDTH-1:0] level1_carry;
    logic [ACC_WIDTH-1:0] level2_sum;
    logic [ACC_WIDTH-1:0] level2_carry;
    logic                 carry_in;

    assign product_sum = place(l_sum[p], s_code);
    assign product_carry = place(l_carry[p], s_code);
    assign offset = offset_at(s_code);

    assign level1_sum = product_sum ^ product_carry ^ offset;
    assign level1_carry = ((product_sum & product_carry) | (product_sum & offset) | (product_carry & offset)) << 1;
    assign level2_sum = level1_sum ^ level1_carry ^ start_value[p];
    assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & start_value[p])
                           | (level1_carry & start_value[p])) << 1;
    // -(q << 22) is the complement of the shifted value plus one
    assign carry_in = (p == 1) && s_clear && negate_init;

    stap_solver_adder #(
      .WIDTH(ACC_WIDTH),
      .FAST (1'b1)
    ) u_adder (
      .a       (level2_sum),
      .b       (level2_carry),
      .carry_in(carry_in),
      .sum     (next_value[p])
    );
  end

  logic acc_a_gclk;
  logic acc_b_gclk;

  stap_clock_gate u_acc_a_gate (
    .clk    (clk),
    .enable (s_valid && !s_acc_b),
    .scan_en(scan_en),
    .gclk   (acc_a_gclk)
  );

  stap_clock_gate u_acc_b_gate (
    .clk    (clk),
    .enable (s_valid && s_acc_b),
    .scan_en(scan_en),
    .gclk   (acc_b_gclk)
  );

  always_ff @(posedge acc_a_gclk) begin
    acc_a_i <= next_value[0];
    acc_a_q <= next_value[1];
  end

  always_ff @(posedge acc_b_gclk) begin
    acc_b_i <= next_value[0];
    acc_b_q <= next_value[1];
  end

endmodule
