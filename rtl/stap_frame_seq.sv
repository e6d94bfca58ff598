// Frame sequencer. A registered snapshot starts a frame of FRAME_CYCLES
// words: the NEW phase finishes the four outputs from the tap-0 terms, and
// the OLD phase builds the next partial sums from taps 1 and 2. A snapshot
// that arrives while a frame is still running is ignored. The sequencer tags
// every operand word for the lanes and times the result register.
module stap_frame_seq
  import stap_pkg::*;
#(
  parameter int CHAN_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 snap_valid,

  output logic                 start,
  output logic                 load,
  output logic [5:0]           word,
  output logic                 old_begin,

  output logic                 use_snapshot,
  output logic                 use_previous,
  output logic [1:0]           element,

  output logic                 op_valid,
  output logic                 op_clear,
  output logic                 op_done,
  output logic [CHAN_BITS-1:0] op_chan,

  output logic                 result_due
);

  localparam logic [5:0] NEW_WORDS = 6'(NEW_CYCLES);
  localparam logic [5:0] LAST_WORD = 6'(FRAME_CYCLES - 1);
  localparam logic [5:0] LAST_NEW_WORD = 6'(NEW_CYCLES - 1);

  // The first OLD word is read three edges before it reaches the operand
  // register, so the bank swap is decided when word NEW_CYCLES - 3 loads.
  localparam logic [5:0] SWAP_WORD = 6'(NEW_CYCLES - 3);

  logic       running;
  logic [5:0] next_word;
  logic       primed;
  logic [5:0] result_delay;

  logic       is_new;
  logic       is_tap2;
  logic       clear;

  assign start = snap_valid && !running;
  assign load = start || running;
  assign word = start ? '0 : next_word;
  assign old_begin = running && next_word == SWAP_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      next_word <= '0;
    end else if (start) begin
      running <= 1'b1;
      next_word <= 6'd1;
    end else if (running) begin
      next_word <= next_word + 6'd1;
      if (next_word == LAST_WORD) begin
        running <= 1'b0;
      end
    end
  end

  // Until one OLD phase has run there is no partial sum, and the cleared
  // tap line makes zero the right one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (load && word == NEW_WORDS) begin
      primed <= 1'b1;
    end
  end

  // word decode
  assign is_new = word < NEW_WORDS;
  assign is_tap2 = word >= 2 * NEW_WORDS;
  assign element = word[1:0];
  assign use_snapshot = start;
  assign use_previous = is_tap2;
  assign clear = (word[1:0] == 2'd0) && (is_new ? !primed : !is_tap2);

  // operand tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_clear <= 1'b0;
      op_done <= 1'b0;
      op_chan <= '0;
    end else begin
      op_valid <= load;
      op_clear <= load && clear;
      op_done <= load && is_new && word[1:0] == 2'd3;
      op_chan <= word[2 +: CHAN_BITS];
    end
  end

  // result timing: two multiplier stages, accumulate, round, saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_delay <= '0;
    end else begin
      result_delay <= {result_delay[4:0], load && word == LAST_NEW_WORD};
    end
  end

  assign result_due = result_delay[5];

endmodule
