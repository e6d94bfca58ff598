// One quarter of the beamformer: four local channels with their tap line,
// MAC lanes, ping-pong weight banks and covariance updater. Everything is
// driven by the broadcast snapshot, so the four copies run in lockstep.
module stap_part
  import stap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  input  logic                        snap_valid,
  input  logic [63:0]                 snap_data,

  output logic                        res_valid,
  output logic [79:0]                 res_data,
  output logic                        res_set,

  input  logic                        wgt_wr_en,
  input  logic [5:0]                  wgt_wr_addr,
  input  logic [63:0]                 wgt_wr_data,
  input  logic [63:0]                 wgt_wr_mask,
  input  logic                        wgt_exp_wr_en,
  input  logic [1:0]                  wgt_exp_chan,
  input  logic [3:0]                  wgt_exp_data,
  input  logic                        wgt_swap,

  input  logic                        cov_rd_en,
  input  logic [8:0]                  cov_rd_addr,
  output logic [47:0]                 cov_rd_data,

  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [31:0]                 upd_data,
  input  logic                        upd_epoch,
  input  logic                        upd_last,
  output logic                        upd_done,

  input  logic [3:0]                  cfg_chan_en,
  input  logic [15:0]                 cfg_forget,
  input  logic [4:0]                  cfg_cov_shift,
  input  logic [4:0]                  cfg_out_shift,

  input  logic                        mbist_run,
  output logic                        mbist_done,
  output logic                        mbist_fail
);

endmodule
