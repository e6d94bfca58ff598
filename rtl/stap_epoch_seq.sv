// Epoch sequencer. At the epoch mark it copies the settings into the working
// set that the partitions and the solver use for this epoch. After a well
// framed burst it waits for every partition's upd_done, runs the solver if it
// is enabled, then requests the swap and returns to idle, so the next burst
// is accepted while the swap waits for a snapshot. The next solve waits until
// results come from the new bank. Output eligibility is kept for each bank
// parity, so the swap changes bf_valid on the same snapshot as the weights.
module stap_epoch_seq
  import stap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   set_solver_enable,
  input  logic [CHANNELS-1:0]    set_chan_enable,
  input  logic [15:0]            set_forget,
  input  logic [15:0]            set_loading,
  input  logic [4:0]             set_cov_shift,
  input  logic [4:0]             set_out_shift,
  input  logic [15:0]            set_alpha_floor,

  input  logic                   epoch_mark,
  input  logic                   burst_good,
  input  logic [PARTS-1:0]       upd_done,
  input  logic                   copy_active,
  input  logic                   result_valid,
  input  logic [PARTS-1:0]       result_set,

  output logic [CHANNELS-1:0]    ws_chan_enable,
  output logic [15:0]            ws_forget,
  output logic [15:0]            ws_loading,
  output logic [4:0]             ws_cov_shift,
  output logic [4:0]             ws_out_shift,
  output logic [15:0]            ws_alpha_floor,

  output logic                   solver_start,
  input  logic                   solver_done,
  output logic                   swap,

  output logic                   busy,
  output logic                   epoch_end,
  output logic                   swapped,
  output logic                   swap_event,
  output logic [1:0][CHANNELS-1:0] eligible
);

  typedef enum logic [1:0] {
    IDLE,
    UPDATE,
    SOLVE
  } state_t;

  state_t           state;
  logic             ws_solver_enable;
  logic [PARTS-1:0] done_seen;
  logic [PARTS-1:0] done_all;
  logic             active_bank;
  logic             new_bank_seen;
  logic             swap_pending;

  // working set
  stap_setting_reg #(
    .WIDTH      (75),
    .RESET_VALUE({1'b0, 16'h0000, 16'hF5C3, 16'h0100, 5'd0, 5'd14, 16'h0010})
  ) u_working_set (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (epoch_mark),
    .d      ({set_solver_enable, set_chan_enable, set_forget, set_loading,
              set_cov_shift, set_out_shift, set_alpha_floor}),
    .q      ({ws_solver_enable, ws_chan_enable, ws_forget, ws_loading,
              ws_cov_shift, ws_out_shift, ws_alpha_floor})
  );

  assign done_all = done_seen | upd_done;
  assign new_bank_seen = result_valid && (result_set == {PARTS{~active_bank}});

  // epoch states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done_seen <= '0;
      solver_start <= 1'b0;
      swap <= 1'b0;
      epoch_end <= 1'b0;
      swap_event <= 1'b0;
      swapped <= 1'b0;
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      eligible <= '0;
    end else begin
      solver_start <= 1'b0;
      swap <= 1'b0;
      epoch_end <= 1'b0;
      swap_event <= 1'b0;
      case (state)
        IDLE: begin
          done_seen <= '0;
          if (burst_good) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          done_seen <= done_all;
          if ((&done_all) && !copy_active && !swap_pending) begin
            if (ws_solver_enable) begin
              solver_start <= 1'b1;
              state <= SOLVE;
            end else begin
              epoch_end <= 1'b1;
              state <= IDLE;
            end
          end
        end
        SOLVE: begin
          if (solver_done) begin
            swap <= 1'b1;
            swap_pending <= 1'b1;
            eligible[~active_bank] <= ws_chan_enable;
            epoch_end <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      // swap completion, seen on the first results from the new bank
      if (swap_pending && new_bank_seen) begin
        active_bank <= ~active_bank;
        swapped <= 1'b1;
        swap_event <= 1'b1;
        swap_pending <= 1'b0;
      end
    end
  end

  assign busy = (state == UPDATE) || (state == SOLVE);

endmodule
