// Result serializer: sends the 16 streams east as eight 40-bit beats, two
// streams a beat in stream order, with the valid bit of each stream taken
// from the eligibility of the weight bank that computed it.
module stap_serializer
  import stap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   result_valid,
  input  logic [PARTS-1:0][79:0] result_data,
  input  logic [PARTS-1:0]       result_set,
  input  logic [1:0][CHANNELS-1:0] eligible,

  output logic [39:0]            beat_data,
  output logic [1:0]             beat_valid,
  output logic                   beat_first
);

  localparam int BEATS = CHANNELS / 2;

  logic [CHANNELS-1:0][19:0] stream;
  logic [CHANNELS-1:0]       stream_valid;
  logic [2:0]                beat;
  logic                      sending;
  logic [2:0]                select;

  // Stream k is local channel k / 4 of partition k mod 4.
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      stream[k] = result_data[k % PARTS][20 * (k / PARTS) +: 20];
      stream_valid[k] = eligible[result_set[k % PARTS]][k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (result_valid) begin
      sending <= 1'b1;
      beat <= 3'd1;
    end else if (sending) begin
      sending <= (beat != 3'(BEATS - 1));
      beat <= beat + 3'd1;
    end
  end

  assign select = result_valid ? 3'd0 : beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= (result_valid || sending) ? stream_valid[2 * select +: 2] : 2'b00;
      beat_first <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= {stream[2 * select + 1], stream[2 * select]};
  end

endmodule
