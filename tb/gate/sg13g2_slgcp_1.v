// Clock gate of the kit with its test enable. Yosys reads no model for an
// integrated clock gate from Liberty, so the gate simulations use this one.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
