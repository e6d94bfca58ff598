// Unit testbench of stap_part, driven and checked on the falling clock edge
`timescale 1ns / 1ps

module stap_part_tb;
  import stap_pkg::*;

  localparam int LANE_CHANNELS = LOCAL_CHANNELS / MAC_LANES;
  localparam int LATENCY = NEW_CYCLES + 6;
  localparam int MACRO_WORDS = 180;
  localparam int BLOCK_WORDS = 1 + 48 + 2 * MACRO_WORDS;
  localparam int MAX_UPDATES = 8;

  // A swap takes effect in the OLD phase of the frame whose snapshot was
  // registered at edge T if wgt_swap was registered at T + NEW_CYCLES - 4 or
  // earlier.
  localparam int SWAP_LEAD = NEW_CYCLES - 4;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  logic                        snap_valid = 1'b0;
  logic [63:0]                 snap_data = '0;
  logic                        res_valid;
  logic [79:0]                 res_data;
  logic                        res_set;
  logic                        wgt_wr_en = 1'b0;
  logic [5:0]                  wgt_wr_addr = '0;
  logic [63:0]                 wgt_wr_data = '0;
  logic [63:0]                 wgt_wr_mask = '0;
  logic                        wgt_exp_wr_en = 1'b0;
  logic [1:0]                  wgt_exp_chan = '0;
  logic [3:0]                  wgt_exp_data = '0;
  logic                        wgt_swap = 1'b0;
  logic                        cov_rd_en = 1'b0;
  logic [8:0]                  cov_rd_addr = '0;
  logic [47:0]                 cov_rd_data;
  logic                        upd_valid = 1'b0;
  logic                        upd_ready;
  logic [31:0]                 upd_data = '0;
  logic                        upd_epoch = 1'b0;
  logic                        upd_last = 1'b0;
  logic                        upd_done;
  logic [3:0]                  cfg_chan_en = '0;
  logic [15:0]                 cfg_forget = '0;
  logic [4:0]                  cfg_cov_shift = '0;
  logic [4:0]                  cfg_out_shift = '0;
  logic                        mbist_run = 1'b0;
  logic                        mbist_done;
  logic                        mbist_fail;

  stap_part dut (.*);

  always #3.571 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // resets

  logic [63:0] history [3];

  task automatic core_reset();
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(4);
    history = '{default: '0};
  endtask

  // memory BIST

  task automatic run_bist(input logic expect_fail);
    int start;
    start = cycle;
    mbist_run = 1'b1;
    step(3);
    if (upd_ready) begin
      fail("upd_ready high during BIST");
    end
    while (!mbist_done && cycle - start < 6000) begin
      step();
    end
    if (!mbist_done) begin
      fail("BIST never finished");
    end else if (mbist_fail != expect_fail) begin
      fail($sformatf("BIST fail %0b, expected %0b", mbist_fail, expect_fail));
    end
    $display("BIST done after %0d cycles, fail %0b", cycle - start, mbist_fail);
    step(5);
    if (!mbist_done) begin
      fail("mbist_done dropped while mbist_run is high");
    end
    mbist_run = 1'b0;
    step(3);
    if (mbist_done || mbist_fail) begin
      fail("mbist_done or mbist_fail still high after mbist_run fell");
    end
    history = '{default: '0};
  endtask

  // covariance update against the reference model

  logic [47:0] vectors [1 + MAX_UPDATES * BLOCK_WORDS];
  int          update_cycles [$];

  task automatic read_check(input logic [8:0] address, input logic [47:0] expected [$],
                            input string what);
    int issued [$];
    logic [8:0] addresses [$];
    for (int index = 0; index < expected.size() + 3; index++) begin
      if (index < expected.size()) begin
        cov_rd_en = 1'b1;
        cov_rd_addr = address + 9'(index);
      end else begin
        cov_rd_en = 1'b0;
      end
      step();
      if (index >= 3) begin
        if (cov_rd_data !== expected[index - 3]) begin
          fail($sformatf("%s word %0d: read %h, expected %h", what, address + 9'(index - 3),
                         cov_rd_data, expected[index - 3]));
        end
      end
    end
  endtask

  task automatic run_update(input int number);
    int          base;
    logic [47:0] control;
    logic [47:0] expected [$];
    int          last_edge;
    int          done_edge;

    base = 1 + number * BLOCK_WORDS;
    control = vectors[base];
    if (control[0]) begin
      core_reset();
    end
    cfg_chan_en = control[7:4];
    cfg_cov_shift = control[12:8];
    cfg_forget = control[31:16];
    step(2);
    if (!upd_ready) begin
      fail("upd_ready low before a share");
    end

    for (int beat = 0; beat < 48; beat++) begin
      upd_valid = 1'b1;
      upd_epoch = beat == 0;
      upd_data = vectors[base + 1 + beat][31:0];
      step();
    end
    upd_valid = 1'b0;
    upd_epoch = 1'b0;
    upd_last = 1'b1;
    last_edge = cycle + 1;
    step();
    upd_last = 1'b0;
    step();
    if (upd_ready) begin
      fail("upd_ready still high two cycles after upd_last");
    end

    while (!upd_done && cycle - last_edge < 2000) begin
      if (upd_ready) begin
        fail("upd_ready rose before upd_done");
      end
      step();
    end
    done_edge = cycle;
    if (!upd_done) begin
      fail("upd_done never came");
    end
    if (!upd_ready) begin
      fail("upd_ready low with upd_done");
    end
    update_cycles.push_back(done_edge - last_edge);
    $display("update %0d: enables %b, upd_done %0d cycles after upd_last", number, control[7:4],
             done_edge - last_edge);
    step();
    if (upd_done) begin
      fail("upd_done longer than one cycle");
    end

    for (int macro = 0; macro < 2; macro++) begin
      expected = {};
      for (int word = 0; word < MACRO_WORDS; word++) begin
        expected.push_back(vectors[base + 49 + macro * MACRO_WORDS + word]);
      end
      read_check({1'b0, 8'h00} | (9'(macro) << 8), expected,
                 $sformatf("update %0d macro %0d", number, macro));
    end
  endtask

  // weight sets as the bench sees them

  logic [63:0] bank_words [2][64];
  logic [3:0]  bank_gain [2][4];
  logic [4:0]  bank_shift [2];
  int          active_model = 0;
  int          swap_edges [$];

  function automatic int word_address(input int chan, input int element, input int tap);
    int half;
    half = chan % LANE_CHANNELS;
    if (tap == 0) begin
      return 4 * half + element;
    end
    return NEW_CYCLES + (tap - 1) * NEW_CYCLES + 4 * half + element;
  endfunction

  task automatic write_word(input int bank, input int address, input logic [63:0] data,
                            input logic [63:0] mask);
    wgt_wr_en = 1'b1;
    wgt_wr_addr = 6'(address);
    wgt_wr_data = data;
    wgt_wr_mask = mask;
    step();
    wgt_wr_en = 1'b0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (mask[bit_index]) begin
        bank_words[bank][address][bit_index] = data[bit_index];
      end
    end
  endtask

  // Each word goes in as a junk word and then two masked halves, so the bit
  // mask is exercised.
  task automatic write_set(input int bank, input logic [15:0] values [4][4][3][2],
                           input logic [3:0] gain [4]);
    logic [63:0] word_data [64];
    word_data = '{default: '0};
    for (int chan = 0; chan < 4; chan++) begin
      for (int element = 0; element < 4; element++) begin
        for (int tap = 0; tap < 3; tap++) begin
          int lane;
          lane = chan / LANE_CHANNELS;
          word_data[word_address(chan, element, tap)][32*lane +: 32] =
            {values[chan][element][tap][1], values[chan][element][tap][0]};
        end
      end
    end
    for (int address = 0; address < FRAME_CYCLES; address++) begin
      write_word(bank, address, {$urandom, $urandom}, '1);
      write_word(bank, address, word_data[address], 64'h0000_0000_FFFF_FFFF);
      write_word(bank, address, word_data[address], 64'hFFFF_FFFF_0000_0000);
    end
    for (int chan = 0; chan < 4; chan++) begin
      wgt_exp_wr_en = 1'b1;
      wgt_exp_chan = 2'(chan);
      wgt_exp_data = gain[chan];
      bank_gain[bank][chan] = gain[chan];
      step();
    end
    wgt_exp_wr_en = 1'b0;
  endtask

  task automatic request_swap(input int bank);
    wgt_swap = 1'b1;
    swap_edges.push_back(cycle + 1);
    bank_shift[bank] = cfg_out_shift;
    step();
    wgt_swap = 1'b0;
  endtask

  task automatic random_set(output logic [15:0] values [4][4][3][2], input int size);
    for (int chan = 0; chan < 4; chan++) begin
      for (int element = 0; element < 4; element++) begin
        for (int tap = 0; tap < 3; tap++) begin
          for (int part = 0; part < 2; part++) begin
            values[chan][element][tap][part] = 16'($signed($urandom_range(0, 2 * size)) - size);
          end
        end
      end
    end
  endtask

  // expected beamformer output

  function automatic logic [9:0] output_part(input longint acc, input int shift);
    longint value;
    if (shift > 0) begin
      value = (acc + (64'sd1 <<< (shift - 1))) >>> shift;
    end else begin
      value = acc <<< (-shift);
    end
    if (value > 511) begin
      return 10'h1FF;
    end
    if (value < -512) begin
      return 10'h200;
    end
    return 10'(value);
  endfunction

  function automatic logic [19:0] expected_output(input int bank, input int chan,
                                                  input logic [63:0] taps [3]);
    longint acc_i;
    longint acc_q;
    int     lane;
    acc_i = 0;
    acc_q = 0;
    lane = chan / LANE_CHANNELS;
    for (int element = 0; element < 4; element++) begin
      for (int tap = 0; tap < 3; tap++) begin
        logic [31:0] weight;
        longint      w_i;
        longint      w_q;
        longint      x_i;
        longint      x_q;
        weight = bank_words[bank][word_address(chan, element, tap)][32*lane +: 32];
        w_i = longint'($signed(weight[15:0]));
        w_q = longint'($signed(weight[31:16]));
        x_i = longint'($signed(taps[tap][16*element +: 8]));
        x_q = longint'($signed(taps[tap][16*element + 8 +: 8]));
        acc_i += w_i * x_i + w_q * x_q;
        acc_q += w_i * x_q - w_q * x_i;
      end
    end
    return {output_part(acc_q, int'(bank_shift[bank]) - int'(bank_gain[bank][chan])),
            output_part(acc_i, int'(bank_shift[bank]) - int'(bank_gain[bank][chan]))};
  endfunction

  // snapshots and their results

  typedef struct {
    int          edge_at;
    logic [63:0] taps [3];
  } snapshot_t;

  snapshot_t pending [$];
  int        results = 0;
  int        set_counts [2] = '{0, 0};

  // A snapshot that arrives inside a running frame is ignored.
  task automatic send_snapshot(input logic [63:0] data, input logic accepted = 1'b1);
    snapshot_t entry;
    snap_valid = 1'b1;
    snap_data = data;
    if (accepted) begin
      history[2] = history[1];
      history[1] = history[0];
      history[0] = data;
      entry.edge_at = cycle + 1;
      entry.taps = history;
      pending.push_back(entry);
    end
    step();
    snap_valid = 1'b0;
    snap_data = {$urandom, $urandom};
  endtask

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      if (pending.size() == 0) begin
        fail("res_valid without a snapshot");
      end else begin
        snapshot_t entry;
        int        bank;
        entry = pending.pop_front();
        if (cycle - entry.edge_at != LATENCY) begin
          fail($sformatf("result %0d cycles after its snapshot, expected %0d",
                         cycle - entry.edge_at, LATENCY));
        end

        bank = active_model;
        if (swap_edges.size() > 0 && swap_edges[0] <= entry.edge_at + SWAP_LEAD) begin
          void'(swap_edges.pop_front());
          active_model = 1 - active_model;
        end
        if (res_set != 1'(bank)) begin
          fail($sformatf("res_set %0d, expected %0d", res_set, bank));
        end
        for (int chan = 0; chan < 4; chan++) begin
          logic [19:0] want;
          want = expected_output(bank, chan, entry.taps);
          if (res_data[20*chan +: 20] !== want) begin
            fail($sformatf("channel %0d: output %h, expected %h (set %0d)", chan,
                           res_data[20*chan +: 20], want, bank));
          end
        end
        set_counts[bank]++;
        results++;
      end
    end
  end

  task automatic stream(input int count, input int gap_pattern);
    for (int index = 0; index < count; index++) begin
      send_snapshot({$urandom, $urandom});
      step(FRAME_CYCLES - 1 + ((gap_pattern >> (2 * (index % 8))) & 3));
    end
  endtask

  // snapshots in the background while the main sequence writes a set
  logic background = 1'b0;

  initial begin
    forever begin
      step();
      if (background) begin
        send_snapshot({$urandom, $urandom});
        step(FRAME_CYCLES - 2);
      end
    end
  end

  task automatic drain();
    step(LATENCY + 4);
    if (pending.size() != 0) begin
      fail($sformatf("%0d results missing", pending.size()));
      pending = {};
    end
  endtask

  // test sequence

  string vector_file;
  int    update_count;

  initial begin
    logic [15:0] values [4][4][3][2];
    logic [3:0]  gain [4];

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=<file>");
    end
    $readmemh(vector_file, vectors);
    update_count = int'(vectors[0]);
    $display("MAC_LANES %0d, FRAME_CYCLES %0d, latency %0d", MAC_LANES, FRAME_CYCLES, LATENCY);

    step(3);
    core_reset();
    if (res_valid || upd_done || mbist_done || scan_out != '0) begin
      fail("outputs active after reset");
    end

    // memory BIST: clean, a stuck bit, then clean again to leave zeros
    run_bist(1'b0);
    force dut.u_cov1.macro_dout[7] = 1'b1;
    run_bist(1'b1);
    release dut.u_cov1.macro_dout[7];
    force dut.u_wbank0.macro_dout[40] = 1'b0;
    run_bist(1'b1);
    release dut.u_wbank0.macro_dout[40];
    run_bist(1'b0);

    // covariance updates, each read back through the read port
    for (int number = 0; number < update_count; number++) begin
      run_update(number);
    end

    // frames on the all-zero bank 0
    for (int bank = 0; bank < 2; bank++) begin
      bank_shift[bank] = '0;
      for (int address = 0; address < 64; address++) begin
        bank_words[bank][address] = '0;
      end
      for (int chan = 0; chan < 4; chan++) begin
        bank_gain[bank][chan] = '0;
      end
    end
    stream(4, 0);
    drain();

    // set A into bank 1, swapped in while snapshots arrive with gaps
    random_set(values, 4000);
    gain = '{4'd0, 4'd1, 4'd3, 4'd0};
    cfg_out_shift = 5'd14;
    write_set(1, values, gain);
    request_swap(1);
    stream(24, 32'h3219_0000);
    stream(8, 32'hE4E4_E4E4);
    drain();
    if (active_model != 1) begin
      fail("set A never became active");
    end

    // set B into bank 0, swap registered exactly SWAP_LEAD edges after a snapshot
    random_set(values, 30000);
    gain = '{4'd2, 4'd5, 4'd9, 4'd15};
    cfg_out_shift = 5'd2;
    write_set(0, values, gain);
    send_snapshot({$urandom, $urandom});
    step(SWAP_LEAD - 1);
    request_swap(0);
    step(FRAME_CYCLES - SWAP_LEAD - 1);
    stream(4, 0);
    drain();
    if (set_counts[0] == 0 || active_model != 0) begin
      fail("set B not active after its swap");
    end

    // set C into bank 1 while snapshots run, then a swap one edge too late
    // for the next OLD phase
    random_set(values, 200);
    gain = '{4'd4, 4'd0, 4'd7, 4'd1};
    cfg_out_shift = 5'd22;
    background = 1'b1;
    write_set(1, values, gain);
    background = 1'b0;
    step(2 * FRAME_CYCLES);
    send_snapshot({$urandom, $urandom});
    step(SWAP_LEAD);
    request_swap(1);
    step(FRAME_CYCLES - SWAP_LEAD - 2);
    stream(4, 0);
    drain();

    // longer gaps
    for (int gap = 0; gap < 12; gap++) begin
      send_snapshot({$urandom, $urandom});
      step(FRAME_CYCLES - 1 + 3 * gap);
    end
    drain();

    // an early snapshot is ignored and the stream carries on
    send_snapshot({$urandom, $urandom});
    step(FRAME_CYCLES - 6);
    send_snapshot({$urandom, $urandom}, 1'b0);
    step(4);
    stream(6, 0);
    drain();

    $display("%0d results checked, %0d from bank 0 and %0d from bank 1", results, set_counts[0],
             set_counts[1]);
    if (errors == 0 && results > 40) begin
      $display("PASS stap_part_tb");
    end else begin
      $display("FAIL stap_part_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL stap_part_tb: timeout");
    $finish;
  end

endmodule
