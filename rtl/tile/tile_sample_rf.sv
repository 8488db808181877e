// Sample register file, 64 x 12 flip-flops, four write ports and one registered read port
//
// Each entry has its own clock gate, which is its only write enable, so an entry's flops are
// clocked only in a cycle that writes them. Where two ports write one entry, the higher port wins.
module tile_sample_rf
  import mlse_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [3:0]          write_enable,
  input  logic [3:0][5:0]     write_address,
  input  logic [3:0][11:0]    write_data,
  input  logic [5:0]          read_address,
  output logic [11:0]         read_data
);

  logic [SAMPLE_ENTRIES-1:0][11:0] entries;

  // write ports
  for (genvar e = 0; e < SAMPLE_ENTRIES; e++) begin : g_entry
    logic        entry_write;
    logic [11:0] entry_data;
    logic        entry_clk;
    logic [11:0] entry_q;

    always_comb begin
      entry_write = 1'b0;
      entry_data = '0;
      for (int port = 0; port < 4; port++) begin
        if (write_enable[port] && write_address[port] == 6'(e)) begin
          entry_write = 1'b1;
          entry_data = write_data[port];
        end
      end
    end

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_data;
    end

    assign entries[e] = entry_q;
  end

  // read port
  always_ff @(posedge clk) begin
    read_data <= entries[read_address];
  end

endmodule
