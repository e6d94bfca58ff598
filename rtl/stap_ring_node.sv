// Register ring node. Every byte passes through one register. Packets
// addressed to this node queue writes and read fetches into the command FIFO
// towards the core, and the node answers in the status byte. Read data comes
// back through the response FIFO into the read-return register, which the
// next read of the same address collects.
module stap_ring_node
  import stap_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        out_rst_n,
  input  logic        core_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        cmd_push,
  output logic [48:0] cmd_data,
  input  logic        cmd_full,

  output logic        resp_pop,
  input  logic [31:0] resp_data,
  input  logic        resp_empty
);

  logic [3:0]  byte_index;
  logic        for_node;
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] data;
  logic        hit;

  logic        return_valid;
  logic [15:0] return_address;
  logic [31:0] return_data;

  logic        fetch_pending;
  logic        fetch_stale;
  logic [15:0] fetch_address;

  logic        is_write;
  logic        is_read;
  logic        hit_now;
  logic        hit_selected;
  logic        packet_end;
  logic        write_accept;
  logic        read_collect;
  logic        fetch_launch;
  logic [7:0]  status;
  logic [7:0]  return_byte;
  logic [7:0]  out_next;

  assign is_write = (command == RING_CMD_WRITE);
  assign is_read = (command == RING_CMD_READ);

  // byte position and packet fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
      for_node <= 1'b0;
      command <= '0;
      address <= '0;
      data <= '0;
      hit <= 1'b0;
    end else if (!ring_in_frame) begin
      byte_index <= '0;
      for_node <= 1'b0;
    end else begin
      byte_index <= (byte_index == 4'd8) ? 4'd0 : byte_index + 4'd1;
      case (byte_index)
        4'd0: for_node <= (ring_in_data == RING_NODE_ADDR);
        4'd1: command <= ring_in_data;
        4'd2: address[15:8] <= ring_in_data;
        4'd3: address[7:0] <= ring_in_data;
        4'd4: begin
          data <= {data[23:0], ring_in_data};
          hit <= hit_now;
        end
        4'd5, 4'd6, 4'd7: data <= {data[23:0], ring_in_data};
        4'd8: for_node <= 1'b0;
        default: ;
      endcase
    end
  end

  // An answer is held in the FIFO from the byte where a read hit is decided
  // to the status byte, so the data and status bytes of one packet agree.
  // Earlier in a packet it is taken, so a poll collects at any spacing.
  assign resp_pop = ~resp_empty & core_ready & ~(for_node & (byte_index >= 4'd4));

  // read hit, decided at the first data byte
  assign hit_now = for_node & is_read & return_valid & (return_address == address);
  assign hit_selected = (byte_index == 4'd4) ? hit_now : hit;

  assign packet_end = ring_in_frame & for_node & (byte_index == 4'd8);

  // status byte
  always_comb begin
    if (!core_ready) begin
      status = RING_STATUS_BUSY;
    end else if (is_write) begin
      status = cmd_full ? RING_STATUS_BUSY : RING_STATUS_ACK;
    end else if (is_read) begin
      status = hit ? RING_STATUS_ACK : RING_STATUS_BUSY;
    end else begin
      status = RING_STATUS_ERROR;
    end
  end

  assign write_accept = packet_end & is_write & ~cmd_full & core_ready;
  assign read_collect = packet_end & is_read & hit;
  assign fetch_launch = packet_end & is_read & ~hit & ~fetch_pending & ~cmd_full & core_ready;

  assign cmd_push = write_accept | fetch_launch;
  assign cmd_data = {is_write, address, data};

  // Fetch and read-return state is cleared while the link to the core is
  // stopped, so a read after a core reset always fetches again.
  always_ff @(posedge ring_clk or negedge core_ready) begin
    if (!core_ready) begin
      return_valid <= 1'b0;
      return_address <= '0;
      return_data <= '0;
      fetch_pending <= 1'b0;
      fetch_stale <= 1'b0;
      fetch_address <= '0;
    end else begin
      if (resp_pop && fetch_pending) begin
        fetch_pending <= 1'b0;
        if (!fetch_stale) begin
          return_valid <= 1'b1;
          return_address <= fetch_address;
          return_data <= resp_data;
        end
      end

      if (fetch_launch) begin
        fetch_pending <= 1'b1;
        fetch_stale <= 1'b0;
        fetch_address <= address;
      end

      if (read_collect) begin
        return_valid <= 1'b0;
      end

      if (write_accept) begin
        if (return_address == address) begin
          return_valid <= 1'b0;
        end
        if (fetch_address == address) begin
          fetch_stale <= 1'b1;
        end
      end
    end
  end

  // forwarded byte
  always_comb begin
    case (byte_index)
      4'd4: return_byte = return_data[31:24];
      4'd5: return_byte = return_data[23:16];
      4'd6: return_byte = return_data[15:8];
      default: return_byte = return_data[7:0];
    endcase
  end

  always_comb begin
    out_next = ring_in_data;
    if (ring_in_frame && for_node) begin
      if (byte_index == 4'd8) begin
        out_next = status;
      end else if (byte_index >= 4'd4 && hit_selected) begin
        out_next = return_byte;
      end
    end
  end

  // The output register is cleared at once, so the ring goes quiet as soon
  // as its reset falls. Nothing in the node samples it.
  always_ff @(posedge ring_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_next;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
