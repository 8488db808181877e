// One register stage of the 480-bit pass-through bus, without reset
module mlse_pass_stage #(
  parameter int WIDTH = 480
) (
  input  logic             clk_dsp,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk_dsp) begin
    data_out <= data_in;
  end

endmodule
