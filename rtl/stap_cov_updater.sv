// Covariance updater. Despread beats are staged in spare words of the two
// covariance macros, and after upd_last the enabled channels are updated in
// two passes, slot 0 and then slot 1, each working on channel A of macro 0
// and channel B of macro 1 together. A pass loads both z vectors, reads the
// twelve diagonals to choose the new block exponent, and then rewrites the 78
// entries by read-modify-write. Each macro reads on one parity of cycles and
// writes on the other, and A and B share one datapath on alternate cycles.
module stap_cov_updater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [31:0] upd_data,
  input  logic        upd_epoch,
  input  logic        upd_last,
  output logic        upd_ready,
  output logic        upd_done,

  input  logic [3:0]  chan_en,
  input  logic [15:0] forget,
  input  logic [4:0]  cov_shift,

  output logic [1:0]  cov_men,
  output logic [1:0]  cov_wen,
  output logic [1:0]  cov_ren,
  output logic [7:0]  cov0_addr,
  output logic [7:0]  cov1_addr,
  output logic [47:0] cov0_din,
  output logic [47:0] cov1_din,
  input  logic [47:0] cov0_dout,
  input  logic [47:0] cov1_dout
);

  localparam int DIM = 12;
  localparam int SHARE_BEATS = 48;
  localparam int SLOT_WORDS = 78;
  localparam int STAGE_BASE = 156;

  // pass schedule, in steps from the first read
  localparam logic [7:0] EXP_STEP = 8'd34;
  localparam logic [7:0] RMW_STEP = 8'd30;
  localparam logic [7:0] RMW_READS = 8'd156;
  localparam logic [7:0] WRITE_DELAY = 8'd7;
  localparam logic [7:0] LAST_STEP = RMW_STEP + RMW_READS - 8'd1 + WRITE_DELAY;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    NONE,
    DIAG,
    ENTRY
  } kind_t;

  state_t      state;
  state_t      next_state;
  logic        slot;
  logic [7:0]  step;
  logic [1:0]  pass_en;
  logic        need_slot0;
  logic        need_slot1;
  logic        pass_end;

  // block exponents and first-update flags of the local channels
  logic [4:0]  exponent [4];
  logic [3:0]  first;

  // staging
  logic        stage_open;
  logic [5:0]  stage_count;
  logic        beat_take;
  logic [5:0]  beat_index;
  logic        beat_macro;
  logic [5:0]  beat_offset;
  logic [7:0]  beat_word;

  // read issue
  logic [7:0]  slot_base;
  logic [4:0]  lagged_step;
  logic [7:0]  rmw_offset;
  logic        vector_phase;
  logic        rmw_phase;
  logic [1:0]  read_go;
  logic [7:0]  read_word [2];
  kind_t       issue_kind;
  logic        issue_chan;
  logic [3:0]  issue_i;
  logic [3:0]  issue_j;
  logic        zload_go;
  logic        zload_chan;
  logic [3:0]  zload_i;
  logic [3:0]  entry_i;
  logic [3:0]  entry_j;
  logic [6:0]  entry_k;
  logic [6:0]  write_k [2];

  // tags: issue, macro, capture, operand, half products, products, terms,
  // then the entry write or the two halves of V
  kind_t       tag_kind [9];
  logic [8:0]  tag_chan;
  logic [6:0]  tag_enabled;
  logic [3:0]  tag_i [3];
  logic [3:0]  tag_j [3];
  logic [2:0]  zload_tag_go;
  logic [2:0]  zload_tag_chan;
  logic [3:0]  zload_tag_i [3];

  // datapath
  logic               datapath_clk;
  logic               datapath_on;
  logic [47:0]        capture;
  logic [31:0]        z_value [2][DIM];
  logic               z_clk [2][DIM];
  logic signed [23:0] op_re;
  logic signed [23:0] op_im;
  logic [31:0]        op_zi;
  logic [31:0]        op_zj;
  logic signed [16:0] forget_signed;
  logic signed [40:0] decay_re;
  logic signed [40:0] decay_im;
  logic signed [32:0] p_re;
  logic signed [32:0] p_im;
  logic [5:0]         item_decay;
  logic [4:0]         item_exponent;
  logic [4:0]         item_old_exponent;
  logic signed [34:0] term1_re;
  logic signed [34:0] term1_im;
  logic signed [32:0] term2_re;
  logic signed [32:0] term2_im;
  logic [17:0]        low_re;
  logic [17:0]        low_im;
  logic               carry_re;
  logic               carry_im;
  logic signed [16:0] high1_re;
  logic signed [16:0] high1_im;
  logic signed [14:0] high2_re;
  logic signed [14:0] high2_im;
  logic signed [71:0] peak_product;
  logic signed [32:0] peak_square;
  logic [35:0]        peak_low;
  logic               peak_carry;
  logic signed [35:0] peak_high_product;
  logic signed [12:0] peak_high_square;
  logic signed [71:0] peak_value;
  logic [6:0]         peak_bits [2];
  logic [6:0]         value_bits;
  logic [4:0]         new_exponent [2];
  logic [5:0]         decay_amount [2];
  logic [47:0]        entry_result;

  // control

  assign need_slot0 = chan_en[0] || chan_en[2];
  assign need_slot1 = chan_en[1] || chan_en[3];
  assign pass_end = state == PASS && step == LAST_STEP;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (upd_last && (need_slot0 || need_slot1)) begin
          next_state = PASS;
        end else if (upd_last) begin
          next_state = FINISH;
        end
      end
      PASS: begin
        if (pass_end && (slot || !need_slot1)) begin
          next_state = FINISH;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 1'b0;
      step <= '0;
      pass_en <= '0;
      upd_ready <= 1'b0;
      upd_done <= 1'b0;
    end else begin
      state <= next_state;
      upd_ready <= next_state == IDLE;
      upd_done <= state == FINISH;

      if (state == IDLE && upd_last) begin
        slot <= !need_slot0;
        step <= '0;
        pass_en <= need_slot0 ? {chan_en[2], chan_en[0]} : {chan_en[3], chan_en[1]};
      end else if (pass_end) begin
        slot <= 1'b1;
        step <= '0;
        pass_en <= {chan_en[3], chan_en[1]};
      end else if (state == PASS) begin
        step <= step + 8'd1;
      end
    end
  end

  // A disabled channel restarts from z z^H when it comes back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '1;
      for (int chan = 0; chan < 4; chan++) begin
        exponent[chan] <= '0;
      end
    end else begin
      for (int chan = 0; chan < 4; chan++) begin
        if (!chan_en[chan]) begin
          first[chan] <= 1'b1;
        end
      end
      if (pass_end) begin
        for (int macro = 0; macro < 2; macro++) begin
          if (pass_en[macro]) begin
            exponent[2*macro + int'(slot)] <= new_exponent[macro];
            first[2*macro + int'(slot)] <= 1'b0;
          end
        end
      end
    end
  end

  // staging of the despread share

  assign beat_take = state == IDLE && upd_valid && (upd_epoch || (stage_open && stage_count < 6'(SHARE_BEATS)));
  assign beat_index = upd_epoch ? '0 : stage_count;
  assign beat_macro = beat_index >= 6'(SHARE_BEATS / 2);
  assign beat_offset = beat_macro ? beat_index - 6'(SHARE_BEATS / 2) : beat_index;
  assign beat_word = 8'(STAGE_BASE) + 8'(beat_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_open <= 1'b0;
      stage_count <= '0;
    end else if (beat_take) begin
      stage_open <= 1'b1;
      stage_count <= beat_index + 6'd1;
    end
  end

  // read issue

  assign slot_base = slot ? 8'(SLOT_WORDS) : 8'd0;
  assign lagged_step = step[4:0] - 5'd1;
  assign rmw_offset = step - RMW_STEP;
  assign vector_phase = state == PASS && step <= 8'(2 * DIM);
  assign rmw_phase = state == PASS && step >= RMW_STEP && rmw_offset < RMW_READS;

  function automatic logic [6:0] diag_offset(input logic [3:0] i);
    case (i)
      4'd0: return 7'd0;
      4'd1: return 7'd12;
      4'd2: return 7'd23;
      4'd3: return 7'd33;
      4'd4: return 7'd42;
      4'd5: return 7'd50;
      4'd6: return 7'd57;
      4'd7: return 7'd63;
      4'd8: return 7'd68;
      4'd9: return 7'd72;
      4'd10: return 7'd75;
      default: return 7'd77;
    endcase
  endfunction

  // Macro 0 reads z_i at step 2i and diagonal i at 2i + 1, macro 1 one step
  // later, so exactly one diagonal enters the datapath per step.
  always_comb begin
    read_go = '0;
    read_word[0] = '0;
    read_word[1] = '0;
    issue_kind = NONE;
    issue_chan = 1'b0;
    issue_i = '0;
    issue_j = '0;
    zload_go = 1'b0;
    zload_chan = 1'b0;
    zload_i = '0;

    if (vector_phase) begin
      if (step < 8'(2 * DIM)) begin
        read_go[0] = pass_en[0];
        if (!step[0]) begin
          read_word[0] = 8'(STAGE_BASE) + (slot ? 8'(DIM) : 8'd0) + 8'(step[4:1]);
          zload_go = 1'b1;
          zload_chan = 1'b0;
          zload_i = step[4:1];
        end else begin
          read_word[0] = slot_base + 8'(diag_offset(step[4:1]));
          issue_kind = DIAG;
          issue_chan = 1'b0;
          issue_i = step[4:1];
          issue_j = step[4:1];
        end
      end
      if (step >= 8'd1) begin
        read_go[1] = pass_en[1];
        if (!lagged_step[0]) begin
          read_word[1] = 8'(STAGE_BASE) + (slot ? 8'(DIM) : 8'd0) + 8'(lagged_step[4:1]);
          zload_go = 1'b1;
          zload_chan = 1'b1;
          zload_i = lagged_step[4:1];
        end else begin
          read_word[1] = slot_base + 8'(diag_offset(lagged_step[4:1]));
          issue_kind = DIAG;
          issue_chan = 1'b1;
          issue_i = lagged_step[4:1];
          issue_j = lagged_step[4:1];
        end
      end
    end

    if (rmw_phase) begin
      read_go[rmw_offset[0]] = pass_en[rmw_offset[0]];
      read_word[rmw_offset[0]] = slot_base + 8'(entry_k);
      issue_kind = ENTRY;
      issue_chan = rmw_offset[0];
      issue_i = entry_i;
      issue_j = entry_j;
    end
  end

  // upper-triangle walk, one entry every two steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_i <= '0;
      entry_j <= '0;
      entry_k <= '0;
    end else if (!rmw_phase) begin
      entry_i <= '0;
      entry_j <= '0;
      entry_k <= '0;
    end else if (rmw_offset[0]) begin
      entry_k <= entry_k + 7'd1;
      if (entry_j == 4'(DIM - 1)) begin
        entry_i <= entry_i + 4'd1;
        entry_j <= entry_i + 4'd1;
      end else begin
        entry_j <= entry_j + 4'd1;
      end
    end
  end

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 9; stage++) begin
        tag_kind[stage] <= NONE;
      end
      tag_chan <= '0;
      tag_enabled <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_i[stage] <= '0;
        tag_j[stage] <= '0;
        zload_tag_i[stage] <= '0;
      end
      zload_tag_go <= '0;
      zload_tag_chan <= '0;
    end else begin
      tag_kind[0] <= issue_kind;
      tag_chan[0] <= issue_chan;
      tag_enabled[0] <= pass_en[issue_chan];
      for (int stage = 1; stage < 9; stage++) begin
        tag_kind[stage] <= tag_kind[stage-1];
      end
      tag_chan[8:1] <= tag_chan[7:0];
      tag_enabled[6:1] <= tag_enabled[5:0];

      tag_i[0] <= issue_i;
      tag_j[0] <= issue_j;
      tag_i[1] <= tag_i[0];
      tag_j[1] <= tag_j[0];
      tag_i[2] <= tag_i[1];
      tag_j[2] <= tag_j[1];

      zload_tag_go <= {zload_tag_go[1:0], zload_go};
      zload_tag_chan <= {zload_tag_chan[1:0], zload_chan};
      zload_tag_i[0] <= zload_i;
      zload_tag_i[1] <= zload_tag_i[0];
      zload_tag_i[2] <= zload_tag_i[1];
    end
  end

  // z vectors, straight from the capture registers

  for (genvar chan = 0; chan < 2; chan++) begin : g_z
    for (genvar i = 0; i < DIM; i++) begin : g_entry
      stap_clock_gate u_z_gate (
        .clk    (clk),
        .enable (zload_tag_go[2] && zload_tag_chan[2] == chan[0] && zload_tag_i[2] == 4'(i)),
        .scan_en(scan_en),
        .gclk   (z_clk[chan][i])
      );

      logic [31:0] value;

      always_ff @(posedge z_clk[chan][i]) begin
        value <= chan == 0 ? cov0_dout[31:0] : cov1_dout[31:0];
      end

      assign z_value[chan][i] = value;
    end
  end

  // datapath, clocked only while a pass runs

  assign datapath_on = state == PASS;

  stap_clock_gate u_datapath_gate (
    .clk    (clk),
    .enable (datapath_on),
    .scan_en(scan_en),
    .gclk   (datapath_clk)
  );

  // operands: the first update of a channel ignores the old matrix
  assign capture = tag_chan[2] ? cov1_dout : cov0_dout;

  always_ff @(posedge datapath_clk) begin
    if (first[2*int'(tag_chan[2]) + int'(slot)]) begin
      op_re <= '0;
      op_im <= '0;
    end else begin
      op_re <= capture[23:0];
      op_im <= capture[47:24];
    end
    op_zi <= z_value[tag_chan[2]][tag_i[2]];
    op_zj <= z_value[tag_chan[2]][tag_j[2]];
  end

  // products, two stages
  assign forget_signed = {1'b0, forget};

  stap_mul_pipe #(.A_WIDTH(24), .B_WIDTH(17), .B_LOW(8)) u_decay_re (
    .clk(datapath_clk),
    .a  (op_re),
    .b  (forget_signed),
    .p  (decay_re)
  );

  stap_mul_pipe #(.A_WIDTH(24), .B_WIDTH(17), .B_LOW(8)) u_decay_im (
    .clk(datapath_clk),
    .a  (op_im),
    .b  (forget_signed),
    .p  (decay_im)
  );

  stap_dot_pipe #(.SUBTRACT(1'b0)) u_p_re (
    .clk(datapath_clk),
    .a0 (op_zi[15:0]),
    .b0 (op_zj[15:0]),
    .a1 (op_zi[31:16]),
    .b1 (op_zj[31:16]),
    .p  (p_re)
  );

  stap_dot_pipe #(.SUBTRACT(1'b1)) u_p_im (
    .clk(datapath_clk),
    .a0 (op_zi[31:16]),
    .b0 (op_zj[15:0]),
    .a1 (op_zi[15:0]),
    .b1 (op_zj[31:16]),
    .p  (p_im)
  );

  // Terms shr(F R, 16 + E' - E) and shr(z_i conj(z_j), E'). The decay
  // product is widened by 15 bits so that one right shift by 16 + E' - E + 15
  // (0 to 62) also covers the left shifts.
  function automatic logic signed [34:0] decay_term(input logic signed [40:0] product,
                                                    input logic [5:0] amount);
    logic signed [55:0] widened;
    widened = 56'(product) <<< 15;
    widened = widened >>> amount;
    if (widened > 56'sh3_FFFF_FFFF) begin
      return 35'sh3_FFFF_FFFF;
    end else if (widened < -56'sh4_0000_0000) begin
      return -35'sh4_0000_0000;
    end else begin
      return widened[34:0];
    end
  endfunction

  // Shift amounts of the item in the product stage come from their own
  // registers, so no multiplexer sits in front of the wide shifters.
  always_ff @(posedge datapath_clk) begin
    item_decay <= decay_amount[tag_chan[4]];
    item_exponent <= new_exponent[tag_chan[4]];
    item_old_exponent <= exponent[2*int'(tag_chan[4]) + int'(slot)];
  end

  assign term1_re = decay_term(decay_re, item_decay);
  assign term1_im = decay_term(decay_im, item_decay);
  assign term2_re = p_re >>> item_exponent;
  assign term2_im = p_im >>> item_exponent;

  // The 36-bit sum of the two terms is split over two stages, so that no
  // stage holds more than an 18-bit carry chain.
  always_ff @(posedge datapath_clk) begin
    {carry_re, low_re} <= 19'(term1_re[17:0]) + 19'(term2_re[17:0]);
    {carry_im, low_im} <= 19'(term1_im[17:0]) + 19'(term2_im[17:0]);
    high1_re <= term1_re[34:18];
    high1_im <= term1_im[34:18];
    high2_re <= term2_re[32:18];
    high2_im <= term2_im[32:18];
    peak_product <= 72'(decay_re) <<< item_old_exponent;
    peak_square <= p_re;
  end

  // new entry, saturated to 24 bits
  function automatic logic [23:0] saturate_24(input logic signed [35:0] value);
    if (value > 36'sd8388607) begin
      return 24'h7F_FFFF;
    end else if (value < -36'sd8388608) begin
      return 24'h80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic signed [35:0] join_sum(input logic signed [16:0] high1,
                                                  input logic signed [14:0] high2,
                                                  input logic carry,
                                                  input logic [17:0] low);
    logic signed [17:0] high;
    high = 18'(high1) + 18'(high2) + 18'(carry);
    return {high, low};
  endfunction

  assign entry_result = {saturate_24(join_sum(high1_im, high2_im, carry_im, low_im)),
                         saturate_24(join_sum(high1_re, high2_re, carry_re, low_re))};

  // V_i = F R_ii 2^E + |z_i|^2 2^16 in two 36-bit halves, then its bit length
  always_ff @(posedge datapath_clk) begin
    {peak_carry, peak_low} <= 37'(peak_product[35:0]) + 37'({peak_square[19:0], 16'd0});
    peak_high_product <= peak_product[71:36];
    peak_high_square <= peak_square[32:20];
  end

  always_ff @(posedge datapath_clk) begin
    peak_value <= {peak_high_product + 36'(peak_high_square) + 36'(peak_carry), peak_low};
  end

  always_comb begin
    value_bits = '0;
    if (!peak_value[71]) begin
      for (int bit_index = 0; bit_index < 71; bit_index++) begin
        if (peak_value[bit_index]) begin
          value_bits = 7'(bit_index + 1);
        end
      end
    end
  end

  // E' = min(31, max(COV_SHIFT, bitlen(max V_i) - 38))
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 2; macro++) begin
        peak_bits[macro] <= '0;
        new_exponent[macro] <= '0;
        decay_amount[macro] <= '0;
      end
    end else begin
      if (state == PASS && step == 8'd0) begin
        peak_bits[0] <= '0;
        peak_bits[1] <= '0;
      end else if (tag_kind[8] == DIAG && value_bits > peak_bits[tag_chan[8]]) begin
        peak_bits[tag_chan[8]] <= value_bits;
      end

      if (state == PASS && step == EXP_STEP) begin
        for (int macro = 0; macro < 2; macro++) begin
          new_exponent[macro] <= choose_exponent(peak_bits[macro], cov_shift);
          decay_amount[macro] <= 6'(31 + int'(choose_exponent(peak_bits[macro], cov_shift))
                                    - int'(exponent[2*macro + int'(slot)]));
        end
      end
    end
  end

  function automatic logic [4:0] choose_exponent(input logic [6:0] bits, input logic [4:0] least);
    int wanted;
    wanted = int'(bits) - 38;
    if (wanted < int'(least)) begin
      wanted = int'(least);
    end
    if (wanted > 31) begin
      wanted = 31;
    end
    return 5'(wanted);
  endfunction

  // macro requests

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_k[0] <= '0;
      write_k[1] <= '0;
    end else if (state != PASS || step == 8'd0) begin
      write_k[0] <= '0;
      write_k[1] <= '0;
    end else if (tag_kind[6] == ENTRY) begin
      write_k[tag_chan[6]] <= write_k[tag_chan[6]] + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_men <= '0;
      cov_wen <= '0;
      cov_ren <= '0;
      cov0_addr <= '0;
      cov1_addr <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        cov_men[macro] <= 1'b0;
        cov_wen[macro] <= 1'b0;
        cov_ren[macro] <= 1'b0;

        if (beat_take && beat_macro == macro[0]) begin
          cov_men[macro] <= 1'b1;
          cov_wen[macro] <= 1'b1;
          if (macro == 0) begin
            cov0_addr <= beat_word;
          end else begin
            cov1_addr <= beat_word;
          end
        end else if (tag_kind[6] == ENTRY && tag_chan[6] == macro[0]) begin
          cov_men[macro] <= tag_enabled[6];
          cov_wen[macro] <= tag_enabled[6];
          if (macro == 0) begin
            cov0_addr <= slot_base + 8'(write_k[0]);
          end else begin
            cov1_addr <= slot_base + 8'(write_k[1]);
          end
        end else if (read_go[macro]) begin
          cov_men[macro] <= 1'b1;
          cov_ren[macro] <= 1'b1;
          if (macro == 0) begin
            cov0_addr <= read_word[0];
          end else begin
            cov1_addr <= read_word[1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && !beat_macro) begin
      cov0_din <= {16'd0, upd_data};
    end else if (tag_kind[6] == ENTRY && !tag_chan[6]) begin
      cov0_din <= entry_result;
    end

    if (beat_take && beat_macro) begin
      cov1_din <= {16'd0, upd_data};
    end else if (tag_kind[6] == ENTRY && tag_chan[6]) begin
      cov1_din <= entry_result;
    end
  end

endmodule
