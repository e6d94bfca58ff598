// Reset edges swept across clock edges on the top netlist with SDF delays
`timescale 1ns/1ps
`include "probes.svh"

module stap_reset_timing_tb;

  parameter integer SCAN_CHAINS = 80;

  localparam real CLK_HALF = 3.571;
  localparam real RING_HALF = 20.0;
  localparam real RING_PHASE = 10.0;
  localparam real RESET_LENGTH = 320.0;
  localparam integer FLUSH_CYCLES = 64;
  localparam integer JOIN_EDGES = 10;
  localparam integer READ_ATTEMPTS = 16;
  localparam integer MAX_POINTS = 1024;

  localparam [7:0] NODE = 8'h2A;
  localparam [7:0] WRITE = 8'h01;
  localparam [7:0] READ = 8'h02;
  localparam [7:0] ACK = 8'h01;
  localparam [7:0] BUSY = 8'h02;

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_FORGET = 16'h0003;
  localparam [15:0] ADDR_COMMIT = 16'h0008;
  localparam [31:0] ID_VALUE = 32'h53544150;
  localparam [15:0] FORGET_RESET = 16'hF5C3;
  localparam [15:0] FORGET_NEW = 16'h0A3C;
  localparam integer STAGE_BASE = 192;

  // ports
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [7:0] ring_in_data = 8'h00;
  reg ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire sample_ready;
  wire dsnap_ready;
  wire [15:0] bf_valid;
  wire [319:0] bf_data;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  stap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sample_valid  (1'b0),
    .sample_ready  (sample_ready),
    .sample_data   (64'd0),
    .dsnap_valid   (1'b0),
    .dsnap_ready   (dsnap_ready),
    .dsnap_data    (32'd0),
    .dsnap_last    (1'b0),
    .dsnap_epoch   (1'b0),
    .bf_valid      (bf_valid),
    .bf_data       (bf_data),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // clocks
  always #(CLK_HALF) clk = ~clk;

  // The ring clock is stopped between points and restarted at a fixed phase
  // to a clk edge, so every point runs the same timeline up to its reset edge.
  reg ring_running = 1'b0;

  initial begin
    forever begin
      wait (ring_running);
      #(RING_PHASE);
      while (ring_running) begin
        ring_clk = 1'b1;
        #(RING_HALF);
        ring_clk = 1'b0;
        #(RING_HALF);
      end
    end
  end

  // steering memory contents
  reg [31:0] expected [0:255];
  reg [31:0] stage_first [0:11];
  reg [31:0] stage_second [0:11];

  task automatic fill_memory;
    integer address;
    begin
      for (address = 0; address < 256; address = address + 1) begin
        expected[address] = 32'h5EED0000 | address;
        if (address >= STAGE_BASE + 12)
          expected[address] = 32'hF00D0000 | address;
      end
      for (address = 0; address < 12; address = address + 1) begin
        stage_first[address] = 32'hC0DE0000 | address;
        stage_second[address] = 32'hBEEF0000 | address;
        expected[STAGE_BASE + address] = stage_first[address];
      end
      for (address = 0; address < 256; address = address + 1)
        `STEER_ARRAY[address] = expected[address];
    end
  endtask

  task automatic load_second_stage;
    integer index;
    begin
      for (index = 0; index < 12; index = index + 1) begin
        expected[STAGE_BASE + index] = stage_second[index];
        `STEER_ARRAY[STAGE_BASE + index] = stage_second[index];
      end
    end
  endtask

  // Copy and commit outcomes, read from the macro model's array. Every word
  // outside the channel's twelve must hold what the bench put there.
  function automatic string copy_outcome(input integer channel);
    integer address;
    integer base;
    integer foreign;
    integer first_foreign;
    integer new_words;
    integer old_words;
    begin
      base = 12 * channel;
      foreign = 0;
      first_foreign = -1;
      new_words = 0;
      old_words = 0;
      for (address = 0; address < 256; address = address + 1) begin
        if (address >= base && address < base + 12) begin
          if (`STEER_ARRAY[address] === stage_first[address - base])
            new_words = new_words + 1;
          else if (`STEER_ARRAY[address] === expected[address])
            old_words = old_words + 1;
        end else if (`STEER_ARRAY[address] !== expected[address]) begin
          foreign = foreign + 1;
          if (first_foreign < 0)
            first_foreign = address;
        end
      end
      if (foreign > 0)
        copy_outcome = $sformatf("foreign_%0d_words_first_0x%02h=%08h", foreign, first_foreign,
                                 `STEER_ARRAY[first_foreign]);
      else if (new_words + old_words < 12)
        copy_outcome = $sformatf("mixed_%0d_new_%0d_old", new_words, old_words);
      else if (new_words == 12)
        copy_outcome = "new";
      else if (old_words == 12)
        copy_outcome = "old";
      else
        copy_outcome = $sformatf("partial_%0d_new", new_words);
    end
  endfunction

  function automatic string commit_outcome(input integer channel);
    integer scan_channel;
    integer index;
    integer same;
    integer staged;
    integer changes;
    string text;
    begin
      changes = 0;
      text = "";
      for (scan_channel = 0; scan_channel < 16; scan_channel = scan_channel + 1) begin
        same = 0;
        staged = 0;
        for (index = 0; index < 12; index = index + 1) begin
          if (`STEER_ARRAY[12 * scan_channel + index] === expected[12 * scan_channel + index])
            same = same + 1;
          else if (`STEER_ARRAY[12 * scan_channel + index] === stage_second[index])
            staged = staged + 1;
        end
        if (same != 12) begin
          changes = changes + 1;
          if (staged == 12)
            text = $sformatf("%0s_channel%0d", text, scan_channel);
          else
            text = $sformatf("%0s_channel%0d_part", text, scan_channel);
        end
      end
      for (index = STAGE_BASE; index < 256; index = index + 1)
        if (`STEER_ARRAY[index] !== expected[index])
          changes = -1000;
      if (changes < 0)
        commit_outcome = "staging_changed";
      else if (changes == 0)
        commit_outcome = "none";
      else
        commit_outcome = $sformatf("commit%0s", text);
    end
  endfunction

  // Ring master. Bytes are driven on the falling edge, and each byte that
  // leaves the node is sampled soon after the rising edge that registers it,
  // since a ring reset later in that cycle clears the node's output.
  localparam real SAMPLE_DELAY = 5.0;

  real byte8_edge;

  task automatic ring_packet(input [7:0] command, input [15:0] address, input [31:0] data,
                             output [71:0] echo, output [8:0] framed);
    integer index;
    reg [71:0] packet;
    begin
      packet = {NODE, command, address, data, 8'h00};
      echo = 72'd0;
      framed = 9'd0;
      for (index = 0; index < 9; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data = packet[71 - 8 * index -: 8];
        @(posedge ring_clk);
        if (index == 8)
          byte8_edge = $realtime;
        #(SAMPLE_DELAY);
        echo[71 - 8 * index -: 8] = ring_out_data;
        framed[8 - index] = ring_out_frame;
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
      repeat (2) @(negedge ring_clk);
    end
  endtask

  task automatic ring_write(input [15:0] address, input [31:0] data, output [7:0] status);
    reg [71:0] echo;
    reg [8:0] framed;
    begin
      ring_packet(WRITE, address, data, echo, framed);
      status = (framed == 9'h1FF) ? echo[7:0] : 8'hFF;
    end
  endtask

  task automatic ring_read(input [15:0] address, output [31:0] data, output [7:0] status);
    reg [71:0] echo;
    reg [8:0] framed;
    integer attempt;
    begin
      status = BUSY;
      data = 32'd0;
      for (attempt = 0; attempt < READ_ATTEMPTS && status == BUSY; attempt = attempt + 1) begin
        ring_packet(READ, address, 32'd0, echo, framed);
        status = (framed == 9'h1FF) ? echo[7:0] : 8'hFF;
        data = echo[39:8];
      end
    end
  endtask

  // timeline probes
  real point_start;
  real last_clk_edge;
  real pending_edge;
  real setting_edge;
  real write_edge [0:11];
  integer write_count;
  reg watch_writes = 1'b0;
  reg watch_commit = 1'b0;
  reg watch_setting = 1'b0;

  always @(posedge clk) last_clk_edge = $realtime;

  always @(posedge `STEER_MACRO.A_CLK) begin
    if (watch_writes && `STEER_MACRO.A_MEN === 1'b1 && `STEER_MACRO.A_WEN === 1'b1
        && `STEER_MACRO.A_BIST_EN === 1'b0 && write_count < 12) begin
      write_edge[write_count] = $realtime - point_start;
      write_count = write_count + 1;
    end
  end

  always @(posedge `COMMIT_PENDING) begin
    if (watch_commit) begin
      pending_edge = last_clk_edge - point_start;
      watch_commit = 1'b0;
    end
  end

  always @(posedge `SETTING_CLOCK) begin
    if (watch_setting) begin
      setting_edge = last_clk_edge - point_start;
      watch_setting = 1'b0;
    end
  end

  reg point_setup_error;

  function automatic same_time(input real first, input real second);
    same_time = (first - second < 0.0005) && (second - first < 0.0005);
  endfunction

  // reset edge of a point
  integer event_kind;
  real event_time;
  reg event_done = 1'b1;

  localparam integer EVENT_NONE = 0;
  localparam integer EVENT_CORE = 1;
  localparam integer EVENT_RING = 2;

  task automatic arm_event(input integer kind, input real reference, input integer offset_ps);
    begin
      event_kind = kind;
      event_time = point_start + reference + offset_ps / 1000.0;
      event_done = (kind == EVENT_NONE);
      if (kind != EVENT_NONE) begin
        fork
          begin
            #(event_time - $realtime);
            if (event_kind == EVENT_CORE)
              rst_n = 1'b0;
            else
              ring_rst_n = 1'b0;
            #(RESET_LENGTH);
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            event_done = 1'b1;
          end
        join_none
      end
    end
  endtask

  // Every point starts from both resets held for longer than any copy, with
  // the ring clock stopped, and restarts both clocks' relation at a clk edge.
  task automatic start_point;
    begin
      wait (event_done);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
      ring_running = 1'b0;
      watch_writes = 1'b0;
      watch_commit = 1'b0;
      watch_setting = 1'b0;
      repeat (FLUSH_CYCLES) @(posedge clk);
      fill_memory();
      @(posedge clk);
      point_start = $realtime;
      ring_running = 1'b1;
      #1.0;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (JOIN_EDGES) @(negedge ring_clk);
    end
  endtask

  task automatic settle_after_event;
    begin
      wait (event_done);
      repeat (JOIN_EDGES) @(negedge ring_clk);
    end
  endtask

  // sweeps
  string sweep_name;
  integer sweep_kind;
  real reference;
  real timeline_check;
  integer timeline_errors;

  localparam integer SWEEP_COPY_FIRST = 0;
  localparam integer SWEEP_COPY_LAST = 1;
  localparam integer SWEEP_COMMIT = 2;
  localparam integer SWEEP_SETTING = 3;
  localparam integer SWEEP_STATUS_WRITE = 4;
  localparam integer SWEEP_STATUS_READ = 5;

  localparam integer COPY_CHANNEL = 11;
  localparam integer FIRST_CHANNEL = 3;
  localparam integer SECOND_CHANNEL = 12;

  // One point: the case's traffic with the reset edge at reference + offset,
  // or without a reset edge when calibrating. Returns the outcome and whether
  // the interface allows it.
  task automatic run_point(input integer calibrate, input integer offset_ps,
                           output string outcome, output reg allowed);
    reg [7:0] status;
    reg [31:0] data;
    reg [71:0] echo;
    reg [8:0] framed;
    real byte8_seen;
    begin
      start_point();
      outcome = "";
      allowed = 1'b0;
      point_setup_error = 1'b1;
      case (sweep_kind)
        SWEEP_COPY_FIRST, SWEEP_COPY_LAST: begin
          arm_event(calibrate ? EVENT_NONE : EVENT_CORE, reference, offset_ps);
          write_count = 0;
          watch_writes = 1'b1;
          ring_write(ADDR_COMMIT, COPY_CHANNEL, status);
          byte8_seen = byte8_edge - point_start;
          if (status !== ACK)
            outcome = $sformatf("setup_commit_status_%02h", status);
          else begin
            if (calibrate)
              timeline_check = byte8_seen;
            else if (!same_time(byte8_seen, timeline_check))
              timeline_errors = timeline_errors + 1;
            point_setup_error = 1'b0;
            repeat (12) @(negedge ring_clk);
            settle_after_event();
            outcome = copy_outcome(COPY_CHANNEL);
            allowed = (outcome == "new" || outcome == "old");
            if (calibrate) begin
              allowed = (outcome == "new" && write_count == 12);
              reference = write_edge[sweep_kind == SWEEP_COPY_FIRST ? 0 : 11];
            end
          end
        end

        SWEEP_COMMIT: begin
          arm_event(calibrate ? EVENT_NONE : EVENT_RING, reference, offset_ps);
          ring_write(ADDR_COMMIT, FIRST_CHANNEL, status);
          if (status !== ACK)
            outcome = $sformatf("setup_first_commit_status_%02h", status);
          else begin
            repeat (20) @(negedge ring_clk);
            if (copy_outcome(FIRST_CHANNEL) != "new")
              outcome = "setup_first_commit_not_copied";
            else begin
              for (data = 0; data < 12; data = data + 1)
                expected[12 * FIRST_CHANNEL + data] = stage_first[data];
              load_second_stage();
              watch_commit = 1'b1;
              ring_write(ADDR_COMMIT, SECOND_CHANNEL, status);
              byte8_seen = byte8_edge - point_start;
              if (status !== ACK)
                outcome = $sformatf("setup_second_commit_status_%02h", status);
              else begin
                if (calibrate)
                  timeline_check = byte8_seen;
                else if (!same_time(byte8_seen, timeline_check))
                  timeline_errors = timeline_errors + 1;
                point_setup_error = 1'b0;
                repeat (10) @(negedge ring_clk);
                settle_after_event();
                repeat (10) @(negedge ring_clk);
                outcome = commit_outcome(SECOND_CHANNEL);
                allowed = (outcome == "none" || outcome == "commit_channel12");
                if (calibrate) begin
                  allowed = (outcome == "commit_channel12" && !watch_commit);
                  reference = pending_edge;
                end
              end
            end
          end
        end

        SWEEP_SETTING: begin
          arm_event(calibrate ? EVENT_NONE : EVENT_RING, reference, offset_ps);
          watch_setting = 1'b1;
          ring_write(ADDR_FORGET, FORGET_NEW, status);
          byte8_seen = byte8_edge - point_start;
          if (status !== ACK)
            outcome = $sformatf("setup_write_status_%02h", status);
          else begin
            if (calibrate)
              timeline_check = byte8_seen;
            else if (!same_time(byte8_seen, timeline_check))
              timeline_errors = timeline_errors + 1;
            point_setup_error = 1'b0;
            settle_after_event();
            ring_read(ADDR_FORGET, data, status);
            if (status !== ACK)
              outcome = $sformatf("read_status_%02h", status);
            else begin
              outcome = $sformatf("forget_%04h", data[15:0]);
              allowed = (data === {16'd0, FORGET_RESET} || data === {16'd0, FORGET_NEW});
            end
            if (calibrate) begin
              allowed = allowed && data === {16'd0, FORGET_NEW} && !watch_setting;
              reference = setting_edge;
            end
          end
        end

        SWEEP_STATUS_WRITE: begin
          arm_event(calibrate ? EVENT_NONE : EVENT_CORE, reference, offset_ps);
          ring_packet(WRITE, ADDR_FORGET, FORGET_NEW, echo, framed);
          point_setup_error = 1'b0;
          byte8_seen = byte8_edge - point_start;
          status = echo[7:0];
          outcome = $sformatf("status_%02h", status);
          if (framed !== 9'h1FF)
            outcome = $sformatf("frame_%03h_status_%02h", framed, status);
          allowed = (framed === 9'h1FF) && (status === ACK || status === BUSY);
          if (calibrate) begin
            allowed = allowed && status === ACK;
            reference = byte8_seen;
          end else if (!same_time(byte8_seen, reference))
            timeline_errors = timeline_errors + 1;
          settle_after_event();
        end

        SWEEP_STATUS_READ: begin
          arm_event(calibrate ? EVENT_NONE : EVENT_CORE, reference, offset_ps);
          ring_packet(READ, ADDR_ID, 32'd0, echo, framed);
          if (echo[7:0] !== BUSY)
            outcome = $sformatf("setup_fetch_status_%02h", echo[7:0]);
          else begin
            point_setup_error = 1'b0;
            repeat (4) @(negedge ring_clk);
            ring_packet(READ, ADDR_ID, 32'd0, echo, framed);
            byte8_seen = byte8_edge - point_start;
            status = echo[7:0];
            outcome = $sformatf("status_%02h_data_%08h", status, echo[39:8]);
            if (framed !== 9'h1FF)
              outcome = $sformatf("frame_%03h_status_%02h", framed, status);
            allowed = (framed === 9'h1FF)
                      && (status === BUSY || (status === ACK && echo[39:8] === ID_VALUE));
            if (calibrate) begin
              allowed = allowed && status === ACK;
              reference = byte8_seen;
            end else if (!same_time(byte8_seen, reference))
              timeline_errors = timeline_errors + 1;
          end
          settle_after_event();
        end

        default: outcome = "unknown_sweep";
      endcase
    end
  endtask

  // coarse sweep, then fine steps between coarse points that differ
  integer coarse_from;
  integer coarse_to;
  integer coarse_step;
  integer fine_step;
  integer coarse_offset [0:MAX_POINTS-1];
  string coarse_outcome [0:MAX_POINTS-1];
  integer coarse_count;
  integer points;
  integer failing;
  integer setup_errors;

  task automatic report_point(input integer offset_ps, input string outcome, input reg allowed);
    begin
      points = points + 1;
      if (!allowed)
        failing = failing + 1;
      if (point_setup_error)
        setup_errors = setup_errors + 1;
      $display("POINT %0s %0d %0s %0s", sweep_name, offset_ps, allowed ? "PASS" : "FAIL", outcome);
    end
  endtask

  task automatic run_sweep(input integer kind, input string name);
    string outcome;
    reg allowed;
    integer index;
    integer offset;
    begin
      sweep_kind = kind;
      sweep_name = name;
      points = 0;
      failing = 0;
      setup_errors = 0;
      timeline_errors = 0;
      reference = 0.0;

      run_point(1, 0, outcome, allowed);
      $display("CALIBRATION %0s reference %0.3f ns %0s %0s", sweep_name, reference,
               allowed ? "PASS" : "FAIL", outcome);
      if (!allowed || point_setup_error)
        setup_errors = setup_errors + 1;
      else begin
        coarse_count = 0;
        for (offset = coarse_from; offset <= coarse_to && coarse_count < MAX_POINTS; offset = offset + coarse_step) begin
          run_point(0, offset, outcome, allowed);
          report_point(offset, outcome, allowed);
          coarse_offset[coarse_count] = offset;
          coarse_outcome[coarse_count] = outcome;
          coarse_count = coarse_count + 1;
        end
        for (index = 1; index < coarse_count; index = index + 1) begin
          if (coarse_outcome[index] != coarse_outcome[index - 1]) begin
            for (offset = coarse_offset[index - 1] + fine_step; offset < coarse_offset[index]; offset = offset + fine_step) begin
              run_point(0, offset, outcome, allowed);
              report_point(offset, outcome, allowed);
            end
          end
        end
      end
      $display("SWEEP %0s points %0d failing %0d setup_errors %0d timeline_errors %0d", sweep_name, points,
               failing, setup_errors, timeline_errors);
    end
  endtask

  // Annotated delay of one path: rst_n to a register's reset pin, which the
  // script compares with the timing tool's figure for the same path.
  task automatic measure_delay;
    real fall;
    begin
      ring_running = 1'b1;
      repeat (FLUSH_CYCLES) @(posedge clk);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (JOIN_EDGES) @(negedge ring_clk);
      @(posedge clk);
      #1.0;
      fall = $realtime;
      rst_n = 1'b0;
      begin : probe
        fork
          begin
            @(negedge `DELAY_PROBE);
            $display("DELAY rst_n to %0s %0.3f ns", `DELAY_PROBE_NAME, $realtime - fall);
            disable probe;
          end
          begin
            #(CLK_HALF);
            $display("BENCH ERROR no edge at %0s", `DELAY_PROBE_NAME);
            disable probe;
          end
        join
      end
      ring_rst_n = 1'b0;
    end
  endtask

  reg [8*256:1] sdf_file;
  reg [8*32:1] case_name;
  integer time_limit;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("BENCH ERROR no +sdf file");
      $finish;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH ERROR no +case");
      $finish;
    end
    if (!$value$plusargs("coarse_from=%d", coarse_from)) coarse_from = -3500;
    if (!$value$plusargs("coarse_to=%d", coarse_to)) coarse_to = 600;
    if (!$value$plusargs("coarse_step=%d", coarse_step)) coarse_step = 5;
    if (!$value$plusargs("fine_step=%d", fine_step)) fine_step = 1;
    if (!$value$plusargs("time_limit=%d", time_limit)) time_limit = 20000;
    $sdf_annotate(sdf_file, dut);
    fork
      begin
        #(time_limit * 1000.0);
        $display("BENCH ERROR time limit of %0d us reached", time_limit);
        $finish;
      end
    join_none

    measure_delay();

    case (case_name)
      "copy": begin
        run_sweep(SWEEP_COPY_FIRST, "copy_first_word");
        run_sweep(SWEEP_COPY_LAST, "copy_last_word");
      end
      "commit": run_sweep(SWEEP_COMMIT, "commit");
      "setting": run_sweep(SWEEP_SETTING, "setting");
      "status": begin
        run_sweep(SWEEP_STATUS_WRITE, "status_write");
        run_sweep(SWEEP_STATUS_READ, "status_read");
      end
      default: $display("BENCH ERROR unknown case %0s", case_name);
    endcase
    $display("DONE %0s", case_name);
    $finish;
  end

endmodule
