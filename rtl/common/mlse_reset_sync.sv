// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous one
module mlse_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  // plain flops, so assertion and release both take two edges
  always_ff @(posedge clk) begin
    stage1 <= async_reset_n;
    stage2 <= stage1;
  end

  assign sync_reset_n = stage2;

endmodule
