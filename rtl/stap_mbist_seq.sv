// Memory BIST sequencer: starts the two top controllers and the four
// partitions together and combines their done and fail
module stap_mbist_seq
  import stap_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mbist_run,
  output logic             mbist_done,
  output logic             mbist_fail,

  output logic             run,
  input  logic [1:0]       top_done,
  input  logic [1:0]       top_fail,
  input  logic [PARTS-1:0] part_done,
  input  logic [PARTS-1:0] part_fail
);

  logic             run_sync;
  logic [PARTS-1:0] part_done_q;
  logic [PARTS-1:0] part_fail_q;
  logic             all_done;

  stap_sync2 u_run_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mbist_run),
    .q    (run_sync)
  );

  assign all_done = (&part_done_q) && (&top_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      part_done_q <= '0;
      part_fail_q <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      run <= run_sync;
      part_done_q <= part_done;
      part_fail_q <= part_fail;
      mbist_done <= run && all_done;
      mbist_fail <= run && all_done && ((|part_fail_q) || (|top_fail));
    end
  end

endmodule
