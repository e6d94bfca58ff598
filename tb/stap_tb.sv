// Self-checking top-level testbench of stap_top
module stap_tb;
  import stap_pkg::*;

  // timing
  localparam real RING_HALF_NS = 20.0;
  localparam real RING_PHASE_NS = 13.37;
  localparam real RESET_NS = 320.0;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam int  LATENCY_LIMIT = FRAME_CYCLES + 14;
  localparam int  LATENCY_WINDOW = 2 * FRAME_CYCLES + 40;
  localparam int  REFRESH_LIMIT = 35000;
  localparam int  RISE_TIMEOUT = 80000;
  localparam int  PAUSE_RISE_LIMIT = 10000;
  localparam int  MBIST_TIMEOUT = 400000;
  localparam int  POWER_UP_GRACE = 8;
  localparam int  SOLVE_CHANNEL_CYCLES = 1723;
  localparam int  COMMIT_CHANNEL = 3;
  localparam int  COMMIT_DELAYS = 61;
  localparam int  BIST_DELAY_STEP = 4;
  localparam int  POLL_TRAINS = 8;

  // case files
  localparam int EPOCH_WORDS = 600;
  localparam int MAX_EPOCHS = 24;
  localparam int CASE_WORDS = 1 + MAX_EPOCHS * EPOCH_WORDS;
  localparam int OFFSET_STEERING = 8;
  localparam int OFFSET_BURST = 200;
  localparam int OFFSET_EXPECTED = 392;

  localparam int FLAG_DROP = 0;
  localparam int FLAG_EXTRA = 1;
  localparam int FLAG_RESET = 2;
  localparam int FLAG_OVERRUN = 3;
  localparam int FLAG_STEER_LATE = 4;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_CHAN_EN = 16'h0002;
  localparam logic [15:0] REG_FORGET = 16'h0003;
  localparam logic [15:0] REG_LOADING = 16'h0004;
  localparam logic [15:0] REG_COV_SHIFT = 16'h0005;
  localparam logic [15:0] REG_OUT_SHIFT = 16'h0006;
  localparam logic [15:0] REG_ALPHA_FLOOR = 16'h0007;
  localparam logic [15:0] REG_STEER_COMMIT = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h0009;
  localparam logic [15:0] REG_SOLVE_FAILS = 16'h000A;
  localparam logic [15:0] REG_OVERRUNS = 16'h000B;
  localparam logic [15:0] REG_FRAMING_ERRORS = 16'h000C;
  localparam logic [15:0] REG_EPOCHS = 16'h000D;
  localparam logic [15:0] REG_FAILED_CHANNELS = 16'h000E;
  localparam logic [15:0] REG_WEIGHT_EXP = 16'h000F;
  localparam logic [15:0] REG_WEIGHT_EXP_HI = 16'h0010;
  localparam logic [15:0] REG_STEER_STAGE = 16'h0100;
  localparam logic [15:0] REG_STEER_VEC = 16'h0200;

  localparam logic [31:0] ID_VALUE = 32'h5354_4150;
  localparam logic [31:0] RESET_FORGET = 32'h0000_F5C3;
  localparam logic [31:0] RESET_LOADING = 32'h0000_0100;
  localparam logic [31:0] RESET_OUT_SHIFT = 32'h0000_000E;
  localparam logic [31:0] RESET_ALPHA_FLOOR = 32'h0000_0010;

  localparam int STATUS_LOST = -1;

  typedef struct packed {
    int          index;
    int          edge_count;
    logic [63:0] x0;
    logic [63:0] x1;
    logic [63:0] x2;
  } snapshot_t;

  // A weight set on its way to the outputs. Snapshots from index forced on
  // must use it, and snapshot held must still use the set before it (-1
  // while not known).
  typedef struct packed {
    int set;
    int mark_edge;
    int forced;
    int held;
  } swap_t;

  // clocks, resets and ports
  real  clk_period_ns = 7.142;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic                   sample_valid = 1'b0;
  logic                   sample_ready;
  logic [63:0]            sample_data = '0;
  logic                   dsnap_valid = 1'b0;
  logic                   dsnap_ready;
  logic [31:0]            dsnap_data = '0;
  logic                   dsnap_last = 1'b0;
  logic                   dsnap_epoch = 1'b0;
  logic [15:0]            bf_valid;
  logic [319:0]           bf_data;
  logic [7:0]             ring_in_data;
  logic                   ring_in_frame;
  logic [7:0]             ring_out_data;
  logic                   ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_run = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;

  stap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .dsnap_valid   (dsnap_valid),
    .dsnap_ready   (dsnap_ready),
    .dsnap_data    (dsnap_data),
    .dsnap_last    (dsnap_last),
    .dsnap_epoch   (dsnap_epoch),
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
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  stap_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // bench state
  string       test_name = "";
  int          seed = 1;
  logic [31:0] random_state = 32'h6b8b_4567;
  logic [31:0] case_words [0:CASE_WORDS-1];
  int          epochs = 0;
  string       case_name = "";

  int          cycle = 0;
  logic        reset_seen = 1'b0;
  logic        core_held_previous = 1'b1;
  int          core_held_edges = 0;
  int          ring_held_edges = 0;
  logic        first_release_seen = 1'b0;
  int          since_core_release = 0;
  logic        release_window = 1'b0;
  logic        sample_ready_seen = 1'b0;
  logic        dsnap_ready_seen = 1'b0;

  // sample stream
  logic        sample_stream_on = 1'b0;
  logic        sample_gaps = 1'b0;
  logic        sample_noise = 1'b0;
  logic        sample_probes = 1'b0;
  int          probe_phase = 0;
  logic        sample_taken = 1'b0;
  int          sample_gap = 0;
  int          since_accept = -1;
  int          snapshot_count = 0;
  int          first_accept_edge = -1;
  int          last_accept_edge = -1;
  int          accepts_since_reset = 0;
  logic [63:0] history1 = '0;
  logic [63:0] history2 = '0;
  snapshot_t   in_flight [$];

  // despread stream and epoch timing
  logic        dsnap_ready_previous = 1'b0;
  int          beats_accepted = 0;
  int          burst_epoch_edge = -1;
  int          ended_burst_epoch_edge = -1;
  int          ended_burst_last_edge = -1;
  logic        awaiting_rise = 1'b0;
  logic        rise_seen = 1'b0;
  int          rise_edge = 0;
  int          rise_snapshots = 0;
  int          rise_last_accept = -1;
  int          refresh_max = 0;
  int          refresh_count = 0;
  logic        measure_refresh = 1'b1;
  real         first_epoch_ns = -1.0;
  int          busy_cycles [MAX_EPOCHS];

  // weight sets: an epoch of the case, or -1 for no valid weights
  int          current_set = -1;
  swap_t       pending [$];
  int          latency = -1;
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          output_events = 0;
  int          stream_outputs = 0;
  int          set_switches = 0;

  // expected register contents
  int          expected_solve_fails = 0;
  int          expected_overruns = 0;
  int          expected_framing = 0;
  int          expected_epochs = 0;
  logic [15:0] expected_failed = '0;
  logic [3:0]  expected_exponent [16];
  logic [15:0] exponent_known = '1;
  logic [31:0] committed [192];
  logic [15:0] committed_valid = '0;
  int          staged_channel = -1;
  logic [31:0] settings_in_force [8];
  logic        read_issued = 1'b0;
  logic [31:0] reset_values [17];
  logic [31:0] sweep_value = '0;

  // Loop bounds held in variables, so that Verilator does not unroll the
  // output checks into one enormous function.
  int          channel_count = 0;
  int          index_count = 0;

  // run options
  logic        epoch_checks = 1'b1;
  logic        burst_gaps = 1'b0;
  logic        steering_checks = 1'b0;
  int          pause_epoch = -1;
  logic        failing_epochs = 1'b0;
  logic        watch_failed = 1'b0;
  int          tail_snapshots = 20;
  logic        schedule_epochs = 1'b0;

  // The simulator carries on to the end of the time step after $finish, and
  // a failed run must not go on to print a pass.
  logic        bench_failed = 1'b0;

  task automatic bench_fail(input string message);
    $display("BENCH FAIL %s (time %0t, cycle %0d)", message, $time, cycle);
    bench_failed = 1'b1;
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    bench_fail("watchdog: the run did not finish");
  end

  // case data

  function automatic logic [31:0] setting(input int epoch, input int index);
    return case_words[1 + epoch * EPOCH_WORDS + index];
  endfunction

  function automatic logic [31:0] steering(input int epoch, input int word);
    return case_words[1 + epoch * EPOCH_WORDS + OFFSET_STEERING + word];
  endfunction

  function automatic logic [31:0] beat(input int epoch, input int index);
    return case_words[1 + epoch * EPOCH_WORDS + OFFSET_BURST + index];
  endfunction

  function automatic logic [31:0] weight(input int epoch, input int channel, input int index);
    return case_words[1 + epoch * EPOCH_WORDS + OFFSET_EXPECTED + 13 * channel + index];
  endfunction

  function automatic logic [31:0] channel_status(input int epoch, input int channel);
    return case_words[1 + epoch * EPOCH_WORDS + OFFSET_EXPECTED + 13 * channel + 12];
  endfunction

  function automatic logic swap_expected(input int epoch);
    return !channel_status(epoch, 0)[8];
  endfunction

  function automatic logic [15:0] set_mask(input int set);
    logic [15:0] mask;
    mask = '0;
    if (set >= 0)
      for (int channel = 0; channel < channel_count; channel++) mask[channel] = channel_status(set, channel)[5];
    return mask;
  endfunction

  task automatic load_case(input string name);
    string path;
    int    handle;
    path = $sformatf("tests/cases/%s.hex", name);
    handle = $fopen(path, "r");
    if (handle == 0) bench_fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    for (int index = 0; index < CASE_WORDS; index++) case_words[index] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);
    epochs = int'(case_words[0]);
    if (epochs < 1 || epochs > MAX_EPOCHS)
      bench_fail($sformatf("case file %s gives %0d epochs", path, epochs));
    for (int epoch = 0; epoch < epochs; epoch++) begin
      if (setting(epoch, 7)[2:0] != 0 && swap_expected(epoch))
        bench_fail($sformatf("case %s epoch %0d: a framing or reset flag, but a swap is expected", name, epoch));
    end
    case_name = name;
    $display("case %s: %0d epochs", name, epochs);
  endtask

  // beamformer rule

  function automatic logic signed [9:0] output_part(input longint accumulator, input int shift);
    longint value;
    if (shift > 0) value = (accumulator + (longint'(1) <<< (shift - 1))) >>> shift;
    else value = accumulator <<< (-shift);
    if (value > 511) value = 511;
    if (value < -512) value = -512;
    return value[9:0];
  endfunction

  function automatic logic [19:0] beam(input int set, input int channel, input snapshot_t snapshot);
    longint           accumulator_i;
    longint           accumulator_q;
    logic [63:0]      sample;
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic [31:0]      word;
    logic signed [15:0] weight_i;
    logic signed [15:0] weight_q;
    int               shift;
    int               element;
    int               tap;
    accumulator_i = 0;
    accumulator_q = 0;
    for (int index = 0; index < index_count; index++) begin
      element = index / TAPS;
      tap = index % TAPS;
      sample = (tap == 0) ? snapshot.x0 : (tap == 1) ? snapshot.x1 : snapshot.x2;
      sample_i = sample[16 * element +: 8];
      sample_q = sample[16 * element + 8 +: 8];
      word = weight(set, channel, index);
      weight_i = word[15:0];
      weight_q = word[31:16];
      accumulator_i += longint'(weight_i) * longint'(sample_i) + longint'(weight_q) * longint'(sample_q);
      accumulator_q += longint'(weight_i) * longint'(sample_q) - longint'(weight_q) * longint'(sample_i);
    end
    shift = int'(setting(set, 5) & 32'h1F) - int'(channel_status(set, channel)[3:0]);
    return {output_part(accumulator_q, shift), output_part(accumulator_i, shift)};
  endfunction

  function automatic logic output_matches(input int set, input snapshot_t snapshot,
                                          input logic [15:0] valid, input logic [319:0] data);
    if (set_mask(set) != valid) return 1'b0;
    for (int channel = 0; channel < channel_count; channel++)
      if (valid[channel] && data[20 * channel +: 20] != beam(set, channel, snapshot)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(input int set, input snapshot_t snapshot,
                                     input logic [15:0] valid, input logic [319:0] data);
    logic [19:0] expected;
    if (set_mask(set) != valid)
      return $sformatf("set %0d: bf_valid %04h, expected %04h", set, valid, set_mask(set));
    for (int channel = 0; channel < channel_count; channel++) begin
      expected = beam(set, channel, snapshot);
      if (valid[channel] && data[20 * channel +: 20] != expected)
        return $sformatf("set %0d: stream %0d gives I %0d Q %0d, expected I %0d Q %0d", set, channel,
                         $signed(data[20 * channel +: 10]), $signed(data[20 * channel + 10 +: 10]),
                         $signed(expected[9:0]), $signed(expected[19:10]));
    end
    return $sformatf("set %0d matches", set);
  endfunction

  // One snapshot's output against the set in use and the next one solved.
  // The switch happens once and all streams follow it together.
  task automatic judge(input snapshot_t snapshot, input logic [15:0] valid, input logic [319:0] data,
                       input int observed_latency);
    logic old_matches;
    logic new_matches;
    swap_t next;
    int   refresh;
    old_matches = output_matches(current_set, snapshot, valid, data);
    new_matches = 1'b0;
    if (pending.size() > 0) begin
      next = pending[0];
      new_matches = output_matches(next.set, snapshot, valid, data);
      if (snapshot.index == next.held) begin
        if (!old_matches)
          bench_fail($sformatf("snapshot %0d, the first after the pause, does not use the set in force before the swap of epoch %0d: %s",
                               snapshot.index, next.set, describe(current_set, snapshot, valid, data)));
        $display("snapshot %0d, the first after the pause, uses the set in force before the swap of epoch %0d",
                 snapshot.index, next.set);
        new_matches = 1'b0;
      end
      if (next.forced >= 0 && snapshot.index >= next.forced) begin
        if (!new_matches)
          bench_fail($sformatf("snapshot %0d after the swap of epoch %0d: %s", snapshot.index, next.set,
                               describe(next.set, snapshot, valid, data)));
        old_matches = 1'b0;
      end
    end

    if (new_matches && !old_matches) begin
      refresh = snapshot.edge_count - next.mark_edge;
      $display("epoch %0d: new weights from the snapshot accepted %0d cycles after the epoch mark", next.set, refresh);
      if (measure_refresh) begin
        refresh_count++;
        if (refresh > refresh_max) refresh_max = refresh;
        if (refresh > REFRESH_LIMIT)
          bench_fail($sformatf("refresh of epoch %0d took %0d cycles, over %0d", next.set, refresh, REFRESH_LIMIT));
      end
      current_set = next.set;
      void'(pending.pop_front());
      set_switches++;
    end else if (!old_matches) begin
      if (pending.size() > 0)
        bench_fail($sformatf("snapshot %0d matches neither weight set: %s; %s", snapshot.index,
                             describe(current_set, snapshot, valid, data), describe(next.set, snapshot, valid, data)));
      bench_fail($sformatf("snapshot %0d: %s", snapshot.index, describe(current_set, snapshot, valid, data)));
    end
    if (valid != 0) begin
      output_events++;
      stream_outputs += $countones(valid);
      if (observed_latency < latency_min) latency_min = observed_latency;
      if (observed_latency > latency_max) latency_max = observed_latency;
    end
  endtask

  task automatic clear_outputs();
    in_flight.delete();
    history1 = '0;
    history2 = '0;
    current_set = -1;
    pending.delete();
  endtask

  task automatic check_outputs();
    snapshot_t   snapshot;
    int          found;
    int          age;
    int          judged;
    logic        observed;
    judged = 0;
    observed = 1'b0;
    if (latency < 0) begin
      if (bf_valid != 0) begin
        found = -1;
        for (int index = 0; index < in_flight.size() && found < 0; index++) begin
          age = cycle - 1 - in_flight[index].edge_count;
          if (age >= 1 && age <= LATENCY_WINDOW &&
              (output_matches(current_set, in_flight[index], bf_valid, bf_data) ||
               (pending.size() > 0 && output_matches(pending[0].set, in_flight[index], bf_valid, bf_data))))
            found = index;
        end
        if (found < 0)
          bench_fail($sformatf("bf_valid %04h matches no snapshot of the last %0d cycles (%0d in flight)",
                               bf_valid, LATENCY_WINDOW, in_flight.size()));
        latency = cycle - 1 - in_flight[found].edge_count;
        $display("latency %0d cycles from the accepting edge to bf_valid", latency);
        if (latency > LATENCY_LIMIT)
          bench_fail($sformatf("latency %0d cycles is over the limit of %0d", latency, LATENCY_LIMIT));
        judged = found + 1;
        observed = 1'b1;
      end else begin
        while (judged < in_flight.size() && cycle - 1 - in_flight[judged].edge_count > LATENCY_WINDOW) judged++;
      end
    end else begin
      while (judged < in_flight.size() && in_flight[judged].edge_count < cycle - 1 - latency) judged++;
      if (judged < in_flight.size() && in_flight[judged].edge_count == cycle - 1 - latency) begin
        judged++;
        observed = 1'b1;
      end else if (bf_valid != 0) begin
        bench_fail($sformatf("bf_valid %04h with no snapshot accepted %0d cycles before", bf_valid, latency));
      end
    end
    for (int index = 0; index < judged; index++) begin
      snapshot = in_flight.pop_front();
      if (observed && index == judged - 1) judge(snapshot, bf_valid, bf_data, latency);
      else judge(snapshot, 16'h0000, '0, latency);
    end
  endtask

  // Everything is sampled on the rising edge, before the design updates.
  always @(posedge clk) begin
    logic      core_held;
    snapshot_t accepted;
    cycle++;
    core_held = !rst_n || mbist_run;
    if (!rst_n) reset_seen = 1'b1;

    if (reset_seen) begin
      // Reset and memory BIST hold the ports. The checks start one edge
      // after a reset, so that a reset landing on the edge is not judged,
      // and some edges into the power-up reset, so that a random start
      // state has been cleared.
      core_held_edges = core_held ? core_held_edges + 1 : 0;
      ring_held_edges = !ring_rst_n ? ring_held_edges + 1 : 0;
      if (core_held) begin
        if (core_held_edges > (first_release_seen ? 1 : POWER_UP_GRACE) &&
            (sample_ready !== 1'b0 || dsnap_ready !== 1'b0))
          bench_fail($sformatf("ready high while the core is held (sample %b, despread %b)", sample_ready, dsnap_ready));
        if (core_held_edges > (first_release_seen ? 1 : POWER_UP_GRACE) && bf_valid !== 16'h0000)
          bench_fail($sformatf("bf_valid %04h while the core is held", bf_valid));
        if (!core_held_previous) begin
          clear_outputs();
          awaiting_rise = 1'b0;
          rise_seen = 1'b0;
        end
        since_accept = -1;
        since_core_release = 0;
        release_window = 1'b1;
        sample_ready_seen = 1'b0;
        dsnap_ready_seen = 1'b0;
      end else if (release_window) begin
        first_release_seen = 1'b1;
        since_core_release++;
        if (since_core_release <= 2 && (sample_ready || dsnap_ready))
          bench_fail($sformatf("ready high %0d cycles after rst_n rose or mbist_run fell", since_core_release));
        if (sample_ready) sample_ready_seen = 1'b1;
        if (dsnap_ready) dsnap_ready_seen = 1'b1;
        if (since_core_release == 9) begin
          if (!sample_ready_seen || !dsnap_ready_seen)
            bench_fail($sformatf("ready still low 8 cycles after rst_n rose or mbist_run fell (sample %b, despread %b)",
                                 sample_ready_seen, dsnap_ready_seen));
          release_window = 1'b0;
        end
      end
      core_held_previous = core_held;

      if (ring_held_edges > (first_release_seen ? 1 : POWER_UP_GRACE) && ring_out_frame !== 1'b0)
        bench_fail("ring_out_frame high while ring_rst_n is low");

      if (!core_held) begin
        // sample pacing
        if (since_accept >= 0) since_accept++;
        if (since_accept >= 1 && since_accept < FRAME_CYCLES && sample_ready)
          bench_fail($sformatf("sample_ready high %0d cycles after an accepted snapshot", since_accept));
        if (since_accept >= FRAME_CYCLES && !sample_ready)
          bench_fail($sformatf("sample_ready low %0d cycles after an accepted snapshot", since_accept));

        // epoch timing
        if (awaiting_rise && dsnap_ready && !dsnap_ready_previous) begin
          rise_seen = 1'b1;
          rise_edge = cycle - 1;
          rise_snapshots = snapshot_count;
          rise_last_accept = last_accept_edge;
          awaiting_rise = 1'b0;
        end
        if (dsnap_valid && dsnap_ready) begin
          beats_accepted++;
          if (dsnap_epoch) begin
            burst_epoch_edge = cycle;
            if (first_epoch_ns < 0) first_epoch_ns = $realtime;
          end
          if (dsnap_last) begin
            ended_burst_epoch_edge = burst_epoch_edge;
            ended_burst_last_edge = cycle;
            awaiting_rise = 1'b1;
            rise_seen = 1'b0;
          end
        end

        check_outputs();

        if (sample_valid && sample_ready) begin
          accepted.index = snapshot_count;
          accepted.edge_count = cycle;
          accepted.x0 = sample_data;
          accepted.x1 = history1;
          accepted.x2 = history2;
          in_flight.push_back(accepted);
          history2 = history1;
          history1 = sample_data;
          snapshot_count++;
          accepts_since_reset++;
          if (first_accept_edge < 0) first_accept_edge = cycle;
          last_accept_edge = cycle;
          since_accept = 0;
          sample_taken = 1'b1;
        end
      end
      dsnap_ready_previous = dsnap_ready && !core_held;
    end
  end

  // One snapshot in three carries a single element of random size and the
  // rest are zero. Each output then depends on one weight per stream, and a
  // small output shift shows that weight down to its low bits.
  function automatic logic [63:0] probe_snapshot();
    logic [63:0] data;
    int          size;
    data = '0;
    probe_phase = (probe_phase + 1) % TAPS;
    if (probe_phase == 0) begin
      size = 1 << random_below(8);
      data[16 * random_below(ELEMENTS) +: 16] = {8'(random_below(2 * size) - size), 8'(random_below(2 * size) - size)};
    end
    return data;
  endfunction

  // sample source
  always @(negedge clk) begin
    if (sample_noise) begin
      sample_valid <= random_word()[0];
      sample_data <= {random_word(), random_word()};
    end else if (sample_taken || !sample_valid) begin
      if (sample_taken) begin
        sample_data <= sample_probes ? probe_snapshot() : {random_word(), random_word()};
        sample_gap = (sample_gaps && random_below(3) == 0) ? random_below(2 * FRAME_CYCLES) + 1 : 0;
      end
      if (sample_gap > 0) sample_gap--;
      sample_valid <= sample_stream_on && sample_gap == 0;
    end
    sample_taken = 1'b0;
  end

  // despread beats

  task automatic send_beat(input logic [31:0] data, input logic epoch, input logic last);
    int waited;
    @(negedge clk);
    dsnap_valid <= 1'b1;
    dsnap_data <= data;
    dsnap_epoch <= epoch;
    dsnap_last <= last;
    @(posedge clk);
    waited = 0;
    while (dsnap_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > RISE_TIMEOUT) bench_fail($sformatf("a despread beat was offered for %0d cycles and not taken", waited));
    end
  endtask

  task automatic end_beats();
    @(negedge clk);
    dsnap_valid <= 1'b0;
    dsnap_epoch <= 1'b0;
    dsnap_last <= 1'b0;
    dsnap_data <= random_word();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_snapshots(input int count);
    int target;
    int waited;
    target = snapshot_count + count;
    waited = 0;
    while (snapshot_count < target) begin
      @(posedge clk);
      waited++;
      if (waited > count * 4 * FRAME_CYCLES + 100)
        bench_fail($sformatf("only %0d of %0d snapshots accepted", count - (target - snapshot_count), count));
    end
  endtask

  // resets

  task automatic expect_register_reset();
    expected_solve_fails = 0;
    expected_overruns = 0;
    expected_framing = 0;
    expected_epochs = 0;
    expected_failed = '0;
    exponent_known = '1;
    for (int channel = 0; channel < CHANNELS; channel++) expected_exponent[channel] = '0;
    for (int index = 0; index < 7; index++) settings_in_force[index] = reset_values[REG_CTRL + index];
  endtask

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    expect_register_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Both resets together at their minimum length, with noise on every input
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    expect_register_reset();
    sample_noise = 1'b1;
    u_ring.frame_noise = 1'b1;
    fork
      begin
        repeat (int'(RESET_NS / clk_period_ns) - 2) begin
          @(negedge clk);
          dsnap_valid <= random_word()[0];
          dsnap_data <= random_word();
          dsnap_epoch <= random_word()[0];
          dsnap_last <= random_word()[0];
        end
        @(negedge clk);
        dsnap_valid <= 1'b0;
        dsnap_epoch <= 1'b0;
        dsnap_last <= 1'b0;
        sample_noise = 1'b0;
        sample_stream_on = 1'b1;
        u_ring.frame_noise = 1'b0;
      end
      #(RESET_NS);
    join
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(6);
  endtask

  // register access

  task automatic check_register_reset_values();
    for (int address = 0; address <= int'(REG_WEIGHT_EXP_HI); address++)
      u_ring.expect_read(address, '1, reset_values[address], $sformatf("register %04h after reset", address));
  endtask

  task automatic check_settings_in_force();
    for (int index = 0; index < 7; index++)
      u_ring.expect_read(REG_CTRL + index, '1, settings_in_force[index], $sformatf("setting %04h", REG_CTRL + index));
  endtask

  task automatic check_status_registers();
    logic [31:0] data;
    logic [31:0] expected [6];
    expected[0] = expected_solve_fails;
    expected[1] = expected_overruns;
    expected[2] = expected_framing;
    expected[3] = expected_epochs;
    expected[4] = expected_failed;
    for (int index = 0; index < 5; index++)
      u_ring.expect_read(REG_SOLVE_FAILS + index, 32'hFFFF, expected[index], $sformatf("counter %04h", REG_SOLVE_FAILS + index));
    u_ring.expect_read(REG_STATUS, 32'h4, expected_epochs > 0 ? 32'h4 : 32'h0, "STATUS bit 2");
    for (int half = 0; half < 2; half++) begin
      u_ring.read(REG_WEIGHT_EXP + half, data);
      for (int index = 0; index < 8; index++)
        if (exponent_known[8 * half + index] && data[4 * index +: 4] != expected_exponent[8 * half + index])
          bench_fail($sformatf("WEIGHT_EXP of channel %0d is %0d, expected %0d", 8 * half + index,
                               data[4 * index +: 4], expected_exponent[8 * half + index]));
    end
  endtask

  task automatic program_settings(input int epoch);
    for (int index = 0; index < 7; index++) begin
      u_ring.write(REG_CTRL + index, setting(epoch, index));
      settings_in_force[index] = setting(epoch, index);
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] data;
    for (int count = 0; count < 2000; count++) begin
      u_ring.read(REG_STEER_COMMIT, data);
      if (!data[31]) return;
    end
    bench_fail("STEER_COMMIT stays pending");
  endtask

  function automatic logic vector_changed(input int channel, input int epoch);
    if (!committed_valid[channel]) return 1'b1;
    for (int index = 0; index < index_count; index++)
      if (committed[DIM * channel + index] != steering(epoch, DIM * channel + index)) return 1'b1;
    return 1'b0;
  endfunction

  // Each changed vector goes through the staging slot. The next one waits
  // until the commit is done, because a pending commit copies the slot late.
  task automatic program_steering(input int epoch);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (vector_changed(channel, epoch)) begin
        for (int index = 0; index < index_count; index++)
          u_ring.write(REG_STEER_STAGE + index, steering(epoch, DIM * channel + index));
        u_ring.write(REG_STEER_COMMIT, channel);
        staged_channel = channel;
        wait_commit_done();
        for (int index = 0; index < index_count; index++) committed[DIM * channel + index] = steering(epoch, DIM * channel + index);
        committed_valid[channel] = 1'b1;
      end
    end
  endtask

  task automatic check_vector(input int channel);
    logic [31:0] data;
    for (int index = 0; index < index_count; index++) begin
      u_ring.read(REG_STEER_VEC + DIM * channel + index, data);
      if (data != committed[DIM * channel + index])
        bench_fail($sformatf("STEER_VEC channel %0d word %0d reads %08h, expected %08h", channel, index,
                             data, committed[DIM * channel + index]));
    end
  endtask

  // epochs

  task automatic register_pending(input int epoch);
    swap_t next;
    next.set = epoch;
    next.mark_edge = burst_epoch_edge;
    next.forced = -1;
    next.held = -1;
    pending.push_back(next);
  endtask

  task automatic send_burst(input int epoch, input logic gaps, input logic skip_first);
    logic [31:0] flags;
    int          gap;
    flags = setting(epoch, 7);
    for (int index = skip_first ? 1 : 0; index < BURST_BEATS + 1; index++) begin
      if (flags[FLAG_DROP] && index == 50) continue;
      if (index == BURST_BEATS && !flags[FLAG_EXTRA]) break;
      gap = (gaps && index > 0 && random_below(3) == 0) ? random_below(4) + 1 : 0;
      if (gap > 0) begin
        @(negedge clk);
        dsnap_valid <= 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
      send_beat(index < BURST_BEATS ? beat(epoch, index) : random_word(), index == 0,
                index == BURST_BEATS - 1 + flags[FLAG_EXTRA]);
      if (flags[FLAG_RESET] && index == 100) begin
        end_beats();
        #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
        core_reset(RESET_NS);
        program_settings(epoch);
        return;
      end
    end
    if (swap_expected(epoch)) register_pending(epoch);
    end_beats();
    if (flags[FLAG_DROP] || flags[FLAG_EXTRA]) expected_framing++;
  endtask

  task automatic wait_rise(input int epoch);
    int waited;
    waited = 0;
    while (!rise_seen) begin
      @(posedge clk);
      waited++;
      if (waited > RISE_TIMEOUT)
        bench_fail($sformatf("dsnap_ready did not rise again after the burst of epoch %0d", epoch));
    end
  endtask

  // FAILED_CHANNELS is polled while the epoch solves. A bit may move only
  // if its channel is in the working set, and the channels go in order, so
  // a bit that has taken its new value means that every lower one has.
  task automatic watch_failed_channels(input int epoch);
    logic [15:0] final_value;
    logic [15:0] moving;
    logic [15:0] moved;
    logic [31:0] data;
    int          start;
    int          polls;
    final_value = expected_failed;
    for (int channel = 0; channel < channel_count; channel++)
      if (setting(epoch, 1)[channel]) final_value[channel] = channel_status(epoch, channel)[4];
    moving = final_value ^ expected_failed;
    start = cycle;
    polls = 0;
    while (!rise_seen) begin
      u_ring.read(REG_FAILED_CHANNELS, data);
      polls++;
      moved = data[15:0] ^ expected_failed;
      if ((moved & ~moving) != 0)
        bench_fail($sformatf("FAILED_CHANNELS reads %04h during the solve of epoch %0d, only %04h may change from %04h",
                             data[15:0], epoch, moving, expected_failed));
      for (int channel = 1; channel < channel_count; channel++)
        if (moved[channel] && (moving & ~moved & ((16'h1 << channel) - 1)) != 0)
          bench_fail($sformatf("FAILED_CHANNELS reads %04h during the solve of epoch %0d, channel %0d before a lower one",
                               data[15:0], epoch, channel));
      if (cycle - start > RISE_TIMEOUT)
        bench_fail($sformatf("dsnap_ready did not rise again after the burst of epoch %0d", epoch));
    end
    $display("epoch %0d: FAILED_CHANNELS polled %0d times during the solve", epoch, polls);
  endtask

  task automatic finish_epoch(input int epoch, input logic check_registers);
    logic [31:0] flags;
    logic [31:0] status;
    flags = setting(epoch, 7);
    if (flags[FLAG_RESET] || flags[FLAG_DROP] || flags[FLAG_EXTRA]) begin
      wait_cycles(20);
    end else begin
      if (watch_failed && swap_expected(epoch)) watch_failed_channels(epoch);
      else wait_rise(epoch);
      $display("epoch %0d: dsnap_ready rose %0d cycles after the epoch mark", epoch, rise_edge - ended_burst_epoch_edge);
      busy_cycles[epoch] = rise_edge - ended_burst_last_edge;
      if (swap_expected(epoch)) begin
        // The first snapshot taken after SOLVE ended has its OLD phase after
        // the swap request, so the one after it uses the new set. After a
        // pause of two frames the first one still uses the old set.
        for (int index = 0; index < pending.size(); index++) begin
          if (pending[index].set == epoch) begin
            pending[index].forced = rise_snapshots + 1;
            if (rise_last_accept >= 0 && rise_edge - rise_last_accept >= 2 * FRAME_CYCLES)
              pending[index].held = rise_snapshots;
          end
        end
        expected_epochs++;
        exponent_known = '0;
        for (int channel = 0; channel < channel_count; channel++) begin
          if (setting(epoch, 1)[channel]) begin
            status = channel_status(epoch, channel);
            if (status[4] && expected_solve_fails < 16'hFFFF) expected_solve_fails++;
            expected_failed[channel] = status[4];
            expected_exponent[channel] = status[3:0];
            exponent_known[channel] = 1'b1;
          end
        end
      end
    end
    if (check_registers) check_status_registers();
  endtask

  // The next epoch's first beat is offered while this epoch solves.
  task automatic offer_during_solve(input int epoch);
    int next;
    next = epoch + 1;
    wait_cycles(500);
    program_settings(next);
    for (int channel = 0; channel < channel_count; channel++)
      if (vector_changed(channel, next))
        bench_fail($sformatf("case %s: steering changes in epoch %0d after an overrun", case_name, next));
    @(negedge clk);
    dsnap_valid <= 1'b1;
    dsnap_data <= beat(next, 0);
    dsnap_epoch <= 1'b1;
    dsnap_last <= 1'b0;
    @(posedge clk);
    if (dsnap_ready !== 1'b0)
      bench_fail($sformatf("the epoch mark offered during the solve of epoch %0d was taken at once", epoch));
    expected_overruns++;
    while (dsnap_ready !== 1'b1) @(posedge clk);
    end_beats();
    if (!rise_seen) bench_fail("the waiting epoch beat was accepted before dsnap_ready rose");
  endtask

  // Steering accesses wait while the solver runs. In even epochs a read of
  // a vector must come back whole after BUSY. In odd ones a write to a
  // staging word overtakes a read of it waiting in the FIFO, and the read
  // must then return the written value.
  task automatic access_steering_during_solve(input int epoch);
    int          channel;
    int          index;
    int          status;
    logic [31:0] data;
    logic [31:0] staged;
    wait_cycles(600);
    channel = random_below(CHANNELS);
    index = random_below(DIM);
    if (epoch % 2 == 0) begin
      u_ring.attempt(RING_CMD_READ, REG_STEER_VEC + DIM * channel + index, 0, status, data);
      if (status != RING_STATUS_BUSY)
        bench_fail($sformatf("steering read during the solve of epoch %0d answered %0d, expected BUSY", epoch, status));
      u_ring.read(REG_STEER_VEC + DIM * channel + index, data);
      if (data != committed[DIM * channel + index])
        bench_fail($sformatf("STEER_VEC channel %0d word %0d read during the solve gives %08h, expected %08h",
                             channel, index, data, committed[DIM * channel + index]));
    end else begin
      staged = committed[DIM * staged_channel + index];
      u_ring.attempt(RING_CMD_READ, REG_STEER_STAGE + index, 0, status, data);
      if (status != RING_STATUS_BUSY)
        bench_fail($sformatf("staging read during the solve of epoch %0d answered %0d, expected BUSY", epoch, status));
      u_ring.write(REG_STEER_STAGE + index, ~staged);
      u_ring.expect_read(REG_STEER_STAGE + index, '1, ~staged, "staging word written over a waiting read");
      u_ring.write(REG_STEER_STAGE + index, staged);
    end
  endtask

  // A commit of the channel whose vector the slot holds, written during the
  // solve so that it is held pending, and then one staging word written over
  // and back. Both writes must wait behind the commit until its copy is done,
  // or the copy takes the changed word and steers the channel wrongly with
  // no error.
  task automatic hold_commit(input int epoch, output int channel);
    int          index;
    logic [31:0] data;
    logic [31:0] staged;
    channel = staged_channel;
    index = random_below(DIM);
    staged = committed[DIM * channel + index];
    u_ring.write(REG_STEER_COMMIT, channel);
    u_ring.read(REG_STEER_COMMIT, data);
    if (!data[31] || data[3:0] != channel[3:0])
      bench_fail($sformatf("STEER_COMMIT reads %08h after a commit of channel %0d during the solve of epoch %0d, expected it pending",
                           data, channel, epoch));
    u_ring.write(REG_STEER_STAGE + index, ~staged);
    u_ring.write(REG_STEER_STAGE + index, staged);
  endtask

  // A second commit while the first is pending replaces it. The staging
  // slot still holds the last committed vector, so the copy changes nothing.
  task automatic replace_pending_commit(input int epoch);
    int          first;
    logic [31:0] data;
    first = (staged_channel + 5) % CHANNELS;
    wait_cycles(600);
    u_ring.write(REG_STEER_COMMIT, first);
    u_ring.write(REG_STEER_COMMIT, staged_channel);
    u_ring.read(REG_STEER_COMMIT, data);
    if (!data[31]) bench_fail($sformatf("a commit during the solve of epoch %0d was not held pending", epoch));
    if (data[3:0] != staged_channel[3:0])
      bench_fail($sformatf("STEER_COMMIT pending channel %0d, expected %0d after the second commit", data[3:0], staged_channel));
    wait_commit_done();
    for (int pass = 0; pass < 2; pass++) check_vector(pass == 0 ? first : staged_channel);
  endtask

  // Two epochs appended to the smoke case. Epoch 1 solves channel 0 alone
  // with a new output shift, and epoch 2 solves channels 0 and 5 again. With
  // FORGET at zero the update keeps nothing of the old covariance, so both
  // solve the burst of epoch 0 as a first update and give its weights.
  task automatic add_pause_epochs();
    int base;
    for (int epoch = 1; epoch < 3; epoch++) begin
      base = 1 + epoch * EPOCH_WORDS;
      for (int index = 0; index < EPOCH_WORDS; index++) case_words[base + index] = case_words[1 + index];
      case_words[base + 2] = 32'h0;
    end
    base = 1 + EPOCH_WORDS;
    case_words[base + 1] = setting(0, 1) & 32'h0000_0001;
    case_words[base + 5] = setting(0, 5) - 1;
    for (int channel = 1; channel < CHANNELS; channel++)
      case_words[base + OFFSET_EXPECTED + 13 * channel + 12][5] = 1'b0;
    epochs = 3;
    case_words[0] = 3;
    if (setting(0, 1) != 32'h0000_0021 || setting(0, 7) != 0 || !swap_expected(0))
      bench_fail("the pause needs the smoke case with channels 0 and 5 solved");
    $display("case %s: epochs 1 and 2 added for the pause", case_name);
  endtask

  // Two epochs appended to the errors case. A zero steering vector makes a
  // solve fail with zero weights whatever the covariance, so the results are
  // known without the model. Epoch 10 solves channel 5 alone, and epoch 11
  // channels 5 and 14 with the vector of 14 cleared.
  task automatic add_failing_epochs();
    int base;
    int last;
    last = epochs - 1;
    for (int index = 0; index < DIM; index++)
      if (steering(last, DIM * 5 + index) != 0) bench_fail("the failing epochs need a zero vector on channel 5");
    if (!swap_expected(last) || setting(last, 0) != 1)
      bench_fail("the failing epochs need a solved epoch before them");

    for (int epoch = epochs; epoch < epochs + 2; epoch++) begin
      base = 1 + epoch * EPOCH_WORDS;
      for (int index = 0; index < EPOCH_WORDS; index++) case_words[base + index] = case_words[1 + last * EPOCH_WORDS + index];
      case_words[base + 1] = epoch == epochs ? 32'h0000_0020 : 32'h0000_4020;
      case_words[base + 7] = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < DIM; index++) begin
          if (channel == 14 && epoch > epochs) case_words[base + OFFSET_STEERING + DIM * channel + index] = 0;
          if (case_words[base + 1][channel]) case_words[base + OFFSET_EXPECTED + 13 * channel + index] = 0;
        end
        case_words[base + OFFSET_EXPECTED + 13 * channel + 12] = case_words[base + 1][channel] ? 32'h30 : 32'h0;
      end
    end
    epochs += 2;
    case_words[0] = epochs;
    $display("case %s: epochs %0d and %0d added with failing solves", case_name, epochs - 2, epochs - 1);
  endtask

  // Two epochs appended to the first epoch of the workload case, which
  // solves all sixteen channels. Epoch 1 runs UPDATE alone with the solver
  // off, and epoch 2 runs UPDATE and SOLVE again, so the two differ by the
  // solve of sixteen channels. With FORGET at zero both repeat the first
  // update, and epoch 2 gives the weights of epoch 0.
  task automatic add_schedule_epochs();
    int base;
    if (setting(0, 0) != 1 || setting(0, 1) != 32'h0000_FFFF || setting(0, 7) != 0 || !swap_expected(0))
      bench_fail("the schedule needs a first epoch that solves all sixteen channels");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_status(0, channel)[4]) bench_fail($sformatf("the schedule needs channel %0d to solve without a failure", channel));

    for (int epoch = 1; epoch < 3; epoch++) begin
      base = 1 + epoch * EPOCH_WORDS;
      for (int index = 0; index < EPOCH_WORDS; index++) case_words[base + index] = case_words[1 + index];
      case_words[base + 2] = 32'h0;
    end
    base = 1 + EPOCH_WORDS;
    case_words[base] = 32'h0;
    case_words[base + OFFSET_EXPECTED + 12][8] = 1'b1;
    epochs = 3;
    case_words[0] = 3;
    $display("case %s: epochs 1 and 2 added for the schedule", case_name);
  endtask

  // The solve of sixteen channels against the solver's schedule, which
  // gives a whole number of cycles a channel. The few cycles of the start
  // and the finish of SOLVE stay below one a channel.
  task automatic check_schedule();
    int solve_cycles;
    solve_cycles = busy_cycles[2] - busy_cycles[1];
    $display("SOLVE of sixteen channels took %0d cycles, %0d a channel (UPDATE alone %0d cycles)", solve_cycles,
             solve_cycles / CHANNELS, busy_cycles[1]);
    if (solve_cycles / CHANNELS != SOLVE_CHANNEL_CYCLES)
      bench_fail($sformatf("SOLVE of sixteen channels took %0d cycles, %0d a channel, expected %0d a channel", solve_cycles,
                           solve_cycles / CHANNELS, SOLVE_CHANNEL_CYCLES));
  endtask

  // Samples stop before SOLVE ends, so the swap waits for a snapshot. The
  // next burst must be taken meanwhile, and its SOLVE must wait for the swap.
  task automatic swap_without_samples(input int epoch);
    int paused_count;
    for (int waited = 0; !rise_seen; waited++) begin
      @(posedge clk);
      if (waited > PAUSE_RISE_LIMIT)
        bench_fail($sformatf("dsnap_ready stayed low %0d cycles after the burst of epoch %0d with the samples paused",
                             waited, epoch));
    end
    finish_epoch(epoch, 1'b0);
    paused_count = snapshot_count;
    if (pending.size() == 0 || pending[0].set != epoch || pending[0].held < 0)
      bench_fail($sformatf("the samples did not pause before SOLVE of epoch %0d ended", epoch));
    program_settings(epoch + 1);
    program_steering(epoch + 1);
    send_burst(epoch + 1, burst_gaps, 1'b0);
    if (snapshot_count != paused_count || pending[0].set != epoch)
      bench_fail("a snapshot was taken during the pause");
    $display("epoch %0d: burst taken while the swap of epoch %0d waits for a snapshot", epoch + 1, epoch);

    for (int waited = 0; waited < 4000; waited++) begin
      @(posedge clk);
      if (dsnap_ready)
        bench_fail($sformatf("dsnap_ready rose %0d cycles after the burst of epoch %0d, before the swap of epoch %0d",
                             waited, epoch + 1, epoch));
    end
    sample_stream_on = 1'b1;
  endtask

  task automatic run_case();
    logic [31:0] flags;
    logic        first_sent;
    logic        settings_done;
    int          replace_epoch;
    int          held_channel;
    load_case(case_name);
    if (pause_epoch >= 0) add_pause_epochs();
    if (failing_epochs) add_failing_epochs();
    if (schedule_epochs) add_schedule_epochs();
    first_sent = 1'b0;
    settings_done = 1'b0;
    replace_epoch = -1;
    if (steering_checks)
      for (int epoch = 0; epoch < epochs; epoch++)
        if (setting(epoch, 7)[4:0] == 0 && swap_expected(epoch) && $countones(setting(epoch, 1)[15:0]) >= 4)
          replace_epoch = epoch;

    for (int epoch = 0; epoch < epochs; epoch++) begin
      // sent during the pause
      if (pause_epoch >= 0 && epoch == pause_epoch + 1) continue;

      flags = setting(epoch, 7);
      if (!settings_done) program_settings(epoch);
      if (!flags[FLAG_STEER_LATE]) program_steering(epoch);
      if (epoch > 0 && !first_sent) finish_epoch(epoch - 1, epoch_checks);
      if (epoch == pause_epoch) begin
        while (pending.size() > 0) @(posedge clk);
        sample_stream_on = 1'b0;
      end
      send_burst(epoch, burst_gaps, first_sent);
      first_sent = 1'b0;
      settings_done = 1'b0;
      if (epoch == pause_epoch) begin
        swap_without_samples(epoch);
        continue;
      end

      held_channel = -1;
      if (steering_checks && flags[FLAG_STEER_LATE]) hold_commit(epoch, held_channel);
      if (epoch == replace_epoch) replace_pending_commit(epoch);
      else if (steering_checks && flags[3:0] == 0) access_steering_during_solve(epoch);
      if (flags[FLAG_STEER_LATE]) program_steering(epoch);
      if (held_channel >= 0) check_vector(held_channel);
      if (flags[FLAG_OVERRUN] && epoch + 1 < epochs) begin
        offer_during_solve(epoch);
        finish_epoch(epoch, 1'b0);
        first_sent = 1'b1;
        settings_done = 1'b1;
      end
    end
    finish_epoch(epochs - 1, epoch_checks);
    wait_snapshots(tail_snapshots);
    if (pending.size() > 0) bench_fail($sformatf("the weights of epoch %0d were never seen at the outputs", pending[0].set));
    if (set_mask(current_set) != 0 && output_events == 0) bench_fail("no output was checked");
    check_status_registers();
    $display("case %s done: %0d stream outputs on %0d output cycles, %0d set switches", case_name,
             stream_outputs, output_events, set_switches);
  endtask

  // runs that need more than a case

  task automatic test_ring();
    logic [71:0] packet;
    logic [71:0] echo;
    int          echo_length;
    logic [31:0] data;
    int          status;
    logic [7:0]  node;
    logic [7:0]  command;

    // first read launches a fetch
    u_ring.attempt(RING_CMD_READ, REG_ID, 0, status, data);
    if (status != RING_STATUS_BUSY) bench_fail($sformatf("first read of ID answered %0d, expected BUSY", status));
    check_register_reset_values();

    // packets for other nodes
    for (int count = 0; count < 8; count++) begin
      do node = random_word()[7:0]; while (node == RING_NODE_ADDR);
      packet = {node, random_word()[23:0], random_word(), random_word()[7:0]};
      u_ring.exchange(packet, 9, echo, echo_length);
      if (echo_length != 9 || echo !== packet)
        bench_fail($sformatf("packet for node %02h came back as %h (%0d bytes), sent %h", node, echo, echo_length, packet));
    end

    // back to back, mixed with packets for other nodes
    u_ring.request_packets[0] = {8'h2B, random_word()[23:0], random_word(), random_word()[7:0]};
    u_ring.request_packets[1] = u_ring.make_packet(RING_NODE_ADDR, RING_CMD_WRITE, REG_LOADING, 32'h0000_0555, 0);
    u_ring.request_packets[2] = {8'h00, RING_CMD_WRITE, REG_LOADING, 32'h0000_0666, 8'h00};
    u_ring.request_packets[3] = u_ring.make_packet(RING_NODE_ADDR, RING_CMD_READ, REG_ID, 0, 0);
    u_ring.exchange_train(4);
    if (u_ring.result_echo_count != 4) bench_fail($sformatf("%0d of 4 back-to-back packets came back", u_ring.result_echo_count));
    for (int index = 0; index < 4; index++) begin
      echo = u_ring.result_echoes[index];
      packet = u_ring.request_packets[index];
      if (index % 2 == 0 && echo !== packet) bench_fail("a packet for another node was changed in a train");
      if (index % 2 == 1 && (echo[71:40] !== packet[71:40] ||
                             (echo[7:0] != RING_STATUS_ACK && echo[7:0] != RING_STATUS_BUSY)))
        bench_fail($sformatf("packet %0d of a train came back as %h", index, echo));
      if (index == 1 && echo[7:0] != RING_STATUS_ACK) u_ring.write(REG_LOADING, 32'h0000_0555);
    end
    u_ring.expect_read(REG_LOADING, '1, 32'h0000_0555, "LOADING after a train");

    // read, write, read of one address
    u_ring.write(REG_LOADING, 32'h0000_0321);
    u_ring.expect_read(REG_LOADING, '1, 32'h0000_0321, "LOADING");
    u_ring.write(REG_LOADING, 32'h0000_0123);
    u_ring.expect_read(REG_LOADING, '1, 32'h0000_0123, "LOADING after a collected read and a write");

    // a write over a waiting answer, then over a fetch in flight
    for (int pass = 0; pass < 2; pass++) begin
      u_ring.attempt(RING_CMD_READ, REG_LOADING, 0, status, data);
      if (status != RING_STATUS_BUSY) bench_fail("a new read of LOADING was not answered BUSY");
      if (pass == 0) wait_ring_cycles(12);
      u_ring.write(REG_LOADING, 32'h0000_0456 + pass);
      u_ring.expect_read(REG_LOADING, '1, 32'h0000_0456 + pass, "LOADING after a write over an earlier read");
    end

    // unlisted and read-only addresses
    u_ring.write(16'h0011, 32'hFFFF_FFFF);
    u_ring.write(REG_ID, 32'h0);
    u_ring.write(REG_EPOCHS, 32'h1234);
    u_ring.expect_read(16'h0011, '1, 0, "unlisted 0011");
    u_ring.expect_read(16'h00FF, '1, 0, "unlisted 00FF");
    u_ring.expect_read(REG_ID, '1, ID_VALUE, "ID after a write");
    u_ring.expect_read(REG_EPOCHS, '1, 0, "EPOCHS after a write");

    // unknown commands
    u_ring.write(REG_CHAN_EN, 32'h0000_1111);
    for (int index = 0; index < 4; index++) begin
      command = index == 0 ? 8'h00 : index == 1 ? 8'h03 : index == 2 ? 8'h81 : 8'hFF;
      u_ring.attempt(command, REG_CHAN_EN, 32'h0000_FFFF, status, data);
      if (status != RING_STATUS_ERROR) bench_fail($sformatf("command %02h answered %0d, expected ERROR", command, status));
    end
    u_ring.expect_read(REG_CHAN_EN, '1, 32'h0000_1111, "CHAN_EN after unknown commands");

    // abandoned packets, each followed by a whole one
    for (int length = 1; length < 9; length++) begin
      packet = u_ring.make_packet(RING_NODE_ADDR, RING_CMD_WRITE, REG_CHAN_EN, 32'h0000_2222, 0);
      u_ring.exchange(packet, length, echo, echo_length);
      if (echo_length != length || (echo >> (8 * (9 - length))) !== (packet >> (8 * (9 - length))))
        bench_fail($sformatf("write abandoned after %0d bytes came back as %h (%0d bytes)", length, echo, echo_length));
      u_ring.attempt(RING_CMD_READ, REG_ID, 0, status, data);
      if (status == STATUS_LOST) bench_fail($sformatf("no whole answer to the packet after one abandoned at %0d bytes", length));
    end
    u_ring.expect_read(REG_CHAN_EN, '1, 32'h0000_1111, "CHAN_EN after abandoned writes");
    u_ring.read(REG_ID, data);

    // an abandoned read does not collect a waiting answer
    u_ring.attempt(RING_CMD_READ, REG_ID, 0, status, data);
    if (status != RING_STATUS_BUSY) bench_fail("a new read of ID was not answered BUSY");
    wait_ring_cycles(12);
    packet = u_ring.make_packet(RING_NODE_ADDR, RING_CMD_READ, REG_ID, 0, 0);
    u_ring.exchange(packet, 6, echo, echo_length);
    if (echo_length != 6 || echo[71:40] !== packet[71:40]) bench_fail("an abandoned read came back changed in its header");
    u_ring.attempt(RING_CMD_READ, REG_ID, 0, status, data);
    if (status != RING_STATUS_ACK || data != ID_VALUE)
      bench_fail($sformatf("read of ID after an abandoned read answered %0d with %08h", status, data));

    // polls across a change
    u_ring.write(REG_FRAMING_ERRORS, 32'h0);
    for (int poll = 0; poll < 6; poll++) begin
      if (poll == 2) begin
        for (int index = 0; index < 10; index++) send_beat(random_word(), index == 0, 1'b0);
        end_beats();
      end
      if (poll == 4) begin
        send_beat(random_word(), 1'b0, 1'b1);
        end_beats();
        wait_cycles(4);
      end
      u_ring.expect_read(REG_STATUS, 32'h2, (poll == 2 || poll == 3) ? 32'h2 : 32'h0, "STATUS receive bit");
      u_ring.expect_read(REG_FRAMING_ERRORS, '1, poll >= 4 ? 1 : 0, "FRAMING_ERRORS");
    end
    u_ring.write(REG_FRAMING_ERRORS, 32'h0000_1234);
    u_ring.expect_read(REG_FRAMING_ERRORS, '1, 0, "FRAMING_ERRORS after a clearing write");

    // an epoch mark in mid-burst ends the burst in progress and starts a new one
    for (int index = 0; index < 6; index++) send_beat(random_word(), index == 0 || index == 5, 1'b0);
    end_beats();
    u_ring.expect_read(REG_FRAMING_ERRORS, '1, 1, "FRAMING_ERRORS after an epoch mark in mid-burst");
    u_ring.expect_read(REG_STATUS, 32'h2, 32'h2, "STATUS receive bit in the new burst");
    send_beat(random_word(), 1'b0, 1'b1);
    end_beats();
    wait_cycles(4);
    u_ring.expect_read(REG_FRAMING_ERRORS, '1, 2, "FRAMING_ERRORS after the new burst ended early");
    u_ring.expect_read(REG_STATUS, 32'h2, 0, "STATUS receive bit after the new burst ended");

    // BUSY while the core is in reset
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    expect_register_reset();
    wait_ring_cycles(2);
    for (int count = 0; count < 6; count++) begin
      u_ring.attempt(count % 2 ? RING_CMD_READ : RING_CMD_WRITE, count % 2 ? REG_ID : REG_CHAN_EN, 32'h0000_00A5,
                     status, data);
      if (status != RING_STATUS_BUSY) bench_fail($sformatf("access during a core reset answered %0d, expected BUSY", status));
    end
    rst_n = 1'b1;
    u_ring.expect_read(REG_CHAN_EN, '1, 0, "CHAN_EN after writes answered BUSY");
    u_ring.write(REG_CHAN_EN, 32'h0000_00A5);
    u_ring.expect_read(REG_CHAN_EN, '1, 32'h0000_00A5, "CHAN_EN");

    register_patterns();
    stale_answer();
    framing_error_flood();
    read_meets_answer();
  endtask

  // Every stored bit is written and read back both ways, so each data bit of
  // the read-return path carries a one and a zero. Steering words are 32 bits
  // wide, and the settings keep only their fields.
  task automatic register_patterns();
    logic [31:0] patterns [4];
    logic [31:0] field [7];
    int          channel;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    field = '{32'h0000_0001, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_001F, 32'h0000_001F, 32'h0000_FFFF};
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 7; index++) u_ring.write(REG_CTRL + index, patterns[pass]);
      for (int index = 0; index < DIM; index++)
        u_ring.write(REG_STEER_STAGE + index, {patterns[pass], patterns[pass]} >> index);
      for (int index = 0; index < 7; index++)
        u_ring.expect_read(REG_CTRL + index, field[index], patterns[pass], $sformatf("setting %04h", REG_CTRL + index));
      for (int index = 0; index < DIM; index++)
        u_ring.expect_read(REG_STEER_STAGE + index, '1, {patterns[pass], patterns[pass]} >> index,
                           $sformatf("staging word %0d", index));

      // the same words through the steering memory
      channel = (5 * pass + 3) % CHANNELS;
      u_ring.write(REG_STEER_COMMIT, channel);
      wait_commit_done();
      for (int index = 0; index < DIM; index++) committed[DIM * channel + index] = {patterns[pass], patterns[pass]} >> index;
      check_vector(channel);
    end
    for (int index = 0; index < 7; index++) u_ring.write(REG_CTRL + index, reset_values[REG_CTRL + index]);
    check_settings_in_force();
  endtask

  // The read-return register holds the answer for staging word 3 while a
  // fetch of word 7 waits behind UPDATE. A write to word 7 makes that fetch
  // stale, so its answer is dropped and word 3 is still collected with ACK.
  task automatic stale_answer();
    logic [31:0] patterns [4];
    logic [31:0] data;
    int          status;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    u_ring.write(REG_CHAN_EN, 32'h0000_FFFF);
    for (int pass = 0; pass < 4; pass++) begin
      u_ring.write(REG_STEER_STAGE + 3, patterns[pass]);
      u_ring.write(REG_STEER_STAGE + 7, ~patterns[pass]);
      u_ring.attempt(RING_CMD_READ, REG_STEER_STAGE + 3, 0, status, data);
      if (status != RING_STATUS_BUSY) bench_fail("a first read of staging word 3 was not answered BUSY");
      wait_ring_cycles(12);

      for (int index = 0; index < BURST_BEATS; index++)
        send_beat(random_word(), index == 0, index == BURST_BEATS - 1);
      end_beats();
      u_ring.attempt(RING_CMD_READ, REG_STEER_STAGE + 7, 0, status, data);
      if (status != RING_STATUS_BUSY) bench_fail("a read of staging word 7 during UPDATE was not answered BUSY");
      u_ring.write(REG_STEER_STAGE + 7, patterns[pass]);
      wait_cycles(3000);

      u_ring.attempt(RING_CMD_READ, REG_STEER_STAGE + 3, 0, status, data);
      if (status != RING_STATUS_ACK || data != patterns[pass])
        bench_fail($sformatf("staging word 3 answered %0d with %08h after a stale fetch, expected ACK with %08h",
                             status, data, patterns[pass]));
      u_ring.expect_read(REG_STEER_STAGE + 7, '1, patterns[pass], "staging word 7 after a write over its fetch");
    end
    u_ring.write(REG_CHAN_EN, 32'h0);
  endtask

  // Epoch marks back to back, each ending the one-beat burst before it, and
  // a closing dsnap_last. FRAMING_ERRORS is taken across bit 12 and then to
  // its saturation.
  task automatic framing_error_flood();
    int base;
    int marks;
    int total;
    u_ring.write(REG_FRAMING_ERRORS, 32'h0);
    total = 0;
    for (int pass = 0; pass < 2; pass++) begin
      marks = pass == 0 ? 4096 : 65536 - 4096 + 3;
      base = beats_accepted;
      @(negedge clk);
      dsnap_valid <= 1'b1;
      dsnap_epoch <= 1'b1;
      dsnap_last <= 1'b0;
      while (beats_accepted - base < marks) @(negedge clk);
      dsnap_epoch <= 1'b0;
      dsnap_last <= 1'b1;
      while (beats_accepted - base < marks + 1) @(negedge clk);
      dsnap_valid <= 1'b0;
      dsnap_last <= 1'b0;
      total += marks;
      u_ring.expect_read(REG_FRAMING_ERRORS, '1, total > 65535 ? 65535 : total,
                         $sformatf("FRAMING_ERRORS after %0d framing errors", total));
      u_ring.expect_read(REG_STATUS, 32'h2, 0, "STATUS receive bit after the flood");
    end
    u_ring.write(REG_FRAMING_ERRORS, 32'h0);
    u_ring.expect_read(REG_FRAMING_ERRORS, '1, 0, "FRAMING_ERRORS cleared after saturation");
  endtask

  // A fetch of a staging word waits in the FIFO while UPDATE runs, and reads
  // of CHAN_EN follow back to back until its answer has arrived. Each pass
  // starts the reads one ring cycle later, so the answer lands once in each
  // byte of a packet. A read answered BUSY must return its own data bytes,
  // and one answered ACK the value of CHAN_EN.
  task automatic read_meets_answer();
    logic [31:0] staged;
    logic [31:0] sent;
    logic [71:0] echo;
    logic [31:0] data;
    int          status;
    int          first_ack;
    staged = 32'h5A3C_C3A5;
    u_ring.write(REG_CHAN_EN, 32'h0000_0001);
    u_ring.write(REG_STEER_STAGE, staged);
    for (int delay = 0; delay < 9; delay++) begin
      u_ring.read(REG_LOADING, data);
      for (int index = 0; index < BURST_BEATS; index++)
        send_beat(random_word(), index == 0, index == BURST_BEATS - 1);
      end_beats();

      u_ring.attempt(RING_CMD_READ, REG_STEER_STAGE, 0, status, data);
      if (status != RING_STATUS_BUSY)
        bench_fail($sformatf("read of a staging word during UPDATE answered %0d, expected BUSY", status));
      wait_ring_cycles(delay);
      for (int index = 0; index < u_ring.TRAIN_LENGTH; index++) begin
        sent = random_word();
        u_ring.request_packets[index] = u_ring.make_packet(RING_NODE_ADDR, RING_CMD_READ, REG_CHAN_EN, sent, 0);
      end
      u_ring.exchange_train(u_ring.TRAIN_LENGTH);
      if (u_ring.result_echo_count != u_ring.TRAIN_LENGTH)
        bench_fail($sformatf("%0d of %0d back-to-back reads came back", u_ring.result_echo_count, u_ring.TRAIN_LENGTH));

      first_ack = -1;
      for (int index = 0; index < u_ring.TRAIN_LENGTH; index++) begin
        echo = u_ring.result_echoes[index];
        sent = u_ring.request_packets[index][39:8];
        if (echo[71:40] !== u_ring.request_packets[index][71:40])
          bench_fail($sformatf("read %0d of CHAN_EN came back with header %h", index, echo[71:40]));
        if (echo[7:0] == RING_STATUS_ACK) begin
          if (echo[39:8] !== 32'h0000_0001)
            bench_fail($sformatf("read %0d of CHAN_EN, started %0d ring cycles after the staging read, returned ACK with %08h",
                                 index, delay, echo[39:8]));
          if (first_ack < 0) first_ack = index;
        end else if (echo[7:0] == RING_STATUS_BUSY) begin
          if (echo[39:8] !== sent)
            bench_fail($sformatf("read %0d of CHAN_EN, started %0d ring cycles after the staging read, returned BUSY with %08h, sent %08h",
                                 index, delay, echo[39:8], sent));
        end else begin
          bench_fail($sformatf("read %0d of CHAN_EN answered %02h", index, echo[7:0]));
        end
      end
      $display("reads of CHAN_EN %0d ring cycles after the staging read: first ACK on read %0d", delay, first_ack);

      if (first_ack < 0) u_ring.expect_read(REG_CHAN_EN, '1, 32'h0000_0001, "CHAN_EN after it met the staging answer");
      u_ring.expect_read(REG_STEER_STAGE, '1, staged, "staging word after reads of CHAN_EN");
    end
  endtask

  // A reset lands while an access crosses between the clocks: a write on its
  // way to the core, or a read on its way there and back. Kind 0 is rst_n,
  // 1 is ring_rst_n and 2 is both.
  task automatic reset_during_access(input int kind, input logic write, input int step);
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    value = 32'h0000_0100 + kind * 32'h40 + step;
    fork
      u_ring.attempt(write ? RING_CMD_WRITE : RING_CMD_READ, REG_ALPHA_FLOOR, value, status, data);
      begin
        do @(u_ring.byte_driven); while (u_ring.tx_index != 8);
        #(RING_HALF_NS + step * clk_period_ns + 1.3);
        if (kind != 1) begin
          rst_n = 1'b0;
          expect_register_reset();
        end
        if (kind != 0) ring_rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_cycles(6);
    u_ring.read(REG_ALPHA_FLOOR, data);
    if (kind != 1) begin
      if (data != RESET_ALPHA_FLOOR)
        bench_fail($sformatf("ALPHA_FLOOR %08h after a core reset at step %0d, expected the reset value", data, step));
    end else if (!write || status == int'(RING_STATUS_BUSY)) begin
      if (data != sweep_value)
        bench_fail($sformatf("ALPHA_FLOOR %08h after a ring reset at step %0d, expected %08h", data, step, sweep_value));
    end else if (data != sweep_value && data != value) begin
      bench_fail($sformatf("ALPHA_FLOOR %08h after a ring reset at step %0d, expected %08h or %08h", data, step,
                           sweep_value, value));
    end
    sweep_value = value ^ 32'h0000_8000;
    u_ring.write(REG_ALPHA_FLOOR, sweep_value);
    u_ring.expect_read(REG_ALPHA_FLOOR, '1, sweep_value, "ALPHA_FLOOR after a reset");
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int          status;
    check_register_reset_values();

    // core reset alone
    u_ring.write(REG_CHAN_EN, 32'h0000_00FF);
    wait_cycles(random_below(40));
    #(clk_period_ns * random_below(1000) / 1000.0);
    core_reset(RESET_NS);
    check_register_reset_values();

    // ring reset alone, then an access at the fourth edge after it
    u_ring.write(REG_CHAN_EN, 32'h0000_0F0F);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    #(RESET_NS - 3.0);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    u_ring.attempt(RING_CMD_READ, REG_CHAN_EN, 0, status, data);
    if (status != RING_STATUS_BUSY)
      bench_fail($sformatf("the first read after a ring reset answered %0d, expected BUSY", status));
    u_ring.expect_read(REG_CHAN_EN, '1, 32'h0000_0F0F, "CHAN_EN after a ring reset");

    // both together from mid-traffic
    #(clk_period_ns * random_below(1000) / 1000.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    expect_register_reset();
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    check_register_reset_values();

    // reset edge swept over a write's crossing and a read's round trip
    sweep_value = RESET_ALPHA_FLOOR;
    for (int kind = 0; kind < 6; kind++)
      for (int step = 0; step < 20; step++)
        reset_during_access(kind % 3, kind < 3, step);
    u_ring.write(REG_ALPHA_FLOOR, RESET_ALPHA_FLOOR);
  endtask

  // One memory BIST, with a snapshot and an epoch mark offered throughout.
  // A length below zero runs it to the end, else mbist_run falls after that
  // many cycles. The ready checks of the clock process cover the ports.
  task automatic run_mbist(input int length, output int cycles);
    @(negedge clk);
    mbist_run = 1'b1;
    expect_register_reset();
    dsnap_valid <= 1'b1;
    dsnap_data <= random_word();
    dsnap_epoch <= 1'b1;
    cycles = 0;
    while (length < 0 ? mbist_done !== 1'b1 : cycles < length) begin
      @(posedge clk);
      cycles++;
      if (mbist_done !== 1'b0 && length >= 0)
        bench_fail($sformatf("mbist_done high %0d cycles into a BIST that was cut short", cycles));
      if (cycles > MBIST_TIMEOUT) bench_fail("mbist_done did not rise");
    end
    if (length < 0) begin
      if (mbist_fail !== 1'b0) bench_fail("mbist_fail is high");
      wait_cycles(10);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) bench_fail("mbist_done or mbist_fail changed while mbist_run is high");
    end
    end_beats();
    @(negedge clk);
    mbist_run = 1'b0;
    wait_cycles(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) bench_fail("mbist_done or mbist_fail still high after mbist_run fell");

    // steering memory all zero after a whole test, unknown after a cut one
    for (int index = 0; index < 192; index++) committed[index] = '0;
    committed_valid = length < 0 ? '1 : '0;
  endtask

  task automatic test_mbist();
    int first;
    int cycles;
    int channel;
    u_ring.write(REG_CHAN_EN, 32'h0000_FFFF);
    u_ring.write(REG_OUT_SHIFT, 32'h0000_0003);
    if (mbist_done !== 1'b0) bench_fail("mbist_done high before memory BIST");
    run_mbist(-1, first);
    $display("memory BIST took %0d cycles", first);
    if (first > 12 * 256) bench_fail($sformatf("memory BIST took %0d cycles, expected about 10 x 256", first));
    check_register_reset_values();

    // cut short, then run again over fresh contents
    run_mbist(100 + random_below(first - 200), cycles);
    check_register_reset_values();
    channel = random_below(CHANNELS);
    for (int index = 0; index < DIM; index++) u_ring.write(REG_STEER_STAGE + index, random_word() | 32'h1);
    u_ring.write(REG_STEER_COMMIT, channel);
    wait_commit_done();
    run_mbist(-1, cycles);
    if (cycles != first) bench_fail($sformatf("a second memory BIST took %0d cycles, the first %0d", cycles, first));
    check_register_reset_values();

    // steering memory and staging slot cleared
    check_vector(channel);
    check_vector((channel + 1 + random_below(CHANNELS - 1)) % CHANNELS);
    for (int index = 0; index < DIM; index++)
      u_ring.expect_read(REG_STEER_STAGE + index, '1, 0, "staging word after memory BIST");
  endtask

  // Every channel gets a known vector before the commits under reset.
  task automatic fill_steering();
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < index_count; index++) begin
        committed[DIM * channel + index] = random_word();
        u_ring.write(REG_STEER_STAGE + index, committed[DIM * channel + index]);
      end
      u_ring.write(REG_STEER_COMMIT, channel);
      wait_commit_done();
    end
    committed_valid = '1;
  endtask

  // A new vector of COMMIT_CHANNEL, different in every word, is staged and
  // committed. rst_n falls, or mbist_run rises for a whole BIST, the given
  // number of clk cycles after the ring_clk edge that took byte 8 of the
  // commit. The vector must then be the old one or the new one whole (all
  // zero after BIST), the words on either side of it must be unchanged and
  // STEER_COMMIT must read idle.
  task automatic commit_meets_reset(input logic bist, input int delay, output logic taken);
    logic [31:0] fresh [DIM];
    logic [31:0] data;
    logic [11:0] fresh_words;
    string       cause;
    int          status;
    int          cycles;
    int          base;
    int          address;
    if (bist) cause = $sformatf("memory BIST %0d cycles after the commit", delay);
    else cause = $sformatf("core reset %0d cycles after the commit", delay);
    base = DIM * COMMIT_CHANNEL;
    for (int index = 0; index < index_count; index++) begin
      fresh[index] = committed[base + index] ^ (random_word() | 32'h1);
      u_ring.write(REG_STEER_STAGE + index, fresh[index]);
    end

    fork
      u_ring.attempt(RING_CMD_WRITE, REG_STEER_COMMIT, COMMIT_CHANNEL, status, data);
      begin
        do @(u_ring.byte_driven); while (u_ring.tx_index != 9);
        @(posedge ring_clk);
        repeat (delay) @(posedge clk);
        #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
        if (bist) run_mbist(-1, cycles);
        else core_reset(RESET_NS);
      end
    join
    if (status != RING_STATUS_ACK)
      bench_fail($sformatf("commit of channel %0d before a %s answered %0d, expected ACK", COMMIT_CHANNEL, cause, status));

    // committed vector
    fresh_words = '0;
    for (int index = 0; index < index_count; index++) begin
      u_ring.read(REG_STEER_VEC + base + index, data);
      if (!bist && data == fresh[index]) fresh_words[index] = 1'b1;
      else if (data != committed[base + index])
        bench_fail($sformatf("STEER_VEC channel %0d word %0d reads %08h after a %s, expected %08h%s", COMMIT_CHANNEL,
                             index, data, cause, committed[base + index], bist ? "" : $sformatf(" or %08h", fresh[index])));
    end
    if (fresh_words != 0 && fresh_words != 12'hFFF)
      bench_fail($sformatf("%s of channel %0d: words %03h new, the rest old", cause, COMMIT_CHANNEL, fresh_words));
    taken = fresh_words != 0;
    if (taken)
      for (int index = 0; index < index_count; index++) committed[base + index] = fresh[index];

    // neighbours and commit state
    for (int side = 0; side < 2; side++) begin
      address = side == 0 ? base - 1 : base + DIM;
      u_ring.read(REG_STEER_VEC + address, data);
      if (data != committed[address])
        bench_fail($sformatf("STEER_VEC word %0d reads %08h after a %s of channel %0d, expected %08h", address, data,
                             cause, COMMIT_CHANNEL, committed[address]));
    end
    u_ring.expect_read(REG_STEER_COMMIT, '1, 0, $sformatf("STEER_COMMIT after a %s", cause));
  endtask

  // Core resets in every cycle of the sweep, then memory BIST in every
  // fourth, which is enough to start one inside the copy and keeps the run
  // short. The map printed has L for a commit lost and N for a new vector.
  task automatic test_commit_reset();
    string outcomes;
    logic  taken;
    fill_steering();
    outcomes = "";
    for (int delay = 0; delay < COMMIT_DELAYS; delay++) begin
      commit_meets_reset(1'b0, delay, taken);
      outcomes = {outcomes, taken ? "N" : "L"};
    end
    $display("core reset 0 to %0d cycles after the commit: %s", COMMIT_DELAYS - 1, outcomes);

    // Without both outcomes the sweep did not cross the copy.
    if (outcomes.substr(0, 0) != "L" || outcomes.substr(COMMIT_DELAYS - 1, COMMIT_DELAYS - 1) != "N")
      bench_fail($sformatf("core resets after the commit give %s, expected the commit lost at first and taken at last",
                           outcomes));
    for (int channel = 0; channel < channel_count; channel++) check_vector(channel);

    outcomes = "";
    for (int delay = 0; delay < COMMIT_DELAYS; delay += BIST_DELAY_STEP) begin
      commit_meets_reset(1'b1, delay, taken);
      outcomes = {outcomes, taken ? "N" : "L"};
    end
    $display("memory BIST 0 to %0d cycles after the commit, every %0d: %s", COMMIT_DELAYS - 1, BIST_DELAY_STEP, outcomes);
  endtask

  // Four reads of STATUS in a train with gap idle bytes between packets.
  // The first of each pair launches a fetch and is answered BUSY, and the
  // second must collect it with ACK. A second read answered BUSY is counted
  // as a miss of that spacing.
  task automatic poll_train(input int gap, input logic [31:0] expected, inout int misses [3]);
    logic [71:0] echo;
    logic [31:0] sent;
    logic [31:0] data;

    // A collected read leaves no answer waiting and no fetch in flight.
    u_ring.read(REG_ID, data);
    for (int index = 0; index < 4; index++)
      u_ring.request_packets[index] = u_ring.make_packet(RING_NODE_ADDR, RING_CMD_READ, REG_STATUS, random_word(), 0);
    u_ring.gap_bytes = gap;
    u_ring.exchange_train(4);
    u_ring.gap_bytes = 0;
    if (u_ring.result_echo_count != 4) bench_fail($sformatf("%0d of 4 reads of STATUS came back", u_ring.result_echo_count));

    for (int index = 0; index < 4; index++) begin
      echo = u_ring.result_echoes[index];
      sent = u_ring.request_packets[index][39:8];
      if (echo[71:40] !== u_ring.request_packets[index][71:40])
        bench_fail($sformatf("read %0d of STATUS came back with header %h", index, echo[71:40]));
      if (index % 2 == 0) begin
        if (echo[7:0] != RING_STATUS_BUSY || echo[39:8] !== sent)
          bench_fail($sformatf("read %0d of STATUS (gap of %0d bytes) answered %02h with %08h, expected BUSY with %08h",
                               index, gap, echo[7:0], echo[39:8], sent));
      end else if (echo[7:0] == RING_STATUS_ACK) begin
        if (echo[39:8] !== expected)
          bench_fail($sformatf("read %0d of STATUS (gap of %0d bytes) returned %08h, expected %08h", index, gap,
                               echo[39:8], expected));
      end else if (echo[7:0] == RING_STATUS_BUSY && echo[39:8] === sent) begin
        if (misses[gap] == 0)
          $display("read %0d of STATUS, a gap of %0d bytes after the read that fetched, answered BUSY", index, gap);
        misses[gap]++;
        u_ring.read(REG_STATUS, data);
        return;
      end else begin
        bench_fail($sformatf("read %0d of STATUS (gap of %0d bytes) answered %02h with %08h", index, gap, echo[7:0],
                             echo[39:8]));
      end
    end
  endtask

  // Each spacing is tried at several phases of clk against ring_clk, with
  // the core idle and then while a burst is being received.
  task automatic test_poll();
    int misses [3];
    misses = '{0, 0, 0};
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        send_beat(random_word(), 1'b1, 1'b0);
        end_beats();
      end
      for (int train = 0; train < POLL_TRAINS; train++)
        for (int gap = 0; gap < 3; gap++) poll_train(gap, pass == 1 ? 32'h2 : 32'h0, misses);
    end
    send_beat(random_word(), 1'b0, 1'b1);
    end_beats();
    u_ring.expect_read(REG_STATUS, '1, 0, "STATUS after the burst ended");
    u_ring.expect_read(REG_FRAMING_ERRORS, '1, 1, "FRAMING_ERRORS after a short burst");
    $display("second reads of STATUS answered BUSY: %0d, %0d and %0d of %0d at gaps of 0, 1 and 2 bytes",
             misses[0], misses[1], misses[2], 2 * POLL_TRAINS);
    if (misses[0] + misses[1] + misses[2] != 0)
      bench_fail($sformatf("second reads of STATUS answered BUSY %0d, %0d and %0d times at gaps of 0, 1 and 2 bytes",
                           misses[0], misses[1], misses[2]));
  endtask

  // BIST in the middle of traffic stops every stream, like a core reset, and
  // the epoch solved again afterwards gives the same weights.
  task automatic after_mbist();
    int cycles;
    if (set_mask(current_set) == 0) bench_fail("no stream runs before the second memory BIST");
    wait_snapshots(1 + random_below(3));
    wait_cycles(random_below(FRAME_CYCLES));
    run_mbist(-1, cycles);
    check_register_reset_values();
    wait_snapshots(5);
    program_settings(0);
    program_steering(0);
    send_burst(0, 1'b0, 1'b0);
    finish_epoch(0, 1'b1);
    wait_snapshots(20);
    if (pending.size() > 0 || current_set != 0) bench_fail("outputs do not follow the set of epoch 0 after memory BIST");

    interrupt_epoch(1'b1, -1);
    interrupt_epoch(1'b1, 200 + random_below(2000));
  endtask

  task automatic after_reset_core();
    logic [31:0] data;
    int          status;
    int          base;

    // a read in flight, then a core reset in mid-burst
    base = beats_accepted;
    read_issued = 1'b0;
    fork
      begin
        for (int index = 0; index <= 100; index++) send_beat(beat(0, index), index == 0, 1'b0);
        @(negedge clk);
        dsnap_data <= beat(0, 101);
        dsnap_epoch <= 1'b0;
        wait (read_issued);
        #(clk_period_ns * (0.2 + 0.6 * random_below(1000) / 1000.0));
        core_reset(RESET_NS);
      end
      begin
        wait (beats_accepted > base + 20);
        u_ring.attempt(RING_CMD_READ, REG_CHAN_EN, 0, status, data);
        if (status != RING_STATUS_BUSY) bench_fail($sformatf("read of CHAN_EN answered %0d, expected BUSY", status));
        wait_ring_cycles(2);
        read_issued = 1'b1;
      end
    join

    // the rest of the burst arrives after the reset and is discarded
    for (int index = 101; index < BURST_BEATS; index++) send_beat(beat(0, index), 1'b0, index == BURST_BEATS - 1);
    end_beats();
    u_ring.expect_read(REG_CHAN_EN, '1, 0, "CHAN_EN read again after the core reset");
    check_register_reset_values();
    wait_snapshots(10);

    // the same epoch again starts from a fresh covariance
    program_settings(0);
    send_burst(0, 1'b0, 1'b0);
    finish_epoch(0, 1'b1);
    wait_snapshots(20);
    if (pending.size() > 0) bench_fail("the weights after the core reset were never seen");
    if (current_set != 0) bench_fail("outputs do not follow the set of epoch 0 after the core reset");

    for (int beat = 0; beat < 8; beat++) reset_during_output(beat);
    for (int pass = 0; pass < 6; pass++) interrupt_epoch(1'b0, 0);
  endtask

  // Cycles from the last beat of a burst to two frames before the end of
  // its SOLVE, as measured in the last finished epoch.
  function automatic int solve_window();
    return rise_edge - ended_burst_epoch_edge - BURST_BEATS - 2 * FRAME_CYCLES;
  endfunction

  // A core reset or a memory BIST lands at a random point of UPDATE or
  // SOLVE. The same burst, solved again as a first update, must then give
  // the weights of epoch 0.
  task automatic interrupt_epoch(input logic bist, input int bist_length);
    int delay;
    int cycles;
    delay = random_below(solve_window());
    send_burst(0, 1'b0, 1'b0);
    wait_cycles(delay);
    if (bist) begin
      $display("memory BIST %0d cycles after the burst", delay);
      run_mbist(bist_length, cycles);
      check_register_reset_values();
    end else begin
      $display("core reset %0d cycles after the burst", delay);
      #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
      core_reset(RESET_NS);
    end

    program_settings(0);
    program_steering(0);
    send_burst(0, 1'b0, 1'b0);
    finish_epoch(0, 1'b1);
    wait_snapshots(4);
    if (pending.size() > 0 || current_set != 0)
      bench_fail($sformatf("outputs do not follow the set of epoch 0 after an interruption %0d cycles after the burst",
                           delay));
  endtask

  // The core reset lands while the result of the last snapshot is being
  // serialized, in the cycle of the given beat, and the samples stop with
  // that snapshot. The epoch is solved again with no snapshot since the
  // reset, so the swap waits for the first one, whose output is still not
  // valid, and the second uses the new set.
  task automatic reset_during_output(input int beat);
    int target;
    int accepted;
    if (set_mask(current_set) == 0) bench_fail("no stream runs before the reset during the output");
    target = snapshot_count + 1 + random_below(3);

    // stop the source before it offers the next snapshot
    while (snapshot_count < target) begin
      @(posedge clk);
      #(clk_period_ns * 0.1);
    end
    accepted = last_accept_edge;
    sample_stream_on = 1'b0;
    while (cycle < accepted + latency - 9 + beat) begin
      @(posedge clk);
      #(clk_period_ns * 0.1);
    end
    #(clk_period_ns * (0.1 + 0.6 * random_below(1000) / 1000.0));
    core_reset(RESET_NS);
    wait_cycles(3 * FRAME_CYCLES);
    if (snapshot_count != target) bench_fail("a snapshot was taken with the samples stopped");

    program_settings(0);
    send_burst(0, 1'b0, 1'b0);
    finish_epoch(0, 1'b0);
    if (pending.size() == 0 || pending[0].held != snapshot_count)
      bench_fail("the first snapshot after the reset is not marked to use the old set");
    sample_stream_on = 1'b1;
    wait_snapshots(4);
    if (pending.size() > 0 || current_set != 0)
      bench_fail($sformatf("outputs do not follow the set of epoch 0 after a reset at serializer beat %0d", beat));
  endtask

  // paths case after a core reset
  task automatic run_paths();
    wait_cycles(random_below(FRAME_CYCLES));
    #(clk_period_ns * 0.3);
    core_reset(RESET_NS);
    failing_epochs = 1'b0;
    sample_probes = 1'b1;
    tail_snapshots = 300;
    case_name = "paths";
    run_case();
  endtask

  task automatic after_reset_ring();
    logic [71:0] echo;
    int          echo_length;
    logic [31:0] data;
    int          status;

    // ring reset in the middle of a packet while the outputs run, then an
    // access at the fourth ring edge after it
    fork
      u_ring.exchange(u_ring.make_packet(RING_NODE_ADDR, RING_CMD_WRITE, 16'h0011, 32'h5AA5_C33C, 0), 9, echo, echo_length);
      begin
        repeat (5) @(negedge ring_clk);
        #7;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
      end
    join
    if (echo_length == 9) bench_fail("a packet cut by the ring reset came back whole");
    u_ring.attempt(RING_CMD_READ, REG_CHAN_EN, 0, status, data);
    if (status != RING_STATUS_BUSY)
      bench_fail($sformatf("the first read after a ring reset answered %0d, expected BUSY", status));

    check_settings_in_force();
    u_ring.write(REG_ALPHA_FLOOR, 32'h0000_0021);
    u_ring.expect_read(REG_ALPHA_FLOOR, '1, 32'h0000_0021, "ALPHA_FLOOR after the ring reset");
    settings_in_force[6] = 32'h0000_0021;
    check_status_registers();
    check_vector(random_below(CHANNELS));
    wait_snapshots(20);
  endtask

  task automatic report_workload();
    real mean;
    if (accepts_since_reset < 2) bench_fail("too few snapshots for the rate");
    if (latency < 0) bench_fail("no latency was measured");
    if (refresh_count == 0) bench_fail("no refresh was measured");
    mean = real'(last_accept_edge - first_accept_edge) / real'(accepts_since_reset - 1);
    $display("FIGURE snapshot_cycles %0.3f", mean);
    $display("FIGURE mac_lanes %0d", MAC_LANES);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE refresh_cycles %0d", refresh_max);
    $display("FIGURE workload_from_ns %0.0f", first_epoch_ns);
  endtask

  initial begin
    channel_count = CHANNELS;
    index_count = DIM;
    for (int channel = 0; channel < CHANNELS; channel++) expected_exponent[channel] = '0;
    for (int index = 0; index < 192; index++) committed[index] = '0;
    for (int index = 0; index < 8; index++) settings_in_force[index] = '0;
    for (int index = 0; index < 17; index++) reset_values[index] = '0;
    reset_values[REG_ID] = ID_VALUE;
    reset_values[REG_FORGET] = RESET_FORGET;
    reset_values[REG_LOADING] = RESET_LOADING;
    reset_values[REG_OUT_SHIFT] = RESET_OUT_SHIFT;
    reset_values[REG_ALPHA_FLOOR] = RESET_ALPHA_FLOOR;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test given");
    random_state = 32'h6b8b_4567 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    u_ring.seed(seed);
    $display("test %s, seed %0d, clk period %0.3f ns, MAC_LANES %0d", test_name, seed, clk_period_ns, MAC_LANES);

    case (test_name)
      "workload": begin
        case_name = "workload";
        epoch_checks = 1'b0;
        tail_snapshots = 200;
      end
      "stalls": begin
        case_name = "smoke";
        sample_gaps = 1'b1;
        burst_gaps = 1'b1;
        pause_epoch = 1;
        measure_refresh = 1'b0;
        tail_snapshots = 80;
      end
      "schedule": begin
        case_name = "workload";
        schedule_epochs = 1'b1;
      end
      "errors", "steer": begin
        case_name = test_name;
        steering_checks = test_name == "steer";
        failing_epochs = test_name == "errors";
        watch_failed = test_name == "errors";
      end
      "reset_core", "reset_ring", "reset_min", "mbist": case_name = "smoke";
      "ring", "commit_reset", "poll": case_name = "";
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    power_up();
    case (test_name)
      "ring": test_ring();
      "commit_reset": test_commit_reset();
      "poll": test_poll();
      "reset_min": test_reset_min();
      "mbist": test_mbist();
      default: ;
    endcase
    if (case_name != "") run_case();
    case (test_name)
      "workload": report_workload();
      "reset_core": after_reset_core();
      "errors": run_paths();
      "mbist": after_mbist();
      "reset_ring": after_reset_ring();
      "schedule": check_schedule();
      default: ;
    endcase

    $display("cycles %0d, snapshots %0d, stream outputs %0d, ring packets %0d (%0d BUSY, %0d without a whole answer)",
             cycle, snapshot_count, stream_outputs, u_ring.packets_sent, u_ring.busy_answers, u_ring.lost_replies);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
