// Space-time multipath canceller: spine, register ring node, weight solver
// and four partitions. See doc/plan.rst for the floorplan and schedule.
module stap_top
  import stap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   sample_valid,
  output logic                   sample_ready,
  input  logic [63:0]            sample_data,

  input  logic                   dsnap_valid,
  output logic                   dsnap_ready,
  input  logic [31:0]            dsnap_data,
  input  logic                   dsnap_last,
  input  logic                   dsnap_epoch,

  output logic [15:0]            bf_valid,
  output logic [319:0]           bf_data,

  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_run,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

endmodule
