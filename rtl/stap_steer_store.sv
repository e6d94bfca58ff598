// Port arbitration of the steering memory. The solver reads it during
// SOLVE, a steering commit copies the staging slot into a channel's vector
// while the solver is idle, and register accesses get the port when neither
// is pending. A copy moves one word every three cycles: read, wait for the
// capture register, write. A copy that has started always runs to its end,
// even through a core reset, so a vector is never left half copied.
module stap_steer_store (
  input  logic        clk,
  input  logic        hold_n,
  input  logic        allow,

  input  logic        solver_rd_en,
  input  logic [7:0]  solver_rd_addr,

  output logic        reg_free,
  input  logic        reg_en,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  input  logic        commit_write,
  input  logic [3:0]  commit_chan,
  output logic        commit_busy,
  output logic        copy_busy,

  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,
  input  logic [31:0] mem_dout
);

  localparam logic [3:0] LAST_WORD = 4'd11;
  localparam int SETTLE_CYCLES = 40;

  logic       allow_q;
  logic [SETTLE_CYCLES-1:0] settle;
  logic       settled;
  logic       pending;
  logic [3:0] pending_chan;
  logic       copy_active;
  logic [1:0] phase;
  logic [3:0] word;
  logic [7:0] target;
  logic       copy_start;
  logic       copy_read;
  logic       copy_write;

  // The engine has no asynchronous reset, because a reset edge inside a copy
  // write would move the macro's address and enables in its setup window. The
  // reset reaches it on clock edges (hold_n): a pending commit is dropped,
  // and the engine is cleared only after the reset has lasted longer than any
  // copy, which also sets it at power-up. allow is registered because the
  // core reset clears the sequencer and the solver at any moment.
  always_ff @(posedge clk) begin
    allow_q <= allow;
    settle <= hold_n ? '0 : {settle[SETTLE_CYCLES-2:0], 1'b1};
  end

  assign settled = settle[SETTLE_CYCLES-1];

  // commit and copy
  assign copy_start = allow_q && hold_n && pending && !copy_active;
  assign copy_read = copy_active && (phase == 2'd0);
  assign copy_write = copy_active && (phase == 2'd2);
  assign commit_busy = pending || copy_active;
  assign copy_busy = copy_start || copy_active;

  always_ff @(posedge clk) begin
    if (settled) begin
      pending <= 1'b0;
      pending_chan <= '0;
      copy_active <= 1'b0;
      phase <= '0;
      word <= '0;
      target <= '0;
    end else begin
      if (copy_start) begin
        pending <= 1'b0;
        copy_active <= 1'b1;
        phase <= 2'd0;
        word <= '0;
        target <= {1'b0, pending_chan, 3'd0} + {2'd0, pending_chan, 2'd0};
      end else if (copy_active) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (copy_write) begin
          word <= word + 4'd1;
          target <= target + 8'd1;
          if (word == LAST_WORD) begin
            copy_active <= 1'b0;
          end
        end
      end

      if (!hold_n) begin
        pending <= 1'b0;
      end else if (commit_write) begin
        pending <= 1'b1;
        pending_chan <= commit_chan;
      end
    end
  end

  assign reg_free = allow_q && !pending && !copy_active;

  // macro port
  always_comb begin
    mem_men = 1'b0;
    mem_wen = 1'b0;
    mem_ren = 1'b0;
    mem_addr = reg_addr;
    mem_din = reg_wdata;
    if (solver_rd_en) begin
      mem_men = 1'b1;
      mem_ren = 1'b1;
      mem_addr = solver_rd_addr;
    end else if (copy_read) begin
      mem_men = 1'b1;
      mem_ren = 1'b1;
      mem_addr = {4'hC, word};
    end else if (copy_write) begin
      mem_men = 1'b1;
      mem_wen = 1'b1;
      mem_addr = target;
      mem_din = mem_dout;
    end else if (reg_en) begin
      mem_men = 1'b1;
      mem_wen = reg_write;
      mem_ren = !reg_write;
    end
  end

endmodule
