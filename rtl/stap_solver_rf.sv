// Register file of the solver: one gated clock per entry, one read port
module stap_solver_rf #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [3:0]       write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [3:0]       read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic             gclk;
    logic [WIDTH-1:0] value;

    stap_clock_gate u_gate (
      .clk    (clk),
      .enable (write && (write_index == 4'(e))),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index == 4'(e)) begin
        read_data = entry[e];
      end
    end
  end

endmodule
