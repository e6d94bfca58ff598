// Reset synchronizers of both clock domains and their test-mode bypasses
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
  output logic [PARTS-1:0] part_rst_n,
  output logic core_fifo_rst_n,
  output logic ring_node_rst_n,
  output logic ring_fifo_rst_n
);

  logic core_sync_n;
  logic func_sync_n;
  logic core_fifo_sync_n;
  logic ring_node_sync_n;
  logic ring_fifo_sync_n;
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
  stap_reset_sync u_func_sync (
    .clk      (clk),
    .rst_in_n (rst_n & ~mbist_run),
    .rst_out_n(func_sync_n)
  );

  assign func_rst_n = test_mode ? rst_n : func_sync_n;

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

  // core side of the ring FIFOs
  stap_reset_sync u_core_fifo_sync (
    .clk      (clk),
    .rst_in_n (func_rst_n & ring_rst_n),
    .rst_out_n(core_fifo_sync_n)
  );

  assign core_fifo_rst_n = test_mode ? rst_n : core_fifo_sync_n;

  // ring domain
  stap_reset_sync u_ring_node_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_node_sync_n)
  );

  assign ring_node_rst_n = test_mode ? ring_rst_n : ring_node_sync_n;

  // This one also tells the ring node whether the core is out of reset.
  stap_reset_sync u_ring_fifo_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n & func_rst_n),
    .rst_out_n(ring_fifo_sync_n)
  );

  assign ring_fifo_rst_n = test_mode ? ring_rst_n : ring_fifo_sync_n;

endmodule
