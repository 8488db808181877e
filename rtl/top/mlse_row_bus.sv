// Row bus registers that drive the four tiles of one row
module mlse_row_bus
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                        clk_dsp,
  input  logic                        reset,
  input  logic                        read_valid,
  input  logic [CHUNK_BITS-1:0]       read_data,
  input  logic [CHUNK_INDEX_BITS-1:0] read_chunk,
  input  logic                        read_window,
  input  logic [COLUMN_BITS-1:0]      read_column,
  input  logic                        config_load,
  input  logic [CFG_BITS-1:0]         configuration,
  output logic [COLUMNS-1:0]          win_valid,
  output logic                        win_slot,
  output logic [CHUNK_INDEX_BITS-1:0] win_chunk,
  output logic [CHUNK_BITS-1:0]       win_data,
  output logic [CFG_BITS-1:0]         win_cfg
);

  // write strobe per tile
  always_ff @(posedge clk_dsp) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (reset) begin
        win_valid[column] <= 1'b0;
      end else begin
        win_valid[column] <= read_valid && read_column == COLUMN_BITS'(column);
      end
    end
  end

  // shared chunk
  always_ff @(posedge clk_dsp) begin
    win_slot <= read_window;
    win_chunk <= read_chunk;
    win_data <= read_data;
  end

  // The configuration is taken at assignment and held. The tiles read it with chunk A0, three
  // cycles later, and the row takes no other pair before its burst has ended.
  always_ff @(posedge clk_dsp) begin
    if (config_load) begin
      win_cfg <= configuration;
    end
  end

endmodule
