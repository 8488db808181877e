// Diabase-MLSE top-level sizes: window buffer, row buses, order queue and output path
package mlse_top_pkg;

  import mlse_pkg::*;

  // tile array
  localparam int ROWS = 4;
  localparam int COLUMNS = 4;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int TILE_BITS = $clog2(NUM_TILES);

  // input and output beats
  localparam int BEAT_SYMBOLS = 10;
  localparam int BEAT_DEC_BITS = BEAT_SYMBOLS * DEC_BITS;

  // window buffer
  localparam int CHUNK_BITS = CHUNK_SYMBOLS * SAMPLE_BITS;
  localparam int BUFFER_CHUNKS = 64;
  localparam int SLOT_BITS = $clog2(BUFFER_CHUNKS);
  localparam int BUFFER_SYMBOLS = BUFFER_CHUNKS * CHUNK_SYMBOLS;

  // Stream positions count symbols modulo 2^10. Every difference that the top compares stays
  // within a buffer length of 256, so two spare bits keep the sign of each difference.
  localparam int POSITION_BITS = SLOT_BITS + 4;

  // pairs and bursts
  localparam int PAIR_ADVANCE = 2 * WIN_KEEP;
  localparam int PAIR_SPAN = 2 * WIN_KEEP + 8;
  localparam int WINDOW_B_OFFSET = WIN_KEEP / CHUNK_SYMBOLS;
  localparam int BURST_CHUNKS = 2 * WIN_CHUNKS;
  localparam int BURST_COUNT_BITS = $clog2(BURST_CHUNKS);
  localparam int CHUNK_INDEX_BITS = $clog2(WIN_CHUNKS);

  // A beat that the released space lets in reaches the buffer five edges after the release, so
  // the space of a pair is released four cycles before its last chunk is read.
  localparam int RELEASE_LEAD = 4;

  // A tile is left alone from its assignment until its win_open, seen at the top, shows a cycle
  // after the burst: three cycles from assignment to the tile's pins, the burst, and one more
  // cycle through the top's win_open register.
  localparam int TILE_HOLD_CYCLES = BURST_CHUNKS + 3;
  localparam int TILE_HOLD_BITS = $clog2(TILE_HOLD_CYCLES + 1);

  // order queue and output skid buffer
  localparam int ORDER_DEPTH = 64;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int OUT_BEATS = 8;
  localparam int OUT_BITS = $clog2(OUT_BEATS);
  localparam int OUT_CAPACITY = BEAT_SYMBOLS * (OUT_BEATS + 1);
  localparam int OCCUPANCY_BITS = $clog2(OUT_CAPACITY + 1);
  localparam int LAST_GROUP = WIN_KEEP - DEC_GROUP * (DEC_GROUPS - 1);
  localparam int GROUP_COUNT_BITS = $clog2(DEC_GROUP + 1);

  // configuration ring
  localparam int RING_BITS = 8;

  // Radix-4 Booth digits of a signed 8-bit multiplier, each {negative, one, two}. The beat's sine
  // and cosine are recoded once and shared by the ten derotators.
  localparam int BOOTH_DIGITS = 4;

  typedef logic [BOOTH_DIGITS-1:0][2:0] booth_t;

  function automatic booth_t booth_encode(input logic [7:0] multiplier);
    logic [8:0] extended;
    booth_t digits;
    extended = {multiplier, 1'b0};
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      digits[k][2] = extended[2*k+2] & ~(extended[2*k+1] & extended[2*k]);
      digits[k][1] = extended[2*k+1] ^ extended[2*k];
      digits[k][0] = (extended[2*k+2] & ~extended[2*k+1] & ~extended[2*k])
                     | (~extended[2*k+2] & extended[2*k+1] & extended[2*k]);
    end
    return digits;
  endfunction

  // digits of the negated multiplier
  function automatic booth_t booth_negate(input booth_t digits);
    booth_t negated;
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      negated[k][2] = (digits[k][1] | digits[k][0]) & ~digits[k][2];
      negated[k][1:0] = digits[k][1:0];
    end
    return negated;
  endfunction

endpackage
