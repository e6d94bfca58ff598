// One complex multiply-accumulate lane. Each cycle it multiplies the conjugate
// of a weight by a sample over two stages and adds the product to the partial
// sum of one of its channels. When a channel's last NEW term is in, the sum
// is rounded half up by the channel's shift and saturated to 10 bits.
module stap_mac_lane #(
  parameter int CHANNELS = 2,
  parameter int CHAN_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [31:0]               weight,
  input  logic [15:0]               sample,
  input  logic                      op_valid,
  input  logic                      op_clear,
  input  logic                      op_done,
  input  logic [CHAN_BITS-1:0]      op_chan,
  input  logic [6*CHANNELS-1:0]     shifts,

  output logic                      result_valid,
  output logic [CHAN_BITS-1:0]      result_chan,
  output logic [19:0]               result
);

  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;

  // stage 1: real products
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;
  logic                 p1_valid;
  logic                 p1_clear;
  logic                 p1_done;
  logic [CHAN_BITS-1:0] p1_chan;

  // stage 2: conj(w) * x
  logic signed [24:0] term_i;
  logic signed [24:0] term_q;
  logic                 p2_valid;
  logic                 p2_clear;
  logic                 p2_done;
  logic [CHAN_BITS-1:0] p2_chan;

  // partial sums
  logic signed [29:0] sum_i [CHANNELS];
  logic signed [29:0] sum_q [CHANNELS];
  logic                 round_go;
  logic [CHAN_BITS-1:0] round_chan;
  logic signed [5:0]    round_shift;

  // scaled and clamped, half not yet added
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;
  logic               round_half;

  assign weight_i = weight[15:0];
  assign weight_q = weight[31:16];
  assign sample_i = sample[7:0];
  assign sample_q = sample[15:8];

  always_ff @(posedge clk) begin
    product_ii <= weight_i * sample_i;
    product_qq <= weight_q * sample_q;
    product_iq <= weight_i * sample_q;
    product_qi <= weight_q * sample_i;
  end

  always_ff @(posedge clk) begin
    term_i <= 25'(product_ii) + 25'(product_qq);
    term_q <= 25'(product_iq) - 25'(product_qi);
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      if (p2_clear) begin
        sum_i[p2_chan] <= 30'(term_i);
        sum_q[p2_chan] <= 30'(term_q);
      end else begin
        sum_i[p2_chan] <= sum_i[p2_chan] + 30'(term_i);
        sum_q[p2_chan] <= sum_q[p2_chan] + 30'(term_q);
      end
    end
  end

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_clear <= 1'b0;
      p1_done <= 1'b0;
      p1_chan <= '0;
      p2_valid <= 1'b0;
      p2_clear <= 1'b0;
      p2_done <= 1'b0;
      p2_chan <= '0;
      round_go <= 1'b0;
      round_chan <= '0;
      round_shift <= '0;
      result_valid <= 1'b0;
      result_chan <= '0;
    end else begin
      p1_valid <= op_valid;
      p1_clear <= op_clear;
      p1_done <= op_done;
      p1_chan <= op_chan;
      p2_valid <= p1_valid;
      p2_clear <= p1_clear;
      p2_done <= p1_done;
      p2_chan <= p1_chan;
      round_go <= p2_valid && p2_done;
      round_chan <= p2_chan;
      round_shift <= shifts[6*p2_chan +: 6];
      result_valid <= round_go;
      result_chan <= round_chan;
    end
  end

  // Round half up without a wide add: shr(a + 2^(k-1), k) equals
  // shr(shr(a, k-1) + 1, 1), so this stage shifts by k-1 and clamps to 13 bits,
  // and the saturate stage adds the half and drops the last bit.
  function automatic logic signed [12:0] saturate_13(input logic signed [29:0] value);
    if (value > 30'sd4095) begin
      return 13'sd4095;
    end else if (value < -30'sd4096) begin
      return -13'sd4096;
    end else begin
      return value[12:0];
    end
  endfunction

  function automatic logic signed [12:0] scale_part(input logic signed [29:0] value,
                                                    input logic signed [5:0] shift);
    logic signed [12:0] clamped;
    logic signed [27:0] scaled;
    if (shift > 6'sd0) begin
      return saturate_13(value >>> (shift - 6'sd1));
    end
    // A value already outside 13 bits stays outside after a left shift.
    clamped = saturate_13(value);
    scaled = 28'(clamped) <<< (-shift);
    return saturate_13(30'(scaled));
  endfunction

  always_ff @(posedge clk) begin
    if (round_go) begin
      scaled_i <= scale_part(sum_i[round_chan], round_shift);
      scaled_q <= scale_part(sum_q[round_chan], round_shift);
      round_half <= round_shift > 6'sd0;
    end
  end

  // add the half, then saturate to 10 bits into the partition's result register
  function automatic logic [9:0] finish_part(input logic signed [12:0] value, input logic half);
    logic signed [13:0] rounded;
    rounded = half ? (14'(value) + 14'sd1) >>> 1 : 14'(value);
    if (rounded > 14'sd511) begin
      return 10'h1FF;
    end else if (rounded < -14'sd512) begin
      return 10'h200;
    end else begin
      return rounded[9:0];
    end
  endfunction

  assign result = {finish_part(scaled_q, round_half), finish_part(scaled_i, round_half)};

endmodule
