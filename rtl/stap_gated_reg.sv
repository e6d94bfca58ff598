// Data register on its own gated clock, without reset
module stap_gated_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  stap_clock_gate u_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
