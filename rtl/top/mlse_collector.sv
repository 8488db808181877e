// Collector: pulls the decisions of each pair from its tile and sends them out in stream order
//
// The order queue names the tile of every pair. Window A and then window B are requested from
// that tile, one group per request, once the tile shows the window ready and the output path has
// room for the group. A group returns three cycles after the request and is appended to the
// partial beat left over from earlier groups. Full beats go to the skid buffer, which is sized so
// that every requested decision fits while out_ready is low.
module mlse_collector
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                                      clk_dsp,
  input  logic                                      reset,
  input  logic                                      port_reset,
  input  logic                                      push_valid,
  input  logic [TILE_BITS-1:0]                      push_tile,
  input  logic [NUM_TILES-1:0][1:0]                 dec_avail,
  input  logic [NUM_TILES-1:0]                      dec_valid,
  input  logic [NUM_TILES-1:0][DEC_RETURN_BITS-1:0] dec_data,
  output logic [NUM_TILES-1:0]                      dec_req,
  output logic [ROWS-1:0]                           dec_slot,
  output logic                                      out_valid,
  output logic [BEAT_DEC_BITS-1:0]                  out_dec,
  input  logic                                      out_ready
);

  localparam int LEFTOVER_SYMBOLS = BEAT_SYMBOLS - 1;
  localparam int COMBINED_SYMBOLS = LEFTOVER_SYMBOLS + DEC_GROUP;
  localparam int LEFTOVER_BITS = LEFTOVER_SYMBOLS * DEC_BITS;
  localparam int COMBINED_BITS = COMBINED_SYMBOLS * DEC_BITS;
  localparam int LEFTOVER_COUNT_BITS = $clog2(BEAT_SYMBOLS);
  localparam int TOTAL_BITS = $clog2(COMBINED_SYMBOLS + 1);

  logic                                queue_push;
  logic [TILE_BITS-1:0]                queue_tile;
  logic                                queue_pop;
  logic                                queue_empty;
  logic [TILE_BITS-1:0]                queue_head;

  logic [NUM_TILES-1:0][1:0]           avail_seen;
  logic [NUM_TILES-1:0]                slot_avail;

  logic                                current_valid;
  logic [TILE_BITS-1:0]                current_tile;
  logic [NUM_TILES-1:0]                current_select;
  logic                                current_slot;
  logic                                last_group;
  logic [GROUP_COUNT_BITS-1:0]         group_size;
  logic                                credit;
  logic                                request;
  logic                                load_next;

  logic [OCCUPANCY_BITS-1:0]           occupancy;
  logic                                accepted;

  logic                                stage1_valid;
  logic [TILE_BITS-1:0]                stage1_tile;
  logic [GROUP_COUNT_BITS-1:0]         stage1_count;
  logic                                stage2_valid;
  logic [TILE_BITS-1:0]                stage2_tile;
  logic [GROUP_COUNT_BITS-1:0]         stage2_count;
  logic [NUM_TILES-1:0]                stage3_select;
  logic [GROUP_COUNT_BITS-1:0]         stage3_count;
  logic [DEC_RETURN_BITS-1:0]          selected_data;
  logic [DEC_RETURN_BITS-1:0]          return_data;
  logic [GROUP_COUNT_BITS-1:0]         return_count;

  logic [LEFTOVER_BITS-1:0]            leftover;
  logic [LEFTOVER_COUNT_BITS-1:0]      leftover_count;
  logic [COMBINED_BITS-1:0]            combined;
  logic [TOTAL_BITS-1:0]               total;
  logic [1:0]                          beat_count;

  logic [BEAT_DEC_BITS-1:0]            beat_store [OUT_BEATS];
  logic [OUT_BITS:0]                   write_pointer;
  logic [OUT_BITS:0]                   read_pointer;
  logic [OUT_BITS-1:0]                 second_entry;
  logic                                store_empty;
  logic                                load_out;

  // queue entry from the scheduler
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= push_valid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    queue_tile <= push_tile;
  end

  mlse_order_queue u_order_queue (
    .clk_dsp   (clk_dsp),
    .reset     (reset),
    .push      (queue_push),
    .push_tile (queue_tile),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head_tile (queue_head)
  );

  // window status seen at the top
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      avail_seen <= '0;
    end else begin
      avail_seen <= dec_avail;
    end
  end

  // Consecutive pairs sit on different rows, so a tile gets its next request for the same slot
  // only after at least three other pairs. By then its dec_avail seen here no longer shows the
  // window just read.
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      slot_avail[tile] = avail_seen[tile][current_slot];
    end
  end

  // groups per window
  if (DEC_GROUPS > 1) begin : gen_groups
    localparam int GROUP_INDEX_BITS = $clog2(DEC_GROUPS);

    logic [GROUP_INDEX_BITS-1:0] group;

    assign last_group = group == GROUP_INDEX_BITS'(DEC_GROUPS - 1);
    assign group_size = last_group ? GROUP_COUNT_BITS'(LAST_GROUP) : GROUP_COUNT_BITS'(DEC_GROUP);

    always_ff @(posedge clk_dsp) begin
      if (reset || load_next) begin
        group <= '0;
      end else if (request) begin
        group <= last_group ? '0 : group + 1'b1;
      end
    end
  end else begin : gen_single_group
    assign last_group = 1'b1;
    assign group_size = GROUP_COUNT_BITS'(LAST_GROUP);
  end

  // request
  assign credit = occupancy <= OCCUPANCY_BITS'(OUT_CAPACITY) - OCCUPANCY_BITS'(group_size);
  assign request = current_valid & ((current_select & slot_avail) != '0) & credit;
  assign load_next = ~current_valid | (request & last_group & current_slot);
  assign queue_pop = load_next & ~queue_empty;

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_slot <= 1'b0;
    end else if (load_next) begin
      current_valid <= ~queue_empty;
      current_slot <= 1'b0;
    end else if (request & last_group) begin
      current_slot <= 1'b1;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (load_next) begin
      current_tile <= queue_head;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        current_select[tile] <= queue_head == TILE_BITS'(tile);
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      dec_req <= '0;
    end else begin
      dec_req <= {NUM_TILES{request}} & current_select;
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int row = 0; row < ROWS; row++) begin
      if (reset) begin
        dec_slot[row] <= 1'b0;
      end else if (request && current_tile[TILE_BITS-1:COLUMN_BITS] == ROW_BITS'(row)) begin
        dec_slot[row] <= current_slot;
      end
    end
  end

  // decisions requested and not yet sent
  assign accepted = out_valid & out_ready;

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy
                   + (request ? OCCUPANCY_BITS'(group_size) : '0)
                   - (accepted ? OCCUPANCY_BITS'(BEAT_SYMBOLS) : '0);
    end
  end

  // round trip to the tile: request, tile pins, answer two cycles later
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_select <= '0;
    end else begin
      stage1_valid <= request;
      stage2_valid <= stage1_valid;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        stage3_select[tile] <= stage2_valid && stage2_tile == TILE_BITS'(tile);
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    stage1_tile <= current_tile;
    stage1_count <= group_size;
    stage2_tile <= stage1_tile;
    stage2_count <= stage1_count;
    stage3_count <= stage2_count;
  end

  always_comb begin
    selected_data = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      selected_data = selected_data | ({DEC_RETURN_BITS{stage3_select[tile]}} & dec_data[tile]);
    end
  end

  // Unused return bits are zero and so is the data of a cycle without an answer, so a group can
  // be ORed onto the leftover decisions.
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      return_data <= '0;
      return_count <= '0;
    end else begin
      return_data <= selected_data;
      return_count <= (stage3_select != '0) ? stage3_count : '0;
    end
  end

  // append the group to the leftover decisions
  assign combined = COMBINED_BITS'(leftover) | (COMBINED_BITS'(return_data) << (DEC_BITS * leftover_count));
  assign total = TOTAL_BITS'(leftover_count) + TOTAL_BITS'(return_count);
  assign beat_count = 2'(total >= TOTAL_BITS'(BEAT_SYMBOLS)) + 2'(total >= TOTAL_BITS'(2 * BEAT_SYMBOLS));

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      leftover <= '0;
      leftover_count <= '0;
    end else begin
      leftover <= LEFTOVER_BITS'(combined >> (BEAT_DEC_BITS * beat_count));
      leftover_count <= LEFTOVER_COUNT_BITS'(total - TOTAL_BITS'(BEAT_SYMBOLS * beat_count));
    end
  end

  // skid buffer
  assign second_entry = write_pointer[OUT_BITS-1:0] + 1'b1;

  always_ff @(posedge clk_dsp) begin
    for (int entry = 0; entry < OUT_BEATS; entry++) begin
      if (beat_count != '0 && write_pointer[OUT_BITS-1:0] == OUT_BITS'(entry)) begin
        beat_store[entry] <= combined[0 +: BEAT_DEC_BITS];
      end
      if (beat_count == 2'd2 && second_entry == OUT_BITS'(entry)) begin
        beat_store[entry] <= combined[BEAT_DEC_BITS +: BEAT_DEC_BITS];
      end
    end
  end

  assign store_empty = write_pointer == read_pointer;
  assign load_out = ~store_empty & (~out_valid | out_ready);

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (OUT_BITS + 1)'(beat_count);
      read_pointer <= read_pointer + (OUT_BITS + 1)'(load_out);
    end
  end

  // output port
  always_ff @(posedge clk_dsp) begin
    if (port_reset) begin
      out_valid <= 1'b0;
      out_dec <= '0;
    end else if (load_out) begin
      out_valid <= 1'b1;
      out_dec <= beat_store[read_pointer[OUT_BITS-1:0]];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Checks wait until reset is known low, so a four-state start does not trip them.

  // exactly the requested tile answers, two cycles after the request at its pins
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0) dec_valid == stage3_select);

  // no more decisions in flight than the output path holds
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0)
    occupancy <= OCCUPANCY_BITS'(OUT_CAPACITY));

endmodule
