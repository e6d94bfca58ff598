// Register ring master and byte monitor for the stap_top testbench
module stap_ring_master
  import stap_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int REPLY_TIMEOUT = 16;
  localparam int ATTEMPT_LIMIT = 4000;
  localparam int TRAIN_LENGTH = 12;

  // request kinds
  localparam int KIND_ATTEMPT = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_EXPECT = 3;
  localparam int KIND_EXCHANGE = 4;
  localparam int KIND_TRAIN = 5;
  localparam int STATUS_LOST = -1;

  logic [31:0] random_state = 32'h2f6e_2b1d;

  // transmit side
  logic [71:0] tx_queue_bytes [$];
  int          tx_queue_length [$];
  logic [71:0] tx_bytes = '0;
  int          tx_length = 0;
  int          tx_index = 0;
  logic        tx_active = 1'b0;
  logic        frame_noise = 1'b0;
  int          gap_bytes = 0;
  int          idle_left = 0;
  event        byte_driven;

  // receive side
  logic [71:0] rx_bytes = '0;
  int          rx_length = 0;
  logic [71:0] rx_queue_bytes [$];
  int          rx_queue_length [$];

  // forwarding monitor
  logic [7:0]  previous_in_data = '0;
  logic        previous_in_frame = 1'b0;
  logic        previous_in_replaceable = 1'b0;
  int          mirror_count = 0;
  logic        mirror_ours = 1'b0;
  int          release_edges = 0;
  int          held_edges = 0;
  logic        released_once = 1'b0;
  logic        resync_wait = 1'b1;

  // requests from the bench, served one at a time
  int          requests = 0;
  int          served = 0;
  int          request_kind = 0;
  logic [7:0]  request_command = '0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_mask = '0;
  logic [31:0] request_expected = '0;
  string       request_name = "";
  int          request_length = 9;
  logic [71:0] request_packets [TRAIN_LENGTH];
  int          request_count = 0;

  int          result_status = 0;
  logic [31:0] result_data = '0;
  logic [71:0] result_echo = '0;
  int          result_echo_length = 0;
  logic [71:0] result_echoes [TRAIN_LENGTH];
  int          result_echo_count = 0;

  // statistics
  int          packets_sent = 0;
  int          busy_answers = 0;
  int          lost_replies = 0;

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    for (int index = 0; index < TRAIN_LENGTH; index++) begin
      request_packets[index] = '0;
      result_echoes[index] = '0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL ring: %s (time %0t)", message, $time);
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void seed(input int value);
    random_state = 32'h9e37_79b9 ^ value;
    if (random_state == 0) random_state = 32'h1;
    void'(random_word());
  endfunction

  function automatic logic [71:0] make_packet(input logic [7:0] node, input logic [7:0] command,
                                              input logic [15:0] address, input logic [31:0] data,
                                              input logic [7:0] status);
    return {node, command, address, data, status};
  endfunction

  function automatic logic transmitting();
    return tx_active || tx_queue_length.size() > 0;
  endfunction

  // Drive on the falling edge so that the node samples settled bytes. The
  // node may join as late as the fourth rising edge after ring_rst_n rises,
  // so a packet starts after the third at the earliest. Each packet is
  // followed by gap_bytes idle bytes before the next one starts.
  always @(negedge ring_clk) begin
    if (!tx_active && tx_queue_length.size() > 0 && release_edges >= 3 && idle_left == 0) begin
      tx_bytes = tx_queue_bytes.pop_front();
      tx_length = tx_queue_length.pop_front();
      tx_index = 0;
      tx_active = 1'b1;
    end
    if (tx_active) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= tx_bytes[71 - 8 * tx_index -: 8];
      tx_index = tx_index + 1;
      if (tx_index == tx_length) begin
        tx_active = 1'b0;
        idle_left = gap_bytes;
      end
      -> byte_driven;
    end else begin
      if (idle_left > 0) idle_left--;
      ring_in_frame <= frame_noise ? random_word()[9] : 1'b0;
      ring_in_data <= random_word()[31:24];
    end
  end

  // Reply collection and the one-cycle forwarding check
  always @(posedge ring_clk) begin
    if (!ring_rst_n) release_edges = 0;
    else if (release_edges < 1000) release_edges++;

    if (!ring_rst_n) begin
      held_edges++;
      if (held_edges > (released_once ? 1 : 2) && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
        fail($sformatf("ring_out_frame/data %b/%02h while ring_rst_n is low", ring_out_frame, ring_out_data));
      resync_wait = 1'b1;
      if (rx_length != 0) begin
        rx_queue_bytes.push_back(rx_bytes);
        rx_queue_length.push_back(rx_length);
        rx_length = 0;
      end
    end else begin
      if (release_edges >= 5 && !resync_wait) begin
        if (ring_out_frame !== previous_in_frame)
          fail($sformatf("ring_out_frame %b, expected %b from the previous cycle", ring_out_frame, previous_in_frame));
        if (!previous_in_replaceable && ring_out_data !== previous_in_data)
          fail($sformatf("ring_out_data %02h, expected %02h from the previous cycle", ring_out_data, previous_in_data));
      end

      if (ring_out_frame) begin
        rx_bytes[71 - 8 * rx_length -: 8] = ring_out_data;
        rx_length = rx_length + 1;
      end
      if (rx_length == 9 || (!ring_out_frame && rx_length != 0)) begin
        rx_queue_bytes.push_back(rx_bytes);
        rx_queue_length.push_back(rx_length);
        rx_length = 0;
      end

      // Bytes taken from the fourth edge on must come out one cycle later.
      // A packet already under way at the release is let through unchecked.
      if (release_edges >= 3 && resync_wait && !ring_in_frame && !ring_out_frame && rx_length == 0)
        resync_wait = 1'b0;
    end

    if (ring_rst_n) begin
      released_once = released_once || held_edges > 0;
      held_edges = 0;
    end

    // mirror of the node's byte counter
    previous_in_data = ring_in_data;
    previous_in_frame = ring_in_frame;
    previous_in_replaceable = 1'b0;
    if (!ring_rst_n || resync_wait || !ring_in_frame) begin
      mirror_count = 0;
    end else begin
      if (mirror_count == 0) mirror_ours = (ring_in_data == RING_NODE_ADDR);
      previous_in_replaceable = mirror_ours && mirror_count >= 4;
      mirror_count = (mirror_count == 8) ? 0 : mirror_count + 1;
    end
  end

  // Post a request and wait until it has been served
  task automatic request(input int kind, input logic [7:0] command, input logic [15:0] address,
                         input logic [31:0] data, input logic [31:0] mask, input logic [31:0] expected,
                         input string name);
    request_kind = kind;
    request_command = command;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_expected = expected;
    request_name = name;
    requests++;
    wait (served == requests);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    request(KIND_WRITE, 8'h00, address, data, '0, '0, "");
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    request(KIND_READ, 8'h00, address, '0, '0, '0, "");
    data = result_data;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string name);
    request(KIND_EXPECT, 8'h00, address, '0, mask, expected, name);
  endtask

  task automatic attempt(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                         output int status, output logic [31:0] read_data);
    request(KIND_ATTEMPT, command, address, data, '0, '0, "");
    status = result_status;
    read_data = result_data;
  endtask

  // framed_length below 9 abandons the packet
  task automatic exchange(input logic [71:0] packet, input int framed_length,
                          output logic [71:0] echo, output int echo_length);
    request_packets[0] = packet;
    request_length = framed_length;
    request(KIND_EXCHANGE, 8'h00, '0, '0, '0, '0, "");
    echo = result_echo;
    echo_length = result_echo_length;
  endtask

  // Up to TRAIN_LENGTH packets, gap_bytes idle bytes apart
  task automatic exchange_train(input int count);
    request_count = count;
    request(KIND_TRAIN, 8'h00, '0, '0, '0, '0, "");
  endtask

  // Every timed ring access runs in this one process. Verilator inlines a
  // task at each call, and a bench that called the access tasks directly
  // grew to tens of megabytes of C++.
  initial begin
    logic [71:0] packet;
    logic [71:0] echo;
    logic [7:0]  status;
    int          waited;
    int          attempts;
    logic        done;
    forever begin
      wait (requests != served);
      attempts = 0;
      done = 1'b0;
      while (!done) begin
        // one packet, or a train of them, out and back
        rx_queue_bytes.delete();
        rx_queue_length.delete();
        if (request_kind == KIND_EXCHANGE) begin
          tx_queue_bytes.push_back(request_packets[0]);
          tx_queue_length.push_back(request_length);
          packets_sent++;
        end else if (request_kind == KIND_TRAIN) begin
          for (int index = 0; index < request_count; index++) begin
            tx_queue_bytes.push_back(request_packets[index]);
            tx_queue_length.push_back(9);
            packets_sent++;
          end
        end else begin
          packet = make_packet(RING_NODE_ADDR,
                               request_kind == KIND_ATTEMPT ? request_command :
                               request_kind == KIND_WRITE ? RING_CMD_WRITE : RING_CMD_READ,
                               request_address, request_kind == KIND_READ || request_kind == KIND_EXPECT ? 32'h0 : request_data,
                               8'h00);
          tx_queue_bytes.push_back(packet);
          tx_queue_length.push_back(9);
          packets_sent++;
        end
        @(posedge ring_clk);
        while (transmitting()) @(posedge ring_clk);
        waited = 0;
        while (rx_queue_length.size() < (request_kind == KIND_TRAIN ? request_count : 1) && waited < REPLY_TIMEOUT) begin
          @(posedge ring_clk);
          waited++;
        end

        if (request_kind == KIND_EXCHANGE) begin
          result_echo = rx_queue_length.size() > 0 ? rx_queue_bytes[0] : '0;
          result_echo_length = rx_queue_length.size() > 0 ? rx_queue_length[0] : 0;
          done = 1'b1;
        end else if (request_kind == KIND_TRAIN) begin
          result_echo_count = 0;
          while (rx_queue_length.size() > 0 && result_echo_count < TRAIN_LENGTH) begin
            result_echoes[result_echo_count] = rx_queue_bytes.pop_front();
            if (rx_queue_length.pop_front() != 9) fail("a packet of a back-to-back train came back cut short");
            result_echo_count++;
          end
          done = 1'b1;
        end else begin
          // the node's answer, held to the protocol
          result_data = '0;
          if (rx_queue_length.size() == 0 || rx_queue_length[0] != 9) begin
            lost_replies++;
            result_status = STATUS_LOST;
          end else begin
            echo = rx_queue_bytes[0];
            status = echo[7:0];
            result_status = int'(status);
            if (echo[71:40] !== packet[71:40])
              fail($sformatf("header bytes changed: sent %h, got %h", packet[71:40], echo[71:40]));
            if (status != RING_STATUS_ACK && status != RING_STATUS_BUSY && status != RING_STATUS_ERROR)
              fail($sformatf("status byte %02h is not ACK, BUSY or ERROR", status));
            if (packet[63:56] != RING_CMD_WRITE && packet[63:56] != RING_CMD_READ && status != RING_STATUS_ERROR)
              fail($sformatf("command %02h answered %02h, expected ERROR", packet[63:56], status));
            if ((packet[63:56] == RING_CMD_WRITE || packet[63:56] == RING_CMD_READ) && status == RING_STATUS_ERROR)
              fail($sformatf("command %02h for %04h answered ERROR", packet[63:56], packet[55:40]));
            if (packet[63:56] == RING_CMD_READ && status == RING_STATUS_ACK) result_data = echo[39:8];
            else if (echo[39:8] !== packet[39:8])
              fail($sformatf("data bytes changed with no data returned: sent %h, got %h, status %02h",
                             packet[39:8], echo[39:8], status));
            if (status == RING_STATUS_BUSY) busy_answers++;
          end
          attempts++;
          done = request_kind == KIND_ATTEMPT || result_status == int'(RING_STATUS_ACK);
          if (!done && attempts >= ATTEMPT_LIMIT)
            fail($sformatf("access of %04h still not acknowledged after %0d attempts", request_address, attempts));
          if (done && request_kind == KIND_EXPECT && (result_data & request_mask) !== (request_expected & request_mask))
            fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", request_name, request_address,
                           result_data, request_expected, request_mask));
        end
      end
      served++;
    end
  end

endmodule
