`timescale 1ns/1ps

module mlse_top_tb;

  import mlse_pkg::*;

  localparam int KEEP = WIN_LEN - 8;
  localparam int BEAT_SYMBOLS = 10;
  localparam int PAIR_SYMBOLS = 2 * KEEP;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_SYMBOLS = BEAT_SYMBOLS * MAX_BEATS;
  localparam int MAX_PAIRS = MAX_SYMBOLS / PAIR_SYMBOLS + 1;
  localparam int SCAN_BITS = NUM_TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // configuration sets in the order of the case files
  localparam int NUM_SETS = 3;
  localparam int SET_FIRST = 0;
  localparam int SET_SECOND = 1;
  localparam int SET_DEFAULT = 2;

  localparam int DSP_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_PERIOD_PS = 2 * RING_HALF_PS;
  localparam int EDGE_MARGIN_PS = 25;
  localparam int SETTLE_RING_CYCLES = 16;
  localparam int MAX_ERRORS = 12;
  localparam int RANDOM_BEATS = 2000;
  localparam int EDGE_VALUES [7] = '{-32, -31, -1, 0, 1, 30, 31};
  localparam int SPREAD_KINDS [6] = '{0, 3, 4, 5, 6, 7};

  // A pair is taken to be assigned within this many cycles after its last beat was accepted. Its
  // configuration is judged against every set the partition could hold during that time.
  localparam int ASSIGN_WINDOW = 64;

  // fewest changes of set that the loop gain stream must show
  localparam int LOOP_GAIN_SWITCHES = 8;

  localparam int INPUT_IDLE = 0;
  localparam int INPUT_FULL = 1;
  localparam int INPUT_RANDOM = 2;
  localparam int OUTPUT_STOP = 0;
  localparam int OUTPUT_FULL = 1;
  localparam int OUTPUT_RANDOM = 2;

  // ports
  logic clk_dsp;
  logic clk_ring;
  logic rst_dsp_n;
  logic rst_ring_n;
  logic in_valid;
  logic [59:0] in_i;
  logic [59:0] in_q;
  logic [7:0] in_phase;
  logic in_ready;
  logic out_valid;
  logic [39:0] out_dec;
  logic out_ready;
  logic [479:0] pt_in;
  logic [479:0] pt_out;
  logic [7:0] ring_in;
  logic ring_shift_in;
  logic ring_update_in;
  logic [7:0] ring_out;
  logic ring_shift_out;
  logic ring_update_out;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  mlse_top dut (
    .clk_dsp(clk_dsp),
    .clk_ring(clk_ring),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_phase(in_phase),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_dec(out_dec),
    .out_ready(out_ready),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .ring_in(ring_in),
    .ring_shift_in(ring_shift_in),
    .ring_update_in(ring_update_in),
    .ring_out(ring_out),
    .ring_shift_out(ring_shift_out),
    .ring_update_out(ring_update_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int dsp_half_ps;
  int ring_offset_ps;
  int cycle;
  int error_count;
  bit finished;
  logic [31:0] random_state;

  // case vectors
  int case_beats;
  int case_out_beats;
  logic [127:0] stream_beats [MAX_BEATS];
  logic [39:0] expected_beats [NUM_SETS * MAX_BEATS];
  logic [23:0] set_words [NUM_SETS];
  logic [11:0] stream_symbols [MAX_SYMBOLS];
  logic [39:0] modelled_beats [NUM_SETS * MAX_BEATS];

  // input side
  int input_mode;
  int input_percent;
  int input_gap;
  int stream_length;
  int beats_accepted;
  int input_accept_cycle [MAX_BEATS];
  int in_ready_low_streak;
  int in_ready_longest_low;

  // output side
  int output_mode;
  int output_percent;
  int output_gap;
  logic [3:0] received [MAX_SYMBOLS];
  int symbols_received;
  int stream_expected_symbols;
  int output_accept_cycle [MAX_BEATS];
  bit hold_pending;
  logic [39:0] held_dec;

  // pairs and their configuration sets
  logic [NUM_SETS-1:0] allowed_mask;
  logic [NUM_SETS-1:0] pair_mask [MAX_PAIRS];
  int pair_complete_cycle [MAX_PAIRS];
  int pairs_complete;
  int pairs_checked;
  int accumulate_first;
  int last_set;
  int stream_first_set;
  int switch_count;
  int switch_from;
  int switch_to;
  int set_use_count [NUM_SETS];
  int streams_started;
  bit stream_live;
  bit stream_cleared;

  // reset tracking, counted at the rising edges
  bit awaiting_ready;
  real dsp_release_ns;
  real ring_release_ns;
  bit ring_reset_effective;
  int dsp_low_edges;
  int dsp_high_edges;
  int ring_low_edges;
  int ring_high_edges;

  // pass-through history
  logic [479:0] pt_history [2];
  int pt_fill;

  // ring driver and model
  logic [9:0] ring_queue [$];
  int ring_ops_queued;
  bit ring_model_known;
  logic [7:0] ring_register [3];
  logic [7:0] model_ring_out;
  logic model_shift_out;
  logic model_update_out;
  logic [23:0] model_shadow;
  int updates_taken;
  int last_update_set;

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

  function automatic logic [479:0] random_bus();
    logic [479:0] value;
    for (int word = 0; word < 15; word++) begin
      value[32*word +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [479:0] value;
    value = random_bus();
    return value[127:0];
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] value;
    value = random_word();
    return value[7:0];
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
    logic [31:0] lengths [2];
    string prefix;
    prefix = {"tests/cases/", name};
    lengths[0] = '0;
    lengths[1] = '0;
    $readmemh({prefix, ".len.hex"}, lengths);
    case_beats = int'(lengths[0]);
    case_out_beats = int'(lengths[1]);
    if (case_beats <= 0 || case_beats > MAX_BEATS || case_out_beats <= 0 || case_out_beats > case_beats) begin
      fail($sformatf("case %s has unusable lengths %0d and %0d", name, case_beats, case_out_beats));
      finish_run();
    end
    $readmemh({prefix, ".in.hex"}, stream_beats, 0, case_beats - 1);
    $readmemh({prefix, ".cfg.hex"}, set_words);
    for (int set = 0; set < NUM_SETS; set++) begin
      $readmemh($sformatf("%s.out%0d.hex", prefix, set), expected_beats, set * MAX_BEATS,
                set * MAX_BEATS + case_out_beats - 1);
    end
    if (set_words[SET_DEFAULT] !== CFG_DEFAULT) begin
      fail($sformatf("case %s: set %0d is %h, not the reset configuration", name, SET_DEFAULT,
                     set_words[SET_DEFAULT]));
    end

    // the bench's own model must agree with the case files before it checks random streams
    model_stream();
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int beat = 0; beat < case_out_beats; beat++) begin
        if (modelled_beats[set * MAX_BEATS + beat] !== expected_beats[set * MAX_BEATS + beat]) begin
          fail($sformatf("case %s set %0d beat %0d: the bench model gives %h, the case file %h", name, set, beat,
                         modelled_beats[set * MAX_BEATS + beat], expected_beats[set * MAX_BEATS + beat]));
        end
      end
    end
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

  // coarse stage of one sample, saturated to 6 bits per axis
  function automatic logic [11:0] model_coarse(logic [11:0] sample, int angle);
    int sample_i;
    int sample_q;
    int cosine;
    int sine;
    int y_i;
    int y_q;
    sample_i = int'(signed'(sample[5:0]));
    sample_q = int'(signed'(sample[11:6]));
    sine = model_sine(angle);
    cosine = model_sine(angle + 64);
    y_i = (sample_i * cosine + sample_q * sine + 32) >>> 6;
    y_q = (sample_q * cosine - sample_i * sine + 32) >>> 6;
    y_i = y_i > 31 ? 31 : (y_i < -32 ? -32 : y_i);
    y_q = y_q > 31 ? 31 : (y_q < -32 ? -32 : y_q);
    return {6'(y_q), 6'(y_i)};
  endfunction

  // Expected output beats of every set for the loaded stream. The windows of stream symbols
  // below zero take zero samples.
  function automatic void model_stream();
    logic [11:0] sample;
    logic [12*WIN_LEN-1:0] samples;
    logic [4*KEEP-1:0] kept;
    int symbol;
    int windows;
    int set;
    int window;
    for (int beat = 0; beat < case_beats; beat++) begin
      for (int index = 0; index < BEAT_SYMBOLS; index++) begin
        sample = {stream_beats[beat][60 + 6*index +: 6], stream_beats[beat][6*index +: 6]};
        stream_symbols[BEAT_SYMBOLS * beat + index] = model_coarse(sample, int'(stream_beats[beat][127:120]));
      end
    end
    windows = 2 * complete_pairs(BEAT_SYMBOLS * case_beats);
    for (int run = 0; run < NUM_SETS * windows; run++) begin
      set = run / windows;
      window = run % windows;
      for (int j = 0; j < window_symbols; j++) begin
        symbol = KEEP * window - 4 + j;
        samples[12*j +: 12] = symbol < 0 ? 12'd0 : stream_symbols[symbol];
      end
      kept = model_window(samples, set_words[set]);
      for (int index = 0; index < KEEP; index++) begin
        symbol = KEEP * window + index;
        modelled_beats[set * MAX_BEATS + symbol / BEAT_SYMBOLS][4 * (symbol % BEAT_SYMBOLS) +: 4] = kept[4*index +: 4];
      end
    end
  endfunction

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

  // A random stream with two random sets besides the reset one, and its expected beats from the
  // model. Nearly every pair of it tells the three sets apart.
  task automatic load_random_case();
    int kind;
    logic [7:0] phase;
    logic [59:0] beat_i;
    logic [59:0] beat_q;
    case_beats = RANDOM_BEATS;
    for (int beat = 0; beat < case_beats; beat++) begin
      // the rails and the edge values part the survivors less often, so they take one beat in five
      kind = random_chance(20) ? random_below(3) : SPREAD_KINDS[random_below(6)];
      phase = random_chance(50) ? random_byte() : 8'(64 * random_below(4));
      for (int index = 0; index < BEAT_SYMBOLS; index++) begin
        beat_i[6*index +: 6] = random_axis(kind, 2 * random_below(4) - 3);
        beat_q[6*index +: 6] = random_axis(kind, 2 * random_below(4) - 3);
      end
      stream_beats[beat] = {phase, beat_q, beat_i};
    end
    for (int set = 0; set < SET_DEFAULT; set++) begin
      set_words[set] = random_parted_config();
    end
    set_words[SET_DEFAULT] = CFG_DEFAULT;
    case_out_beats = complete_pairs(BEAT_SYMBOLS * case_beats) * PAIR_SYMBOLS / BEAT_SYMBOLS;
    model_stream();
    for (int index = 0; index < NUM_SETS * MAX_BEATS; index++) begin
      expected_beats[index] = modelled_beats[index];
    end
    note($sformatf("random stream of %0d beats, sets %h and %h", case_beats, set_words[SET_FIRST],
                   set_words[SET_SECOND]));
  endtask

  function automatic int complete_pairs(int symbols);
    if (symbols < PAIR_SYMBOLS + 4) begin
      return 0;
    end
    return (symbols - PAIR_SYMBOLS - 4) / PAIR_SYMBOLS + 1;
  endfunction

  function automatic int pair_last_beat(int pair);
    return (PAIR_SYMBOLS * (pair + 1) + 3) / BEAT_SYMBOLS;
  endfunction

  function automatic logic [3:0] expected_symbol(int set, int symbol);
    logic [39:0] beat;
    beat = expected_beats[set * MAX_BEATS + symbol / BEAT_SYMBOLS];
    return beat[4 * (symbol % BEAT_SYMBOLS) +: 4];
  endfunction

  function automatic int set_of_word(logic [23:0] word);
    for (int set = 0; set < NUM_SETS; set++) begin
      if (set_words[set] === word) begin
        return set;
      end
    end
    return -1;
  endfunction

  // clk_dsp rises at dsp_half_ps + k*period and clk_ring at ring_offset_ps + k*10 ns

  function automatic bit instant_is_clear();
    longint now_ps;
    longint dsp_phase;
    longint ring_phase;
    longint dsp_period;
    longint margin;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    dsp_period = longint'(2 * dsp_half_ps);
    margin = longint'(EDGE_MARGIN_PS);
    dsp_phase = (now_ps + 1000 * dsp_period - longint'(dsp_half_ps)) % dsp_period;
    ring_phase = (now_ps + longint'(1000 * RING_PERIOD_PS) - longint'(ring_offset_ps)) % longint'(RING_PERIOD_PS);
    return dsp_phase > margin && dsp_phase < dsp_period - margin
        && ring_phase > margin && ring_phase < longint'(RING_PERIOD_PS) - margin;
  endfunction

  task automatic wait_clear_instant();
    while (!instant_is_clear()) begin
      #0.013;
    end
  endtask

  task automatic wait_ps(int delay_ps);
    #(delay_ps * 1ps);
  endtask

  task automatic wait_dsp_cycles(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // stream bookkeeping

  function automatic void restart_stream();
    beats_accepted = 0;
    symbols_received = 0;
    pairs_complete = 0;
    pairs_checked = 0;
    accumulate_first = 0;
    hold_pending = 1'b0;
    last_set = -1;
    stream_first_set = -1;
    switch_count = 0;
    switch_from = -1;
    switch_to = -1;
    input_gap = 0;
    output_gap = 0;
    stream_expected_symbols = complete_pairs(stream_length * BEAT_SYMBOLS) * PAIR_SYMBOLS;
    stream_expected_symbols = stream_expected_symbols / BEAT_SYMBOLS * BEAT_SYMBOLS;
    stream_live = 1'b1;
    streams_started++;
    awaiting_ready = 1'b1;
  endfunction

  function automatic bit pair_matches(int pair, int set);
    for (int index = 0; index < PAIR_SYMBOLS; index++) begin
      if (received[pair * PAIR_SYMBOLS + index] !== expected_symbol(set, pair * PAIR_SYMBOLS + index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_pair_mismatch(int pair, logic [NUM_SETS-1:0] allowed,
                                                logic [NUM_SETS-1:0] matching);
    int reference;
    int symbol;
    int beat;
    logic [39:0] got_beat;
    reference = -1;
    if (last_set >= 0 && allowed[last_set]) begin
      reference = last_set;
    end
    for (int set = NUM_SETS - 1; set >= 0; set--) begin
      if (reference < 0 && allowed[set]) begin
        reference = set;
      end
    end
    if (reference < 0) begin
      fail($sformatf("pair %0d of stream %0d has no configuration set to compare with", pair, streams_started));
      return;
    end
    for (int index = 0; index < PAIR_SYMBOLS; index++) begin
      symbol = pair * PAIR_SYMBOLS + index;
      if (received[symbol] !== expected_symbol(reference, symbol)) begin
        beat = symbol / BEAT_SYMBOLS;
        for (int position = 0; position < BEAT_SYMBOLS; position++) begin
          got_beat[4 * position +: 4] = received[beat * BEAT_SYMBOLS + position];
        end
        fail($sformatf("pair %0d of stream %0d, symbol %0d: out_dec beat %0d accepted at cycle %0d is %h, expected %h with set %0d (sets allowed %b, matching %b)",
                       pair, streams_started, symbol, beat, output_accept_cycle[beat], got_beat,
                       expected_beats[reference * MAX_BEATS + beat], reference, allowed, matching));
        return;
      end
    end
  endfunction

  function automatic void check_pair(int pair);
    logic [NUM_SETS-1:0] allowed;
    logic [NUM_SETS-1:0] matching;
    logic [NUM_SETS-1:0] usable;
    int chosen;
    if (pair >= pairs_complete) begin
      fail($sformatf("pair %0d came out before its last input beat was accepted", pair));
      allowed = '0;
    end else begin
      allowed = pair_mask[pair];
    end
    for (int set = 0; set < NUM_SETS; set++) begin
      matching[set] = pair_matches(pair, set);
    end
    usable = matching & allowed;
    if (usable == '0) begin
      report_pair_mismatch(pair, allowed, matching);
    end else if ($onehot(usable)) begin
      chosen = 0;
      for (int set = 0; set < NUM_SETS; set++) begin
        if (usable[set]) begin
          chosen = set;
        end
      end
      if (last_set >= 0 && chosen != last_set) begin
        switch_count++;
        switch_from = last_set;
        switch_to = chosen;
        note($sformatf("pair %0d of stream %0d uses set %0d after set %0d", pair, streams_started, chosen, last_set));
      end
      if (stream_first_set < 0) begin
        stream_first_set = chosen;
      end
      last_set = chosen;
      set_use_count[chosen]++;
    end
    pairs_checked++;
  endfunction

  function automatic void take_output(logic [39:0] word);
    int beat;
    if (symbols_received + BEAT_SYMBOLS > stream_expected_symbols) begin
      fail($sformatf("out_dec beat %h accepted after all %0d expected symbols of stream %0d", word,
                     stream_expected_symbols, streams_started));
      return;
    end
    beat = symbols_received / BEAT_SYMBOLS;
    output_accept_cycle[beat] = cycle;
    for (int index = 0; index < BEAT_SYMBOLS; index++) begin
      received[symbols_received + index] = word[4 * index +: 4];
    end
    symbols_received += BEAT_SYMBOLS;
    while (symbols_received >= (pairs_checked + 1) * PAIR_SYMBOLS) begin
      check_pair(pairs_checked);
    end
  endfunction

  function automatic void accept_input();
    input_accept_cycle[beats_accepted] = cycle;
    while (pairs_complete < MAX_PAIRS && pair_last_beat(pairs_complete) <= beats_accepted) begin
      pair_mask[pairs_complete] = allowed_mask;
      pair_complete_cycle[pairs_complete] = cycle;
      pairs_complete++;
    end
    beats_accepted++;
  endfunction

  function automatic void accumulate_masks();
    while (accumulate_first < pairs_complete
           && (accumulate_first * PAIR_SYMBOLS < symbols_received
               || cycle > pair_complete_cycle[accumulate_first] + ASSIGN_WINDOW)) begin
      accumulate_first++;
    end
    for (int pair = accumulate_first; pair < pairs_complete; pair++) begin
      pair_mask[pair] = pair_mask[pair] | allowed_mask;
    end
  endfunction

  // handshakes

  function automatic bit input_offer();
    if (beats_accepted >= stream_length) begin
      return 1'b0;
    end
    case (input_mode)
      INPUT_FULL: return 1'b1;
      INPUT_RANDOM: begin
        if (input_gap > 0) begin
          input_gap--;
          return 1'b0;
        end
        if (random_chance(2)) begin
          input_gap = 1 + random_below(40);
          return 1'b0;
        end
        return random_chance(input_percent);
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit output_offer();
    case (output_mode)
      OUTPUT_FULL: return 1'b1;
      OUTPUT_RANDOM: begin
        if (output_gap > 0) begin
          output_gap--;
          return 1'b0;
        end
        if (random_chance(2)) begin
          output_gap = 1 + random_below(60);
          return 1'b0;
        end
        return random_chance(output_percent);
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void drive_input();
    bit offer;
    offer = input_offer();
    in_valid = offer;
    if (offer) begin
      {in_phase, in_q, in_i} = stream_beats[beats_accepted];
    end else begin
      {in_phase, in_q, in_i} = random_beat();
    end
    if (offer && in_ready === 1'b1) begin
      accept_input();
    end
  endfunction

  function automatic void drive_output();
    bit ready;
    if (hold_pending && dsp_low_edges == 0) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell before its beat was accepted");
      end else if (out_dec !== held_dec) begin
        fail($sformatf("out_dec changed from %h to %h while waiting for out_ready", held_dec, out_dec));
      end
    end
    ready = output_offer();
    out_ready = ready;
    if (out_valid === 1'b1 && ready) begin
      take_output(out_dec);
    end
    hold_pending = out_valid === 1'b1 && !ready;
    held_dec = out_dec;
  endfunction

  function automatic void check_pass_through();
    if (pt_fill >= 2 && pt_out !== pt_history[1]) begin
      fail($sformatf("pt_out differs from pt_in of two cycles earlier (bits %h)", pt_out ^ pt_history[1]));
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = random_bus();
    pt_in = pt_history[0];
    if (pt_fill < 2) begin
      pt_fill++;
    end
  endfunction

  function automatic void dsp_negedge();
    cycle++;
    check_pass_through();

    // reset window: the ports are idle after edge 3
    if (dsp_low_edges >= 3) begin
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b at clk_dsp edge %0d of rst_dsp_n low", in_ready, dsp_low_edges));
      end
      if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b at clk_dsp edge %0d of rst_dsp_n low", out_valid, dsp_low_edges));
      end
      if (!stream_cleared) begin
        restart_stream();
        stream_cleared = 1'b1;
      end
    end
    if (dsp_low_edges == DSP_RESET_CYCLES && out_dec !== '0) begin
      fail($sformatf("out_dec is %h after %0d cycles of rst_dsp_n low", out_dec, DSP_RESET_CYCLES));
    end
    if (dsp_low_edges == 0) begin
      stream_cleared = 1'b0;
    end

    // in_ready within 10 clk_ring cycles of the later reset's end
    if (awaiting_ready && rst_dsp_n === 1'b1 && rst_ring_n === 1'b1 && dsp_low_edges == 0) begin
      if (in_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        note($sformatf("in_ready rose %.1f ns after the later reset ended",
                       $realtime - ready_deadline_ns() + 10.0 * RING_PERIOD_PS / 1000.0));
      end else if ($realtime > ready_deadline_ns()) begin
        fail($sformatf("in_ready still low %.1f ns after the later reset ended",
                       $realtime - ready_deadline_ns() + 10.0 * RING_PERIOD_PS / 1000.0));
        awaiting_ready = 1'b0;
      end
    end

    // handshakes
    if (stream_live) begin
      if (dsp_low_edges == 0 && ($isunknown(in_ready) || $isunknown(out_valid))) begin
        fail($sformatf("in_ready %b or out_valid %b unknown", in_ready, out_valid));
      end
      drive_output();
      drive_input();
      if (in_ready === 1'b0) begin
        in_ready_low_streak++;
        if (in_ready_low_streak > in_ready_longest_low) begin
          in_ready_longest_low = in_ready_low_streak;
        end
      end else begin
        in_ready_low_streak = 0;
      end
      accumulate_masks();
    end else begin
      in_valid = 1'b0;
      out_ready = random_word() % 2 == 0;
      {in_phase, in_q, in_i} = random_beat();
    end
  endfunction

  function automatic real ready_deadline_ns();
    return (dsp_release_ns > ring_release_ns ? dsp_release_ns : ring_release_ns) + 10.0 * RING_PERIOD_PS / 1000.0;
  endfunction

  function automatic void dsp_posedge();
    if (rst_dsp_n === 1'b0) begin
      dsp_low_edges++;
      dsp_high_edges = 0;
    end else begin
      dsp_high_edges++;
      dsp_low_edges = 0;
    end
  endfunction

  // configuration ring

  function automatic void ring_push(bit update, bit shift, logic [7:0] data);
    ring_queue.push_back({update, shift, data});
    ring_ops_queued++;
  endfunction

  function automatic void push_set(int set);
    ring_push(1'b0, 1'b1, set_words[set][7:0]);
    ring_push(1'b0, 1'b1, set_words[set][15:8]);
    ring_push(1'b0, 1'b1, set_words[set][23:16]);
    ring_push(1'b1, 1'b0, random_byte());
  endfunction

  function automatic void model_ring_reset();
    ring_register[0] = CFG_DEFAULT[23:16];
    ring_register[1] = CFG_DEFAULT[15:8];
    ring_register[2] = CFG_DEFAULT[7:0];
    model_shadow = CFG_DEFAULT;
    model_ring_out = '0;
    model_shift_out = 1'b0;
    model_update_out = 1'b0;
  endfunction

  function automatic void ring_posedge();
    if (rst_ring_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    if (ring_low_edges >= 4) begin
      ring_reset_effective = 1'b1;
    end else if (ring_high_edges > 3) begin
      ring_reset_effective = 1'b0;
    end

    // registers held from edge 4 of a reset to edge 3 after it
    if (ring_reset_effective) begin
      model_ring_reset();
      ring_model_known = 1'b1;
    end else if (ring_model_known) begin
      model_shift_out = ring_shift_in;
      model_update_out = ring_update_in;
      if (ring_update_in === 1'b1) begin
        model_shadow = {ring_register[0], ring_register[1], ring_register[2]};
        updates_taken++;
        last_update_set = set_of_word(model_shadow);
      end
      if (ring_shift_in === 1'b1) begin
        model_ring_out = ring_register[2];
        ring_register[2] = ring_register[1];
        ring_register[1] = ring_register[0];
        ring_register[0] = ring_in;
      end
    end
  endfunction

  function automatic void ring_negedge();
    logic [9:0] operation;
    if (ring_model_known) begin
      if (ring_out !== model_ring_out) begin
        fail($sformatf("ring_out is %h, expected %h", ring_out, model_ring_out));
      end
      if (ring_shift_out !== model_shift_out) begin
        fail($sformatf("ring_shift_out is %b, expected %b", ring_shift_out, model_shift_out));
      end
      if (ring_update_out !== model_update_out) begin
        fail($sformatf("ring_update_out is %b, expected %b", ring_update_out, model_update_out));
      end
    end
    if (ring_ops_queued > 0) begin
      operation = ring_queue.pop_front();
      ring_ops_queued--;
    end else begin
      operation = {2'b00, random_byte()};
    end
    ring_update_in = operation[9];
    ring_shift_in = operation[8];
    ring_in = operation[7:0];
  endfunction

  task automatic wait_ring_idle();
    while (ring_ops_queued > 0) begin
      @(negedge clk_ring);
    end
    @(negedge clk_ring);
  endtask

  // Programs a set once the ring takes strobes and returns after the update strobe was taken.
  task automatic program_set(int set);
    int expected;
    while (rst_ring_n !== 1'b1 || ring_high_edges < 3) begin
      @(negedge clk_ring);
    end
    expected = updates_taken + 1;
    push_set(set);
    wait_ring_idle();
    if (updates_taken != expected || last_update_set != set) begin
      fail($sformatf("update strobe for set %0d not taken by the ring model", set));
    end
  endtask

  // Widens the allowed sets while the update crosses, then expects the new set alone.
  task automatic update_config(int set);
    allowed_mask = allowed_mask | (1 << set);
    program_set(set);
    wait_ring_cycles(SETTLE_RING_CYCLES);
    allowed_mask = 1 << set;
  endtask

  // resets

  task automatic release_dsp_reset(int edges);
    wait (dsp_low_edges >= edges);
    wait_ps(40 + random_below(dsp_half_ps - 80));
    wait_clear_instant();
    rst_dsp_n = 1'b1;
    dsp_release_ns = $realtime;
  endtask

  task automatic release_ring_reset(int edges);
    wait (ring_low_edges >= edges);
    wait_ps(100 + random_below(RING_HALF_PS - 1000));
    wait_clear_instant();
    rst_ring_n = 1'b1;
    ring_release_ns = $realtime;
  endtask

  task automatic pulse_dsp_reset();
    wait_clear_instant();
    rst_dsp_n = 1'b0;
    fork
      release_dsp_reset(DSP_RESET_CYCLES);
    join_none
  endtask

  task automatic pulse_ring_reset();
    wait_clear_instant();
    rst_ring_n = 1'b0;
    fork
      release_ring_reset(RING_RESET_CYCLES);
    join_none
  endtask

  task automatic pulse_both_resets(bit release_together);
    wait_clear_instant();
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    if (release_together) begin
      fork
        begin
          wait (ring_low_edges >= RING_RESET_CYCLES);
          wait_ps(100 + random_below(RING_HALF_PS - 1000));
          wait_clear_instant();
          rst_dsp_n = 1'b1;
          rst_ring_n = 1'b1;
          dsp_release_ns = $realtime;
          ring_release_ns = $realtime;
        end
      join_none
    end else begin
      fork
        release_dsp_reset(DSP_RESET_CYCLES);
        release_ring_reset(RING_RESET_CYCLES);
      join_none
    end
  endtask

  // called right after rst_dsp_n falls; returns once the bench has restarted the stream
  task automatic wait_stream_restart();
    int restarts;
    restarts = streams_started;
    wait (streams_started > restarts);
  endtask

  // Both resets are low from time zero. The ring is released and programmed first, so the
  // fetch after rst_dsp_n takes that set.
  task automatic power_up(int set);
    wait (ring_low_edges >= RING_RESET_CYCLES + 2);
    wait_ps(100 + random_below(RING_HALF_PS - 1000));
    wait_clear_instant();
    rst_ring_n = 1'b1;
    ring_release_ns = $realtime;
    if (set >= 0) begin
      program_set(set);
      allowed_mask = 1 << set;
    end else begin
      allowed_mask = 1 << SET_DEFAULT;
    end
    wait (dsp_low_edges >= DSP_RESET_CYCLES);
    wait_ps(40 + random_below(dsp_half_ps - 80));
    wait_clear_instant();
    rst_dsp_n = 1'b1;
    dsp_release_ns = $realtime;
  endtask

  // scenario helpers

  task automatic wait_pairs(int count, int timeout_cycles, string what);
    int limit;
    limit = cycle + timeout_cycles;
    while (pairs_checked < count && cycle < limit && !finished) begin
      @(negedge clk_dsp);
    end
    if (pairs_checked < count) begin
      fail($sformatf("%s: %0d of %0d pairs out after %0d cycles (%0d beats in, %0d symbols out)", what,
                     pairs_checked, count, timeout_cycles, beats_accepted, symbols_received));
    end
  endtask

  task automatic wait_beats(int count, int timeout_cycles, string what);
    int limit;
    limit = cycle + timeout_cycles;
    while (beats_accepted < count && cycle < limit && !finished) begin
      @(negedge clk_dsp);
    end
    if (beats_accepted < count) begin
      fail($sformatf("%s: %0d of %0d beats accepted after %0d cycles", what, beats_accepted, count,
                     timeout_cycles));
    end
  endtask

  task automatic drain_stream(int timeout_cycles);
    int limit;
    limit = cycle + timeout_cycles;
    while (symbols_received < stream_expected_symbols && cycle < limit && !finished) begin
      @(negedge clk_dsp);
    end
    if (symbols_received < stream_expected_symbols) begin
      fail($sformatf("stream %0d stalled: %0d of %0d beats in, %0d of %0d symbols out", streams_started,
                     beats_accepted, stream_length, symbols_received, stream_expected_symbols));
    end
    wait_dsp_cycles(100);
  endtask

  task automatic wait_outputs_caught_up(int timeout_cycles);
    int limit;
    limit = cycle + timeout_cycles;
    while (symbols_received < pairs_complete * PAIR_SYMBOLS && cycle < limit && !finished) begin
      @(negedge clk_dsp);
    end
    if (symbols_received < pairs_complete * PAIR_SYMBOLS) begin
      fail($sformatf("outputs stalled at %0d of %0d symbols", symbols_received, pairs_complete * PAIR_SYMBOLS));
    end
  endtask

  function automatic int other_set(int set);
    return set == SET_FIRST ? SET_SECOND : SET_FIRST;
  endfunction

  // tests

  task automatic test_workload();
    int window_start;
    int window_end;
    int inputs;
    int outputs;
    real input_rate;
    real output_rate;

    load_case("nominal");
    stream_length = case_beats;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    drain_stream(4 * stream_length + 2000);

    // Steady state runs from 128 cycles after the first output to the last accepted beat. The
    // first pairs come out ahead of the pipeline's steady latency, so the output may pause once
    // before it settles.
    window_start = output_accept_cycle[0] + 128;
    window_end = input_accept_cycle[stream_length - 1];
    if (window_end - window_start < 200) begin
      fail($sformatf("steady-state window of %0d cycles is too short", window_end - window_start));
      window_end = window_start + 1;
    end
    inputs = 0;
    outputs = 0;
    for (int beat = 0; beat < stream_length; beat++) begin
      if (input_accept_cycle[beat] >= window_start && input_accept_cycle[beat] < window_end) begin
        inputs++;
      end
    end
    for (int beat = 0; beat < symbols_received / BEAT_SYMBOLS; beat++) begin
      if (output_accept_cycle[beat] >= window_start && output_accept_cycle[beat] < window_end) begin
        outputs++;
      end
    end
    input_rate = 10.0 * inputs / real'(window_end - window_start);
    output_rate = 10.0 * outputs / real'(window_end - window_start);
    note($sformatf("first output at cycle %0d, steady state from cycle %0d to %0d", output_accept_cycle[0],
                   window_start, window_end));
    $display("FIGURE input_symbols_per_cycle %.3f", input_rate);
    $display("FIGURE output_symbols_per_cycle %.3f", output_rate);
    if (input_rate < 10.0 || output_rate < 10.0) begin
      fail($sformatf("throughput below 10 symbols per cycle: input %.3f, output %.3f", input_rate, output_rate));
    end
  endtask

  task automatic test_stalls();
    load_case("nominal");
    stream_length = 240;
    input_mode = INPUT_RANDOM;
    input_percent = 60 + random_below(35);
    output_mode = OUTPUT_RANDOM;
    output_percent = 50 + random_below(45);
    note($sformatf("in_valid %0d%%, out_ready %0d%%", input_percent, output_percent));
    power_up(SET_FIRST);
    drain_stream(20 * stream_length + 4000);
  endtask

  // The first two sets of the nominal case differ in few pairs, so this run uses the drift stream.
  task automatic test_config_update();
    load_case("drift");
    stream_length = case_beats;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    wait_pairs(4, 2000, "traffic before the update");
    update_config(SET_SECOND);
    drain_stream(4 * stream_length + 2000);
    if (switch_count != 1 || switch_from != SET_FIRST || switch_to != SET_SECOND) begin
      fail($sformatf("expected one switch from set %0d to set %0d, saw %0d (last from %0d to %0d)", SET_FIRST,
                     SET_SECOND, switch_count, switch_from, switch_to));
    end
    flip_loop_gain();
  endtask

  // The loop shift flips between 0 and 15 as fast as the ring allows, on a second stream after
  // rst_dsp_n. A tile often takes its next pair while it runs the tail of the previous one, and
  // each pair must keep its own shift to the end of its windows.
  task automatic flip_loop_gain();
    int target;
    input_mode = INPUT_IDLE;
    load_case("loop_gain");
    stream_length = case_beats;
    update_config(SET_FIRST);
    pulse_dsp_reset();
    wait_stream_restart();
    input_mode = INPUT_FULL;

    allowed_mask = (1 << SET_FIRST) | (1 << SET_SECOND);
    target = SET_FIRST;
    while (beats_accepted < stream_length - 100 && !finished) begin
      target = other_set(target);
      push_set(target);
      wait_ring_idle();
    end
    wait_ring_cycles(SETTLE_RING_CYCLES);
    allowed_mask = 1 << target;
    drain_stream(4 * stream_length + 2000);
    note($sformatf("%0d switches between the two loop gains", switch_count));
    if (switch_count < LOOP_GAIN_SWITCHES) begin
      fail($sformatf("the loop gain stream switched sets only %0d times", switch_count));
    end
  endtask

  // Two update strobes the given number of ring cycles apart. The second carries the target set.
  // With fewer than four cycles between them the first carries a partly shifted mixture.
  task automatic spaced_updates(int spacing, int set);
    int early_shifts;
    early_shifts = spacing < 4 ? 4 - spacing : 0;
    for (int index = 0; index < early_shifts; index++) begin
      ring_push(1'b0, 1'b1, set_words[set][8*index +: 8]);
    end
    ring_push(1'b1, 1'b0, random_byte());
    for (int index = 0; index < spacing - 4; index++) begin
      ring_push(1'b0, 1'b0, random_byte());
    end
    for (int index = early_shifts; index < 3; index++) begin
      ring_push(1'b0, 1'b1, set_words[set][8*index +: 8]);
    end
    ring_push(1'b1, 1'b0, random_byte());
  endtask

  task automatic test_update_spacing();
    int current;
    int target;
    int expected;
    load_case("nominal");
    stream_length = case_beats;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    current = SET_FIRST;
    wait_beats(12, 2000, "traffic before the first update");

    for (int spacing = 1; spacing <= 12 && !finished; spacing++) begin
      // traffic pauses so that no pair is assigned while the configuration moves
      input_mode = INPUT_IDLE;
      wait_dsp_cycles(ASSIGN_WINDOW + 8);
      target = current == SET_DEFAULT ? (spacing % 4 < 2 ? SET_SECOND : SET_FIRST) : SET_DEFAULT;
      expected = updates_taken + 2;
      spaced_updates(spacing, target);
      wait_ring_idle();
      if (updates_taken != expected || last_update_set != target) begin
        fail($sformatf("spacing %0d: the ring model took %0d of 2 updates, last set %0d", spacing,
                       updates_taken - expected + 2, last_update_set));
      end
      wait_ring_cycles(SETTLE_RING_CYCLES);
      allowed_mask = 1 << target;
      current = target;
      input_mode = INPUT_FULL;
      wait_beats(beats_accepted + 8, 1000, $sformatf("traffic after spacing %0d", spacing));
    end
    drain_stream(4 * stream_length + 2000);
  endtask

  task automatic test_reset_dsp();
    int target;
    load_case("nominal");
    stream_length = 200;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    target = SET_FIRST;
    wait_pairs(2, 2000, "first stream");

    // alone in mid-traffic
    pulse_dsp_reset();
    wait_stream_restart();
    wait_pairs(2, 2000, "stream after a plain rst_dsp_n");

    // during the handshake of an update, at one more ring cycle each time
    for (int step = 0; step < 6 && !finished; step++) begin
      target = other_set(target);
      allowed_mask = allowed_mask | (1 << target);
      program_set(target);
      wait_ps(step * RING_PERIOD_PS + (step * 3700 + seed * 1300) % RING_PERIOD_PS);
      pulse_dsp_reset();
      wait_stream_restart();
      allowed_mask = 1 << target;
      wait_pairs(2, 2000, $sformatf("stream after rst_dsp_n at handshake step %0d", step));
      if (stream_first_set != target) begin
        fail($sformatf("after rst_dsp_n at step %0d the stream uses set %0d, not the last programmed set %0d", step,
                       stream_first_set, target));
      end
    end
    drain_stream(4 * stream_length + 2000);
  endtask

  // After rst_ring_n the strobes on the first three edges must be ignored. The next set goes in
  // from the fourth edge on, or after some pairs when pairs_before_update is set.
  task automatic ring_reset_and_program(int set, int pairs_before_update);
    pulse_ring_reset();
    wait (rst_ring_n === 1'b1);
    ring_push(1'b0, 1'b1, random_byte());
    ring_push(1'b1, 1'b0, random_byte());
    ring_push(1'b0, 1'b1, random_byte());
    if (pairs_before_update > 0) begin
      wait_ring_idle();
      wait_pairs(pairs_checked + pairs_before_update, 3000, "traffic after rst_ring_n");
    end
    allowed_mask = allowed_mask | (1 << set);
    push_set(set);
    wait_ring_idle();
    if (last_update_set != set) begin
      fail($sformatf("ring model did not take the update to set %0d after rst_ring_n", set));
    end
    wait_ring_cycles(SETTLE_RING_CYCLES);
    allowed_mask = 1 << set;
  endtask

  task automatic test_reset_ring();
    int current;
    int target;
    int next;
    load_case("nominal");
    stream_length = case_beats;
    input_mode = INPUT_RANDOM;
    input_percent = 25;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    current = SET_FIRST;
    wait_pairs(2, 3000, "first stream");

    // alone in mid-traffic, then an update
    ring_reset_and_program(SET_DEFAULT, 3);
    current = SET_DEFAULT;
    wait_pairs(pairs_checked + 2, 3000, "traffic after the update");

    // in the middle of a handshake, one ring cycle later each time
    for (int step = 0; step < 5 && !finished; step++) begin
      target = current == SET_DEFAULT ? SET_FIRST : SET_DEFAULT;
      next = 3 - current - target;
      allowed_mask = allowed_mask | (1 << target);
      program_set(target);
      wait_ps(step * RING_PERIOD_PS + (step * 3700 + seed * 1300) % RING_PERIOD_PS);
      ring_reset_and_program(next, 0);
      current = next;
      wait_pairs(pairs_checked + 2, 3000, $sformatf("traffic after rst_ring_n at handshake step %0d", step));
    end
    drain_stream(8 * stream_length + 4000);
  endtask

  // rst_dsp_n ends long before rst_ring_n, so the fetch must wait for the ring
  task automatic test_reset_order();
    int target;
    int delay_ps;
    load_case("nominal");
    stream_length = 160;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;

    // from the random start, both at their minimum length
    allowed_mask = 1 << SET_DEFAULT;
    fork
      release_dsp_reset(DSP_RESET_CYCLES);
      release_ring_reset(RING_RESET_CYCLES);
    join
    wait_pairs(2, 3000, "stream after power-up");

    // The resets sweep the handshake of an update, one ring cycle later at each of the first ten
    // steps and then one clk_dsp cycle apart around the capture.
    for (int step = 0; step < 18 && !finished; step++) begin
      target = step % 2 == 0 ? SET_FIRST : SET_SECOND;
      if (step < 10) begin
        delay_ps = step * RING_PERIOD_PS + (step * 3700 + seed * 1300) % RING_PERIOD_PS;
      end else begin
        delay_ps = RING_PERIOD_PS / 2 + (step - 10) * 2 * dsp_half_ps + seed * 97 % (2 * dsp_half_ps);
      end
      allowed_mask = allowed_mask | (1 << target);
      program_set(target);
      wait_ps(delay_ps);
      pulse_both_resets(1'b0);
      wait_stream_restart();
      allowed_mask = (1 << SET_DEFAULT) | (1 << target);
      wait_pairs(3, 3000, $sformatf("stream after both resets at handshake step %0d", step));
      if (switch_count != 0) begin
        fail($sformatf("stream after step %0d mixes configuration sets", step));
      end
      note($sformatf("both resets %0d ps after the negedge that followed the update of set %0d: traffic uses set %0d",
                     delay_ps, target, stream_first_set));
    end
    drain_stream(4 * stream_length + 2000);
  endtask

  task automatic test_reset_both();
    load_case("nominal");
    stream_length = 200;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    wait_pairs(3, 2000, "first stream");

    // each at its minimum length
    pulse_both_resets(1'b0);
    wait_stream_restart();
    allowed_mask = (1 << SET_DEFAULT) | (1 << SET_FIRST);
    wait_pairs(3, 3000, "stream after both resets");
    if (switch_count != 0) begin
      fail("stream after both resets mixes configuration sets");
    end
    note($sformatf("after both resets the stream uses set %0d", stream_first_set));
    update_config(SET_SECOND);
    wait_pairs(pairs_checked + 3, 3000, "stream after the update");

    // released together
    pulse_both_resets(1'b1);
    wait_stream_restart();
    allowed_mask = 1 << SET_DEFAULT;
    wait_pairs(3, 3000, "stream after both resets released together");
    update_config(SET_FIRST);
    drain_stream(4 * stream_length + 2000);
  endtask

  task automatic test_idle_wake();
    load_case("nominal");
    stream_length = 240;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);
    for (int pause = 0; pause < 3 && !finished; pause++) begin
      wait_beats(60 * (pause + 1), 2000, "traffic before a pause");
      input_mode = INPUT_IDLE;
      wait_outputs_caught_up(2000);
      wait_dsp_cycles(200 + random_below(200));
      input_mode = INPUT_FULL;
    end
    drain_stream(4 * stream_length + 2000);
  endtask

  task automatic test_backpressure();
    int limit;
    load_case("nominal");
    stream_length = 400;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_FULL;
    power_up(SET_FIRST);

    for (int stall = 0; stall < 2 && !finished; stall++) begin
      wait_pairs(pairs_checked + 2, 2000, "traffic before the stall");
      limit = cycle + 2000;
      while (in_ready_low_streak != 0 && cycle < limit) begin
        @(negedge clk_dsp);
      end
      output_mode = OUTPUT_STOP;
      in_ready_longest_low = 0;
      limit = cycle + 1500;
      while (in_ready_low_streak < 100 && cycle < limit) begin
        @(negedge clk_dsp);
      end
      if (in_ready_low_streak < 100) begin
        fail("in_ready did not fall while out_ready was held low");
      end
      wait_dsp_cycles(100 + random_below(200));
      note($sformatf("stall %0d: in_ready low for the last %0d cycles of out_ready low", stall, in_ready_low_streak));
      output_mode = OUTPUT_FULL;
    end
    drain_stream(4 * stream_length + 2000);
  endtask

  task automatic test_drift();
    load_case("drift");
    stream_length = case_beats;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_RANDOM;
    output_percent = 90;
    power_up(SET_FIRST);
    drain_stream(8 * stream_length + 2000);
  endtask

  // A random stream, first under settings that change as fast as the ring allows, so that the
  // tiles often hold pairs of both sets at once, then after a ring reset alone, which must leave
  // the clk_dsp settings as they were.
  task automatic test_random();
    int target;
    load_random_case();
    stream_length = case_beats;
    input_mode = INPUT_FULL;
    output_mode = OUTPUT_RANDOM;
    output_percent = 90;
    power_up(SET_FIRST);
    target = SET_FIRST;

    allowed_mask = (1 << SET_FIRST) | (1 << SET_SECOND);
    while (beats_accepted < stream_length - 200 && !finished) begin
      target = other_set(target);
      push_set(target);
      wait_ring_idle();
    end
    wait_ring_cycles(SETTLE_RING_CYCLES);
    allowed_mask = 1 << target;
    note($sformatf("%0d switches between the two sets before the ring reset", switch_count));

    // Stalls at the output can hold a pair back from its tile for longer than the assignment
    // window, so the stream pauses until every pair is out before the next update.
    pulse_ring_reset();
    wait (rst_ring_n === 1'b1);
    wait_pairs(pairs_checked + 8, 3000, "traffic after rst_ring_n");
    input_mode = INPUT_IDLE;
    wait_outputs_caught_up(4000);
    input_mode = INPUT_FULL;
    update_config(other_set(target));
    drain_stream(4 * stream_length + 2000);
    if (switch_count < 4) begin
      fail($sformatf("only %0d switches between configuration sets", switch_count));
    end
  endtask

  // run

  task automatic watchdog(int limit_us);
    #(limit_us * 1us);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    finish_run();
  endtask

  initial begin
    $assertoff;

    // settings
    test_name = "workload";
    seed = 1;
    period_ns = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    dsp_half_ps = int'(period_ns * 500.0 + 0.5);
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    repeat (4) void'(random_byte());
    ring_offset_ps = 50 + random_below(RING_PERIOD_PS - 100);

    // bench state
    cycle = 0;
    error_count = 0;
    finished = 1'b0;
    input_mode = INPUT_IDLE;
    input_percent = 100;
    output_mode = OUTPUT_FULL;
    output_percent = 100;
    stream_length = 0;
    stream_live = 1'b0;
    stream_cleared = 1'b0;
    streams_started = 0;
    allowed_mask = 1 << SET_DEFAULT;
    in_ready_low_streak = 0;
    in_ready_longest_low = 0;
    for (int set = 0; set < NUM_SETS; set++) begin
      set_use_count[set] = 0;
    end
    restart_stream();
    stream_live = 1'b0;
    streams_started = 0;
    dsp_low_edges = 0;
    dsp_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    pt_fill = 0;
    ring_ops_queued = 0;
    ring_model_known = 1'b0;
    ring_reset_effective = 1'b0;
    awaiting_ready = 1'b0;
    dsp_release_ns = 0.0;
    ring_release_ns = 0.0;
    updates_taken = 0;
    last_update_set = -1;
    model_ring_reset();

    // ports
    clk_dsp = 1'b0;
    clk_ring = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_phase = '0;
    out_ready = 1'b0;
    pt_in = '0;
    ring_in = '0;
    ring_shift_in = 1'b0;
    ring_update_in = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    note($sformatf("test %s seed %0d, clk_dsp %.3f ns, clk_ring first edge at %0d ps", test_name, seed, period_ns,
                   ring_offset_ps));

    fork
      forever begin
        #(dsp_half_ps * 1ps);
        clk_dsp = ~clk_dsp;
      end
      begin
        #(ring_offset_ps * 1ps);
        forever begin
          clk_ring = ~clk_ring;
          #(RING_HALF_PS * 1ps);
        end
      end
      forever begin
        @(posedge clk_dsp);
        dsp_posedge();
      end
      forever begin
        @(negedge clk_dsp);
        dsp_negedge();
      end
      forever begin
        @(posedge clk_ring);
        ring_posedge();
      end
      forever begin
        @(negedge clk_ring);
        ring_negedge();
      end
      watchdog(60);

      // The design's own assertions stay off until both reset pipelines have flushed, because a
      // random start state breaks their rules before reset has acted.
      begin
        wait (ring_low_edges >= RING_RESET_CYCLES - 2 && dsp_low_edges >= DSP_RESET_CYCLES - 2);
        $asserton;
      end
      begin
        wait (error_count >= MAX_ERRORS);
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "config_update": test_config_update();
      "update_spacing": test_update_spacing();
      "reset_dsp": test_reset_dsp();
      "reset_ring": test_reset_ring();
      "reset_order": test_reset_order();
      "reset_both": test_reset_both();
      "idle_wake": test_idle_wake();
      "backpressure": test_backpressure();
      "drift": test_drift();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d streams, pairs per set %0d %0d %0d, %0d ring updates", streams_started,
                   set_use_count[0], set_use_count[1], set_use_count[2], updates_taken));
    finish_run();
  end

endmodule
