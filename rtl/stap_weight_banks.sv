// Control of the two weight banks. The active bank is read one word per
// cycle, three edges ahead of the operand register, and the shadow bank takes
// the solver's writes. Because a frame starts only when its snapshot is
// registered, words 0 to 2 of the next frame are fetched early and held (two in
// prefetch registers, one in the macro and its capture register), so the
// operand stream never waits. A pending swap turns the banks, with their
// exponents and output shift, when the first OLD word is read.
module stap_weight_banks
  import stap_pkg::*;
#(
  parameter int WIDTH = 32 * MAC_LANES
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             load,
  input  logic [5:0]       word,
  input  logic             old_begin,

  input  logic             wr_en,
  input  logic [5:0]       wr_addr,
  input  logic [63:0]      wr_data,
  input  logic [63:0]      wr_mask,
  input  logic             exp_wr_en,
  input  logic [1:0]       exp_chan,
  input  logic [3:0]       exp_data,
  input  logic             swap,
  input  logic [4:0]       out_shift,

  output logic [1:0]       bank_men,
  output logic [1:0]       bank_wen,
  output logic [1:0]       bank_ren,
  output logic [5:0]       bank0_addr,
  output logic [5:0]       bank1_addr,
  output logic [63:0]      bank_din,
  output logic [63:0]      bank_bm,
  input  logic [WIDTH-1:0] bank0_dout,
  input  logic [WIDTH-1:0] bank1_dout,

  output logic [WIDTH-1:0] weights,
  output logic             frame_bank,
  output logic [23:0]      shifts
);

  localparam logic [5:0] FRAME_WORDS = 6'(FRAME_CYCLES);
  localparam logic [5:0] HELD_WORD = 6'd2;

  logic             active;
  logic             pending;
  logic             flip;
  logic             next_active;

  logic [5:0]       read_addr;
  logic [5:0]       next_read;
  logic [5:0]       ahead;

  // what the macro and the capture register hold
  logic [5:0]       macro_word;
  logic             macro_bank;
  logic [5:0]       capture_word;
  logic             capture_bank;
  logic [WIDTH-1:0] capture;

  logic [WIDTH-1:0] prefetch0;
  logic [WIDTH-1:0] prefetch1;

  logic [3:0]       gain [2][4];
  logic [4:0]       shift [2];

  // swap
  assign flip = old_begin && pending;
  assign next_active = active ^ flip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
    end else begin
      active <= next_active;
      pending <= (pending && !flip) || swap;
    end
  end

  // read stream
  always_comb begin
    ahead = word + 6'd3;
    if (load) begin
      next_read = (ahead >= FRAME_WORDS) ? ahead - FRAME_WORDS : ahead;
    end else if (read_addr != HELD_WORD) begin
      next_read = read_addr + 6'd1;
    end else begin
      next_read = read_addr;
    end
  end

  // The reset state reads word 0 of bank 0, so the prefetch is full a few
  // cycles after reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      macro_word <= '0;
      macro_bank <= 1'b0;
      capture_word <= '0;
      capture_bank <= 1'b0;
    end else begin
      read_addr <= next_read;
      macro_word <= read_addr;
      macro_bank <= active;
      capture_word <= macro_word;
      capture_bank <= macro_bank;
    end
  end

  // macro requests: reads on the active bank, writes on the shadow bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 2'b01;
      bank_ren <= 2'b01;
      bank_wen <= 2'b00;
      bank0_addr <= '0;
      bank1_addr <= '0;
    end else begin
      bank_men[next_active] <= 1'b1;
      bank_ren[next_active] <= 1'b1;
      bank_wen[next_active] <= 1'b0;
      bank_men[!next_active] <= wr_en;
      bank_ren[!next_active] <= 1'b0;
      bank_wen[!next_active] <= wr_en;

      if (next_active) begin
        bank1_addr <= next_read;
      end else begin
        bank0_addr <= next_read;
      end
      if (wr_en && next_active) begin
        bank0_addr <= wr_addr;
      end
      if (wr_en && !next_active) begin
        bank1_addr <= wr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      bank_din <= wr_data;
      bank_bm <= wr_mask;
    end
  end

  // operand words
  assign capture = capture_bank ? bank1_dout : bank0_dout;

  always_ff @(posedge clk) begin
    if (capture_word == 6'd0) begin
      prefetch0 <= capture;
    end
    if (capture_word == 6'd1) begin
      prefetch1 <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (word == 6'd0 && capture_word != 6'd0) begin
        weights <= prefetch0;
      end else if (word == 6'd1 && capture_word != 6'd1) begin
        weights <= prefetch1;
      end else begin
        weights <= capture;
      end
    end
  end

  // exponents and output shift of each set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        shift[bank] <= '0;
        for (int chan = 0; chan < 4; chan++) begin
          gain[bank][chan] <= '0;
        end
      end
    end else begin
      if (exp_wr_en) begin
        gain[!next_active][exp_chan] <= exp_data;
      end
      if (swap) begin
        shift[!next_active] <= out_shift;
      end
    end
  end

  // set of the frame, latched when its NEW phase starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bank <= 1'b0;
      shifts <= '0;
    end else if (start) begin
      frame_bank <= active;
      for (int chan = 0; chan < 4; chan++) begin
        shifts[6*chan +: 6] <= 6'(shift[active]) - 6'(gain[active][chan]);
      end
    end
  end

endmodule
