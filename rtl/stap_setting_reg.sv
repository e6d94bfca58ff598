// Setting register with reset value on its own gated clock
module stap_setting_reg #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  // The clock also runs while reset is asserted, so the reset value is
  // loaded even when the reset starts low without an edge.
  stap_clock_gate u_gate (
    .clk    (clk),
    .enable (load || !rst_n),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
