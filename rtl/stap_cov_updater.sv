// Covariance updater. Despread beats are staged in spare words of the two
// covariance macros, and after upd_last one datapath updates the enabled
// local channels in turn. Each channel is a stream of items: twelve diagonal
// items that choose the new block exponent, then the 78 upper entries by
// read-modify-write. An item takes three cycles (read z_j, read R, write an
// older entry), and one 16x16 and one 24x17 multiplier share its five
// products over those cycles.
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

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       diagonal;
    logic       row_start;
    logic       first_diagonal;
    logic       last_diagonal;
    logic       zero_old;
    logic [1:0] chan;
  } item_t;

  state_t      state;
  state_t      next_state;
  logic [1:0]  phase;
  logic        running;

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

  // item issue
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [1:0]  chan;
  logic        diagonal_pass;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [6:0]  entry;
  logic        item_end;
  logic        chan_end;
  item_t       issue_item;
  item_t       capture_item;
  item_t       product_item;
  // The result stage needs neither row_start nor zero_old, and synthesis
  // removes their flops.
  /* verilator lint_off UNUSEDSIGNAL */
  item_t       result_item;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  slot_base;
  logic [7:0]  z_word;
  logic [7:0]  r_word;
  logic        write_due;
  logic [6:0]  write_entry;

  // macro requests, one address and one data register for both macros
  logic [1:0]  request_men;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [47:0] request_din;

  // datapath
  logic               datapath_clk;
  logic               z_clk;
  logic               row_clk;
  logic               old_clk;
  logic               held_clk;
  logic [47:0]        capture;
  logic signed [15:0] zi_re;
  logic signed [15:0] zi_im;
  logic signed [15:0] zj_re;
  logic signed [15:0] zj_im;
  logic signed [23:0] old_re;
  logic signed [23:0] old_im;
  logic signed [15:0] small_a;
  logic signed [15:0] small_b;
  logic signed [31:0] small_product;
  logic signed [23:0] wide_a;
  logic signed [16:0] wide_b;
  logic signed [40:0] wide_product;
  logic signed [31:0] held_product;
  logic signed [32:0] outer;
  logic [5:0]         decay_shift;
  logic [4:0]         outer_shift;
  logic signed [55:0] decay_term;
  logic signed [32:0] outer_term;
  logic signed [55:0] sum;
  logic [4:0]         peak;
  logic [4:0]         sum_bits;
  logic [4:0]         new_exponent;

  // control

  assign running = state == RUN || state == DRAIN;
  assign item_end = phase == 2'd2;
  assign chan_end = state == RUN && item_end && !diagonal_pass && row == 4'(DIM - 1);
  assign pending_next = pending & ~(4'b0001 << chan);

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (upd_last && chan_en != '0) begin
          next_state = RUN;
        end else if (upd_last) begin
          next_state = FINISH;
        end
      end
      RUN: begin
        if (chan_end && pending_next == '0) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (phase == 2'd2 && result_item.valid && !product_item.valid) begin
          next_state = FINISH;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  function automatic logic [1:0] lowest(input logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      upd_ready <= 1'b0;
      upd_done <= 1'b0;
    end else begin
      state <= next_state;
      upd_ready <= next_state == IDLE;
      upd_done <= state == FINISH;
      if (!running || item_end) begin
        phase <= '0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // A disabled channel restarts from z z^H when it comes back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '1;
      for (int index = 0; index < 4; index++) begin
        exponent[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (!chan_en[index]) begin
          first[index] <= 1'b1;
        end
      end
      if (chan_end) begin
        first[chan] <= 1'b0;
      end
      if (phase == 2'd2 && result_item.valid && result_item.last_diagonal) begin
        exponent[result_item.chan] <= new_exponent;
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

  // item issue: channels in order, diagonals first, then the upper triangle by rows

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      chan <= '0;
      diagonal_pass <= 1'b0;
      row <= '0;
      column <= '0;
      entry <= '0;
    end else if (state == IDLE) begin
      pending <= chan_en;
      chan <= lowest(chan_en[2:0]);
      diagonal_pass <= 1'b1;
      row <= '0;
      column <= '0;
      entry <= '0;
    end else if (state == RUN && item_end) begin
      if (diagonal_pass) begin
        if (row == 4'(DIM - 1)) begin
          diagonal_pass <= 1'b0;
          row <= '0;
          column <= '0;
        end else begin
          row <= row + 4'd1;
          column <= column + 4'd1;
        end
      end else if (chan_end) begin
        pending <= pending_next;
        chan <= lowest(pending_next[2:0]);
        diagonal_pass <= 1'b1;
        row <= '0;
        column <= '0;
        entry <= '0;
      end else begin
        entry <= entry + 7'd1;
        if (column == 4'(DIM - 1)) begin
          row <= row + 4'd1;
          column <= row + 4'd1;
        end else begin
          column <= column + 4'd1;
        end
      end
    end
  end

  function automatic logic [6:0] diagonal_entry(input logic [3:0] i);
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

  assign slot_base = chan[0] ? 8'(SLOT_WORDS) : 8'd0;
  assign z_word = 8'(STAGE_BASE) + (chan[0] ? 8'(DIM) : 8'd0) + 8'(column);
  assign r_word = slot_base + 8'(diagonal_pass ? diagonal_entry(row) : entry);

  always_comb begin
    issue_item.valid = state == RUN;
    issue_item.diagonal = diagonal_pass;
    issue_item.row_start = row == column;
    issue_item.first_diagonal = diagonal_pass && row == 4'd0;
    issue_item.last_diagonal = diagonal_pass && row == 4'(DIM - 1);
    issue_item.zero_old = first[chan];
    issue_item.chan = chan;
  end

  // An item moves one stage every three cycles: capture holds it while its
  // macro reads return, product while it is multiplied, result while its
  // sums are checked and written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_item <= '0;
      product_item <= '0;
      result_item <= '0;
    end else if (!running) begin
      capture_item <= '0;
      product_item <= '0;
      result_item <= '0;
    end else if (item_end) begin
      capture_item <= issue_item;
      product_item <= capture_item;
      result_item <= product_item;
    end
  end

  // macro requests

  assign write_due = result_item.valid && !result_item.diagonal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else if (phase == 2'd2 && result_item.valid) begin
      if (result_item.diagonal) begin
        write_entry <= '0;
      end else begin
        write_entry <= write_entry + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_men <= '0;
      request_write <= 1'b0;
      request_addr <= '0;
    end else begin
      request_men <= '0;
      request_write <= 1'b0;
      if (beat_take) begin
        request_men[beat_macro] <= 1'b1;
        request_write <= 1'b1;
        request_addr <= beat_word;
      end else if (state == RUN && phase == 2'd0) begin
        request_men[chan[1]] <= 1'b1;
        request_addr <= z_word;
      end else if (state == RUN && phase == 2'd1) begin
        request_men[chan[1]] <= 1'b1;
        request_addr <= r_word;
      end else if (phase == 2'd2 && write_due) begin
        request_men[result_item.chan[1]] <= 1'b1;
        request_write <= 1'b1;
        request_addr <= (result_item.chan[0] ? 8'(SLOT_WORDS) : 8'd0) + 8'(write_entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      request_din <= {16'd0, upd_data};
    end else if (phase == 2'd1 && write_due) begin
      request_din[23:0] <= saturate_24(sum);
    end else if (phase == 2'd2 && write_due) begin
      request_din[47:24] <= saturate_24(sum);
    end
  end

  assign cov_men = request_men;
  assign cov_wen = request_men & {2{request_write}};
  assign cov_ren = request_men & {2{!request_write}};
  assign cov0_addr = request_addr;
  assign cov1_addr = request_addr;
  assign cov0_din = request_din;
  assign cov1_din = request_din;

  // datapath, clocked only while items are in flight

  stap_clock_gate u_datapath_gate (
    .clk    (clk),
    .enable (running),
    .scan_en(scan_en),
    .gclk   (datapath_clk)
  );

  // operand registers: z_j and R from their reads, z_i at the start of a row

  assign capture = capture_item.chan[1] ? cov1_dout : cov0_dout;

  stap_clock_gate u_z_gate (
    .clk    (clk),
    .enable (running && phase == 2'd0 && capture_item.valid),
    .scan_en(scan_en),
    .gclk   (z_clk)
  );

  stap_clock_gate u_row_gate (
    .clk    (clk),
    .enable (running && phase == 2'd0 && capture_item.valid && capture_item.row_start),
    .scan_en(scan_en),
    .gclk   (row_clk)
  );

  stap_clock_gate u_old_gate (
    .clk    (clk),
    .enable (running && phase == 2'd1 && capture_item.valid),
    .scan_en(scan_en),
    .gclk   (old_clk)
  );

  always_ff @(posedge z_clk) begin
    zj_re <= capture[15:0];
    zj_im <= capture[31:16];
  end

  always_ff @(posedge row_clk) begin
    zi_re <= capture[15:0];
    zi_im <= capture[31:16];
  end

  // The first update of a channel ignores the old matrix.
  always_ff @(posedge old_clk) begin
    if (capture_item.zero_old) begin
      old_re <= '0;
      old_im <= '0;
    end else begin
      old_re <= capture[23:0];
      old_im <= capture[47:24];
    end
  end

  // Operands by phase, registered so that no multiplexer sits in front of a
  // multiplier. Each product comes out three cycles after its phase:
  //   16x16  phase 1 zi.im zj.re, phase 2 zi.re zj.re, phase 0 zi.re zj.im
  //   24x17  phase 2 zi.im zj.im, phase 0 F old.re,    phase 1 F old.im
  always_ff @(posedge datapath_clk) begin
    small_a <= phase == 2'd1 ? zi_im : zi_re;
    small_b <= phase == 2'd0 ? zj_im : zj_re;
    case (phase)
      2'd0: begin
        wide_a <= old_re;
        wide_b <= {1'b0, forget};
      end
      2'd1: begin
        wide_a <= old_im;
        wide_b <= {1'b0, forget};
      end
      default: begin
        wide_a <= 24'(zi_im);
        wide_b <= 17'(zj_im);
      end
    endcase
  end

  stap_mul_pipe #(.A_WIDTH(16), .B_WIDTH(16), .B_LOW(8)) u_small (
    .clk(datapath_clk),
    .a  (small_a),
    .b  (small_b),
    .p  (small_product)
  );

  stap_mul_pipe #(.A_WIDTH(24), .B_WIDTH(17), .B_LOW(8)) u_wide (
    .clk(datapath_clk),
    .a  (wide_a),
    .b  (wide_b),
    .p  (wide_product)
  );

  // p = z_i conj(z_j), the real part ready in phase 0 and the imaginary part
  // in phase 1, in step with F R of the same part
  stap_clock_gate u_held_gate (
    .clk    (clk),
    .enable (running && phase == 2'd1),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_product <= small_product;
  end

  always_ff @(posedge datapath_clk) begin
    if (phase == 2'd2) begin
      outer <= 33'(small_product) + $signed(wide_product[32:0]);
    end else begin
      outer <= 33'(held_product) - 33'(small_product);
    end
  end

  // One part per cycle: shr(F R, 16 + E' - E) + shr(p, E'). The decay product
  // is widened by 15 bits so that one right shift by 31 + E' - E (0 to 62)
  // also covers the left shifts. Diagonal items run with E' = 0 and keep the
  // full sum, which is V / 2^16 rounded down.
  assign decay_term = $signed({wide_product, 15'd0}) >>> decay_shift;
  assign outer_term = outer >>> outer_shift;

  always_ff @(posedge datapath_clk) begin
    sum <= decay_term + 56'(outer_term);
  end

  function automatic logic [23:0] saturate_24(input logic signed [55:0] value);
    if (&value[55:23] || !(|value[55:23])) begin
      return value[23:0];
    end else if (value[55]) begin
      return 24'h80_0000;
    end else begin
      return 24'h7F_FFFF;
    end
  endfunction

  // block exponent: max(0, bitlen(V) - 38), limited to 31, from V / 2^16
  always_comb begin
    sum_bits = '0;
    if (!sum[55]) begin
      if (|sum[54:52]) begin
        sum_bits = 5'd31;
      end else begin
        for (int bit_index = 22; bit_index < 52; bit_index++) begin
          if (sum[bit_index]) begin
            sum_bits = 5'(bit_index - 21);
          end
        end
      end
    end
  end

  assign new_exponent = peak > cov_shift ? peak : cov_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      decay_shift <= '0;
      outer_shift <= '0;
    end else begin
      if (phase == 2'd1 && result_item.valid && result_item.diagonal) begin
        if (result_item.first_diagonal || sum_bits > peak) begin
          peak <= sum_bits;
        end
      end

      if (phase == 2'd2 && product_item.valid && product_item.first_diagonal) begin
        decay_shift <= 6'd31 - 6'(exponent[product_item.chan]);
        outer_shift <= '0;
      end else if (phase == 2'd2 && result_item.valid && result_item.last_diagonal) begin
        decay_shift <= 6'd31 + 6'(new_exponent) - 6'(exponent[result_item.chan]);
        outer_shift <= new_exponent;
      end
    end
  end

endmodule
