// Diabase-MLSE shared parameters, types and helper functions
package mlse_pkg;

  // window and pair sizing
  localparam int WIN_LEN = 28;
  localparam int WIN_WARM = 4;
  localparam int WIN_KEEP = WIN_LEN - 8;
  localparam int WIN_CHUNKS = WIN_LEN / 4;
  localparam int CHUNK_SYMBOLS = 4;
  localparam int PAIR_CYCLES = 2 * WIN_LEN;

  // instance counts and scan
  localparam int NUM_TILES = 16;
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 24;

  // sample and decision formats
  localparam int AXIS_BITS = 6;
  localparam int SAMPLE_BITS = 2 * AXIS_BITS;
  localparam int DEC_BITS = 4;
  localparam int DEC_GROUP = 20;
  localparam int DEC_GROUPS = (WIN_KEEP + DEC_GROUP - 1) / DEC_GROUP;
  localparam int DEC_RETURN_BITS = DEC_BITS * DEC_GROUP;

  // survivor state
  localparam int METRIC_BITS = 12;
  localparam int PHASE_BITS = 10;

  // tile storage
  localparam int SAMPLE_SLOT_ENTRIES = 32;
  localparam int SAMPLE_ENTRIES = 2 * SAMPLE_SLOT_ENTRIES;
  localparam int DEC_ENTRIES = 2 * WIN_LEN;
  localparam int DEC_WORD_BITS = 16;

  // earliest pair cycle at which the next burst may start
  localparam int BURST_START_CYCLE = (3 * WIN_LEN) / 2 + 1;

  // configuration {gain, isi_q, isi_i} and its reset value
  localparam int CFG_BITS = 24;
  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {8'd4, 8'd0, 8'd0};

  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef logic [METRIC_BITS-1:0] metric_t;
  typedef logic [PHASE_BITS-1:0] phase_t;
  typedef logic [DEC_BITS-1:0] decision_t;
  typedef logic [DEC_WORD_BITS-1:0] dec_word_t;

  // a is before b in the modular metric order
  function automatic logic metric_less(input metric_t a, input metric_t b);
    metric_t difference;
    difference = a - b;
    return difference[METRIC_BITS-1];
  endfunction

  // four-way tournament, ties to the lower state
  function automatic logic [1:0] metric_best(input metric_t m0, input metric_t m1, input metric_t m2,
                                             input metric_t m3);
    logic pick01;
    logic pick23;
    metric_t best01;
    metric_t best23;
    pick01 = metric_less(m1, m0);
    pick23 = metric_less(m3, m2);
    best01 = pick01 ? m1 : m0;
    best23 = pick23 ? m3 : m2;
    if (metric_less(best23, best01)) begin
      return {1'b1, pick23};
    end
    return {1'b0, pick01};
  endfunction

  // Gray-coded decision from quadrant and in-quadrant point
  function automatic decision_t decision_code(input logic [1:0] quadrant, input logic [1:0] point);
    return {quadrant[1], point[1], quadrant[0], point[0]};
  endfunction

endpackage
