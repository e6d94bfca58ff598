// Reset synchronizers of both clock domains and their test-mode bypasses.
// The core logic is reset at once by rst_n or mbist_run and released through
// a synchronizer. Everything that the ring and the core share (the ring node,
// both FIFOs and the register block's command sequence) sees a reset only on
// edges of its own clock. Each side stops its handshake when its domain sees
// a reset of either domain, and clears its FIFO pointers only once it also
// sees that the far side has stopped, so no side that is still running ever
// samples a pointer that jumps.
module stap_reset_control
  import stap_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic mbist_run,
  input  logic test_mode,

  output logic core_rst_n,
  output logic func_rst_n,
  output logic func_hold_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic core_link_n,
  output logic core_fifo_rst_n,
  output logic ring_node_rst_n,
  output logic ring_out_rst_n,
  output logic ring_link_n,
  output logic ring_fifo_rst_n
);

  logic core_sync_n;
  logic func_sync_n;
  // The functional reset is both asserted at once and seen on clock edges.
  // verilator lint_off SYNCASYNCNET
  logic func_request_n;
  // verilator lint_on SYNCASYNCNET
  logic link_request_n;
  logic core_link_sync_n;
  logic ring_link_sync_n;
  logic ring_stopped_n;
  logic core_stopped_n;
  logic core_clear_n;
  logic ring_clear_n;
  logic core_run_n;
  logic ring_run_n;
  logic ring_node_sync_n;
  logic ring_out_sync_n;
  logic [PARTS-1:0] part_rst_q;

  // core domain
  stap_reset_sync u_core_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync_n;

  // The functional core is also held while memory BIST runs, so BIST
  // leaves it exactly as a core reset does.
  assign func_request_n = rst_n & ~mbist_run;

  stap_reset_sync u_func_sync (
    .clk      (clk),
    .rst_in_n (func_request_n),
    .rst_out_n(func_sync_n)
  );

  assign func_rst_n = test_mode ? rst_n : func_sync_n;

  // functional reset on clock edges, for the steering store
  stap_reset_request u_func_hold (
    .clk      (clk),
    .rst_in_n (func_request_n),
    .rst_out_n(func_hold_n)
  );

  // Spine reset registers, one for each partition, so that each can stand
  // beside its partition's pins. A single register could not reach all four
  // corners of the die within the partition's port budget. They are kept
  // apart, since synthesis would otherwise merge four equal registers.
  for (genvar p = 0; p < PARTS; p++) begin : g_part_reset
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_rst_q[p] <= 1'b0;
      end else begin
        part_rst_q[p] <= 1'b1;
      end
    end
  end

  assign part_rst_n = test_mode ? {PARTS{rst_n}} : part_rst_q;

  // ring link, stopped by a reset of either domain
  assign link_request_n = func_request_n & ring_rst_n;

  stap_reset_request u_core_link (
    .clk      (clk),
    .rst_in_n (link_request_n),
    .rst_out_n(core_link_sync_n)
  );

  stap_reset_request u_ring_link (
    .clk      (ring_clk),
    .rst_in_n (link_request_n),
    .rst_out_n(ring_link_sync_n)
  );

  // Each side stops at once and clears its FIFO pointers when it sees that
  // the far side has stopped too. On release the pointers leave their clear
  // first and the side runs from the next edge.
  always_ff @(posedge clk) begin
    core_clear_n <= core_link_sync_n | ring_stopped_n;
    core_run_n <= core_link_sync_n & core_clear_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_clear_n <= ring_link_sync_n | core_stopped_n;
    ring_run_n <= ring_link_sync_n & ring_clear_n;
  end

  stap_reset_request u_ring_stopped (
    .clk      (clk),
    .rst_in_n (ring_run_n),
    .rst_out_n(ring_stopped_n)
  );

  stap_reset_request u_core_stopped (
    .clk      (ring_clk),
    .rst_in_n (core_run_n),
    .rst_out_n(core_stopped_n)
  );

  assign core_link_n = test_mode ? rst_n : core_run_n;
  assign core_fifo_rst_n = test_mode ? rst_n : core_clear_n;
  assign ring_link_n = test_mode ? ring_rst_n : ring_run_n;
  assign ring_fifo_rst_n = test_mode ? ring_rst_n : ring_clear_n;

  // ring node
  stap_reset_request u_ring_node_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_node_sync_n)
  );

  assign ring_node_rst_n = test_mode ? ring_rst_n : ring_node_sync_n;

  stap_reset_sync u_ring_out_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_out_sync_n)
  );

  assign ring_out_rst_n = test_mode ? ring_rst_n : ring_out_sync_n;

endmodule
