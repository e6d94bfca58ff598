// Covariance reader of the solver. On a request it reads the twelve diagonal
// words of a channel to find dmax and the scale n, then streams the 78 upper
// entries in storage order into a short FIFO, scaled, saturated and with the
// diagonal load added. Stream reads are credited against the FIFO, because
// data comes back seven cycles after the request and is pushed two later.
// Entries already claimed by passes on their way to the accumulator
// (reserved) leave within six cycles, before any new read can land.
module stap_solver_cov (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               request,
  input  logic [3:0]         channel,
  input  logic               flush,
  input  logic [15:0]        loading,
  output logic               busy,
  output logic [3:0]         current,
  output logic               scan_valid,
  output logic               scan_ok,

  output logic [2:0]         fifo_count,
  input  logic [2:0]         reserved,
  output logic signed [25:0] head_i,
  output logic signed [23:0] head_q,
  input  logic               pop,

  output logic               cov_rd_en,
  output logic [1:0]         cov_rd_part,
  output logic [8:0]         cov_rd_addr,
  input  logic [47:0]        cov_rd_data
);

  localparam int DEPTH = 3;
  localparam int RETURN_DELAY = 7;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    STREAM,
    FLUSH
  } state_t;

  // word index of diagonal entry i
  function automatic logic [6:0] diag_word(logic [3:0] i);
    int row;
    row = int'(i);
    return 7'(12 * row - row * (row - 1) / 2);
  endfunction

  state_t             state;
  logic [47:0]        data_q;
  logic [3:0]         channel_q;
  logic [6:0]         issued;
  logic [3:0]         scan_arrived;
  logic [3:0]         in_flight;
  logic               issue;
  logic               issue_scan;
  logic [6:0]         word;
  logic signed [23:0] dmax;
  logic [4:0]         scale;
  logic               push;

  assign busy = state != IDLE;
  assign current = channel_q;
  assign issue_scan = (state == SCAN) && (issued < 7'd12);
  assign issue = !flush
                 && (issue_scan
                     || ((state == STREAM) && (issued < 7'd78)
                         && ({1'b0, fifo_count} + in_flight < 4'(DEPTH) + {1'b0, reserved})));
  assign word = (state == SCAN) ? diag_word(issued[3:0]) : issued;

  // the stream meets the diagonal entries in storage order, one per row
  logic [3:0] diag_row;
  logic       issue_diag;

  assign issue_diag = issued == diag_word(diag_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_row <= '0;
    end else if (state != STREAM) begin
      diag_row <= '0;
    end else if (issue && issue_diag) begin
      diag_row <= diag_row + 4'd1;
    end
  end

  // read requests; the local channel's slot is macro bit 8 and offset 78
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_rd_en <= 1'b0;
      cov_rd_part <= '0;
      cov_rd_addr <= '0;
    end else begin
      cov_rd_en <= issue;
      if (issue) begin
        cov_rd_part <= channel_q[1:0];
        cov_rd_addr <= {channel_q[3], 8'(word) + (channel_q[2] ? 8'd78 : 8'd0)};
      end
    end
  end

  // a tag per request, delayed to the cycle its data comes back
  logic [RETURN_DELAY-1:0] tag_valid;
  logic [RETURN_DELAY-1:0] tag_scan;
  logic [RETURN_DELAY-1:0] tag_diag;
  logic                    arrive;
  logic                    arrive_scan;
  logic                    data_valid;
  logic                    scan_data_valid;
  logic                    scaled_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_scan <= '0;
      tag_diag <= '0;
    end else begin
      tag_valid <= {tag_valid[RETURN_DELAY-2:0], issue};
      tag_scan <= {tag_scan[RETURN_DELAY-2:0], issue_scan};
      tag_diag <= {tag_diag[RETURN_DELAY-2:0], issue && !issue_scan && issue_diag};
    end
  end

  assign arrive = tag_valid[RETURN_DELAY-1] && !tag_scan[RETURN_DELAY-1] && (state != FLUSH);
  assign arrive_scan = tag_valid[RETURN_DELAY-1] && tag_scan[RETURN_DELAY-1] && (state == SCAN);

  function automatic logic [4:0] bit_length(logic [22:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel_q <= '0;
      issued <= '0;
      scan_arrived <= '0;
      scan_valid <= 1'b0;
      scan_ok <= 1'b0;
      in_flight <= '0;
      dmax <= '0;
      scale <= '0;
    end else if (flush) begin
      state <= FLUSH;
      scan_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(issue && !issue_scan) - 4'(push);
      case (state)
        IDLE: begin
          if (request) begin
            state <= SCAN;
            channel_q <= channel;
            issued <= '0;
            scan_arrived <= '0;
            scan_valid <= 1'b0;
            dmax <= 24'sh800000;
          end
        end
        SCAN: begin
          if (issue) begin
            issued <= issued + 7'd1;
          end
          if (scan_data_valid) begin
            scan_arrived <= scan_arrived + 4'd1;
            if ($signed(data_q[23:0]) > dmax) begin
              dmax <= $signed(data_q[23:0]);
            end
          end
          if (scan_arrived == 4'd12) begin
            scan_valid <= 1'b1;
            scan_ok <= dmax > 0;
            scale <= 5'd23 - bit_length(dmax[22:0]);
            issued <= '0;
            state <= (dmax > 0) ? STREAM : IDLE;
          end
        end
        STREAM: begin
          if (issue) begin
            issued <= issued + 7'd1;
          end
          if (issued == 7'd78) begin
            state <= IDLE;
          end
        end
        default: begin
          // wait until every request in flight has come back and been dropped
          if ((tag_valid == '0) && !data_valid && !scaled_valid) begin
            state <= IDLE;
            in_flight <= '0;
          end
        end
      endcase
    end
  end

  // scale and saturate
  logic               data_gclk;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic               scaled_diag;
  logic               scaled_gclk;
  logic               data_diag;

  // The part fits after the shift if none of its top n bits below the sign
  // differs from the sign.
  function automatic logic signed [23:0] scale_part(logic signed [23:0] part, logic [4:0] n);
    logic [22:0] differs;
    logic [22:0] reach;
    differs = part[22:0] ^ {23{part[23]}};
    reach = ~(23'h7FFFFF >> n);
    if ((differs & reach) == '0) begin
      return part << n;
    end
    return part[23] ? -24'sd8388608 : 24'sd8388607;
  endfunction

  stap_clock_gate u_data_gate (
    .clk    (clk),
    .enable (arrive || arrive_scan),
    .scan_en(scan_en),
    .gclk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= cov_rd_data;
  end

  stap_clock_gate u_scaled_gate (
    .clk    (clk),
    .enable (data_valid),
    .scan_en(scan_en),
    .gclk   (scaled_gclk)
  );

  always_ff @(posedge scaled_gclk) begin
    scaled_i <= scale_part(data_q[23:0], scale);
    scaled_q <= scale_part(data_q[47:24], scale);
    scaled_diag <= data_diag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_diag <= 1'b0;
      scan_data_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      data_valid <= arrive && !flush;
      data_diag <= tag_diag[RETURN_DELAY-1];
      scan_data_valid <= arrive_scan && !flush;
      scaled_valid <= data_valid && !flush && (state != FLUSH);
    end
  end

  // FIFO of loaded entries
  logic [15:0]        load_value;
  logic [25:0]        loaded_i;
  logic [49:0]        entry [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;

  assign load_value = (loading[15:4] == '0) ? 16'd16 : loading;

  stap_solver_adder #(
    .WIDTH(26)
  ) u_load_adder (
    .a       (26'(scaled_i)),
    .b       (scaled_diag ? {4'd0, load_value, 6'd0} : 26'd0),
    .carry_in(1'b0),
    .sum     (loaded_i)
  );
  assign push = scaled_valid && (state != FLUSH) && !flush;

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return (slot == 2'(DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic        slot_gclk;
    logic [49:0] value;

    stap_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (push && (write_pointer == 2'(e))),
      .scan_en(scan_en),
      .gclk   (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      value <= {scaled_q, loaded_i};
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else if (flush || (state == FLUSH)) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_slot(read_pointer);
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  assign head_i = $signed(entry[read_pointer][25:0]);
  assign head_q = $signed(entry[read_pointer][49:26]);

endmodule
