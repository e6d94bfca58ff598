// Top level of the canceller. Snapshots enter at the west mouth and are
// broadcast down the spine to the four partitions, whose results come back
// to the spine and leave east as eight beats to the output bank. Despread
// bursts are staged in the partitions, and the epoch sequencer runs the
// update, the weight solver and the bank swap. Settings and steering vectors
// arrive over the register ring through two clock-crossing FIFOs.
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

  // Cycles from the accepting edge at sample_* to bf_valid. Only the NEW
  // phase depends on the lane count. Nothing here uses it, the testbench
  // reads it from the instance.
  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY = 20 + NEW_CYCLES;
  // verilator lint_on UNUSEDPARAM

  // resets
  logic core_rst_n;
  logic func_rst_n;
  logic [PARTS-1:0] part_rst_n;
  logic func_hold_n;
  // verilator lint_off SYNCASYNCNET
  logic core_link_n;
  // verilator lint_on SYNCASYNCNET
  logic core_fifo_rst_n;
  logic ring_node_rst_n;
  logic ring_out_rst_n;
  // The ring link state also tells the ring node that the core is out of
  // reset, for its status byte.
  // verilator lint_off SYNCASYNCNET
  logic ring_link_n;
  // verilator lint_on SYNCASYNCNET
  logic ring_fifo_rst_n;

  // The top's own chains are stitched in layout, so their inputs have no
  // load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // sample path and results
  logic                            port_snap_valid;
  logic [63:0]                     port_snap_data;
  logic                            snap_valid;
  logic [63:0]                     snap_data;
  logic [PARTS-1:0]                part_res_valid;
  logic [PARTS-1:0][79:0]          part_res_data;
  logic [PARTS-1:0]                part_res_set;
  logic [PARTS-1:0]                result_valid;
  logic                            results_valid;
  logic [PARTS-1:0][79:0]          result_data;
  logic [PARTS-1:0]                result_set;
  logic [39:0]                     beat_data;
  logic [1:0]                      beat_valid;
  logic                            beat_first;

  // partition control
  logic [PARTS-1:0]                cov_rd_en;
  logic [8:0]                      cov_rd_addr;
  logic [PARTS-1:0][47:0]          part_cov_rd_data;
  logic [PARTS-1:0]                wgt_wr_en;
  logic [5:0]                      wgt_wr_addr;
  logic [63:0]                     wgt_wr_data;
  logic [63:0]                     wgt_wr_mask;
  logic [PARTS-1:0]                wgt_exp_wr_en;
  logic [1:0]                      wgt_exp_chan;
  logic [3:0]                      wgt_exp_data;
  logic                            wgt_swap;
  logic [PARTS-1:0]                upd_valid;
  logic [31:0]                     upd_data;
  logic [PARTS-1:0]                upd_epoch;
  logic                            upd_last;
  logic [PARTS-1:0]                part_upd_ready;
  logic [PARTS-1:0]                part_upd_done;
  logic                            parts_ready;
  logic [PARTS-1:0]                upd_done;

  // epoch and settings
  logic                            epoch_mark;
  logic                            burst_good;
  logic                            receiving;
  logic                            overrun_event;
  logic [1:0]                      framing_error_events;
  logic                            seq_busy;
  logic                            epoch_end;
  logic                            swap;
  logic                            swapped;
  logic                            swap_event;
  logic [1:0][CHANNELS-1:0]        eligible;
  logic                            solver_start;
  logic                            set_solver_enable;
  logic [CHANNELS-1:0]             set_chan_enable;
  logic [15:0]                     set_forget;
  logic [15:0]                     set_loading;
  logic [4:0]                      set_cov_shift;
  logic [4:0]                      set_out_shift;
  logic [15:0]                     set_alpha_floor;
  logic [CHANNELS-1:0]             ws_chan_enable;
  logic [15:0]                     ws_forget;
  logic [15:0]                     ws_loading;
  logic [4:0]                      ws_cov_shift;
  logic [4:0]                      ws_out_shift;
  logic [15:0]                     ws_alpha_floor;

  // solver
  logic                            solver_busy;
  logic                            solver_done;
  logic                            solver_fail;
  logic [CHANNELS-1:0]             failed_channels;
  logic [63:0]                     weight_exp;
  logic                            solver_cov_rd_en;
  logic [1:0]                      solver_cov_rd_part;
  logic [8:0]                      solver_cov_rd_addr;
  logic [47:0]                     solver_cov_rd_data;
  logic                            solver_wgt_wr_en;
  logic [1:0]                      solver_wgt_wr_part;
  logic [5:0]                      solver_wgt_wr_addr;
  logic [63:0]                     solver_wgt_wr_data;
  logic [63:0]                     solver_wgt_wr_mask;
  logic                            solver_wgt_exp_wr_en;
  logic [1:0]                      solver_wgt_exp_part;
  logic [1:0]                      solver_wgt_exp_chan;
  logic [3:0]                      solver_wgt_exp_data;
  logic                            steer_rd_en;
  logic [7:0]                      steer_rd_addr;
  logic                            work_men;
  logic                            work_wen;
  logic                            work_ren;
  logic [7:0]                      work_addr;
  logic [47:0]                     work_din;
  logic [47:0]                     work_dout;

  // steering memory
  logic                            steer_free;
  logic                            steer_en;
  logic                            steer_write;
  logic [7:0]                      steer_addr;
  logic [31:0]                     steer_wdata;
  logic                            commit_write;
  logic [3:0]                      commit_chan;
  logic                            commit_busy;
  logic                            copy_busy;
  logic                            steer_men;
  logic                            steer_wen;
  logic                            steer_ren;
  logic [7:0]                      steer_mem_addr;
  logic [31:0]                     steer_din;
  logic [31:0]                     steer_dout;

  // ring crossing
  logic                            cmd_push;
  logic [48:0]                     cmd_push_data;
  logic                            cmd_full;
  logic                            cmd_pop;
  logic [48:0]                     cmd_head;
  logic                            cmd_empty;
  logic                            cmd_waiting;
  logic                            resp_push;
  logic [31:0]                     resp_push_data;
  logic                            resp_full;
  logic                            resp_pop;
  logic [31:0]                     resp_head;
  logic                            resp_empty;

  // memory BIST
  logic                            mbist_go;
  logic [1:0]                      top_mbist_done;
  logic [1:0]                      top_mbist_fail;
  logic [PARTS-1:0]                part_mbist_done;
  logic [PARTS-1:0]                part_mbist_fail;
  logic                            steer_bist_en;
  logic                            steer_bist_men;
  logic                            steer_bist_wen;
  logic                            steer_bist_ren;
  logic [7:0]                      steer_bist_addr;
  logic [31:0]                     steer_bist_din;
  logic [31:0]                     steer_bist_bm;
  logic                            work_bist_en;
  logic                            work_bist_men;
  logic                            work_bist_wen;
  logic                            work_bist_ren;
  logic [7:0]                      work_bist_addr;
  logic [47:0]                     work_bist_din;
  logic [47:0]                     work_bist_bm;

  stap_reset_control u_reset (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .mbist_run      (mbist_run),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .func_rst_n     (func_rst_n),
    .part_rst_n     (part_rst_n),
    .func_hold_n    (func_hold_n),
    .core_link_n    (core_link_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .ring_node_rst_n(ring_node_rst_n),
    .ring_out_rst_n (ring_out_rst_n),
    .ring_link_n    (ring_link_n),
    .ring_fifo_rst_n(ring_fifo_rst_n)
  );

  // sample path
  stap_sample_port u_sample_port (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data (sample_data),
    .snap_valid  (port_snap_valid),
    .snap_data   (port_snap_data)
  );

  stap_spine u_spine (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .scan_en             (scan_en),
    .snap_in_valid       (port_snap_valid),
    .snap_in_data        (port_snap_data),
    .snap_valid          (snap_valid),
    .snap_data           (snap_data),
    .part_res_valid      (part_res_valid),
    .part_res_data       (part_res_data),
    .part_res_set        (part_res_set),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_set          (result_set),
    .solver_cov_rd_en    (solver_cov_rd_en),
    .solver_cov_rd_part  (solver_cov_rd_part),
    .solver_cov_rd_addr  (solver_cov_rd_addr),
    .solver_cov_rd_data  (solver_cov_rd_data),
    .cov_rd_en           (cov_rd_en),
    .cov_rd_addr         (cov_rd_addr),
    .part_cov_rd_data    (part_cov_rd_data),
    .solver_wgt_wr_en    (solver_wgt_wr_en),
    .solver_wgt_wr_part  (solver_wgt_wr_part),
    .solver_wgt_wr_addr  (solver_wgt_wr_addr),
    .solver_wgt_wr_data  (solver_wgt_wr_data),
    .solver_wgt_wr_mask  (solver_wgt_wr_mask),
    .solver_wgt_exp_wr_en(solver_wgt_exp_wr_en),
    .solver_wgt_exp_part (solver_wgt_exp_part),
    .solver_wgt_exp_chan (solver_wgt_exp_chan),
    .solver_wgt_exp_data (solver_wgt_exp_data),
    .swap                (swap),
    .wgt_wr_en           (wgt_wr_en),
    .wgt_wr_addr         (wgt_wr_addr),
    .wgt_wr_data         (wgt_wr_data),
    .wgt_wr_mask         (wgt_wr_mask),
    .wgt_exp_wr_en       (wgt_exp_wr_en),
    .wgt_exp_chan        (wgt_exp_chan),
    .wgt_exp_data        (wgt_exp_data),
    .wgt_swap            (wgt_swap),
    .part_upd_ready      (part_upd_ready),
    .part_upd_done       (part_upd_done),
    .parts_ready         (parts_ready),
    .upd_done            (upd_done)
  );

  // partitions
  stap_part u_part0 (
    .clk          (clk),
    .rst_n        (part_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .snap_valid   (snap_valid),
    .snap_data    (snap_data),
    .res_valid    (part_res_valid[0]),
    .res_data     (part_res_data[0]),
    .res_set      (part_res_set[0]),
    .wgt_wr_en    (wgt_wr_en[0]),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .wgt_wr_mask  (wgt_wr_mask),
    .wgt_exp_wr_en(wgt_exp_wr_en[0]),
    .wgt_exp_chan (wgt_exp_chan),
    .wgt_exp_data (wgt_exp_data),
    .wgt_swap     (wgt_swap),
    .cov_rd_en    (cov_rd_en[0]),
    .cov_rd_addr  (cov_rd_addr),
    .cov_rd_data  (part_cov_rd_data[0]),
    .upd_valid    (upd_valid[0]),
    .upd_ready    (part_upd_ready[0]),
    .upd_data     (upd_data),
    .upd_epoch    (upd_epoch[0]),
    .upd_last     (upd_last),
    .upd_done     (part_upd_done[0]),
    .cfg_chan_en  ({ws_chan_enable[0 + 12], ws_chan_enable[0 + 8], ws_chan_enable[0 + 4], ws_chan_enable[0]}),
    .cfg_forget   (ws_forget),
    .cfg_cov_shift(ws_cov_shift),
    .cfg_out_shift(ws_out_shift),
    .mbist_run    (mbist_go),
    .mbist_done   (part_mbist_done[0]),
    .mbist_fail   (part_mbist_fail[0])
  );

  stap_part u_part1 (
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .snap_valid   (snap_valid),
    .snap_data    (snap_data),
    .res_valid    (part_res_valid[1]),
    .res_data     (part_res_data[1]),
    .res_set      (part_res_set[1]),
    .wgt_wr_en    (wgt_wr_en[1]),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .wgt_wr_mask  (wgt_wr_mask),
    .wgt_exp_wr_en(wgt_exp_wr_en[1]),
    .wgt_exp_chan (wgt_exp_chan),
    .wgt_exp_data (wgt_exp_data),
    .wgt_swap     (wgt_swap),
    .cov_rd_en    (cov_rd_en[1]),
    .cov_rd_addr  (cov_rd_addr),
    .cov_rd_data  (part_cov_rd_data[1]),
    .upd_valid    (upd_valid[1]),
    .upd_ready    (part_upd_ready[1]),
    .upd_data     (upd_data),
    .upd_epoch    (upd_epoch[1]),
    .upd_last     (upd_last),
    .upd_done     (part_upd_done[1]),
    .cfg_chan_en  ({ws_chan_enable[1 + 12], ws_chan_enable[1 + 8], ws_chan_enable[1 + 4], ws_chan_enable[1]}),
    .cfg_forget   (ws_forget),
    .cfg_cov_shift(ws_cov_shift),
    .cfg_out_shift(ws_out_shift),
    .mbist_run    (mbist_go),
    .mbist_done   (part_mbist_done[1]),
    .mbist_fail   (part_mbist_fail[1])
  );

  stap_part u_part2 (
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .snap_valid   (snap_valid),
    .snap_data    (snap_data),
    .res_valid    (part_res_valid[2]),
    .res_data     (part_res_data[2]),
    .res_set      (part_res_set[2]),
    .wgt_wr_en    (wgt_wr_en[2]),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .wgt_wr_mask  (wgt_wr_mask),
    .wgt_exp_wr_en(wgt_exp_wr_en[2]),
    .wgt_exp_chan (wgt_exp_chan),
    .wgt_exp_data (wgt_exp_data),
    .wgt_swap     (wgt_swap),
    .cov_rd_en    (cov_rd_en[2]),
    .cov_rd_addr  (cov_rd_addr),
    .cov_rd_data  (part_cov_rd_data[2]),
    .upd_valid    (upd_valid[2]),
    .upd_ready    (part_upd_ready[2]),
    .upd_data     (upd_data),
    .upd_epoch    (upd_epoch[2]),
    .upd_last     (upd_last),
    .upd_done     (part_upd_done[2]),
    .cfg_chan_en  ({ws_chan_enable[2 + 12], ws_chan_enable[2 + 8], ws_chan_enable[2 + 4], ws_chan_enable[2]}),
    .cfg_forget   (ws_forget),
    .cfg_cov_shift(ws_cov_shift),
    .cfg_out_shift(ws_out_shift),
    .mbist_run    (mbist_go),
    .mbist_done   (part_mbist_done[2]),
    .mbist_fail   (part_mbist_fail[2])
  );

  stap_part u_part3 (
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .snap_valid   (snap_valid),
    .snap_data    (snap_data),
    .res_valid    (part_res_valid[3]),
    .res_data     (part_res_data[3]),
    .res_set      (part_res_set[3]),
    .wgt_wr_en    (wgt_wr_en[3]),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .wgt_wr_mask  (wgt_wr_mask),
    .wgt_exp_wr_en(wgt_exp_wr_en[3]),
    .wgt_exp_chan (wgt_exp_chan),
    .wgt_exp_data (wgt_exp_data),
    .wgt_swap     (wgt_swap),
    .cov_rd_en    (cov_rd_en[3]),
    .cov_rd_addr  (cov_rd_addr),
    .cov_rd_data  (part_cov_rd_data[3]),
    .upd_valid    (upd_valid[3]),
    .upd_ready    (part_upd_ready[3]),
    .upd_data     (upd_data),
    .upd_epoch    (upd_epoch[3]),
    .upd_last     (upd_last),
    .upd_done     (part_upd_done[3]),
    .cfg_chan_en  ({ws_chan_enable[3 + 12], ws_chan_enable[3 + 8], ws_chan_enable[3 + 4], ws_chan_enable[3]}),
    .cfg_forget   (ws_forget),
    .cfg_cov_shift(ws_cov_shift),
    .cfg_out_shift(ws_out_shift),
    .mbist_run    (mbist_go),
    .mbist_done   (part_mbist_done[3]),
    .mbist_fail   (part_mbist_fail[3])
  );
  // beamformed outputs
  // The partitions run in lockstep, so their results arrive together.
  assign results_valid = &result_valid;

  stap_serializer u_serializer (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .result_valid(results_valid),
    .result_data (result_data),
    .result_set  (result_set),
    .eligible    (eligible),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first)
  );

  stap_output_bank u_output_bank (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .scan_en   (scan_en),
    .beat_data (beat_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .bf_valid  (bf_valid),
    .bf_data   (bf_data)
  );

  // despread input and epoch control
  stap_despread_port u_despread_port (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .dsnap_valid         (dsnap_valid),
    .dsnap_ready         (dsnap_ready),
    .dsnap_data          (dsnap_data),
    .dsnap_last          (dsnap_last),
    .dsnap_epoch         (dsnap_epoch),
    .seq_busy            (seq_busy),
    .epoch_end           (epoch_end),
    .parts_ready         (parts_ready),
    .epoch_mark          (epoch_mark),
    .burst_good          (burst_good),
    .receiving           (receiving),
    .overrun_event       (overrun_event),
    .framing_error_events(framing_error_events),
    .upd_valid           (upd_valid),
    .upd_data            (upd_data),
    .upd_epoch           (upd_epoch),
    .upd_last            (upd_last)
  );

  stap_epoch_seq u_epoch_seq (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .scan_en          (scan_en),
    .set_solver_enable(set_solver_enable),
    .set_chan_enable  (set_chan_enable),
    .set_forget       (set_forget),
    .set_loading      (set_loading),
    .set_cov_shift    (set_cov_shift),
    .set_out_shift    (set_out_shift),
    .set_alpha_floor  (set_alpha_floor),
    .epoch_mark       (epoch_mark),
    .burst_good       (burst_good),
    .upd_done         (upd_done),
    .copy_active      (copy_busy),
    .result_valid     (results_valid),
    .result_set       (result_set),
    .ws_chan_enable   (ws_chan_enable),
    .ws_forget        (ws_forget),
    .ws_loading       (ws_loading),
    .ws_cov_shift     (ws_cov_shift),
    .ws_out_shift     (ws_out_shift),
    .ws_alpha_floor   (ws_alpha_floor),
    .solver_start     (solver_start),
    .solver_done      (solver_done),
    .swap             (swap),
    .busy             (seq_busy),
    .epoch_end        (epoch_end),
    .swapped          (swapped),
    .swap_event       (swap_event),
    .eligible         (eligible)
  );

  // weight solver and its workspace
  stap_solver u_solver (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .scan_en        (scan_en),
    .start          (solver_start),
    .chan_en        (ws_chan_enable),
    .loading        (ws_loading),
    .alpha_floor    (ws_alpha_floor),
    .busy           (solver_busy),
    .done           (solver_done),
    .fail_pulse     (solver_fail),
    .failed_channels(failed_channels),
    .weight_exp     (weight_exp),
    .cov_rd_en      (solver_cov_rd_en),
    .cov_rd_part    (solver_cov_rd_part),
    .cov_rd_addr    (solver_cov_rd_addr),
    .cov_rd_data    (solver_cov_rd_data),
    .steer_rd_en    (steer_rd_en),
    .steer_rd_addr  (steer_rd_addr),
    .steer_rd_data  (steer_dout),
    .work_men       (work_men),
    .work_wen       (work_wen),
    .work_ren       (work_ren),
    .work_addr      (work_addr),
    .work_din       (work_din),
    .work_dout      (work_dout),
    .wgt_wr_en      (solver_wgt_wr_en),
    .wgt_wr_part    (solver_wgt_wr_part),
    .wgt_wr_addr    (solver_wgt_wr_addr),
    .wgt_wr_data    (solver_wgt_wr_data),
    .wgt_wr_mask    (solver_wgt_wr_mask),
    .wgt_exp_wr_en  (solver_wgt_exp_wr_en),
    .wgt_exp_part   (solver_wgt_exp_part),
    .wgt_exp_chan   (solver_wgt_exp_chan),
    .wgt_exp_data   (solver_wgt_exp_data)
  );

  stap_sram_256x48 u_work (
    .clk      (clk),
    .men      (work_men),
    .wen      (work_wen),
    .ren      (work_ren),
    .addr     (work_addr),
    .din      (work_din),
    .bm       ({48{1'b1}}),
    .dout     (work_dout),
    .bist_en  (work_bist_en),
    .bist_men (work_bist_men),
    .bist_wen (work_bist_wen),
    .bist_ren (work_bist_ren),
    .bist_addr(work_bist_addr),
    .bist_din (work_bist_din),
    .bist_bm  (work_bist_bm)
  );

  // steering memory
  stap_steer_store u_steer_store (
    .clk           (clk),
    .hold_n        (func_hold_n),
    .allow         (!seq_busy && !solver_busy),
    .solver_rd_en  (steer_rd_en),
    .solver_rd_addr(steer_rd_addr),
    .reg_free      (steer_free),
    .reg_en        (steer_en),
    .reg_write     (steer_write),
    .reg_addr      (steer_addr),
    .reg_wdata     (steer_wdata),
    .commit_write  (commit_write),
    .commit_chan   (commit_chan),
    .commit_busy   (commit_busy),
    .copy_busy     (copy_busy),
    .mem_men       (steer_men),
    .mem_wen       (steer_wen),
    .mem_ren       (steer_ren),
    .mem_addr      (steer_mem_addr),
    .mem_din       (steer_din),
    .mem_dout      (steer_dout)
  );

  stap_sram_256x32 u_steer (
    .clk      (clk),
    .men      (steer_men),
    .wen      (steer_wen),
    .ren      (steer_ren),
    .addr     (steer_mem_addr),
    .din      (steer_din),
    .bm       ({32{1'b1}}),
    .dout     (steer_dout),
    .bist_en  (steer_bist_en),
    .bist_men (steer_bist_men),
    .bist_wen (steer_bist_wen),
    .bist_ren (steer_bist_ren),
    .bist_addr(steer_bist_addr),
    .bist_din (steer_bist_din),
    .bist_bm  (steer_bist_bm)
  );

  // registers
  stap_reg_block u_reg_block (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .cmd_rst_n           (core_link_n),
    .scan_en             (scan_en),
    .cmd_empty           (!cmd_waiting),
    .cmd_data            (cmd_head),
    .cmd_pop             (cmd_pop),
    .resp_full           (resp_full),
    .resp_push           (resp_push),
    .resp_data           (resp_push_data),
    .solver_enable       (set_solver_enable),
    .chan_enable         (set_chan_enable),
    .forget              (set_forget),
    .loading             (set_loading),
    .cov_shift           (set_cov_shift),
    .out_shift           (set_out_shift),
    .alpha_floor         (set_alpha_floor),
    .steer_free          (steer_free),
    .steer_en            (steer_en),
    .steer_write         (steer_write),
    .steer_addr          (steer_addr),
    .steer_wdata         (steer_wdata),
    .steer_rdata         (steer_dout),
    .commit_write        (commit_write),
    .commit_chan         (commit_chan),
    .commit_busy         (commit_busy),
    .status_busy         (seq_busy),
    .status_receiving    (receiving),
    .status_swapped      (swapped),
    .solve_fail_event    (solver_fail),
    .overrun_event       (overrun_event),
    .framing_error_events(framing_error_events),
    .swap_event          (swap_event),
    .failed_channels     (failed_channels),
    .weight_exp          (weight_exp)
  );

  // ring crossing
  // The register block takes no command while the link is stopped, so the
  // core side of the FIFO stands still until both sides are cleared.
  assign cmd_waiting = !cmd_empty && core_link_n;

  stap_async_fifo #(.WIDTH(49), .DEPTH_BITS(1)) u_cmd_fifo (
    .wr_clk  (ring_clk),
    .wr_rst_n(ring_fifo_rst_n),
    .wr_en   (cmd_push),
    .wr_data (cmd_push_data),
    .wr_full (cmd_full),
    .rd_clk  (clk),
    .rd_rst_n(core_fifo_rst_n),
    .rd_en   (cmd_pop),
    .rd_data (cmd_head),
    .rd_empty(cmd_empty)
  );

  stap_async_fifo #(.WIDTH(32), .DEPTH_BITS(1)) u_resp_fifo (
    .wr_clk  (clk),
    .wr_rst_n(core_fifo_rst_n),
    .wr_en   (resp_push),
    .wr_data (resp_push_data),
    .wr_full (resp_full),
    .rd_clk  (ring_clk),
    .rd_rst_n(ring_fifo_rst_n),
    .rd_en   (resp_pop),
    .rd_data (resp_head),
    .rd_empty(resp_empty)
  );

  stap_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_node_rst_n),
    .out_rst_n     (ring_out_rst_n),
    .core_ready    (ring_link_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_push_data),
    .cmd_full      (cmd_full),
    .resp_pop      (resp_pop),
    .resp_data     (resp_head),
    .resp_empty    (resp_empty)
  );

  // memory BIST
  stap_mbist_seq u_mbist_seq (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .mbist_run (mbist_run),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .run       (mbist_go),
    .top_done  (top_mbist_done),
    .top_fail  (top_mbist_fail),
    .part_done (part_mbist_done),
    .part_fail (part_mbist_fail)
  );

  stap_mbist #(.ADDR_BITS(8), .DATA_BITS(32), .WORDS(256)) u_steer_bist (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .run      (mbist_go),
    .done     (top_mbist_done[0]),
    .fail     (top_mbist_fail[0]),
    .bist_en  (steer_bist_en),
    .bist_men (steer_bist_men),
    .bist_wen (steer_bist_wen),
    .bist_ren (steer_bist_ren),
    .bist_addr(steer_bist_addr),
    .bist_din (steer_bist_din),
    .bist_bm  (steer_bist_bm),
    .mem_dout (steer_dout)
  );

  stap_mbist #(.ADDR_BITS(8), .DATA_BITS(48), .WORDS(256)) u_work_bist (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .run      (mbist_go),
    .done     (top_mbist_done[1]),
    .fail     (top_mbist_fail[1]),
    .bist_en  (work_bist_en),
    .bist_men (work_bist_men),
    .bist_wen (work_bist_wen),
    .bist_ren (work_bist_ren),
    .bist_addr(work_bist_addr),
    .bist_din (work_bist_din),
    .bist_bm  (work_bist_bm),
    .mem_dout (work_dout)
  );

  // top chains
  assign top_scan_in = scan_in[SCAN_CHAINS-1:PARTS * PART_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:PARTS * PART_SCAN_CHAINS] = '0;

endmodule
