// Memory BIST on a gate-level netlist, with an optional stuck-at fault on one
// read data bit of one macro
`timescale 1ns / 1ps

module stap_bist_tb;

  parameter real PERIOD_NS = 7.142;
  parameter real RING_PERIOD_NS = 40.0;
  parameter int TIMEOUT_CYCLES = 12 * 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_run = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic ready;

  always #(PERIOD_NS / 2) clk = !clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

`ifdef PARTITION
  logic upd_ready;

  stap_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (),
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
    .upd_ready    (upd_ready),
    .upd_data     ('0),
    .upd_epoch    (1'b0),
    .upd_last     (1'b0),
    .upd_done     (),
    .cfg_chan_en  ('0),
    .cfg_forget   ('0),
    .cfg_cov_shift('0),
    .cfg_out_shift('0),
    .mbist_run    (mbist_run),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // The partition registers mbist_run before it holds its logic in reset.
  assign ready = upd_ready;
  localparam int READY_CYCLES = 2;
`else
  logic sample_ready;
  logic dsnap_ready;

  stap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (rst_n),
    .sample_valid  (1'b0),
    .sample_ready  (sample_ready),
    .sample_data   ('0),
    .dsnap_valid   (1'b0),
    .dsnap_ready   (dsnap_ready),
    .dsnap_data    ('0),
    .dsnap_last    (1'b0),
    .dsnap_epoch   (1'b0),
    .bf_valid      (),
    .bf_data       (),
    .ring_in_data  ('0),
    .ring_in_frame (1'b0),
    .ring_out_data (),
    .ring_out_frame(),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  assign ready = sample_ready || dsnap_ready;
  localparam int READY_CYCLES = 0;
`endif

  // Macro list and fault sites of this netlist, written by the run script:
  // MACROS, macro_name[] and the task inject_fault(index).
  `include "macros.svh"

  int failures = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("BIST ERROR at %t: %s", $realtime, message);
      failures++;
    end
  endtask

  initial begin
    int fault = -1;
    int cycles = 0;
    logic caught;
    logic expect_fail;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("fault=%d", fault));
    expect_fail = $test$plusargs("expect_fail");
    if (expect_fail && fault < 0) $fatal(1, "BIST FAIL: +expect_fail without a +fault");
    if (fault >= MACROS) $fatal(1, "BIST FAIL: fault %0d, but the netlist has %0d macros", fault, MACROS);

    // both resets for 330 ns, then a quiet start
    #330 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #1 check(mbist_done === 1'b0, "mbist_done high before memory BIST");

    if (fault >= 0) begin
      inject_fault(fault);
      $display("stuck-at fault on %s", fault_site[fault]);
    end

    @(negedge clk) mbist_run = 1'b1;
    while (mbist_done !== 1'b1 && cycles <= TIMEOUT_CYCLES) begin
      @(posedge clk);
      #1 cycles++;
      if (cycles > READY_CYCLES) check(ready === 1'b0, "a port is ready while mbist_run is high");
    end
    check(mbist_done === 1'b1, $sformatf("mbist_done did not rise in %0d cycles", TIMEOUT_CYCLES));
    caught = mbist_fail;
    $display("memory BIST of %0d macros took %0d cycles, mbist_fail %b", MACROS, cycles, caught);

    // done and fail hold while mbist_run is high, and clear after it
    repeat (10) @(posedge clk);
    #1 check(mbist_done === 1'b1 && mbist_fail === caught, "mbist_done or mbist_fail changed while mbist_run is high");
    if (expect_fail) begin
      check(caught === 1'b1, $sformatf("the fault on %s was not caught", fault_site[fault]));
    end else begin
      check(caught === 1'b0, "mbist_fail is high");
      check_cleared();
    end
    @(negedge clk) mbist_run = 1'b0;
    repeat (8) @(posedge clk);
    #1 check(mbist_done === 1'b0 && mbist_fail === 1'b0, "mbist_done or mbist_fail still high after mbist_run fell");

    if (failures == 0) $display("BIST PASS");
    else $display("BIST FAIL: %0d errors", failures);
    $finish;
  end

endmodule
