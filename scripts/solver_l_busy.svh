// l_busy interlock properties, pasted before the solver's endmodule

`ifndef SKIP_STAGE
`define SKIP_STAGE 4
`endif

  // reset in the first step
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb begin
    if (!formal_started) assume (!rst_n);
  end

  // l_busy without the K_L24 term of one pipe stage, or of every stage
  logic l_busy_skip;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_busy_skip <= 1'b0;
    end else begin
`ifdef SKIP_EVERY_STAGE
      l_busy_skip <= issue && pass_result.valid && (pass_result.kind == K_L24_FIRST);
      for (int d = 1; d <= 8; d++) begin
        if (result_pipe[d].valid && (result_pipe[d].kind == K_L24_FIRST)) begin
          l_busy_skip <= 1'b1;
        end
      end
`else
      l_busy_skip <= issue && pass_result.valid && is_l(pass_result.kind);
      for (int d = 1; d <= 8; d++) begin
        if (result_pipe[d].valid
            && ((d == `SKIP_STAGE) ? (result_pipe[d].kind == K_L24_FIRST) : is_l(result_pipe[d].kind))) begin
          l_busy_skip <= 1'b1;
        end
      end
`endif
    end
  end

  // l_busy reaches issue only through hazard, as l_read && l_busy on a mac or
  // hold-load pass. Where the two versions differ there, mac_recent must hold
  // the pass anyway, so issue and every later state are the same.
  logic l_term_differs;
  assign l_term_differs = (pass.mac || pass.hold_load) && l_read && (l_busy != l_busy_skip);

  always_comb begin
    if (rst_n && formal_started) begin
`ifdef NO_MASK
      l_term_same: assert (!l_term_differs);
`else
      l_term_held: assert (!l_term_differs || (pass.mac && mac_recent));
`endif
    end
  end
