// Complex multiply-accumulate datapath of the solver: four real Booth lanes,
// then one carry-save combine per part (lanes 0 and 1 feed I, lanes 2 and 3
// feed Q), then a prefix adder into one of two accumulator pairs. A pass
// loads its operands in cycle O, the lanes run in O + 1, the combine in
// O + 2 and the sum is in the chosen accumulator from cycle O + 4. Each lane
// product can be negated and shifted by 24 or 48 bits, which is how operand
// chunks and 32-bit reciprocals are recombined.
module stap_solver_mac
  import stap_solver_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // operand stage
  input  logic                        op_load,
  input  logic signed [24:0]          op_a [4],
  input  logic signed [25:0]          op_b [4],
  input  logic [3:0]                  op_negate,
  input  logic [1:0]                  op_shift,
  input  logic                        op_acc_b,
  input  logic                        op_clear,
  input  logic                        op_init,
  input  logic                        op_conj,

  // covariance entry added at the accumulate stage of an initializing pass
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

  // shift codes: lane pair (even, odd) shifted by (0, 0), (24, 24), (0, 24), (24, 48)
  localparam logic [1:0] SHIFT_NONE = 2'd0;
  localparam logic [1:0] SHIFT_HIGH = 2'd1;
  localparam logic [1:0] SHIFT_SPLIT = 2'd2;
  localparam logic [1:0] SHIFT_CHUNK = 2'd3;

  // operand registers, the multipliers already in Booth digits
  logic signed [24:0] a_q [4];
  logic [38:0]        b_q [4];
  logic               op_gclk;

  stap_clock_gate u_op_gate (
    .clk    (clk),
    .enable (op_load),
    .scan_en(scan_en),
    .gclk   (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    a_q <= op_a;
    for (int l = 0; l < 4; l++) begin
      b_q[l] <= booth_encode(op_b[l]);
    end
  end

  // control of the multiply stage
  logic       m_valid;
  logic [3:0] m_negate;
  logic [1:0] m_shift;
  logic       m_acc_b;
  logic       m_clear;
  logic       m_init;
  logic       m_conj;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_negate <= '0;
      m_shift <= '0;
      m_acc_b <= 1'b0;
      m_clear <= 1'b0;
      m_init <= 1'b0;
      m_conj <= 1'b0;
    end else begin
      m_valid <= op_load;
      if (op_load) begin
        m_negate <= op_negate;
        m_shift <= op_shift;
        m_acc_b <= op_acc_b;
        m_clear <= op_clear;
        m_init <= op_init;
        m_conj <= op_conj;
      end
    end
  end

  // lanes
  logic [LANE_WIDTH-1:0] lane_sum [4];
  logic [LANE_WIDTH-1:0] lane_carry [4];
  logic [LANE_WIDTH-1:0] l_sum [4];
  logic [LANE_WIDTH-1:0] l_carry [4];
  logic                  lane_gclk;

  for (genvar l = 0; l < 4; l++) begin : lane
    stap_solver_lane #(
      .A_WIDTH(25),
      .B_WIDTH(26)
    ) u_lane (
      .a     (a_q[l]),
      .b_code(b_q[l]),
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

  // control of the combine stage
  logic       c_valid;
  logic       c_acc_b;
  logic       c_clear;
  logic       c_init;
  logic       c_conj;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_acc_b <= 1'b0;
      c_clear <= 1'b0;
      c_init <= 1'b0;
      c_conj <= 1'b0;
    end else begin
      c_valid <= m_valid;
      if (m_valid) begin
        c_acc_b <= m_acc_b;
        c_clear <= m_clear;
        c_init <= m_init;
        c_conj <= m_conj;
      end
    end
  end

  // combine each lane pair into one carry-save pair
  logic [ACC_WIDTH-1:0] part_sum [2];
  logic [ACC_WIDTH-1:0] part_carry [2];

  function automatic logic [ACC_WIDTH-1:0] place(logic [LANE_WIDTH-1:0] value, logic [1:0] code);
    case (code)
      2'd0: return ACC_WIDTH'(value);
      2'd1: return ACC_WIDTH'(value) << 24;
      default: return ACC_WIDTH'(value) << 48;
    endcase
  endfunction

  // sum + carry + OFFSET is the product; a negated product gets the
  // complemented pair, +2 for the two complements and -OFFSET
  function automatic logic [ACC_WIDTH-1:0] correction(logic negate, logic [1:0] code);
    logic [ACC_WIDTH-1:0] offset;
    case (code)
      2'd0: offset = OFFSET[ACC_WIDTH-1:0];
      2'd1: offset = OFFSET[ACC_WIDTH-1:0] << 24;
      default: offset = OFFSET[ACC_WIDTH-1:0] << 48;
    endcase
    return negate ? ACC_WIDTH'(2) - offset : offset;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : part
    logic [ACC_WIDTH-1:0] term [5];
    logic [ACC_WIDTH-1:0] level1_sum;
    logic [ACC_WIDTH-1:0] level1_carry;
    logic [ACC_WIDTH-1:0] level2_sum;
    logic [ACC_WIDTH-1:0] level2_carry;
    logic [1:0]           even_code;
    logic [1:0]           odd_code;
    logic [1:0]           negate;
    logic [ACC_WIDTH-1:0] negate_mask [4];

    // each part has its own copy of the controls, to keep their fanout low
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_code <= '0;
        odd_code <= '0;
        negate <= '0;
      end else if (m_valid) begin
        even_code <= {1'b0, (m_shift == SHIFT_HIGH) || (m_shift == SHIFT_CHUNK)};
        case (m_shift)
          SHIFT_NONE: odd_code <= 2'd0;
          SHIFT_HIGH, SHIFT_SPLIT: odd_code <= 2'd1;
          default: odd_code <= 2'd2;
        endcase
        negate <= m_negate[2*p+1:2*p];
      end
    end

    // The complement masks come from four copies of each control flop, one
    // per quarter of the width, to spread a fanout of 74.
    for (genvar v = 0; v < 4; v++) begin : mask
      logic [3:0] copy;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          copy <= '0;
        end else if (m_valid) begin
          copy <= {4{m_negate[2*p+v/2]}};
        end
      end

      assign negate_mask[v] = {{(ACC_WIDTH-57){copy[3]}}, {19{copy[2]}}, {19{copy[1]}}, {19{copy[0]}}};
    end

    assign term[0] = place(l_sum[2*p], even_code) ^ negate_mask[0];
    assign term[1] = place(l_carry[2*p], even_code) ^ negate_mask[1];
    assign term[2] = place(l_sum[2*p+1], odd_code) ^ negate_mask[2];
    assign term[3] = place(l_carry[2*p+1], odd_code) ^ negate_mask[3];
    assign term[4] = correction(negate[0], even_code) + correction(negate[1], odd_code);

    assign level1_sum = term[0] ^ term[1] ^ term[2];
    assign level1_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign level2_sum = level1_sum ^ level1_carry ^ term[3];
    assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & term[3]) | (level1_carry & term[3])) << 1;
    assign part_sum[p] = level2_sum ^ level2_carry ^ term[4];
    assign part_carry[p] = ((level2_sum & level2_carry) | (level2_sum & term[4]) | (level2_carry & term[4])) << 1;
  end

  // carry-save registers and accumulate-stage control
  logic [ACC_WIDTH-1:0] s_sum [2];
  logic [ACC_WIDTH-1:0] s_carry [2];
  logic                 s_valid;
  logic                 s_acc_b;
  logic                 s_clear;
  logic                 s_init;
  logic                 s_conj;
  logic [2:0]           s_start [2];
  logic                 cs_gclk;

  stap_clock_gate u_cs_gate (
    .clk    (clk),
    .enable (c_valid),
    .scan_en(scan_en),
    .gclk   (cs_gclk)
  );

  always_ff @(posedge cs_gclk) begin
    s_sum <= part_sum;
    s_carry <= part_carry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_acc_b <= 1'b0;
      s_clear <= 1'b0;
      s_init <= 1'b0;
      s_conj <= 1'b0;
      s_start <= '{3'b0, 3'b0};
    end else begin
      s_valid <= c_valid;
      if (c_valid) begin
        s_acc_b <= c_acc_b;
        s_clear <= c_clear;
        s_init <= c_init;
        s_conj <= c_conj;
        // one-hot start of each part: covariance entry, accumulator A or B
        for (int p = 0; p < 2; p++) begin
          s_start[p] <= {c_clear && c_init, !c_clear && !c_acc_b, !c_clear && c_acc_b};
        end
      end
    end
  end

  assign init_pop = s_valid && s_clear && s_init;

  // accumulate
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
    logic [ACC_WIDTH-1:0] csa_sum;
    logic [ACC_WIDTH-1:0] csa_carry;
    logic                 carry_in;

    assign csa_sum = s_sum[p] ^ s_carry[p] ^ start_value[p];
    assign csa_carry = ((s_sum[p] & s_carry[p]) | (s_sum[p] & start_value[p]) | (s_carry[p] & start_value[p])) << 1;
    // -(q << 22) is the complement of the shifted value plus one
    assign carry_in = (p == 1) && s_clear && negate_init;

    stap_solver_adder #(
      .WIDTH(ACC_WIDTH),
      .FAST (1'b1)
    ) u_adder (
      .a       (csa_sum),
      .b       (csa_carry),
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
