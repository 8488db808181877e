`timescale 1ns/1ps

module mlse_tile_tb;

  import mlse_pkg::*;

  localparam int KEEP = WIN_LEN - 8;
  localparam int BURST_CHUNKS = 2 * (WIN_LEN / 4);
  localparam int GROUP_DECISIONS = 20;
  localparam int GROUPS = (KEEP + GROUP_DECISIONS - 1) / GROUP_DECISIONS;
  localparam int MAX_PAIRS = 512;
  localparam int MAX_WINDOWS = 2 * MAX_PAIRS;
  localparam int RESET_TICKS = 4;
  localparam int RESPONSE_TICKS = 2;
  localparam int AVAIL_LOW_TICKS = 4;
  localparam int BUSY_FALL_TICKS = 8;
  localparam int MAX_ERRORS = 12;
  localparam int RANDOM_PAIRS = 480;
  localparam int RESET_SWEEP_CYCLES = 4 * WIN_LEN + 40;
  localparam int TRACE_START_CYCLE = 2 * WIN_LEN + 5;
  localparam int TRACE_CYCLES = WIN_LEN - 2;
  localparam int TRACKED_PAIRS = 8;
  localparam int EDGE_VALUES [7] = '{-32, -31, -1, 0, 1, 30, 31};

  // ports
  logic clk_dsp;
  logic tile_clock;
  logic rst_n;
  logic ctl_busy;
  logic win_valid;
  logic win_slot;
  logic [2:0] win_chunk;
  logic [47:0] win_data;
  logic [23:0] win_cfg;
  logic win_open;
  logic dec_req;
  logic dec_slot;
  logic [1:0] dec_avail;
  logic dec_valid;
  logic [79:0] dec_data;
  logic scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  mlse_tile dut (
    .clk_dsp(tile_clock),
    .rst_n(rst_n),
    .ctl_busy(ctl_busy),
    .win_valid(win_valid),
    .win_slot(win_slot),
    .win_chunk(win_chunk),
    .win_data(win_data),
    .win_cfg(win_cfg),
    .win_open(win_open),
    .dec_req(dec_req),
    .dec_slot(dec_slot),
    .dec_avail(dec_avail),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The gated run stops the tile clock as the top's gate does. The enable changes only at the
  // falling edge, so the plain AND gives whole pulses.
  bit gated_run;
  logic gate_open;
  assign tile_clock = clk_dsp & (gate_open | !gated_run);

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int half_ps;
  int cycle;
  int ticks;
  int ticks_seen;
  int error_count;
  bit finished;
  logic [31:0] random_state;

  // case vectors
  int num_pairs;
  logic [47:0] chunk_words [MAX_PAIRS * BURST_CHUNKS];
  logic [23:0] pair_configs [MAX_PAIRS];
  logic [4*KEEP-1:0] window_decisions [MAX_WINDOWS];

  // burst side
  int pairs_sent;
  int pairs_to_send;
  bit burst_active;
  int burst_pair;
  int burst_index;
  int burst_start_cycle;
  int last_chunk_cycle;
  bit burst_due;
  int burst_due_cycle;
  int burst_gap;
  bit open_previous;
  int gap_min;
  int gap_max;
  int gap_zero_percent;
  int long_gap_percent;

  // decision side
  bit request_enable;
  int request_delay_max;
  bit random_slot_order;
  int slot_windows [2][$];
  int slot_group [2];
  int slot_blocked_until [2];
  int slot_wait [2];
  int response_window [$];
  int response_group [$];
  int response_slot [$];
  int response_tick [$];
  int windows_checked;
  int last_delivery_tick;
  int idle_since_tick;

  // reset and rules
  int reset_low_ticks;
  int reset_length;
  bit reset_request;
  int release_cycle;
  bit busy_registered;
  bit open_seen_high;
  int open_high_cycle;
  bit avail_seen_high [2];
  int open_low_streak;
  int previous_start_cycle;
  int longest_start_interval;
  int bursts_started;

  // decision latency, counted in tile clock cycles
  int latency_low_ticks;
  int latency_last_low;
  logic [1:0] avail_before;
  int pairs_seen;
  int pairs_started;
  int pairs_traced [2];
  int pairs_risen [2];
  int pair_first_chunk [TRACKED_PAIRS];
  int pair_start [TRACKED_PAIRS];
  int pair_trace [TRACKED_PAIRS][2];
  int pair_rise [TRACKED_PAIRS][2];

  // random numbers

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value % 32'(limit));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR %.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in %s", error_count, test_name);
      end
      $finish;
    end
  endtask

  // vectors

  task automatic load_case(string name);
    logic [31:0] lengths [1];
    logic [4*KEEP-1:0] modelled;
    string prefix;
    prefix = {"tests/cases/", name};
    lengths[0] = '0;
    $readmemh({prefix, ".len.hex"}, lengths);
    num_pairs = int'(lengths[0]);
    if (num_pairs <= 0 || num_pairs > MAX_PAIRS) begin
      fail($sformatf("case %s has an unusable pair count %0d", name, num_pairs));
      finish_run();
    end
    $readmemh({prefix, ".chunks.hex"}, chunk_words, 0, num_pairs * BURST_CHUNKS - 1);
    $readmemh({prefix, ".cfg.hex"}, pair_configs, 0, num_pairs - 1);
    $readmemh({prefix, ".dec.hex"}, window_decisions, 0, 2 * num_pairs - 1);
    pairs_to_send = num_pairs;

    // the bench's own model must agree with the case files before it checks random pairs
    for (int window = 0; window < 2 * num_pairs; window++) begin
      modelled = model_window(window_of_pair(window / 2, window % 2), pair_configs[window / 2]);
      if (modelled !== window_decisions[window]) begin
        fail($sformatf("case %s window %0d: the bench model gives %h, the case file %h", name, window, modelled,
                       window_decisions[window]));
      end
    end
  endtask

  // kind 0 spreads over the whole range, 1 takes the rails, 2 the values next to the rails and
  // zero, and kind 3 and up lies within kind - 1 of the point at the given unit level
  function automatic logic [5:0] random_axis(int kind, int level);
    int value;
    case (kind)
      0: value = random_below(64) - 32;
      1: value = random_chance(50) ? 31 : -32;
      2: value = EDGE_VALUES[random_below(7)];
      default: value = 8 * level + random_below(2 * kind - 1) - (kind - 1);
    endcase
    if (value > 31) begin
      value = 31;
    end else if (value < -32) begin
      value = -32;
    end
    return 6'(value);
  endfunction

  // A tap of magnitude 28 to 40 with a loop shift of 0 to 2 keeps the survivors apart for longest,
  // so that the end state and the tail symbols of a window often decide some of its kept symbols.
  function automatic logic [23:0] random_parted_config();
    int tap_i;
    int tap_q;
    do begin
      tap_i = random_below(41);
      tap_q = random_below(41);
    end while (tap_i * tap_i + tap_q * tap_q < 28 * 28 || tap_i * tap_i + tap_q * tap_q > 40 * 40);
    tap_i = random_chance(50) ? tap_i : -tap_i;
    tap_q = random_chance(50) ? tap_q : -tap_q;
    return {4'(random_below(16)), 4'(random_below(3)), 8'(tap_q), 8'(tap_i)};
  endfunction

  // Random pairs with settings of three kinds, checked against the model: taps that keep the
  // survivors apart, taps over the whole range, and small taps.
  task automatic load_random(int count);
    int kind;
    int level_i;
    int level_q;
    logic [12*WIN_LEN-1:0] samples [2];
    num_pairs = count;
    for (int pair = 0; pair < count; pair++) begin
      if (random_chance(40)) begin
        pair_configs[pair] = random_parted_config();
      end else if (random_chance(60)) begin
        pair_configs[pair] = 24'(random_word());
      end else begin
        pair_configs[pair] = {8'(random_below(256)), 8'(random_below(49) - 24), 8'(random_below(49) - 24)};
      end
      for (int slot = 0; slot < 2; slot++) begin
        kind = random_below(8);
        for (int j = 0; j < window_symbols; j++) begin
          level_i = 2 * random_below(4) - 3;
          level_q = 2 * random_below(4) - 3;
          samples[slot][12*j +: 12] = {random_axis(kind, level_q), random_axis(kind, level_i)};
        end
      end
      for (int chunk = 0; chunk < BURST_CHUNKS; chunk++) begin
        chunk_words[pair * BURST_CHUNKS + chunk] = samples[chunk % 2][48*(chunk/2) +: 48];
      end
      for (int slot = 0; slot < 2; slot++) begin
        window_decisions[2 * pair + slot] = model_window(samples[slot], pair_configs[pair]);
      end
    end
    pairs_to_send = num_pairs;
  endtask

  // reference model of one window

  // The model's loops run to this variable rather than to WIN_LEN, which keeps the simulator from
  // unrolling them at every call and the build short.
  int window_symbols = WIN_LEN;

  localparam int QUARTER_SINE [65] = '{
    0, 2, 3, 5, 6, 8, 9, 11, 12, 14, 16, 17, 19, 20, 22, 23, 24, 26, 27, 29, 30, 32, 33, 34, 36, 37, 38, 39,
    41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 56, 57, 58, 59, 59, 60, 60, 61, 61, 62,
    62, 62, 63, 63, 63, 64, 64, 64, 64, 64, 64
  };

  function automatic int model_sine(int angle);
    int step;
    step = angle % 64;
    case ((angle / 64) % 4)
      0: return QUARTER_SINE[step];
      1: return QUARTER_SINE[64 - step];
      2: return -QUARTER_SINE[step];
      default: return -QUARTER_SINE[64 - step];
    endcase
  endfunction

  // nearest level of one half-axis: returns outer, and the clipped distance
  function automatic int model_slice(int z, bit negative, output int distance);
    int value;
    int level;
    bit outer;
    value = negative ? -z : z;
    outer = value > 64;
    level = outer ? 96 : 32;
    distance = value > level ? value - level : level - value;
    if (distance > 255) begin
      distance = 255;
    end
    return int'(outer);
  endfunction

  function automatic bit model_less(int a, int b);
    return ((a - b) & 4095) >= 2048;
  endfunction

  function automatic int model_best(int value [4]);
    int low;
    int high;
    low = model_less(value[1], value[0]) ? 1 : 0;
    high = model_less(value[3], value[2]) ? 3 : 2;
    return model_less(value[high], value[low]) ? high : low;
  endfunction

  function automatic logic [4*KEEP-1:0] model_window(logic [12*WIN_LEN-1:0] samples, logic [23:0] settings);
    int isi_i;
    int isi_q;
    int shift;
    int metric [4];
    int point [4];
    int phase [4];
    int lagged [4];
    int next_metric [4];
    int next_point [4];
    int next_phase [4];
    int next_lagged [4];
    int branch_metric [4][4];
    int branch_point [4][4];
    int branch_phase [4][4];
    int candidate [4];
    logic [15:0] words [WIN_LEN];
    logic [4*KEEP-1:0] kept;
    int sample_i;
    int sample_q;
    int cosine;
    int sine;
    int y_i;
    int y_q;
    int a_i;
    int a_q;
    int z_i;
    int z_q;
    int distance_i;
    int distance_q;
    int outer_i;
    int outer_q;
    int level_i;
    int level_q;
    int error;
    int winner;
    int state;
    logic [3:0] entry;

    isi_i = int'(signed'(settings[7:0]));
    isi_q = int'(signed'(settings[15:8]));
    shift = int'(settings[19:16]);
    for (int s = 0; s < 4; s++) begin
      metric[s] = 0;
      point[s] = 0;
      phase[s] = 0;
      lagged[s] = 0;
    end

    for (int j = 0; j < window_symbols; j++) begin
      sample_i = int'(signed'(samples[12*j +: 6]));
      sample_q = int'(signed'(samples[12*j + 6 +: 6]));

      // branches
      for (int s = 0; s < 4; s++) begin
        sine = model_sine(lagged[s] / 4);
        cosine = model_sine(lagged[s] / 4 + 64);
        y_i = (sample_i * cosine + sample_q * sine + 32) >>> 6;
        y_q = (sample_q * cosine - sample_i * sine + 32) >>> 6;
        a_i = (s / 2 == 1 ? -1 : 1) * (point[s] / 2 == 1 ? 3 : 1);
        a_q = (s % 2 == 1 ? -1 : 1) * (point[s] % 2 == 1 ? 3 : 1);
        z_i = 4 * y_i - (isi_i * a_i - isi_q * a_q);
        z_q = 4 * y_q - (isi_i * a_q + isi_q * a_i);
        for (int t = 0; t < 4; t++) begin
          outer_i = model_slice(z_i, t / 2 == 1, distance_i);
          outer_q = model_slice(z_q, t % 2 == 1, distance_q);
          level_i = (t / 2 == 1 ? -1 : 1) * (outer_i == 1 ? 3 : 1);
          level_q = (t % 2 == 1 ? -1 : 1) * (outer_q == 1 ? 3 : 1);
          error = z_q * level_i - z_i * level_q;
          branch_metric[s][t] = distance_i + distance_q;
          branch_point[s][t] = 2 * outer_i + outer_q;
          branch_phase[s][t] = (phase[s] + ((error >>> shift) & 1023)) & 1023;
        end
      end

      // add-compare-select
      words[j] = '0;
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 4; s++) begin
          candidate[s] = (metric[s] + branch_metric[s][t]) & 4095;
        end
        winner = model_best(candidate);
        next_metric[t] = candidate[winner];
        next_point[t] = branch_point[winner][t];
        next_phase[t] = branch_phase[winner][t];
        next_lagged[t] = phase[winner];
        words[j][4*t +: 4] = {2'(winner), 2'(next_point[t])};
      end
      metric = next_metric;
      point = next_point;
      phase = next_phase;
      lagged = next_lagged;
    end

    // traceback
    kept = '0;
    state = model_best(metric);
    for (int j = window_symbols - 1; j >= 4; j--) begin
      entry = words[j][4*state +: 4];
      if (j < KEEP + 4) begin
        kept[4*(j-4) +: 4] = {state[1], entry[1], state[0], entry[0]};
      end
      state = int'(entry[3:2]);
    end
    return kept;
  endfunction

  function automatic logic [12*WIN_LEN-1:0] window_of_pair(int pair, int slot);
    logic [12*WIN_LEN-1:0] samples;
    for (int chunk = 0; chunk < WIN_LEN / 4; chunk++) begin
      samples[48*chunk +: 48] = chunk_words[pair * BURST_CHUNKS + 2 * chunk + slot];
    end
    return samples;
  endfunction

  function automatic logic [79:0] expected_group(int window, int group);
    logic [GROUPS*80-1:0] padded;
    padded = '0;
    padded[4*KEEP-1:0] = window_decisions[window];
    return padded[80*group +: 80];
  endfunction

  // bookkeeping

  function automatic int outstanding_windows();
    return slot_windows[0].size() + slot_windows[1].size();
  endfunction

  // loaded windows plus those whose last group is on its way
  function automatic int undelivered_windows();
    int count;
    count = outstanding_windows();
    for (int index = 0; index < response_group.size(); index++) begin
      if (response_group[index] == GROUPS - 1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void clear_traffic();
    burst_active = 1'b0;
    burst_due = 1'b0;
    burst_gap = 0;
    open_previous = 1'b0;
    pairs_sent = 0;
    for (int slot = 0; slot < 2; slot++) begin
      slot_windows[slot].delete();
      slot_group[slot] = 0;
      slot_blocked_until[slot] = 0;
      slot_wait[slot] = -1;
    end
    response_window.delete();
    response_group.delete();
    response_slot.delete();
    response_tick.delete();
    open_seen_high = 1'b0;
    avail_seen_high[0] = 1'b0;
    avail_seen_high[1] = 1'b0;
  endfunction

  // checks at each tile clock edge, seen at the following falling edge

  function automatic void check_response();
    int window;
    int group;
    int slot;
    logic [79:0] expected;
    if (response_tick.size() > 0 && response_tick[0] == ticks) begin
      window = response_window.pop_front();
      group = response_group.pop_front();
      slot = response_slot.pop_front();
      void'(response_tick.pop_front());
      expected = expected_group(window, group);
      if (dec_valid !== 1'b1) begin
        fail($sformatf("no dec_valid %0d cycles after the request for window %0d (pair %0d slot %0d)",
                       RESPONSE_TICKS, window, window / 2, slot));
      end else if (dec_data !== expected) begin
        fail($sformatf("window %0d (pair %0d slot %0d, config %h) group %0d: dec_data %h, expected %h", window,
                       window / 2, slot, pair_configs[window / 2], group, dec_data, expected));
      end
      if (group == GROUPS - 1) begin
        windows_checked++;
        last_delivery_tick = ticks;
      end
    end else if (dec_valid !== 1'b0) begin
      fail($sformatf("dec_valid is %b with no request two cycles earlier", dec_valid));
    end
  endfunction

  function automatic void check_rules();
    if ($isunknown({ctl_busy, win_open, dec_avail, dec_valid})) begin
      fail($sformatf("unknown control output: ctl_busy %b win_open %b dec_avail %b dec_valid %b", ctl_busy,
                     win_open, dec_avail, dec_valid));
    end
    if (dec_valid === 1'b0 && dec_data !== '0) begin
      fail($sformatf("dec_data is %h while dec_valid is low", dec_data));
    end

    // dec_avail only for a loaded window, low for four cycles after its last group, and held
    // until that group is requested
    for (int slot = 0; slot < 2; slot++) begin
      if (ticks >= slot_blocked_until[slot] - AVAIL_LOW_TICKS && ticks < slot_blocked_until[slot]) begin
        if (dec_avail[slot] !== 1'b0) begin
          fail($sformatf("dec_avail[%0d] is high within %0d cycles of its last group", slot, AVAIL_LOW_TICKS));
        end
      end else if (ticks >= slot_blocked_until[slot]) begin
        if (dec_avail[slot] === 1'b1 && slot_windows[slot].size() == 0) begin
          fail($sformatf("dec_avail[%0d] is high with no window of that slot loaded", slot));
        end
        if (avail_seen_high[slot] && dec_avail[slot] !== 1'b1) begin
          fail($sformatf("dec_avail[%0d] fell before the window's last group was requested", slot));
        end
        avail_seen_high[slot] = dec_avail[slot] === 1'b1;
      end
    end

    // win_open low from the second cycle of a burst to its end, otherwise high until a burst
    if (burst_active && cycle >= burst_start_cycle + 2 && win_open !== 1'b0) begin
      fail($sformatf("win_open is %b %0d cycles into the burst of pair %0d", win_open, cycle - burst_start_cycle,
                     burst_pair));
    end
    if (open_seen_high && burst_start_cycle < open_high_cycle && cycle > burst_start_cycle + 2
        && win_open !== 1'b1) begin
      fail("win_open fell without a burst");
    end
    open_seen_high = win_open === 1'b1;
    if (open_seen_high) begin
      open_high_cycle = cycle;
    end

    // ctl_busy high with any window not yet delivered and whenever another output is not idle
    if (undelivered_windows() > 0 && cycle >= burst_start_cycle + 3 && last_delivery_tick != ticks
        && ctl_busy !== 1'b1) begin
      fail($sformatf("ctl_busy is %b with %0d windows not yet delivered", ctl_busy, undelivered_windows()));
    end
    if ((win_open === 1'b0 || dec_avail !== 2'b00 || dec_valid === 1'b1) && ctl_busy !== 1'b1) begin
      fail($sformatf("ctl_busy is %b with win_open %b, dec_avail %b, dec_valid %b", ctl_busy, win_open, dec_avail,
                     dec_valid));
    end
    if (undelivered_windows() == 0 && !burst_active) begin
      if (ticks > idle_since_tick + BUSY_FALL_TICKS && ctl_busy !== 1'b0) begin
        fail($sformatf("ctl_busy is %b %0d cycles after the last window was delivered", ctl_busy,
                       ticks - idle_since_tick));
        idle_since_tick = ticks;
      end
    end else begin
      idle_since_tick = ticks;
    end

    if (win_open === 1'b0) begin
      open_low_streak++;
    end else begin
      open_low_streak = 0;
    end
  endfunction

  function automatic void check_reset_outputs();
    if (win_open !== 1'b1 || ctl_busy !== 1'b0 || dec_avail !== 2'b00 || dec_valid !== 1'b0 || dec_data !== '0) begin
      fail($sformatf("after %0d cycles of rst_n low: win_open %b ctl_busy %b dec_avail %b dec_valid %b dec_data %h",
                     reset_low_ticks, win_open, ctl_busy, dec_avail, dec_valid, dec_data));
    end
  endfunction

  // decision latency at the pins

  function automatic void clear_latency();
    pairs_seen = 0;
    pairs_started = 0;
    for (int slot = 0; slot < 2; slot++) begin
      pairs_traced[slot] = 0;
      pairs_risen[slot] = 0;
    end
  endfunction

  // both windows of the pair raised dec_avail before the given tick
  function automatic bit pair_traced(int pair, int limit);
    if (pair < 0) begin
      return 1'b1;
    end
    return pairs_risen[0] > pair && pairs_risen[1] > pair && pair_rise[pair % TRACKED_PAIRS][0] < limit
        && pair_rise[pair % TRACKED_PAIRS][1] < limit;
  endfunction

  // Called after each tile clock edge, where the inputs on the pins are those of the cycle before
  // that edge and dec_avail is that of the cycle after it.
  function automatic void check_latency();
    int pair;
    int entry;
    int due;
    bit rose;

    // reset
    if (rst_n !== 1'b1) begin
      latency_low_ticks++;
      if (latency_low_ticks >= RESET_TICKS) begin
        latency_last_low = ticks - 1;
      end
      clear_latency();
      avail_before = dec_avail;
      return;
    end
    latency_low_ticks = 0;

    // the pin's reset reaches the tile's logic two cycles later
    if (latency_last_low < 0 || ticks - 1 <= latency_last_low + 2) begin
      clear_latency();
      avail_before = dec_avail;
      return;
    end

    if (win_valid === 1'b1 && win_slot === 1'b0 && win_chunk === 3'd0) begin
      pair_first_chunk[pairs_seen % TRACKED_PAIRS] = ticks - 1;
      pairs_seen++;
    end

    // forward pass: after A0, after the previous pass and once the bank of the pair before is free
    pair = pairs_started;
    entry = pair % TRACKED_PAIRS;
    if (pair < pairs_seen && ticks >= pair_first_chunk[entry] + 2
        && (pair == 0 || ticks >= pair_start[(pair - 1) % TRACKED_PAIRS] + 2 * WIN_LEN)
        && pair_traced(pair - 2, ticks - 1)) begin
      pair_start[entry] = ticks;
      pairs_started++;
    end

    for (int slot = 0; slot < 2; slot++) begin
      // traceback: from pair cycle 2L+5, with the slot's buffer free and the previous pair traced
      pair = pairs_traced[slot];
      entry = pair % TRACKED_PAIRS;
      if (pair < pairs_started && ticks >= pair_start[entry] + TRACE_START_CYCLE && dec_avail[slot] === 1'b0
          && pair_traced(pair - 1, ticks)) begin
        pair_trace[entry][slot] = ticks;
        pairs_traced[slot]++;
      end

      // dec_avail rises L-2 cycles after the traceback starts
      pair = pairs_risen[slot];
      entry = pair % TRACKED_PAIRS;
      due = pair_trace[entry][slot] + TRACE_CYCLES;
      rose = dec_avail[slot] === 1'b1 && avail_before[slot] !== 1'b1;
      if (rose && pair >= pairs_started) begin
        fail($sformatf("dec_avail[%0d] rose with no pair past its forward pass", slot));
      end else if (rose && pair >= pairs_traced[slot]) begin
        fail($sformatf("dec_avail[%0d] rose in pair cycle %0d, before its traceback could start (not before pair cycle %0d)",
                       slot, ticks - pair_start[entry], TRACE_START_CYCLE + TRACE_CYCLES));
        pair_trace[entry][slot] = ticks - TRACE_CYCLES;
        pairs_traced[slot]++;
      end else if (rose && ticks < due) begin
        fail($sformatf("dec_avail[%0d] rose in pair cycle %0d, expected in pair cycle %0d", slot,
                       ticks - pair_start[entry], due - pair_start[entry]));
      end else if (!rose && pair < pairs_traced[slot] && ticks == due) begin
        fail($sformatf("dec_avail[%0d] did not rise in pair cycle %0d", slot, due - pair_start[entry]));
      end
      if (rose && pair < pairs_started) begin
        pair_rise[entry][slot] = ticks;
        pairs_risen[slot]++;
      end
    end
    avail_before = dec_avail;
  endfunction

  // drives for the next tile clock edge

  function automatic void drive_idle();
    win_valid = 1'b0;
    {win_slot, win_chunk, win_data, win_cfg} = {random_word(), random_word(), random_word()};
    dec_req = 1'b0;
    dec_slot = random_word() % 2;
  endfunction

  function automatic void drive_burst();
    logic [47:0] chunk;
    win_valid = 1'b0;
    if (!burst_active) begin
      return;
    end
    chunk = chunk_words[burst_pair * BURST_CHUNKS + burst_index];
    win_valid = 1'b1;
    win_slot = burst_index % 2;
    win_chunk = 3'(burst_index / 2);
    win_data = chunk;
    if (burst_index == 0) begin
      win_cfg = pair_configs[burst_pair];
      if (bursts_started > 1 && cycle - previous_start_cycle > longest_start_interval) begin
        longest_start_interval = cycle - previous_start_cycle;
      end
      previous_start_cycle = cycle;
      bursts_started++;
      burst_start_cycle = cycle;
      slot_windows[0].push_back(2 * burst_pair);
      slot_windows[1].push_back(2 * burst_pair + 1);
    end else begin
      win_cfg = random_word();
    end
    burst_index++;
    if (burst_index == BURST_CHUNKS) begin
      burst_active = 1'b0;
      last_chunk_cycle = cycle;
      pairs_sent++;
      burst_due = 1'b0;
      burst_gap = pick_gap();
    end
  endfunction

  function automatic int pick_gap();
    if (random_chance(long_gap_percent)) begin
      return 100 + random_below(200);
    end
    if (gap_max == 0 || random_chance(gap_zero_percent)) begin
      return gap_min;
    end
    return gap_min + random_below(gap_max - gap_min + 1);
  endfunction

  // A burst may start when win_open was high in a cycle after the previous burst, four cycles
  // after rst_n rose, and with the gate open for two cycles before.
  function automatic void start_burst_if_allowed();
    if (burst_active || !burst_due || pairs_sent >= pairs_to_send || reset_blocked()) begin
      return;
    end
    if ((gated_run && cycle < burst_due_cycle + 2) || !open_previous) begin
      return;
    end
    burst_active = 1'b1;
    burst_pair = pairs_sent;
    burst_index = 0;
  endfunction

  function automatic void drive_request();
    int first;
    int slot;
    dec_req = 1'b0;
    dec_slot = random_word() % 2;
    if (!request_enable) begin
      return;
    end
    for (int candidate = 0; candidate < 2; candidate++) begin
      if (dec_avail[candidate] === 1'b1 && ticks >= slot_blocked_until[candidate]
          && slot_windows[candidate].size() > 0) begin
        if (slot_wait[candidate] < 0) begin
          slot_wait[candidate] = request_delay_max == 0 ? 0 : random_below(request_delay_max + 1);
        end
      end else begin
        slot_wait[candidate] = -1;
      end
    end
    first = random_slot_order ? random_below(2) : 0;
    for (int offset = 0; offset < 2; offset++) begin
      slot = (first + offset) % 2;
      if (slot_wait[slot] == 0 && dec_req == 1'b0) begin
        dec_req = 1'b1;
        dec_slot = slot[0];
        response_window.push_back(slot_windows[slot][0]);
        response_group.push_back(slot_group[slot]);
        response_slot.push_back(slot);
        response_tick.push_back(ticks + RESPONSE_TICKS);
        if (slot_group[slot] == GROUPS - 1) begin
          void'(slot_windows[slot].pop_front());
          slot_group[slot] = 0;
          slot_blocked_until[slot] = ticks + RESPONSE_TICKS + AVAIL_LOW_TICKS;
          avail_seen_high[slot] = 1'b0;
        end else begin
          slot_group[slot]++;
          slot_blocked_until[slot] = ticks + 1;
        end
        slot_wait[slot] = -1;
      end
    end
    for (int candidate = 0; candidate < 2; candidate++) begin
      if (slot_wait[candidate] > 0) begin
        slot_wait[candidate]--;
      end
    end
  endfunction

  function automatic bit reset_blocked();
    return rst_n !== 1'b1 || release_cycle < 0 || cycle < release_cycle + RESET_TICKS;
  endfunction

  function automatic void negedge_step();
    bit ticked;
    bit will_tick;
    cycle++;
    ticked = ticks != ticks_seen;
    ticks_seen = ticks;

    // observe the last tile clock edge
    if (ticked) begin
      check_latency();
      if (rst_n === 1'b0) begin
        reset_low_ticks++;
        if (reset_low_ticks >= RESET_TICKS) begin
          check_reset_outputs();
          clear_traffic();
        end
      end else if (release_cycle >= 0) begin
        check_response();
        if (!reset_blocked()) begin
          check_rules();
        end
      end
    end

    // rst_n, counted in clocked cycles
    if (rst_n === 1'b1 && reset_request) begin
      rst_n = 1'b0;
      reset_request = 1'b0;
      reset_low_ticks = 0;
      release_cycle = -1;
    end else if (rst_n === 1'b0 && reset_low_ticks >= reset_length) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      clear_traffic();
    end

    // next pair
    if (!burst_active && !burst_due && pairs_sent < pairs_to_send && !reset_blocked()) begin
      if (burst_gap > 0) begin
        burst_gap--;
      end else begin
        burst_due = 1'b1;
        burst_due_cycle = cycle;
      end
    end

    // gate for the edge at the end of this cycle, with ctl_busy as registered at the top
    will_tick = !gated_run || burst_due || burst_active || busy_registered || rst_n !== 1'b1
             || release_cycle < 0 || cycle <= release_cycle + RESET_TICKS;
    gate_open = will_tick;
    busy_registered = ctl_busy === 1'b1;

    if (will_tick && !reset_blocked()) begin
      start_burst_if_allowed();
      drive_burst();
      drive_request();
    end else begin
      drive_idle();
    end

    if (ticked && rst_n === 1'b1) begin
      open_previous = win_open === 1'b1 && !burst_active && cycle > last_chunk_cycle;
    end
  endfunction

  task automatic apply_reset(int length);
    reset_length = length;
    reset_request = 1'b1;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
  endtask

  // scenario helpers

  task automatic wait_windows(int count, int timeout_cycles, string what);
    int limit;
    limit = cycle + timeout_cycles;
    while (windows_checked < count && cycle < limit && !finished) begin
      @(negedge clk_dsp);
    end
    if (windows_checked < count) begin
      fail($sformatf("%s: %0d of %0d windows read after %0d cycles (%0d pairs sent, win_open %b, dec_avail %b)",
                     what, windows_checked, count, timeout_cycles, pairs_sent, win_open, dec_avail));
    end
  endtask

  task automatic run_all_pairs(int timeout_cycles);
    wait_windows(windows_checked + 2 * (pairs_to_send - pairs_sent) + outstanding_windows(), timeout_cycles,
                 "case");
    wait_cycles(50);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  function automatic void set_traffic(int minimum_gap, int maximum_gap, int zero_percent, int long_percent,
                                      int request_delay, bit random_order);
    gap_min = minimum_gap;
    gap_max = maximum_gap;
    gap_zero_percent = zero_percent;
    long_gap_percent = long_percent;
    request_delay_max = request_delay;
    random_slot_order = random_order;
  endfunction

  // tests

  task automatic test_back_to_back();
    load_case("tile_nominal");
    set_traffic(0, 0, 100, 0, 0, 1'b0);
    run_all_pairs(200 * num_pairs + 1000);
    note($sformatf("longest interval between bursts after the second: %0d cycles", longest_start_interval));
    if (longest_start_interval > 2 * WIN_LEN) begin
      fail($sformatf("back-to-back bursts came %0d cycles apart, more than 2L = %0d", longest_start_interval,
                     2 * WIN_LEN));
    end
  endtask

  task automatic test_gaps();
    load_case("tile_nominal");
    set_traffic(0, 80, 30, 0, 30, 1'b1);
    run_all_pairs(400 * num_pairs + 1000);
  endtask

  task automatic test_hold();
    int sent_before;
    load_case("tile_nominal");
    set_traffic(0, 0, 100, 0, 0, 1'b0);
    wait_windows(4, 2000, "traffic before the hold");
    request_enable = 1'b0;
    sent_before = pairs_sent;
    wait_cycles(1000);
    note($sformatf("%0d pairs taken during the hold, win_open low for the last %0d cycles", pairs_sent - sent_before,
                   open_low_streak));
    if (open_low_streak < 600) begin
      fail($sformatf("win_open low for only %0d cycles at the end of a 1000-cycle hold", open_low_streak));
    end
    if (dec_avail !== 2'b11) begin
      fail($sformatf("dec_avail is %b after the hold", dec_avail));
    end
    request_enable = 1'b1;
    run_all_pairs(200 * num_pairs + 1000);
  endtask

  task automatic test_reset();
    int target_index;
    load_case("tile_nominal");
    set_traffic(0, 20, 50, 0, 8, 1'b1);

    // in the middle of a burst
    wait_windows(8, 3000, "traffic before the first reset");
    target_index = 3 + random_below(8);
    while (!(burst_active && burst_index == target_index)) begin
      @(negedge clk_dsp);
    end
    apply_reset(RESET_TICKS + 2);
    windows_checked = 0;
    note("restart after rst_n in a burst");

    // with decisions waiting to be read, at the minimum length
    wait_windows(6, 3000, "traffic before the second reset");
    request_enable = 1'b0;
    wait (dec_avail != 2'b00);
    wait_cycles(random_below(20));
    apply_reset(RESET_TICKS);
    request_enable = 1'b1;
    windows_checked = 0;
    note("restart after rst_n with decisions waiting");

    // At the minimum length, once at every cycle of a pair's life from its first chunk on. A reset
    // of four cycles does not outlast the loop's pipeline, so the sweep stops a pair at every
    // stage of it.
    set_traffic(0, 0, 100, 0, 0, 1'b0);
    for (int offset = 0; offset < RESET_SWEEP_CYCLES && !finished; offset++) begin
      while (!(burst_active && burst_index == 1) && !finished) begin
        @(negedge clk_dsp);
      end
      wait_cycles(offset);
      apply_reset(RESET_TICKS);
    end
    windows_checked = 0;
    note($sformatf("restart after %0d resets swept over a pair", RESET_SWEEP_CYCLES));
    run_all_pairs(300 * num_pairs + 1000);
  endtask

  task automatic test_corner();
    load_case("tile_corner");
    set_traffic(0, 4, 70, 0, 6, 1'b1);
    run_all_pairs(300 * num_pairs + 1000);
  endtask

  task automatic test_drift();
    load_case("tile_drift");
    set_traffic(0, 0, 100, 0, 0, 1'b0);
    run_all_pairs(200 * num_pairs + 1000);
  endtask

  task automatic test_gated();
    load_case("tile_nominal");
    gated_run = 1'b1;
    set_traffic(0, 60, 40, 20, 20, 1'b1);
    run_all_pairs(600 * num_pairs + 2000);
  endtask

  // Random pairs under changing traffic. Requests are sometimes held back so long that the next
  // pair writes its bank before the waiting traceback reads the other one.
  task automatic test_random();
    int limit;
    load_random(RANDOM_PAIRS);
    limit = cycle + 400 * num_pairs;
    while (pairs_sent < pairs_to_send && cycle < limit && !finished) begin
      set_traffic(0, random_chance(50) ? 0 : 40, 50, 3, random_chance(25) ? 160 : 12, 1'b1);
      request_enable = !random_chance(15);
      wait_cycles(150 + random_below(400));
      request_enable = 1'b1;
    end
    run_all_pairs(400 * num_pairs + 1000);
  endtask

  // run

  task automatic watchdog(int limit_us);
    #(limit_us * 1us);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    finish_run();
  endtask

  initial begin
    // settings
    test_name = "back_to_back";
    seed = 1;
    period_ns = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0 + 0.5);
    random_state = 32'h6b8b_4567 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    repeat (4) void'(random_word());

    // bench state
    cycle = 0;
    ticks = 0;
    ticks_seen = 0;
    error_count = 0;
    finished = 1'b0;
    gated_run = 1'b0;
    gate_open = 1'b1;
    request_enable = 1'b1;
    windows_checked = 0;
    last_delivery_tick = -1;
    idle_since_tick = 0;
    last_chunk_cycle = -1;
    burst_start_cycle = -1;
    burst_due_cycle = 0;
    reset_low_ticks = 0;
    open_low_streak = 0;
    pairs_to_send = 0;
    set_traffic(0, 0, 100, 0, 0, 1'b0);
    clear_traffic();
    latency_low_ticks = 0;
    latency_last_low = -1;
    avail_before = '0;
    clear_latency();

    // ports, with rst_n low from the start
    clk_dsp = 1'b0;
    rst_n = 1'b0;
    reset_length = 2 * RESET_TICKS;
    reset_request = 1'b0;
    release_cycle = -1;
    busy_registered = 1'b0;
    bursts_started = 0;
    previous_start_cycle = 0;
    longest_start_interval = 0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    note($sformatf("test %s seed %0d, clk_dsp %.3f ns", test_name, seed, period_ns));

    fork
      forever begin
        #(half_ps * 1ps);
        clk_dsp = ~clk_dsp;
      end
      forever begin
        @(posedge tile_clock);
        ticks++;
      end
      forever begin
        @(negedge clk_dsp);
        negedge_step();
      end
      watchdog(test_name == "random" ? 400 : 40);
      begin
        wait (error_count >= MAX_ERRORS);
        finish_run();
      end
    join_none

    case (test_name)
      "back_to_back": test_back_to_back();
      "gaps": test_gaps();
      "hold": test_hold();
      "reset": test_reset();
      "corner": test_corner();
      "drift": test_drift();
      "gated": test_gated();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (outstanding_windows() != 0 || response_tick.size() != 0) begin
      fail($sformatf("%0d windows still loaded at the end", outstanding_windows()));
    end
    note($sformatf("%0d windows checked in %0d tile clock cycles", windows_checked, ticks));
    finish_run();
  end

endmodule
