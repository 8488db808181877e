// Scheduler: assigns pairs to tiles and runs the read side of the four row bursts
//
// Pair p goes to row p mod 4, to the lowest column whose tile shows win_open and has been left
// alone since its last burst, once every symbol of the pair is in the window buffer. The
// assignment samples the configuration, pushes the tile number into the order queue and enables
// the tile's clock. The row then reads the pair's chunks A0, B0, A1, B1 and so on, one per cycle.
// The buffer space of a pair is released shortly before its last chunk is read, early enough
// that no beat let in by the release is written before that read.
module mlse_scheduler
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                                    clk_dsp,
  input  logic                                    reset,
  input  logic                                    tiles_ready,
  input  logic [POSITION_BITS-1:0]                written_position,
  input  logic [NUM_TILES-1:0]                    win_open,
  output logic [NUM_TILES-1:0]                    schedule_enable,
  output logic [POSITION_BITS-1:0]                release_position,
  output logic [ROWS-1:0]                         config_load,
  output logic                                    push_valid,
  output logic [TILE_BITS-1:0]                    push_tile,
  output logic [ROWS-1:0]                         read_valid,
  output logic [ROWS-1:0]                         read_enable,
  output logic [ROWS-1:0][SLOT_BITS-1:0]          read_slot,
  output logic [ROWS-1:0][CHUNK_INDEX_BITS-1:0]   read_chunk,
  output logic [ROWS-1:0]                         read_window,
  output logic [ROWS-1:0][COLUMN_BITS-1:0]        read_column
);

  logic [NUM_TILES-1:0]                      open_seen;
  logic [NUM_TILES-1:0][TILE_HOLD_BITS-1:0]  hold_count;
  logic [NUM_TILES-1:0]                      tile_free;

  logic [POSITION_BITS-1:0]                  pair_start;
  logic [POSITION_BITS-1:0]                  pair_end;
  logic [ROW_BITS-1:0]                       pair_row;
  logic                                      first_pair;
  logic                                      pair_written;
  logic [POSITION_BITS-1:0]                  written_margin;

  logic [COLUMNS-1:0]                        row_free_tiles;
  logic [COLUMN_BITS-1:0]                    chosen_column;
  logic [TILE_BITS-1:0]                      chosen_tile;
  logic                                      assign_pair;

  logic [ROWS-1:0]                           burst_active;
  logic [ROWS-1:0][BURST_COUNT_BITS-1:0]     burst_count;
  logic [ROWS-1:0][SLOT_BITS-1:0]            burst_base;
  logic [ROWS-1:0][COLUMN_BITS-1:0]          burst_column;
  logic [ROWS-1:0]                           burst_zero;
  logic [ROWS-1:0]                           burst_last;
  logic [ROWS-1:0]                           burst_release;
  logic [ROWS-1:0]                           row_free;

  // tile state seen at the top
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      open_seen <= '0;
    end else begin
      open_seen <= win_open;
    end
  end

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tile_free[tile] = open_seen[tile] & (hold_count[tile] == '0);
    end
  end

  // next pair
  assign written_margin = written_position - pair_end;
  assign pair_written = ~written_margin[POSITION_BITS-1];

  assign row_free_tiles = tile_free[COLUMNS*pair_row +: COLUMNS];

  always_comb begin
    chosen_column = '0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (row_free_tiles[column]) begin
        chosen_column = COLUMN_BITS'(column);
      end
    end
  end

  assign chosen_tile = {pair_row, chosen_column};
  assign assign_pair = tiles_ready & pair_written & row_free[pair_row] & (row_free_tiles != '0);

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      pair_start <= POSITION_BITS'(-CHUNK_SYMBOLS);
      pair_end <= POSITION_BITS'(PAIR_SPAN - CHUNK_SYMBOLS);
      pair_row <= '0;
      first_pair <= 1'b1;
    end else if (assign_pair) begin
      pair_start <= pair_start + POSITION_BITS'(PAIR_ADVANCE);
      pair_end <= pair_end + POSITION_BITS'(PAIR_ADVANCE);
      pair_row <= pair_row + 1'b1;
      first_pair <= 1'b0;
    end
  end

  // order queue entry
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= assign_pair;
    end
  end

  always_ff @(posedge clk_dsp) begin
    push_tile <= chosen_tile;
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      config_load[row] = assign_pair && pair_row == ROW_BITS'(row);
    end
  end

  // per-tile hold and clock enable
  always_ff @(posedge clk_dsp) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (reset) begin
        hold_count[tile] <= '0;
        schedule_enable[tile] <= 1'b0;
      end else if (assign_pair && chosen_tile == TILE_BITS'(tile)) begin
        hold_count[tile] <= TILE_HOLD_BITS'(TILE_HOLD_CYCLES);
        schedule_enable[tile] <= 1'b1;
      end else if (hold_count[tile] != '0) begin
        hold_count[tile] <= hold_count[tile] - 1'b1;
        schedule_enable[tile] <= hold_count[tile] != TILE_HOLD_BITS'(1);
      end
    end
  end

  // row bursts
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      burst_last[row] = burst_count[row] == BURST_COUNT_BITS'(BURST_CHUNKS - 1);
      burst_release[row] = burst_active[row]
                           && burst_count[row] == BURST_COUNT_BITS'(BURST_CHUNKS - 1 - RELEASE_LEAD);
      row_free[row] = ~burst_active[row] | burst_last[row];
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int row = 0; row < ROWS; row++) begin
      if (reset) begin
        burst_active[row] <= 1'b0;
        burst_count[row] <= '0;
      end else if (config_load[row]) begin
        burst_active[row] <= 1'b1;
        burst_count[row] <= '0;
      end else if (burst_active[row]) begin
        burst_active[row] <= ~burst_last[row];
        burst_count[row] <= burst_count[row] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int row = 0; row < ROWS; row++) begin
      if (config_load[row]) begin
        burst_base[row] <= pair_start[SLOT_BITS+1:2];
        burst_column[row] <= chosen_column;
        burst_zero[row] <= first_pair;
      end
    end
  end

  // chunk addresses, A and B alternating
  always_ff @(posedge clk_dsp) begin
    for (int row = 0; row < ROWS; row++) begin
      if (reset) begin
        read_valid[row] <= 1'b0;
        read_enable[row] <= 1'b0;
      end else begin
        read_valid[row] <= burst_active[row];
        read_enable[row] <= burst_active[row] & ~(burst_zero[row] & (burst_count[row] == '0));
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int row = 0; row < ROWS; row++) begin
      read_slot[row] <= burst_base[row]
                        + SLOT_BITS'(burst_count[row] >> 1)
                        + (burst_count[row][0] ? SLOT_BITS'(WINDOW_B_OFFSET) : '0);
      read_chunk[row] <= CHUNK_INDEX_BITS'(burst_count[row] >> 1);
      read_window[row] <= burst_count[row][0];
      read_column[row] <= burst_column[row];
    end
  end

  // buffer space
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      release_position <= POSITION_BITS'(-CHUNK_SYMBOLS);
    end else if (burst_release != '0) begin
      release_position <= release_position + POSITION_BITS'(PAIR_ADVANCE);
    end
  end

  // Checks wait until reset is known low, so a four-state start does not trip them.

  // no burst to a tile whose previous burst is still active
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0)
    assign_pair |-> hold_count[chosen_tile] == '0);

  // pairs are released in order, at most one per cycle
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0) $onehot0(burst_release));

endmodule
