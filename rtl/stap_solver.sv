// Weight solver. For each enabled channel it copies the covariance from its
// partition into the workspace, scales and loads it, factors it by Cholesky
// with one reciprocal square root per column, solves against the steering
// vector, normalizes and writes the quantized set into the shadow bank.
module stap_solver
  import stap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // control
  input  logic         start,
  input  logic [15:0]  chan_en,
  input  logic [15:0]  loading,
  input  logic [15:0]  alpha_floor,
  output logic         busy,
  output logic         done,
  output logic         fail_pulse,
  output logic [15:0]  failed_channels,
  output logic [63:0]  weight_exp,

  // covariance read, through the spine: data in cycle c + 6
  output logic         cov_rd_en,
  output logic [1:0]   cov_rd_part,
  output logic [8:0]   cov_rd_addr,
  input  logic [47:0]  cov_rd_data,

  // steering memory read port: data from the capture register in cycle c + 2
  output logic         steer_rd_en,
  output logic [7:0]   steer_rd_addr,
  input  logic [31:0]  steer_rd_data,

  // workspace macro: data from the capture register in cycle c + 2
  output logic         work_men,
  output logic         work_wen,
  output logic         work_ren,
  output logic [7:0]   work_addr,
  output logic [47:0]  work_din,
  input  logic [47:0]  work_dout,

  // shadow weight bank writes, through the spine
  output logic         wgt_wr_en,
  output logic [1:0]   wgt_wr_part,
  output logic [5:0]   wgt_wr_addr,
  output logic [63:0]  wgt_wr_data,
  output logic [63:0]  wgt_wr_mask,
  output logic         wgt_exp_wr_en,
  output logic [1:0]   wgt_exp_part,
  output logic [1:0]   wgt_exp_chan,
  output logic [3:0]   wgt_exp_data
);

endmodule
