// Sample register file, 64 x 12 flip-flops, four write ports and one registered read port
module tile_sample_rf
  import mlse_pkg::*;
(
  input  logic                clk,
  input  logic [3:0]          write_enable,
  input  logic [3:0][5:0]     write_address,
  input  logic [3:0][11:0]    write_data,
  input  logic [5:0]          read_address,
  output logic [11:0]         read_data
);

  logic [SAMPLE_ENTRIES-1:0][11:0] entries;

  // write ports
  for (genvar e = 0; e < SAMPLE_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      for (int port = 0; port < 4; port++) begin
        if (write_enable[port] && write_address[port] == 6'(e)) begin
          entries[e] <= write_data[port];
        end
      end
    end
  end

  // read port
  always_ff @(posedge clk) begin
    read_data <= entries[read_address];
  end

endmodule
