// Two-stage synchronizer of a reset request: it enters and leaves on clock edges
module stap_reset_request (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    rst_out_n <= stage1;
  end

endmodule
