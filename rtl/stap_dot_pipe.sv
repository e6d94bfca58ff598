// a0 b0 + a1 b1 (or a0 b0 - a1 b1) of 16-bit signed values over two stages
module stap_dot_pipe #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] a0,
  input  logic signed [15:0] b0,
  input  logic signed [15:0] a1,
  input  logic signed [15:0] b1,
  output logic signed [32:0] p
);

  logic signed [24:0] low0;
  logic signed [23:0] high0;
  logic signed [24:0] low1;
  logic signed [23:0] high1;

  // half products on the low (unsigned) and high (signed) bytes of b
  always_ff @(posedge clk) begin
    low0 <= a0 * $signed({1'b0, b0[7:0]});
    high0 <= a0 * $signed(b0[15:8]);
    low1 <= a1 * $signed({1'b0, b1[7:0]});
    high1 <= a1 * $signed(b1[15:8]);
  end

  always_ff @(posedge clk) begin
    if (SUBTRACT) begin
      p <= $signed({25'(high0) - 25'(high1), 8'd0}) + 33'(low0) - 33'(low1);
    end else begin
      p <= $signed({25'(high0) + 25'(high1), 8'd0}) + 33'(low0) + 33'(low1);
    end
  end

endmodule
