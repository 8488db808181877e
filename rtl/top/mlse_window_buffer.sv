// Window buffer: 64 chunks of four derotated samples with one write port and four read ports
//
// A beat of ten samples lands on three consecutive chunks. It starts at chunk offset 0 or 2, so
// it is cut into five half chunks, and each chunk half takes one of them. Each row bus has its own
// read port, and a port whose enable is low reads zeros, which serve as chunk -1 at the stream
// start. The array has no reset.
module mlse_window_buffer
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                                    clk_dsp,
  input  logic                                    scan_en,
  input  logic                                    write_valid,
  input  logic [SLOT_BITS-1:0]                    write_slot,
  input  logic                                    write_odd,
  input  logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0] write_samples,
  input  logic [ROWS-1:0]                         read_enable,
  input  logic [ROWS-1:0][SLOT_BITS-1:0]          read_slot,
  output logic [ROWS-1:0][CHUNK_BITS-1:0]         read_data
);

  localparam int HALF_BITS = CHUNK_BITS / 2;
  localparam int BEAT_HALVES = BEAT_SYMBOLS / 2;
  localparam int WRITE_CHUNKS = 3;

  logic [CHUNK_BITS-1:0]                         chunk_store [BUFFER_CHUNKS];
  logic [BEAT_HALVES-1:0][HALF_BITS-1:0]         beat_halves;
  logic [WRITE_CHUNKS-1:0][1:0][HALF_BITS-1:0]   write_words;
  logic [WRITE_CHUNKS-1:0][1:0]                  word_enable;
  logic [BUFFER_CHUNKS-1:0][WRITE_CHUNKS-1:0]    slot_hit;
  logic [BUFFER_CHUNKS-1:0][1:0]                 half_write;
  logic [BUFFER_CHUNKS-1:0][1:0][HALF_BITS-1:0]  half_data;

  assign beat_halves = write_samples;

  // align the beat to chunk boundaries
  always_comb begin
    for (int word = 0; word < WRITE_CHUNKS; word++) begin
      for (int half = 0; half < 2; half++) begin
        write_words[word][half] = '0;
        if (write_odd) begin
          if (2 * word + half >= 1 && 2 * word + half <= BEAT_HALVES) begin
            write_words[word][half] = beat_halves[2 * word + half - 1];
          end
        end else begin
          if (2 * word + half < BEAT_HALVES) begin
            write_words[word][half] = beat_halves[2 * word + half];
          end
        end
      end
    end
  end

  assign word_enable[0] = {1'b1, ~write_odd};
  assign word_enable[1] = 2'b11;
  assign word_enable[2] = {write_odd, 1'b1};

  // write select per chunk half
  always_comb begin
    for (int slot = 0; slot < BUFFER_CHUNKS; slot++) begin
      for (int word = 0; word < WRITE_CHUNKS; word++) begin
        slot_hit[slot][word] = write_valid && (SLOT_BITS'(slot - word) == write_slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < BUFFER_CHUNKS; slot++) begin
      for (int half = 0; half < 2; half++) begin
        half_write[slot][half] = 1'b0;
        half_data[slot][half] = '0;
        for (int word = 0; word < WRITE_CHUNKS; word++) begin
          half_write[slot][half] = half_write[slot][half] | (slot_hit[slot][word] & word_enable[word][half]);
          half_data[slot][half] = half_data[slot][half]
                                  | ({HALF_BITS{slot_hit[slot][word]}} & write_words[word][half]);
        end
      end
    end
  end

  // array
  for (genvar slot = 0; slot < BUFFER_CHUNKS; slot++) begin : g_chunk
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic half_clk;
      logic [HALF_BITS-1:0] half_q;

      mlse_clock_gate u_gate (
        .clk         (clk_dsp),
        .enable      (half_write[slot][half]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_q <= half_data[slot][half];
      end

      assign chunk_store[slot][HALF_BITS*half +: HALF_BITS] = half_q;
    end
  end

  // read ports
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      read_data[row] = '0;
      for (int slot = 0; slot < BUFFER_CHUNKS; slot++) begin
        if (read_enable[row] && read_slot[row] == SLOT_BITS'(slot)) begin
          read_data[row] = read_data[row] | chunk_store[slot];
        end
      end
    end
  end

endmodule
