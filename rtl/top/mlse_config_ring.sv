// Configuration ring, clk_ring side: ring registers, shadow, and the request half of the crossing
//
// The three ring registers shift by one byte per strobe and an update copies them into the
// shadow. A pending flag, set by an update or by the clk_dsp side's fetch, starts a request when
// the previous handshake has ended: the shadow is copied into the transfer register, which then
// stays unchanged until the next request. The fetch is a level, so it is answered once the ring
// side's own reset is over.
module mlse_config_ring
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                 clk_ring,
  input  logic                 rst_ring_n,
  input  logic [RING_BITS-1:0] ring_in,
  input  logic                 ring_shift_in,
  input  logic                 ring_update_in,
  output logic [RING_BITS-1:0] ring_out,
  output logic                 ring_shift_out,
  output logic                 ring_update_out,
  input  logic                 fetch,
  input  logic                 acknowledge,
  output logic                 request,
  output logic [CFG_BITS-1:0]  transfer
);

  localparam logic [RING_BITS-1:0] GAIN_DEFAULT = CFG_DEFAULT[3*RING_BITS-1:2*RING_BITS];
  localparam logic [RING_BITS-1:0] ISI_Q_DEFAULT = CFG_DEFAULT[2*RING_BITS-1:RING_BITS];
  localparam logic [RING_BITS-1:0] ISI_I_DEFAULT = CFG_DEFAULT[RING_BITS-1:0];

  logic                 sync_reset_n;
  logic                 ring_reset;
  logic                 acknowledge_sync;
  logic                 fetch_sync;
  logic [RING_BITS-1:0] ring_gain;
  logic [RING_BITS-1:0] ring_isi_q;
  logic [RING_BITS-1:0] ring_isi_i;
  logic [CFG_BITS-1:0]  shadow;
  logic                 pending;
  logic                 idle;
  logic                 start;

  mlse_reset_sync u_reset_sync (
    .clk           (clk_ring),
    .async_reset_n (rst_ring_n),
    .sync_reset_n  (sync_reset_n)
  );

  always_ff @(posedge clk_ring) begin
    ring_reset <= ~sync_reset_n;
  end

  mlse_sync2 u_acknowledge_sync (
    .clk      (clk_ring),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mlse_sync2 u_fetch_sync (
    .clk      (clk_ring),
    .async_in (fetch),
    .sync_out (fetch_sync)
  );

  // ring registers and shadow
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_gain <= GAIN_DEFAULT;
      ring_isi_q <= ISI_Q_DEFAULT;
      ring_isi_i <= ISI_I_DEFAULT;
      ring_out <= '0;
      ring_shift_out <= 1'b0;
      ring_update_out <= 1'b0;
      shadow <= CFG_DEFAULT;
    end else begin
      ring_shift_out <= ring_shift_in;
      ring_update_out <= ring_update_in;
      if (ring_shift_in) begin
        ring_out <= ring_isi_i;
        ring_isi_i <= ring_isi_q;
        ring_isi_q <= ring_gain;
        ring_gain <= ring_in;
      end
      if (ring_update_in) begin
        shadow <= {ring_gain, ring_isi_q, ring_isi_i};
      end
    end
  end

  // request and acknowledge
  assign idle = ~request & ~acknowledge_sync;
  assign start = ~ring_reset & idle & pending;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (ring_update_in) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end else if (fetch_sync & idle) begin
        pending <= 1'b1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // written only when a request starts, so it is stable while clk_dsp may read it
  always_ff @(posedge clk_ring) begin
    if (start) begin
      transfer <= shadow;
    end
  end

endmodule
