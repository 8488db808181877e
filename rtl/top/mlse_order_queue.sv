// Order queue: tile numbers of the assigned pairs, oldest first
module mlse_order_queue
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                 clk_dsp,
  input  logic                 reset,
  input  logic                 push,
  input  logic [TILE_BITS-1:0] push_tile,
  input  logic                 pop,
  output logic                 empty,
  output logic [TILE_BITS-1:0] head_tile
);

  logic [TILE_BITS-1:0]  entries [ORDER_DEPTH];
  logic [ORDER_BITS:0]   write_pointer;
  logic [ORDER_BITS:0]   read_pointer;
  logic                  full;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == (read_pointer ^ {1'b1, {ORDER_BITS{1'b0}}});
  assign head_tile = entries[read_pointer[ORDER_BITS-1:0]];

  always_ff @(posedge clk_dsp) begin
    if (push) begin
      entries[write_pointer[ORDER_BITS-1:0]] <= push_tile;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Checks wait until reset is known low, so a four-state start does not trip them.

  // never full when a pair is assigned, never popped empty
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0) push |-> !full);
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0) pop |-> !empty);

endmodule
