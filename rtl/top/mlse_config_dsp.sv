// Configuration ring, clk_dsp side: acknowledge half of the crossing and the configuration register
//
// A request seen through the synchronizer, while the acknowledge is still low, captures the
// transfer register, which the ring side holds still for the whole handshake. The acknowledge
// follows the synchronized request in every cycle and is never reset. A reset returns the
// configuration to its defaults and raises fetch until the next capture. Nothing is captured while
// the ring reset, seen through its own synchronizer, is asserted, because before that reset has
// acted a random ring side can raise a request with random transfer data.
module mlse_config_dsp
  import mlse_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                reset,
  input  logic                ring_reset,
  input  logic                request,
  input  logic [CFG_BITS-1:0] transfer,
  output logic                acknowledge,
  output logic                fetch,
  output logic [CFG_BITS-1:0] configuration,
  output logic                config_loaded
);

  logic request_sync;
  logic capture;

  mlse_sync2 u_request_sync (
    .clk      (clk_dsp),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk_dsp) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync & ~acknowledge & ~reset & ~ring_reset;

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      configuration <= CFG_DEFAULT;
      config_loaded <= 1'b0;
      fetch <= 1'b1;
    end else if (capture) begin
      configuration <= transfer;
      config_loaded <= 1'b1;
      fetch <= 1'b0;
    end
  end

  // the transfer register holds still while the request is seen
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0 || ring_reset !== 1'b0)
    request_sync |-> $stable(transfer));

endmodule
