// Tap line of the two latest snapshots and the lanes' sample operand
module stap_tap_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [63:0] snapshot,
  input  logic        load,
  input  logic        use_snapshot,
  input  logic        use_previous,
  input  logic [1:0]  element,
  output logic [15:0] sample
);

  logic        tap_clk;
  logic [63:0] newest;
  logic [63:0] previous;
  logic [63:0] source;

  // The clock also runs while reset is asserted, so the taps clear even when
  // the reset starts low without an edge.
  stap_clock_gate u_tap_gate (
    .clk    (clk),
    .enable (shift || !rst_n),
    .scan_en(scan_en),
    .gclk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      previous <= '0;
    end else begin
      newest <= snapshot;
      previous <= newest;
    end
  end

  // The first word of a frame is loaded in the same edge as the shift, so it
  // takes the snapshot straight from the port register.
  always_comb begin
    if (use_snapshot) begin
      source = snapshot;
    end else if (use_previous) begin
      source = previous;
    end else begin
      source = newest;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sample <= source[16*element +: 16];
    end
  end

endmodule
