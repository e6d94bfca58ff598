// Signed multiplier over two stages: half products, then their sum
module stap_mul_pipe #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int B_LOW = B_WIDTH / 2
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   p
);

  localparam int B_HIGH = B_WIDTH - B_LOW;

  logic signed [B_LOW:0]                low_part;
  logic signed [B_HIGH-1:0]             high_part;
  logic signed [A_WIDTH+B_LOW:0]        low_product;
  logic signed [A_WIDTH+B_HIGH-1:0]     high_product;

  // The low part of b is unsigned, so it gets a zero sign bit.
  assign low_part = $signed({1'b0, b[B_LOW-1:0]});
  assign high_part = b[B_WIDTH-1:B_LOW];

  always_ff @(posedge clk) begin
    low_product <= a * low_part;
    high_product <= a * high_part;
  end

  always_ff @(posedge clk) begin
    p <= $signed({high_product, {B_LOW{1'b0}}}) + (A_WIDTH+B_WIDTH)'(low_product);
  end

endmodule
