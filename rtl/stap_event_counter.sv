// 16-bit event counter, saturating or wrapping, cleared by a register write
module stap_event_counter #(
  parameter logic SATURATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  events,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, events};

  // An event in the cycle of a clear is kept, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {14'd0, events};
    end else if (SATURATE && sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
