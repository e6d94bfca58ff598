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
  // scan_in has no load until the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int LANE_CHANNELS = LOCAL_CHANNELS / MAC_LANES;
  localparam int CHAN_BITS = $clog2(LANE_CHANNELS);
  localparam int LANE_BITS = 32 * MAC_LANES;

  // resets

  // In test mode the reset pin bypasses both reset registers, so a scan
  // shift through them can never clear the chains.
  logic reset_port;
  logic core_rst_n;
  logic function_run;
  logic func_rst_n;
  logic mbist_run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_port <= 1'b0;
    end else begin
      reset_port <= 1'b1;
    end
  end

  assign core_rst_n = test_mode ? rst_n : reset_port;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_run_q <= 1'b0;
    end else begin
      mbist_run_q <= mbist_run;
    end
  end

  // Memory BIST holds the functional logic in reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      function_run <= 1'b0;
    end else begin
      function_run <= !mbist_run_q;
    end
  end

  assign func_rst_n = test_mode ? rst_n : function_run;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // input port registers

  logic        snap_valid_q;
  logic [63:0] snap_data_q;
  logic        wgt_wr_en_q;
  logic [5:0]  wgt_wr_addr_q;
  logic [63:0] wgt_wr_data_q;
  logic [63:0] wgt_wr_mask_q;
  logic        wgt_exp_wr_en_q;
  logic [1:0]  wgt_exp_chan_q;
  logic [3:0]  wgt_exp_data_q;
  logic        wgt_swap_q;
  logic        cov_rd_en_q;
  logic [8:0]  cov_rd_addr_q;
  logic        upd_valid_q;
  logic [31:0] upd_data_q;
  logic        upd_epoch_q;
  logic        upd_last_q;
  logic [3:0]  cfg_chan_en_q;
  logic [15:0] cfg_forget_q;
  logic [4:0]  cfg_cov_shift_q;
  logic [4:0]  cfg_out_shift_q;

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      snap_valid_q <= 1'b0;
      wgt_wr_en_q <= 1'b0;
      wgt_exp_wr_en_q <= 1'b0;
      wgt_swap_q <= 1'b0;
      cov_rd_en_q <= 1'b0;
      upd_valid_q <= 1'b0;
      upd_epoch_q <= 1'b0;
      upd_last_q <= 1'b0;
      cfg_chan_en_q <= '0;
      cfg_forget_q <= '0;
      cfg_cov_shift_q <= '0;
      cfg_out_shift_q <= '0;
    end else begin
      snap_valid_q <= snap_valid;
      wgt_wr_en_q <= wgt_wr_en;
      wgt_exp_wr_en_q <= wgt_exp_wr_en;
      wgt_swap_q <= wgt_swap;
      cov_rd_en_q <= cov_rd_en;
      upd_valid_q <= upd_valid;
      upd_epoch_q <= upd_epoch;
      upd_last_q <= upd_last;
      cfg_chan_en_q <= cfg_chan_en;
      cfg_forget_q <= cfg_forget;
      cfg_cov_shift_q <= cfg_cov_shift;
      cfg_out_shift_q <= cfg_out_shift;
    end
  end

  always_ff @(posedge clk) begin
    snap_data_q <= snap_data;
    wgt_wr_addr_q <= wgt_wr_addr;
    wgt_wr_data_q <= wgt_wr_data;
    wgt_wr_mask_q <= wgt_wr_mask;
    wgt_exp_chan_q <= wgt_exp_chan;
    wgt_exp_data_q <= wgt_exp_data;
    cov_rd_addr_q <= cov_rd_addr;
    upd_data_q <= upd_data;
  end

  // frame sequencer

  logic                 frame_start;
  logic                 word_load;
  logic [5:0]           word;
  logic                 old_begin;
  logic                 use_snapshot;
  logic                 use_previous;
  logic [1:0]           element;
  logic                 op_valid;
  logic                 op_clear;
  logic                 op_done;
  logic [CHAN_BITS-1:0] op_chan;
  logic                 result_due;

  stap_frame_seq #(.CHAN_BITS(CHAN_BITS)) u_frame_seq (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .snap_valid  (snap_valid_q),
    .start       (frame_start),
    .load        (word_load),
    .word        (word),
    .old_begin   (old_begin),
    .use_snapshot(use_snapshot),
    .use_previous(use_previous),
    .element     (element),
    .op_valid    (op_valid),
    .op_clear    (op_clear),
    .op_done     (op_done),
    .op_chan     (op_chan),
    .result_due  (result_due)
  );

  // tap line

  logic [15:0] sample;

  stap_tap_line u_tap_line (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .scan_en     (scan_en),
    .shift       (frame_start),
    .snapshot    (snap_data_q),
    .load        (word_load),
    .use_snapshot(use_snapshot),
    .use_previous(use_previous),
    .element     (element),
    .sample      (sample)
  );

  // weight banks

  logic [1:0]           wbank_men;
  logic [1:0]           wbank_wen;
  logic [1:0]           wbank_ren;
  logic [5:0]           wbank0_addr;
  logic [5:0]           wbank1_addr;
  logic [63:0]          wbank_din;
  logic [63:0]          wbank_bm;
  logic [63:0]          wbank0_dout;
  logic [63:0]          wbank1_dout;
  logic [LANE_BITS-1:0] weights;
  logic                 frame_bank;
  logic [23:0]          shifts;

  stap_weight_banks u_weight_banks (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .start      (frame_start),
    .load       (word_load),
    .word       (word),
    .old_begin  (old_begin),
    .wr_en      (wgt_wr_en_q),
    .wr_addr    (wgt_wr_addr_q),
    .wr_data    (wgt_wr_data_q),
    .wr_mask    (wgt_wr_mask_q),
    .exp_wr_en  (wgt_exp_wr_en_q),
    .exp_chan   (wgt_exp_chan_q),
    .exp_data   (wgt_exp_data_q),
    .swap       (wgt_swap_q),
    .out_shift  (cfg_out_shift_q),
    .bank_men   (wbank_men),
    .bank_wen   (wbank_wen),
    .bank_ren   (wbank_ren),
    .bank0_addr (wbank0_addr),
    .bank1_addr (wbank1_addr),
    .bank_din   (wbank_din),
    .bank_bm    (wbank_bm),
    .bank0_dout (wbank0_dout[LANE_BITS-1:0]),
    .bank1_dout (wbank1_dout[LANE_BITS-1:0]),
    .weights    (weights),
    .frame_bank (frame_bank),
    .shifts     (shifts)
  );

  // MAC lanes and the result register

  logic [MAC_LANES-1:0] lane_valid;
  logic [CHAN_BITS-1:0] lane_chan [MAC_LANES];
  logic [19:0]          lane_result [MAC_LANES];

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    stap_mac_lane #(
      .CHANNELS (LANE_CHANNELS),
      .CHAN_BITS(CHAN_BITS)
    ) u_lane (
      .clk         (clk),
      .rst_n       (func_rst_n),
      .weight      (weights[32*lane +: 32]),
      .sample      (sample),
      .op_valid    (op_valid),
      .op_clear    (op_clear),
      .op_done     (op_done),
      .op_chan     (op_chan),
      .shifts      (shifts[6*LANE_CHANNELS*lane +: 6*LANE_CHANNELS]),
      .result_valid(lane_valid[lane]),
      .result_chan (lane_chan[lane]),
      .result      (lane_result[lane])
    );
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      // One constant field at a time: Yosys mishandles a variable indexed
      // part-select on the left of a register assignment.
      for (int chan = 0; chan < LANE_CHANNELS; chan++) begin
        if (lane_valid[lane] && lane_chan[lane] == CHAN_BITS'(chan)) begin
          res_data[20*(LANE_CHANNELS*lane + chan) +: 20] <= lane_result[lane];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      res_valid <= 1'b0;
      res_set <= 1'b0;
    end else begin
      res_valid <= result_due;
      res_set <= frame_bank;
    end
  end

  // covariance updater

  logic [1:0]  upd_men;
  logic [1:0]  upd_wen;
  logic [1:0]  upd_ren;
  logic [7:0]  upd_addr [2];
  logic [47:0] upd_din [2];
  logic [47:0] cov_dout [2];

  stap_cov_updater u_cov_updater (
    .clk      (clk),
    .rst_n    (func_rst_n),
    .scan_en  (scan_en),
    .upd_valid(upd_valid_q),
    .upd_data (upd_data_q),
    .upd_epoch(upd_epoch_q),
    .upd_last (upd_last_q),
    .upd_ready(upd_ready),
    .upd_done (upd_done),
    .chan_en  (cfg_chan_en_q),
    .forget   (cfg_forget_q),
    .cov_shift(cfg_cov_shift_q),
    .cov_men  (upd_men),
    .cov_wen  (upd_wen),
    .cov_ren  (upd_ren),
    .cov0_addr(upd_addr[0]),
    .cov1_addr(upd_addr[1]),
    .cov0_din (upd_din[0]),
    .cov1_din (upd_din[1]),
    .cov0_dout(cov_dout[0]),
    .cov1_dout(cov_dout[1])
  );

  // covariance read port: macro, capture register, output register

  logic [1:0] cov_men;
  logic [1:0] cov_ren;
  logic [7:0] cov_addr [2];
  logic [1:0] read_hit;
  logic       read_macro_valid;
  logic       read_macro_sel;
  logic       read_capture_valid;
  logic       read_capture_sel;

  // The updater has the macros whenever it drives them, so the solver's
  // reads are answered only while the updater is idle.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      read_hit[macro] = cov_rd_en_q && cov_rd_addr_q[8] == macro[0] && !upd_men[macro];
      cov_men[macro] = upd_men[macro] || read_hit[macro];
      cov_ren[macro] = upd_men[macro] ? upd_ren[macro] : 1'b1;
      cov_addr[macro] = upd_men[macro] ? upd_addr[macro] : cov_rd_addr_q[7:0];
    end
  end

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      read_macro_valid <= 1'b0;
      read_macro_sel <= 1'b0;
      read_capture_valid <= 1'b0;
      read_capture_sel <= 1'b0;
    end else begin
      read_macro_valid <= |read_hit;
      read_macro_sel <= cov_rd_addr_q[8];
      read_capture_valid <= read_macro_valid;
      read_capture_sel <= read_macro_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture_valid) begin
      cov_rd_data <= cov_dout[read_capture_sel];
    end
  end

  // memory BIST, one engine per macro

  logic [3:0]  bist_done;
  logic [3:0]  bist_fail;
  logic [1:0]  wbank_bist_en;
  logic [1:0]  wbank_bist_men;
  logic [1:0]  wbank_bist_wen;
  logic [1:0]  wbank_bist_ren;
  logic [5:0]  wbank_bist_addr [2];
  logic [63:0] wbank_bist_din [2];
  logic [63:0] wbank_bist_bm [2];
  logic [1:0]  cov_bist_en;
  logic [1:0]  cov_bist_men;
  logic [1:0]  cov_bist_wen;
  logic [1:0]  cov_bist_ren;
  logic [7:0]  cov_bist_addr [2];
  logic [47:0] cov_bist_din [2];
  logic [47:0] cov_bist_bm [2];
  logic [63:0] wbank_dout [2];

  assign wbank_dout[0] = wbank0_dout;
  assign wbank_dout[1] = wbank1_dout;

  for (genvar bank = 0; bank < 2; bank++) begin : g_wbank_bist
    stap_mbist #(
      .ADDR_BITS(6),
      .DATA_BITS(64),
      .WORDS    (64)
    ) u_mbist (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .run      (mbist_run_q),
      .done     (bist_done[bank]),
      .fail     (bist_fail[bank]),
      .bist_en  (wbank_bist_en[bank]),
      .bist_men (wbank_bist_men[bank]),
      .bist_wen (wbank_bist_wen[bank]),
      .bist_ren (wbank_bist_ren[bank]),
      .bist_addr(wbank_bist_addr[bank]),
      .bist_din (wbank_bist_din[bank]),
      .bist_bm  (wbank_bist_bm[bank]),
      .mem_dout (wbank_dout[bank])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_cov_bist
    stap_mbist #(
      .ADDR_BITS(8),
      .DATA_BITS(48),
      .WORDS    (256)
    ) u_mbist (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .run      (mbist_run_q),
      .done     (bist_done[2+macro]),
      .fail     (bist_fail[2+macro]),
      .bist_en  (cov_bist_en[macro]),
      .bist_men (cov_bist_men[macro]),
      .bist_wen (cov_bist_wen[macro]),
      .bist_ren (cov_bist_ren[macro]),
      .bist_addr(cov_bist_addr[macro]),
      .bist_din (cov_bist_din[macro]),
      .bist_bm  (cov_bist_bm[macro]),
      .mem_dout (cov_dout[macro])
    );
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= &bist_done;
      mbist_fail <= (&bist_done) && (|bist_fail);
    end
  end

  // memories

  stap_sram_64x64 u_wbank0 (
    .clk      (clk),
    .men      (wbank_men[0]),
    .wen      (wbank_wen[0]),
    .ren      (wbank_ren[0]),
    .addr     (wbank0_addr),
    .din      (wbank_din),
    .bm       (wbank_bm),
    .dout     (wbank0_dout),
    .bist_en  (wbank_bist_en[0]),
    .bist_men (wbank_bist_men[0]),
    .bist_wen (wbank_bist_wen[0]),
    .bist_ren (wbank_bist_ren[0]),
    .bist_addr(wbank_bist_addr[0]),
    .bist_din (wbank_bist_din[0]),
    .bist_bm  (wbank_bist_bm[0])
  );

  stap_sram_64x64 u_wbank1 (
    .clk      (clk),
    .men      (wbank_men[1]),
    .wen      (wbank_wen[1]),
    .ren      (wbank_ren[1]),
    .addr     (wbank1_addr),
    .din      (wbank_din),
    .bm       (wbank_bm),
    .dout     (wbank1_dout),
    .bist_en  (wbank_bist_en[1]),
    .bist_men (wbank_bist_men[1]),
    .bist_wen (wbank_bist_wen[1]),
    .bist_ren (wbank_bist_ren[1]),
    .bist_addr(wbank_bist_addr[1]),
    .bist_din (wbank_bist_din[1]),
    .bist_bm  (wbank_bist_bm[1])
  );

  stap_sram_256x48 u_cov0 (
    .clk      (clk),
    .men      (cov_men[0]),
    .wen      (upd_wen[0]),
    .ren      (cov_ren[0]),
    .addr     (cov_addr[0]),
    .din      (upd_din[0]),
    .bm       ('1),
    .dout     (cov_dout[0]),
    .bist_en  (cov_bist_en[0]),
    .bist_men (cov_bist_men[0]),
    .bist_wen (cov_bist_wen[0]),
    .bist_ren (cov_bist_ren[0]),
    .bist_addr(cov_bist_addr[0]),
    .bist_din (cov_bist_din[0]),
    .bist_bm  (cov_bist_bm[0])
  );

  stap_sram_256x48 u_cov1 (
    .clk      (clk),
    .men      (cov_men[1]),
    .wen      (upd_wen[1]),
    .ren      (cov_ren[1]),
    .addr     (cov_addr[1]),
    .din      (upd_din[1]),
    .bm       ('1),
    .dout     (cov_dout[1]),
    .bist_en  (cov_bist_en[1]),
    .bist_men (cov_bist_men[1]),
    .bist_wen (cov_bist_wen[1]),
    .bist_ren (cov_bist_ren[1]),
    .bist_addr(cov_bist_addr[1]),
    .bist_din (cov_bist_din[1]),
    .bist_bm  (cov_bist_bm[1])
  );

endmodule
