// March C- engine for one single-port macro. It walks the elements
// up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0 with all-zero
// and all-one backgrounds, one operation per cycle, and leaves the macro all
// zero. Read data is checked three edges after the read is issued, when it
// has passed the macro and the wrapper's capture register.
module stap_mbist #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 48,
  parameter int WORDS = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  output logic                 done,
  output logic                 fail,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic [DATA_BITS-1:0] bist_bm,
  input  logic [DATA_BITS-1:0] mem_dout
);

  localparam logic [ADDR_BITS-1:0] FIRST_WORD = '0;
  localparam logic [ADDR_BITS-1:0] LAST_WORD = ADDR_BITS'(WORDS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    TEST,
    DRAIN,
    FINISHED
  } state_t;

  state_t               state;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;
  logic                 din_bit;

  // read check pipeline: issue, macro, capture
  logic [2:0]           check_valid;
  logic [2:0]           check_value;

  // element table
  logic                 two_ops;
  logic                 down;
  logic                 op_read;
  logic                 op_value;
  logic                 last_op_here;
  logic                 last_address;
  logic [2:0]           next_element;

  always_comb begin
    two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    down = element >= 3'd3;
    op_read = (element != 3'd0) && !second_op;

    // reads expect the background the previous element wrote
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: op_value = op_read ? 1'b0 : 1'b1;
      3'd2: op_value = op_read ? 1'b1 : 1'b0;
      3'd3: op_value = op_read ? 1'b0 : 1'b1;
      3'd4: op_value = op_read ? 1'b1 : 1'b0;
      default: op_value = 1'b0;
    endcase

    next_element = element + 3'd1;
    last_op_here = !two_ops || second_op;
    last_address = down ? (address == FIRST_WORD) : (address == LAST_WORD);
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      done <= 1'b0;
      bist_en <= 1'b0;
    end else if (!run) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      done <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      bist_en <= 1'b1;

      case (state)
        IDLE: begin
          state <= TEST;
        end

        TEST: begin
          if (!last_op_here) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
            end else begin
              element <= next_element;
              address <= (next_element >= 3'd3) ? LAST_WORD : FIRST_WORD;
            end
          end
        end

        DRAIN: begin
          if (check_valid == '0) begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end

        default: begin
          done <= 1'b1;
        end
      endcase
    end
  end

  // macro operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din_bit <= 1'b0;
    end else if (run && state == TEST) begin
      bist_men <= 1'b1;
      bist_wen <= !op_read;
      bist_ren <= op_read;
      bist_addr <= address;
      din_bit <= op_value;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  // Every data bit carries the same background, so one flop drives them all.
  assign bist_din = {DATA_BITS{din_bit}};
  assign bist_bm = '1;

  // compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      fail <= 1'b0;
    end else if (!run) begin
      check_valid <= '0;
      check_value <= '0;
      fail <= 1'b0;
    end else begin
      check_valid <= {check_valid[1:0], state == TEST && op_read};
      check_value <= {check_value[1:0], op_value};
      if (check_valid[2] && (mem_dout != {DATA_BITS{check_value[2]}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
