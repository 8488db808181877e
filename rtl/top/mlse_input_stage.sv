// Input stage: beat register, coarse derotation of the ten samples, and stream position
//
// An accepted beat is registered, looks up one sine and cosine pair for its phase, is derotated
// in the next cycle and saturated in the one after, so its samples reach the window buffer four
// edges after acceptance. Space is reserved when a beat is accepted: in_ready stays high only while the
// buffer, counted from the oldest pair still being sent, has room for the next beat as well.
module mlse_input_stage
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                                   clk_dsp,
  input  logic                                   reset,
  input  logic                                   port_reset,
  input  logic                                   in_valid,
  input  logic [BEAT_SYMBOLS*AXIS_BITS-1:0]      in_i,
  input  logic [BEAT_SYMBOLS*AXIS_BITS-1:0]      in_q,
  input  logic [7:0]                             in_phase,
  output logic                                   in_ready,
  input  logic                                   config_loaded,
  input  logic                                   tiles_ready,
  input  logic [POSITION_BITS-1:0]               release_position,
  output logic                                   write_valid,
  output logic [POSITION_BITS-1:0]               write_position,
  output logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0] write_samples
);

  logic                                      accept;
  logic [POSITION_BITS-1:0]                  accept_position;
  logic [POSITION_BITS-1:0]                  occupancy;
  logic                                      room_next;
  logic                                      room_after_accept;

  logic                                      beat_valid;
  logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0]  beat_samples;
  logic [7:0]                                beat_phase;
  logic signed [7:0]                         table_sine;
  logic signed [7:0]                         table_cosine;

  logic                                      rotate_valid;
  logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0]  rotate_samples;
  booth_t                                    cosine_digits;
  booth_t                                    sine_digits;
  booth_t                                    minus_sine_digits;
  logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0]  rotated;
  logic                                      sum_valid;

  assign accept = in_valid & in_ready;

  // space check
  assign occupancy = accept_position - release_position;
  assign room_next = occupancy <= POSITION_BITS'(BUFFER_SYMBOLS - BEAT_SYMBOLS);
  assign room_after_accept = occupancy <= POSITION_BITS'(BUFFER_SYMBOLS - 2 * BEAT_SYMBOLS);

  always_ff @(posedge clk_dsp) begin
    if (port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= config_loaded & tiles_ready & (accept ? room_after_accept : room_next);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      accept_position <= '0;
    end else if (accept) begin
      accept_position <= accept_position + POSITION_BITS'(BEAT_SYMBOLS);
    end
  end

  // beat register
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < BEAT_SYMBOLS; i++) begin
      beat_samples[i] <= {in_q[AXIS_BITS*i +: AXIS_BITS], in_i[AXIS_BITS*i +: AXIS_BITS]};
    end
    beat_phase <= in_phase;
  end

  // sine and cosine of the beat phase
  mlse_sin_table u_sin_table (
    .angle  (beat_phase),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    rotate_samples <= beat_samples;
    cosine_digits <= booth_encode(table_cosine);
    sine_digits <= booth_encode(table_sine);
    minus_sine_digits <= booth_negate(booth_encode(table_sine));
  end

  // ten derotators
  for (genvar i = 0; i < BEAT_SYMBOLS; i++) begin : gen_derotator
    mlse_coarse_derotator u_derotator (
      .clk               (clk_dsp),
      .sample            (rotate_samples[i]),
      .cosine_digits     (cosine_digits),
      .sine_digits       (sine_digits),
      .minus_sine_digits (minus_sine_digits),
      .rotated           (rotated[i])
    );
  end

  // result register and stream position
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      sum_valid <= rotate_valid;
      write_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    write_samples <= rotated;
  end

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      write_position <= '0;
    end else if (write_valid) begin
      write_position <= write_position + POSITION_BITS'(BEAT_SYMBOLS);
    end
  end

  // Checks wait until reset is known low, so a four-state start does not trip them.

  // No write over chunks that a burst still reads. A pair is read for up to RELEASE_LEAD cycles
  // after its release, so the write is held to the release of that many cycles before.
  assert property (@(posedge clk_dsp) disable iff (reset !== 1'b0)
    write_valid |-> POSITION_BITS'(write_position + POSITION_BITS'(BEAT_SYMBOLS)
                                   - $past(release_position, RELEASE_LEAD))
                    <= POSITION_BITS'(BUFFER_SYMBOLS));

endmodule
