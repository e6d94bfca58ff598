// Despread snapshot port. The mouth register accepts one beat per cycle and
// checks the burst framing as it goes, so dsnap_ready can fall right after
// beat 191. Beats of a burst pass the east channel register and are staged
// in their partition, four channels' worth each. A well framed burst ends
// with upd_last to every partition one cycle after its last beat, and the
// port then holds ready low until the epoch sequencer ends the epoch.
module stap_despread_port
  import stap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dsnap_valid,
  output logic        dsnap_ready,
  input  logic [31:0] dsnap_data,
  input  logic        dsnap_last,
  input  logic        dsnap_epoch,

  input  logic        seq_busy,
  input  logic        epoch_end,
  input  logic        parts_ready,

  output logic        epoch_mark,
  output logic        burst_good,
  output logic        receiving,
  output logic        overrun_event,
  output logic [1:0]  framing_error_events,

  output logic [PARTS-1:0] upd_valid,
  output logic [31:0]      upd_data,
  output logic [PARTS-1:0] upd_epoch,
  output logic             upd_last
);

  localparam logic [3:0] LAST_INDEX = 4'(DIM - 1);
  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  // position after an epoch beat, which is channel 0, element 0
  localparam logic [3:0] EPOCH_CHANNEL = LAST_INDEX == 4'd0 ? 4'd1 : 4'd0;
  localparam logic [3:0] EPOCH_INDEX = LAST_INDEX == 4'd0 ? 4'd0 : 4'd1;
  localparam logic       EPOCH_FINAL = LAST_CHANNEL == 4'd0 && LAST_INDEX == 4'd1;

  logic        accept;
  logic        in_burst;
  logic [3:0]  channel;
  logic [3:0]  index;
  logic        at_final;
  logic        hold;
  logic        overrun_counted;

  logic        active;
  logic        beat_final;
  logic        wrap;
  logic [3:0]  run_channel;
  logic [3:0]  run_index;
  logic        run_final;
  logic        run_first;
  logic        good;
  logic        early_last;
  logic        missing_last;
  logic        mid_burst;
  logic        hold_next;

  logic        mouth_valid;
  logic [31:0] mouth_data;
  logic [1:0]  mouth_part;
  logic        mouth_first;
  logic        mouth_good;

  logic        channel_valid;
  logic [31:0] channel_data;
  logic [1:0]  channel_part;
  logic        channel_first;
  logic        channel_good;
  logic        apply;

  // framing of the accepted beat
  assign accept = dsnap_valid & dsnap_ready;
  assign active = dsnap_epoch | in_burst;
  assign beat_final = ~dsnap_epoch & at_final;

  // The next position is worked out from the registers for a beat within the
  // burst and from constants for an epoch beat, so dsnap_epoch, which comes
  // late in the cycle, only selects between them.
  assign wrap = index == LAST_INDEX;
  assign run_channel = wrap ? channel + 4'd1 : channel;
  assign run_index = wrap ? 4'd0 : index + 4'd1;
  assign run_final = (channel == LAST_CHANNEL) && (index == LAST_INDEX - 4'd1);
  assign run_first = (channel < 4'(PARTS)) && (index == 4'd0);

  assign good = accept & active & beat_final & dsnap_last;
  assign early_last = accept & active & ~beat_final & dsnap_last;
  assign missing_last = accept & active & beat_final & ~dsnap_last;
  assign mid_burst = accept & dsnap_epoch & in_burst;

  assign hold_next = (hold & ~epoch_end) | good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      channel <= '0;
      index <= '0;
      at_final <= 1'b0;
      hold <= 1'b0;
      dsnap_ready <= 1'b0;
    end else begin
      if (accept && active) begin
        in_burst <= ~dsnap_last & ~beat_final;
        channel <= dsnap_epoch ? EPOCH_CHANNEL : run_channel;
        index <= dsnap_epoch ? EPOCH_INDEX : run_index;
        at_final <= dsnap_epoch ? EPOCH_FINAL : run_final;
      end
      hold <= hold_next;
      dsnap_ready <= ~hold_next & parts_ready;
    end
  end

  // overrun: an epoch beat offered during UPDATE or SOLVE, once per burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_counted <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= dsnap_valid & dsnap_epoch & seq_busy & ~overrun_counted;
      if (accept && dsnap_epoch) begin
        overrun_counted <= 1'b0;
      end else if (dsnap_valid && dsnap_epoch && seq_busy) begin
        overrun_counted <= 1'b1;
      end
    end
  end

  // mouth register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_valid <= 1'b0;
      mouth_first <= 1'b0;
      mouth_good <= 1'b0;
      epoch_mark <= 1'b0;
      burst_good <= 1'b0;
      framing_error_events <= '0;
    end else begin
      mouth_valid <= accept & active;
      mouth_first <= dsnap_epoch | run_first;
      mouth_good <= good;
      epoch_mark <= accept & dsnap_epoch;
      burst_good <= good;
      framing_error_events <= {1'b0, mid_burst} + {1'b0, early_last | missing_last};
    end
  end

  always_ff @(posedge clk) begin
    mouth_data <= dsnap_data;
    mouth_part <= dsnap_epoch ? 2'd0 : channel[1:0];
  end

  assign receiving = in_burst;

  // east channel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
      channel_first <= 1'b0;
      channel_good <= 1'b0;
    end else begin
      channel_valid <= mouth_valid;
      channel_first <= mouth_first;
      channel_good <= mouth_good;
    end
  end

  always_ff @(posedge clk) begin
    channel_data <= mouth_data;
    channel_part <= mouth_part;
  end

  // staging registers towards the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_epoch <= '0;
      apply <= 1'b0;
      upd_last <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        upd_valid[p] <= channel_valid && (channel_part == 2'(p));
        upd_epoch[p] <= channel_valid && channel_first && (channel_part == 2'(p));
      end
      apply <= channel_good;
      upd_last <= apply;
    end
  end

  always_ff @(posedge clk) begin
    upd_data <= channel_data;
  end

endmodule
