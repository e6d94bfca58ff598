// Output bank in the east strip. The east channel register passes each
// beat on, and the bank loads it into the registers of its two streams on a
// clock gated for that pair. On the eighth beat every stream with a valid bit
// pulses bf_valid in the same cycle.
module stap_output_bank
  import stap_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [39:0]           beat_data,
  input  logic [1:0]            beat_valid,
  input  logic                  beat_first,

  output logic [CHANNELS-1:0]   bf_valid,
  output logic [20*CHANNELS-1:0] bf_data
);

  localparam int BEATS = CHANNELS / 2;

  logic [39:0]               channel_data;
  logic [1:0]                channel_valid;
  logic                      channel_first;
  logic [2:0]                beat;
  logic [BEATS-1:0]          load;
  logic [CHANNELS-3:0]       valid_hold;

  // east channel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
      channel_first <= 1'b0;
    end else begin
      channel_valid <= beat_valid;
      channel_first <= beat_first;
    end
  end

  always_ff @(posedge clk) begin
    channel_data <= beat_data;
  end

  // beat position: 0 with the first beat, then 1 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (channel_first) begin
      beat <= 3'd1;
    end else if (beat != 3'd0) begin
      beat <= beat + 3'd1;
    end
  end

  always_comb begin
    load = '0;
    load[0] = channel_first;
    for (int j = 1; j < BEATS; j++) begin
      load[j] = (beat == 3'(j));
    end
  end

  // stream pair registers
  for (genvar j = 0; j < BEATS; j++) begin : g_pair
    stap_gated_reg #(.WIDTH(40)) u_pair (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[j]),
      .d      (channel_data),
      .q      (bf_data[40 * j +: 40])
    );
  end

  // valid bits of the first seven pairs wait for the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_hold <= '0;
      bf_valid <= '0;
    end else begin
      for (int j = 0; j < BEATS - 1; j++) begin
        if (load[j]) begin
          valid_hold[2 * j +: 2] <= channel_valid;
        end
      end
      bf_valid <= load[BEATS-1] ? {channel_valid, valid_hold} : '0;
    end
  end

endmodule
