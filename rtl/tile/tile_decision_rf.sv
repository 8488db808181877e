// Decision register file, two banks of 2L x 16 flip-flops
//
// The running pair writes one bank through a registered write port, entry 2*symbol+slot. The two
// tracebacks read the other bank, each through its own read port with a registered output, so a
// traceback step sees only the word it asked for one cycle earlier. Each entry has its own clock
// gate, opened by the registered write port alone, so an entry's flops are clocked once a pair.
module tile_decision_rf
  import mlse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // write port
  input  logic                   write_enable,
  input  logic                   write_bank,
  input  logic [5:0]             write_address,
  input  logic [15:0]            write_data,

  // read ports, one per traceback
  input  logic [1:0]             read_enable,
  input  logic [1:0]             read_bank,
  input  logic [1:0][5:0]        read_address,
  output logic [1:0][15:0]       read_data
);

  logic [1:0][DEC_ENTRIES-1:0][15:0] entries;

  // write stage
  logic write_enable_q;
  logic write_bank_q;
  logic [5:0] write_address_q;
  logic [15:0] write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= write_bank;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < DEC_ENTRIES; e++) begin : g_entry
      logic entry_clk;
      logic [15:0] entry_q;

      mlse_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable_q && write_bank_q == 1'(b) && write_address_q == 6'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_data_q;
      end

      assign entries[b][e] = entry_q;
    end
  end

  // read ports, addresses past the bank read as zero
  for (genvar k = 0; k < 2; k++) begin : g_read
    logic [15:0] word;

    always_comb begin
      word = '0;
      for (int e = 0; e < DEC_ENTRIES; e++) begin
        if (read_address[k] == 6'(e)) begin
          word = entries[read_bank[k]][e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable[k]) begin
        read_data[k] <= word;
      end
    end

    // checked once the reset at the tile pin has passed
    a_read_not_written_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
      !(read_enable[k] && write_enable_q && read_bank[k] == write_bank_q));
  end

endmodule
