// Four-state reset check of the netlists: no control output unknown after reset
`timescale 1ns/1ps
module stap_fourstate_tb;

  parameter integer SCAN_CHAINS = 80;
  localparam integer CHECK_CYCLES = 400;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire         sample_ready;
  wire         dsnap_ready;
  wire [15:0]  bf_valid;
  wire [319:0] bf_data;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  integer cycle;
  integer unknown;

  stap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sample_valid  (1'b0),
    .sample_ready  (sample_ready),
    .sample_data   (64'd0),
    .dsnap_valid   (1'b0),
    .dsnap_ready   (dsnap_ready),
    .dsnap_data    (32'd0),
    .dsnap_last    (1'b0),
    .dsnap_epoch   (1'b0),
    .bf_valid      (bf_valid),
    .bf_data       (bf_data),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #3.571 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  // resets at their minimum length and a little more
  initial begin
    #330 rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // control outputs from the tenth core cycle after release
  initial begin
    unknown = 0;
    @(posedge rst_n);
    repeat (10) @(posedge clk);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{sample_ready, dsnap_ready, bf_valid, ring_out_frame, ring_out_data, mbist_done, mbist_fail} === 1'bx) begin
        if (unknown < 10)
          $display("cycle %0d: unknown control output: sample_ready %b dsnap_ready %b bf_valid %h ring_out_frame %b ring_out_data %h mbist_done %b mbist_fail %b",
                   cycle, sample_ready, dsnap_ready, bf_valid, ring_out_frame, ring_out_data, mbist_done, mbist_fail);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("FOURSTATE PASS: %0d cycles, no unknown control output", CHECK_CYCLES);
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
