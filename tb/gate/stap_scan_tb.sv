// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module stap_scan_tb;

  parameter int CHAINS = 12;
  parameter int FILL = 256;
  parameter int CYCLES = 1024;
  parameter real PERIOD_NS = 50.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef PARTITION
  stap_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .snap_valid   (1'b0),
    .snap_data    ('0),
    .res_valid    (),
    .res_data     (),
    .res_set      (),
    .wgt_wr_en    (1'b0),
    .wgt_wr_addr  ('0),
    .wgt_wr_data  ('0),
    .wgt_wr_mask  ('0),
    .wgt_exp_wr_en(1'b0),
    .wgt_exp_chan ('0),
    .wgt_exp_data ('0),
    .wgt_swap     (1'b0),
    .cov_rd_en    (1'b0),
    .cov_rd_addr  ('0),
    .cov_rd_data  (),
    .upd_valid    (1'b0),
    .upd_ready    (),
    .upd_data     ('0),
    .upd_epoch    (1'b0),
    .upd_last     (1'b0),
    .upd_done     (),
    .cfg_chan_en  ('0),
    .cfg_forget   ('0),
    .cfg_cov_shift('0),
    .cfg_out_shift('0),
    .mbist_run    (1'b0),
    .mbist_done   (),
    .mbist_fail   ()
  );
`else
  // The tester drives both clock pins with the one shift clock.
  stap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (clk),
    .ring_rst_n    (rst_n),
    .sample_valid  (1'b0),
    .sample_ready  (),
    .sample_data   ('0),
    .dsnap_valid   (1'b0),
    .dsnap_ready   (),
    .dsnap_data    ('0),
    .dsnap_last    (1'b0),
    .dsnap_epoch   (1'b0),
    .bf_valid      (),
    .bf_data       (),
    .ring_in_data  ('0),
    .ring_in_frame (1'b0),
    .ring_out_data (),
    .ring_out_frame(),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );
`endif

  // Stimulus of chain c: after c idle cycles, 0011 repeated for FILL cycles,
  // a one walking through FILL zeros, then a zero walking through ones. The
  // offset by chain number makes two swapped chains of equal length show up
  // with the wrong length.
  function automatic logic stimulus(int chain, int cycle);
    int k;
    k = cycle - chain;
    if (k < 0) return 1'b0;
    if (k < FILL) return k % 4 >= 2;
    if (k == FILL) return 1'b1;
    if (k <= 2 * FILL) return 1'b0;
    return k != 2 * FILL + FILL / 2;
  endfunction

  // unload[c][k]: scan_out[c] after shift edge k
  logic unload [CHAINS][CYCLES + 1];
  int   expected [CHAINS];

  function automatic int mismatches(int chain, int length);
    int count = 0;
    for (int k = length; k <= CYCLES; k++) begin
      if (unload[chain][k] != stimulus(chain, k - length)) count++;
    end
    return count;
  endfunction

  initial begin
    string lengths;
    int failures = 0;
    int measured;

    if (!$value$plusargs("lengths=%s", lengths)) $fatal(1, "SCAN FAIL: no +lengths file");
    for (int c = 0; c < CHAINS; c++) expected[c] = -1;
    $readmemh(lengths, expected);
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] <= 0) $fatal(1, "SCAN FAIL: chain %0d has no reported length", c);
    end

    // Test mode first, then shift one edge at a time. The controls switch
    // during the run, so that the simulator cannot fold them away.
    #(PERIOD_NS / 4) test_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus(c, 0);
    for (int k = 1; k <= CYCLES; k++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        unload[c][k] = scan_out[c];
        scan_in[c] = stimulus(c, k);
      end
    end

    // compare each chain at its reported length, and search the length
    // that fits where that fails
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches(c, expected[c]) == 0) begin
        $display("chain %0d: %0d flops, as reported", c, expected[c]);
        continue;
      end
      failures++;
      measured = 0;
      for (int length = 1; length + 2 * FILL + FILL / 2 + CHAINS <= CYCLES && measured == 0; length++) begin
        if (mismatches(c, length) == 0) measured = length;
      end
      if (measured == 0)
        $display("chain %0d: BROKEN, %0d of %0d unloaded bits wrong at the reported %0d flops, and no length fits",
                 c, mismatches(c, expected[c]), CYCLES + 1 - expected[c], expected[c]);
      else if (measured > expected[c])
        $display("chain %0d: %0d flops, reported %0d (too long)", c, measured, expected[c]);
      else
        $display("chain %0d: %0d flops, reported %0d (too short)", c, measured, expected[c]);
    end

    if (failures == 0) $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
