// Unit bench of the ring node, the clock-crossing FIFOs, the register block
// and the steering store
`timescale 1ps / 1ps

module stap_ring_tb;
  import stap_pkg::*;

  localparam time CLK_HALF = 3571ps;
  localparam time RING_HALF = 20000ps;
  localparam time RESET_LENGTH = 320ns;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_FORGET = 16'h0003;
  localparam logic [15:0] ADDR_LOADING = 16'h0004;
  localparam logic [15:0] ADDR_STEER_COMMIT = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h0009;
  localparam logic [15:0] ADDR_OVERRUNS = 16'h000B;
  localparam logic [15:0] ADDR_STAGE0 = 16'h0100;
  localparam logic [15:0] ADDR_VECTOR = 16'h0200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [7:0] ring_in_data = '0;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;

  logic       seq_busy = 1'b0;
  logic       receiving = 1'b0;
  logic       overrun_event = 1'b0;

  int errors = 0;
  logic check_bytes = 1'b1;

  always #CLK_HALF clk = ~clk;

  always #RING_HALF ring_clk = ~ring_clk;

  // device under test
  logic        core_rst_n;
  logic        func_rst_n;
  logic        func_hold_n;
  logic        part_rst_n;
  logic        core_link_n;
  logic        core_fifo_rst_n;
  logic        ring_node_rst_n;
  logic        ring_out_rst_n;
  logic        ring_link_n;
  logic        ring_fifo_rst_n;
  logic        cmd_push;
  logic [48:0] cmd_push_data;
  logic        cmd_full;
  logic        cmd_pop;
  logic [48:0] cmd_head;
  logic        cmd_empty;
  logic        cmd_waiting;
  logic        resp_push;
  logic [31:0] resp_push_data;
  logic        resp_full;
  logic        resp_pop;
  logic [31:0] resp_head;
  logic        resp_empty;
  logic        steer_free;
  logic        steer_en;
  logic        steer_write;
  logic [7:0]  steer_addr;
  logic [31:0] steer_wdata;
  logic        commit_write;
  logic [3:0]  commit_chan;
  logic        commit_busy;
  logic        copy_busy;
  logic        steer_men;
  logic        steer_wen;
  logic        steer_ren;
  logic [7:0]  steer_mem_addr;
  logic [31:0] steer_din;
  logic [31:0] steer_dout;
  logic        solver_enable;
  logic [15:0] chan_enable;
  logic [15:0] forget;
  logic [15:0] loading;
  logic [4:0]  cov_shift;
  logic [4:0]  out_shift;
  logic [15:0] alpha_floor;

  stap_reset_control u_reset (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .mbist_run      (1'b0),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .func_rst_n     (func_rst_n),
    .func_hold_n    (func_hold_n),
    .part_rst_n     (part_rst_n),
    .core_link_n    (core_link_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .ring_node_rst_n(ring_node_rst_n),
    .ring_out_rst_n (ring_out_rst_n),
    .ring_link_n    (ring_link_n),
    .ring_fifo_rst_n(ring_fifo_rst_n)
  );

  stap_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_node_rst_n),
    .out_rst_n     (ring_out_rst_n),
    .core_ready    (ring_link_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_push_data),
    .cmd_full      (cmd_full),
    .resp_pop      (resp_pop),
    .resp_data     (resp_head),
    .resp_empty    (resp_empty)
  );

  assign cmd_waiting = !cmd_empty && core_link_n;

  stap_async_fifo #(.WIDTH(49), .DEPTH_BITS(1)) u_cmd_fifo (
    .wr_clk  (ring_clk),
    .wr_rst_n(ring_fifo_rst_n),
    .wr_en   (cmd_push),
    .wr_data (cmd_push_data),
    .wr_full (cmd_full),
    .rd_clk  (clk),
    .rd_rst_n(core_fifo_rst_n),
    .rd_en   (cmd_pop),
    .rd_data (cmd_head),
    .rd_empty(cmd_empty)
  );

  stap_async_fifo #(.WIDTH(32), .DEPTH_BITS(1)) u_resp_fifo (
    .wr_clk  (clk),
    .wr_rst_n(core_fifo_rst_n),
    .wr_en   (resp_push),
    .wr_data (resp_push_data),
    .wr_full (resp_full),
    .rd_clk  (ring_clk),
    .rd_rst_n(ring_fifo_rst_n),
    .rd_en   (resp_pop),
    .rd_data (resp_head),
    .rd_empty(resp_empty)
  );

  stap_reg_block u_reg_block (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .cmd_rst_n           (core_link_n),
    .scan_en             (1'b0),
    .cmd_empty           (!cmd_waiting),
    .cmd_data            (cmd_head),
    .cmd_pop             (cmd_pop),
    .resp_full           (resp_full),
    .resp_push           (resp_push),
    .resp_data           (resp_push_data),
    .solver_enable       (solver_enable),
    .chan_enable         (chan_enable),
    .forget              (forget),
    .loading             (loading),
    .cov_shift           (cov_shift),
    .out_shift           (out_shift),
    .alpha_floor         (alpha_floor),
    .steer_free          (steer_free),
    .steer_en            (steer_en),
    .steer_write         (steer_write),
    .steer_addr          (steer_addr),
    .steer_wdata         (steer_wdata),
    .steer_rdata         (steer_dout),
    .commit_write        (commit_write),
    .commit_chan         (commit_chan),
    .commit_busy         (commit_busy),
    .status_busy         (seq_busy),
    .status_receiving    (receiving),
    .status_swapped      (1'b0),
    .solve_fail_event    (1'b0),
    .overrun_event       (overrun_event),
    .framing_error_events(2'b00),
    .swap_event          (1'b0),
    .failed_channels     (16'h0000),
    .weight_exp          (64'h0)
  );

  stap_steer_store u_steer_store (
    .clk           (clk),
    .hold_n        (func_hold_n),
    .allow         (!seq_busy),
    .solver_rd_en  (1'b0),
    .solver_rd_addr(8'h00),
    .reg_free      (steer_free),
    .reg_en        (steer_en),
    .reg_write     (steer_write),
    .reg_addr      (steer_addr),
    .reg_wdata     (steer_wdata),
    .commit_write  (commit_write),
    .commit_chan   (commit_chan),
    .commit_busy   (commit_busy),
    .copy_busy     (copy_busy),
    .mem_men       (steer_men),
    .mem_wen       (steer_wen),
    .mem_ren       (steer_ren),
    .mem_addr      (steer_mem_addr),
    .mem_din       (steer_din),
    .mem_dout      (steer_dout)
  );

  stap_sram_256x32 u_steer (
    .clk      (clk),
    .men      (steer_men),
    .wen      (steer_wen),
    .ren      (steer_ren),
    .addr     (steer_mem_addr),
    .din      (steer_din),
    .bm       ({32{1'b1}}),
    .dout     (steer_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr(8'h00),
    .bist_din (32'h0),
    .bist_bm  (32'h0)
  );

  // packet driver and monitor
  logic [7:0] sent [9];
  logic [7:0] seen [9];

  task automatic send_packet(input logic [7:0] node, input logic [7:0] command,
                             input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] rdata);
    sent[0] = node;
    sent[1] = command;
    sent[2] = address[15:8];
    sent[3] = address[7:0];
    sent[4] = data[31:24];
    sent[5] = data[23:16];
    sent[6] = data[15:8];
    sent[7] = data[7:0];
    sent[8] = 8'h00;
    for (int i = 0; i < 10; i++) begin
      @(negedge ring_clk);
      if (i < 9) begin
        ring_in_frame = 1'b1;
        ring_in_data = sent[i];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
      end
      if (i > 0 && check_bytes) begin
        if (!ring_out_frame) begin
          $display("ERROR: frame missing on output byte %0d", i - 1);
          errors++;
        end
        seen[i - 1] = ring_out_data;
      end
    end
    status = seen[8];
    rdata = {seen[4], seen[5], seen[6], seen[7]};
    for (int i = 0; i < 8 && check_bytes; i++) begin
      if (i < 4 || status != RING_STATUS_ACK || command != RING_CMD_READ || node != RING_NODE_ADDR) begin
        if (seen[i] != sent[i]) begin
          $display("ERROR: byte %0d changed from %02x to %02x", i, sent[i], seen[i]);
          errors++;
        end
      end
    end
  endtask

  task automatic expect_status(input string what, input logic [7:0] status, input logic [7:0] expected);
    if (status != expected) begin
      $display("ERROR: %s: status %02x, expected %02x", what, status, expected);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] rdata;
    send_packet(RING_NODE_ADDR, RING_CMD_WRITE, address, data, status, rdata);
    expect_status($sformatf("write %04x", address), status, RING_STATUS_ACK);
  endtask

  // One read packet, no repeat: returns its status.
  task automatic read_once(input logic [15:0] address, output logic [7:0] status, output logic [31:0] rdata);
    send_packet(RING_NODE_ADDR, RING_CMD_READ, address, 32'h0, status, rdata);
  endtask

  // Reads until ACK. The first answer must be BUSY, because every read
  // that collects data empties the read-return register.
  task automatic read_reg(input logic [15:0] address, output logic [31:0] rdata);
    logic [7:0] status;
    int tries;
    read_once(address, status, rdata);
    expect_status($sformatf("first read %04x", address), status, RING_STATUS_BUSY);
    tries = 1;
    while (status != RING_STATUS_ACK && tries < 50) begin
      read_once(address, status, rdata);
      tries++;
    end
    expect_status($sformatf("read %04x", address), status, RING_STATUS_ACK);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_reg(address, rdata);
    if (rdata !== expected) begin
      $display("ERROR: read %04x = %08x, expected %08x", address, rdata, expected);
      errors++;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
  endtask

  // Returns at the first falling ring_clk edge from which a packet is
  // taken: byte 0 is then sampled at the third rising edge after the
  // release, once the node's reset synchronizer has let go.
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    #1;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  // The ring is quiet and zero during its own reset.
  always @(posedge ring_clk) begin
    #1;
    if (!ring_rst_n && (ring_out_frame || ring_out_data != 8'h00)) begin
      $display("ERROR: ring output active in ring reset");
      errors++;
    end
  end

  logic [7:0]  status;
  logic [31:0] rdata;

  // Resets are asserted after a few clocks so that every reset net sees an
  // edge from a running state.
  initial begin
    #30ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // identifier and reset values
    check_read(ADDR_ID, 32'h53544150);
    check_read(ADDR_FORGET, 32'h0000F5C3);
    check_read(16'h0011, 32'h0);

    // write, read, read of one address
    write_reg(ADDR_FORGET, 32'hABCD1234);
    check_read(ADDR_FORGET, 32'h00001234);
    check_read(ADDR_FORGET, 32'h00001234);
    write_reg(ADDR_FORGET, 32'h00005678);
    check_read(ADDR_FORGET, 32'h00005678);

    // read, write, read of one address with data left in the read-return
    // register: the write empties it
    read_once(ADDR_LOADING, status, rdata);
    expect_status("launch loading", status, RING_STATUS_BUSY);
    repeat (20) @(posedge ring_clk);
    write_reg(ADDR_LOADING, 32'h00000777);
    check_read(ADDR_LOADING, 32'h00000777);

    // repeated status polls across a change
    receiving = 1'b1;
    check_read(ADDR_STATUS, 32'h2);
    check_read(ADDR_STATUS, 32'h2);
    receiving = 1'b0;
    check_read(ADDR_STATUS, 32'h0);
    seq_busy = 1'b1;
    check_read(ADDR_STATUS, 32'h1);
    seq_busy = 1'b0;
    check_read(ADDR_STATUS, 32'h0);

    // read-clear counter
    @(posedge clk);
    overrun_event = 1'b1;
    @(posedge clk);
    overrun_event = 1'b0;
    check_read(ADDR_OVERRUNS, 32'h1);
    write_reg(ADDR_OVERRUNS, 32'h0);
    check_read(ADDR_OVERRUNS, 32'h0);

    // other nodes and unknown commands
    send_packet(8'h11, RING_CMD_WRITE, ADDR_FORGET, 32'h1111, status, rdata);
    expect_status("other node", status, 8'h00);
    send_packet(RING_NODE_ADDR, 8'h07, ADDR_FORGET, 32'h2222, status, rdata);
    expect_status("unknown command", status, RING_STATUS_ERROR);
    check_read(ADDR_FORGET, 32'h00005678);

    // steering staging, commit and vector
    for (int i = 0; i < 12; i++) begin
      write_reg(ADDR_STAGE0 + 16'(i), 32'h1000_0000 + 32'(i));
    end
    write_reg(ADDR_STEER_COMMIT, 32'h5);
    check_read(ADDR_VECTOR + 16'd60 + 16'd11, 32'h1000_000B);
    check_read(ADDR_STEER_COMMIT, 32'h5);
    check_read(ADDR_STAGE0 + 16'd3, 32'h1000_0003);

    // commit while the solver owns the memory stays pending
    write_reg(ADDR_STAGE0, 32'h2000_0000);
    repeat (4) @(posedge ring_clk);
    seq_busy = 1'b1;
    write_reg(ADDR_STEER_COMMIT, 32'h6);
    check_read(ADDR_STEER_COMMIT, 32'h8000_0006);
    seq_busy = 1'b0;
    check_read(ADDR_VECTOR + 16'd72, 32'h2000_0000);
    check_read(ADDR_STEER_COMMIT, 32'h6);

    // stale fetch overtaken by a write
    seq_busy = 1'b1;
    read_once(ADDR_STAGE0 + 16'd1, status, rdata);
    expect_status("stale launch", status, RING_STATUS_BUSY);
    write_reg(ADDR_STAGE0 + 16'd1, 32'h3000_0001);
    repeat (10) @(posedge ring_clk);
    seq_busy = 1'b0;
    repeat (20) @(posedge ring_clk);
    check_read(ADDR_STAGE0 + 16'd1, 32'h3000_0001);

    // A steering write waits while the solver owns the memory, the
    // commands behind it fill the FIFO and the ring then sees BUSY.
    seq_busy = 1'b1;
    write_reg(ADDR_STAGE0 + 16'd4, 32'h6000_0004);
    write_reg(ADDR_FORGET, 32'h00000101);
    write_reg(ADDR_LOADING, 32'h00000202);
    send_packet(RING_NODE_ADDR, RING_CMD_WRITE, ADDR_FORGET, 32'h00000303, status, rdata);
    expect_status("write to a full FIFO", status, RING_STATUS_BUSY);
    seq_busy = 1'b0;
    check_read(ADDR_FORGET, 32'h00000101);
    check_read(ADDR_LOADING, 32'h00000202);
    check_read(ADDR_STAGE0 + 16'd4, 32'h6000_0004);

    // busy while the core is in reset, accepted in the first packet after
    rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    send_packet(RING_NODE_ADDR, RING_CMD_WRITE, ADDR_FORGET, 32'h4444, status, rdata);
    expect_status("write in core reset", status, RING_STATUS_BUSY);
    send_packet(RING_NODE_ADDR, RING_CMD_READ, ADDR_FORGET, 32'h0, status, rdata);
    expect_status("read in core reset", status, RING_STATUS_BUSY);
    rst_n = 1'b1;
    write_reg(ADDR_FORGET, 32'h00005555);
    check_read(ADDR_FORGET, 32'h00005555);
    check_read(ADDR_LOADING, 32'h00000100);

    // core reset with data waiting in the read-return register
    write_reg(ADDR_LOADING, 32'h00000AAA);
    read_once(ADDR_LOADING, status, rdata);
    expect_status("launch before reset", status, RING_STATUS_BUSY);
    repeat (20) @(posedge ring_clk);
    core_reset();
    repeat (4) @(posedge ring_clk);
    check_read(ADDR_LOADING, 32'h00000100);

    // core reset during an outstanding fetch
    write_reg(ADDR_STAGE0 + 16'd2, 32'h4000_0002);
    seq_busy = 1'b1;
    read_once(ADDR_STAGE0 + 16'd2, status, rdata);
    expect_status("launch held fetch", status, RING_STATUS_BUSY);
    repeat (5) @(posedge ring_clk);
    core_reset();
    seq_busy = 1'b0;
    repeat (4) @(posedge ring_clk);
    write_reg(ADDR_STAGE0 + 16'd2, 32'h5000_0002);
    check_read(ADDR_STAGE0 + 16'd2, 32'h5000_0002);

    // ring reset alone in mid-traffic keeps the core settings
    write_reg(ADDR_FORGET, 32'h00006666);
    check_bytes = 1'b0;
    fork
      begin
        read_once(ADDR_FORGET, status, rdata);
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_reset();
      end
    join
    check_bytes = 1'b1;
    check_read(ADDR_FORGET, 32'h00006666);
    if (forget != 16'h6666) begin
      $display("ERROR: ring reset changed a core setting");
      errors++;
    end

    // ring reset with a held fetch: the old answer must not be taken
    seq_busy = 1'b1;
    read_once(ADDR_STAGE0 + 16'd2, status, rdata);
    expect_status("launch before ring reset", status, RING_STATUS_BUSY);
    ring_reset();
    write_reg(ADDR_LOADING, 32'h00000BBB);
    seq_busy = 1'b0;
    check_read(ADDR_LOADING, 32'h00000BBB);

    if (errors == 0) begin
      $display("PASS stap_ring_tb");
    end else begin
      $display("FAIL stap_ring_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL stap_ring_tb: timeout");
    $finish;
  end

endmodule
