// clk_dsp reset: synchronizer, pipelined unit resets, and the reset and clock hold of every tile
//
// The synchronized reset clears in_ready and out_valid directly, and reaches the other units
// through two pipeline registers. Every tile gets its own reset register and a hold that keeps
// its clock running through the reset and TILE_RESET_TAIL cycles past it, so the tile also sees
// the release. tiles_ready rises only when that hold has ended.
module mlse_dsp_reset
  import mlse_pkg::*;
(
  input  logic                 clk_dsp,
  input  logic                 rst_dsp_n,
  output logic                 port_reset,
  output logic                 input_reset,
  output logic                 schedule_reset,
  output logic                 collect_reset,
  output logic                 config_reset,
  output logic [NUM_TILES-1:0] tile_reset_n,
  output logic [NUM_TILES-1:0] tile_hold,
  output logic                 tiles_ready
);

  localparam int TILE_RESET_TAIL = 8;
  localparam int TAIL_BITS = $clog2(TILE_RESET_TAIL + 1);

  logic                 sync_reset_n;
  logic                 root_reset;
  logic [TAIL_BITS-1:0] tail_count;
  logic                 hold_active;

  mlse_reset_sync u_reset_sync (
    .clk           (clk_dsp),
    .async_reset_n (rst_dsp_n),
    .sync_reset_n  (sync_reset_n)
  );

  assign port_reset = ~sync_reset_n;

  // reset pipeline
  always_ff @(posedge clk_dsp) begin
    root_reset <= ~sync_reset_n;
    input_reset <= root_reset;
    schedule_reset <= root_reset;
    collect_reset <= root_reset;
    config_reset <= root_reset;
  end

  // tail after the release
  always_ff @(posedge clk_dsp) begin
    if (root_reset) begin
      tail_count <= TAIL_BITS'(TILE_RESET_TAIL);
    end else if (tail_count != '0) begin
      tail_count <= tail_count - 1'b1;
    end
  end

  assign hold_active = root_reset | (tail_count != '0);

  // per-tile reset and clock hold
  always_ff @(posedge clk_dsp) begin
    tile_reset_n <= {NUM_TILES{~root_reset}};
    tile_hold <= {NUM_TILES{hold_active}};
    tiles_ready <= ~hold_active;
  end

endmodule
