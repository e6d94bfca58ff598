// Register map behind the ring node. Commands are taken from the command
// FIFO one at a time. Settings and counters are plain registers, and every
// access in the steering range goes through the steering store, which only
// lets it pass while the solver does not own the memory. Reads answer through
// the response FIFO.
module stap_reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_rst_n,
  input  logic        scan_en,

  input  logic        cmd_empty,
  input  logic [48:0] cmd_data,
  output logic        cmd_pop,
  input  logic        resp_full,
  output logic        resp_push,
  output logic [31:0] resp_data,

  output logic        solver_enable,
  output logic [15:0] chan_enable,
  output logic [15:0] forget,
  output logic [15:0] loading,
  output logic [4:0]  cov_shift,
  output logic [4:0]  out_shift,
  output logic [15:0] alpha_floor,

  input  logic        steer_free,
  output logic        steer_en,
  output logic        steer_write,
  output logic [7:0]  steer_addr,
  output logic [31:0] steer_wdata,
  input  logic [31:0] steer_rdata,
  output logic        commit_write,
  output logic [3:0]  commit_chan,
  input  logic        commit_busy,

  input  logic        status_busy,
  input  logic        status_receiving,
  input  logic        status_swapped,
  input  logic        solve_fail_event,
  input  logic        overrun_event,
  input  logic [1:0]  framing_error_events,
  input  logic        swap_event,
  input  logic [15:0] failed_channels,
  input  logic [63:0] weight_exp
);

  localparam logic [31:0] ID_VALUE = 32'h53544150;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_CHAN_EN = 16'h0002;
  localparam logic [15:0] ADDR_FORGET = 16'h0003;
  localparam logic [15:0] ADDR_LOADING = 16'h0004;
  localparam logic [15:0] ADDR_COV_SHIFT = 16'h0005;
  localparam logic [15:0] ADDR_OUT_SHIFT = 16'h0006;
  localparam logic [15:0] ADDR_ALPHA_FLOOR = 16'h0007;
  localparam logic [15:0] ADDR_STEER_COMMIT = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h0009;
  localparam logic [15:0] ADDR_SOLVE_FAILS = 16'h000A;
  localparam logic [15:0] ADDR_OVERRUNS = 16'h000B;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h000C;
  localparam logic [15:0] ADDR_EPOCHS = 16'h000D;
  localparam logic [15:0] ADDR_FAILED_CHANNELS = 16'h000E;
  localparam logic [15:0] ADDR_WEIGHT_EXP = 16'h000F;
  localparam logic [15:0] ADDR_WEIGHT_EXP_HI = 16'h0010;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    STEER_WAIT,
    STEER_CAPTURE,
    RESPOND
  } state_t;

  state_t      state;
  logic        cmd_is_write;
  logic [15:0] cmd_address;
  logic [31:0] cmd_wdata;

  logic        in_steer_range;
  logic        in_stage;
  logic        in_vector;
  logic        execute;
  logic        reg_write;
  logic        reg_read;
  logic        resp_load;
  logic [31:0] resp_value;
  logic [31:0] reg_value;
  logic [3:0]  commit_value;

  logic [15:0] solve_fails;
  logic [15:0] overruns;
  logic [15:0] framing_errors;
  logic [15:0] epochs;

  // command decode
  assign in_steer_range = (cmd_address >= 16'h0100) && (cmd_address <= 16'h02BF);
  assign in_stage = (cmd_address[15:4] == 12'h010) && (cmd_address[3:0] <= 4'd11);
  assign in_vector = (cmd_address >= 16'h0200) && (cmd_address <= 16'h02BF);

  // Steering accesses wait here with the command held, which is the same
  // as waiting at the head of the FIFO.
  assign execute = (state == EXECUTE) && (!in_steer_range || steer_free);
  assign reg_write = execute && cmd_is_write;
  assign reg_read = execute && !cmd_is_write;

  // command sequence
  assign cmd_pop = (state == IDLE) && !cmd_empty;
  assign resp_push = (state == RESPOND) && !resp_full;

  always_ff @(posedge clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!cmd_empty) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (execute) begin
            if (cmd_is_write) begin
              state <= IDLE;
            end else if (in_stage || in_vector) begin
              state <= STEER_WAIT;
            end else begin
              state <= RESPOND;
            end
          end
        end
        STEER_WAIT: state <= STEER_CAPTURE;
        STEER_CAPTURE: state <= RESPOND;
        RESPOND: begin
          if (!resp_full) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  stap_gated_reg #(.WIDTH(49)) u_command (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (cmd_pop),
    .d      (cmd_data),
    .q      ({cmd_is_write, cmd_address, cmd_wdata})
  );

  // steering memory access
  assign steer_en = execute && in_steer_range && (in_stage || (in_vector && !cmd_is_write));
  assign steer_write = cmd_is_write;
  assign steer_addr = in_stage ? {4'hC, cmd_address[3:0]} : cmd_address[7:0];
  assign steer_wdata = cmd_wdata;

  assign commit_write = reg_write && (cmd_address == ADDR_STEER_COMMIT);
  assign commit_chan = cmd_wdata[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_value <= '0;
    end else if (commit_write) begin
      commit_value <= commit_chan;
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_enable <= 1'b0;
      cov_shift <= 5'd0;
      out_shift <= 5'd14;
    end else if (reg_write) begin
      if (cmd_address == ADDR_CTRL) begin
        solver_enable <= cmd_wdata[0];
      end
      if (cmd_address == ADDR_COV_SHIFT) begin
        cov_shift <= cmd_wdata[4:0];
      end
      if (cmd_address == ADDR_OUT_SHIFT) begin
        out_shift <= cmd_wdata[4:0];
      end
    end
  end

  stap_setting_reg #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_chan_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (reg_write && (cmd_address == ADDR_CHAN_EN)),
    .d      (cmd_wdata[15:0]),
    .q      (chan_enable)
  );

  stap_setting_reg #(.WIDTH(16), .RESET_VALUE(16'hF5C3)) u_forget (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (reg_write && (cmd_address == ADDR_FORGET)),
    .d      (cmd_wdata[15:0]),
    .q      (forget)
  );

  stap_setting_reg #(.WIDTH(16), .RESET_VALUE(16'h0100)) u_loading (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (reg_write && (cmd_address == ADDR_LOADING)),
    .d      (cmd_wdata[15:0]),
    .q      (loading)
  );

  stap_setting_reg #(.WIDTH(16), .RESET_VALUE(16'h0010)) u_alpha_floor (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (reg_write && (cmd_address == ADDR_ALPHA_FLOOR)),
    .d      (cmd_wdata[15:0]),
    .q      (alpha_floor)
  );

  // event counters
  stap_event_counter #(.SATURATE(1'b1)) u_solve_fails (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (reg_write && (cmd_address == ADDR_SOLVE_FAILS)),
    .events({1'b0, solve_fail_event}),
    .count (solve_fails)
  );

  stap_event_counter #(.SATURATE(1'b1)) u_overruns (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (reg_write && (cmd_address == ADDR_OVERRUNS)),
    .events({1'b0, overrun_event}),
    .count (overruns)
  );

  stap_event_counter #(.SATURATE(1'b1)) u_framing_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (reg_write && (cmd_address == ADDR_FRAMING_ERRORS)),
    .events(framing_error_events),
    .count (framing_errors)
  );

  stap_event_counter #(.SATURATE(1'b0)) u_epochs (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .events({1'b0, swap_event}),
    .count (epochs)
  );

  // read data
  always_comb begin
    case (cmd_address)
      ADDR_ID: reg_value = ID_VALUE;
      ADDR_CTRL: reg_value = {31'd0, solver_enable};
      ADDR_CHAN_EN: reg_value = {16'd0, chan_enable};
      ADDR_FORGET: reg_value = {16'd0, forget};
      ADDR_LOADING: reg_value = {16'd0, loading};
      ADDR_COV_SHIFT: reg_value = {27'd0, cov_shift};
      ADDR_OUT_SHIFT: reg_value = {27'd0, out_shift};
      ADDR_ALPHA_FLOOR: reg_value = {16'd0, alpha_floor};
      ADDR_STEER_COMMIT: reg_value = {commit_busy, 27'd0, commit_value};
      ADDR_STATUS: reg_value = {29'd0, status_swapped, status_receiving, status_busy};
      ADDR_SOLVE_FAILS: reg_value = {16'd0, solve_fails};
      ADDR_OVERRUNS: reg_value = {16'd0, overruns};
      ADDR_FRAMING_ERRORS: reg_value = {16'd0, framing_errors};
      ADDR_EPOCHS: reg_value = {16'd0, epochs};
      ADDR_FAILED_CHANNELS: reg_value = {16'd0, failed_channels};
      ADDR_WEIGHT_EXP: reg_value = weight_exp[31:0];
      ADDR_WEIGHT_EXP_HI: reg_value = weight_exp[63:32];
      default: reg_value = 32'd0;
    endcase
  end

  assign resp_load = (reg_read && !(in_stage || in_vector)) || (state == STEER_CAPTURE);
  assign resp_value = (state == STEER_CAPTURE) ? steer_rdata : reg_value;

  stap_gated_reg #(.WIDTH(32)) u_resp_data (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (resp_load),
    .d      (resp_value),
    .q      (resp_data)
  );

endmodule
