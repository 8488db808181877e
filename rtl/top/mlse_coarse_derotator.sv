// Coarse derotation of one sample by the beat phase, rounded half up and saturated to 6 bits
//
// The products use the Booth digits of the beat's cosine and sine, recoded once per beat, so
// each derotator only selects and adds partial products. The half for rounding enters the same
// sum, and the arithmetic shift by 6 then rounds half up. The sums are registered before the
// saturation, because products, sum and saturation together missed the clock at placement.
module mlse_coarse_derotator
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  booth_t                 cosine_digits,
  input  booth_t                 sine_digits,
  input  booth_t                 minus_sine_digits,
  output logic [SAMPLE_BITS-1:0] rotated
);

  localparam int SUM_BITS = 14;
  localparam logic [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(32);

  logic signed [AXIS_BITS-1:0] in_phase;
  logic signed [AXIS_BITS-1:0] quadrature;
  logic [SUM_BITS-1:0]         sum_in_phase;
  logic [SUM_BITS-1:0]         sum_quadrature;
  logic [SUM_BITS-1:0]         sum_in_phase_q;
  logic [SUM_BITS-1:0]         sum_quadrature_q;

  assign in_phase = sample[AXIS_BITS-1:0];
  assign quadrature = sample[SAMPLE_BITS-1:AXIS_BITS];

  // value times the multiplier given by its digits, modulo 2^14
  function automatic logic [SUM_BITS-1:0] product(input logic signed [AXIS_BITS-1:0] value,
                                                  input booth_t digits);
    logic [SUM_BITS-1:0] single;
    logic [SUM_BITS-1:0] chosen;
    logic [SUM_BITS-1:0] total;
    single = SUM_BITS'(value);
    total = '0;
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      chosen = ({SUM_BITS{digits[k][1]}} & single) | ({SUM_BITS{digits[k][0]}} & (single << 1));
      total = total + ((chosen ^ {SUM_BITS{digits[k][2]}}) << (2 * k))
                    + (SUM_BITS'(digits[k][2]) << (2 * k));
    end
    return total;
  endfunction

  // multiply by (cos - j sin)
  assign sum_in_phase = product(in_phase, cosine_digits) + product(quadrature, sine_digits) + ROUND_HALF;
  assign sum_quadrature = product(quadrature, cosine_digits) + product(in_phase, minus_sine_digits)
                          + ROUND_HALF;

  // sum register
  always_ff @(posedge clk) begin
    sum_in_phase_q <= sum_in_phase;
    sum_quadrature_q <= sum_quadrature;
  end

  function automatic logic [AXIS_BITS-1:0] saturate(input logic signed [7:0] value);
    if (value > 8'sd31) begin
      return 6'd31;
    end
    if (value < -8'sd32) begin
      return 6'h20;
    end
    return value[AXIS_BITS-1:0];
  endfunction

  assign rotated = {saturate(sum_quadrature_q[SUM_BITS-1:6]), saturate(sum_in_phase_q[SUM_BITS-1:6])};

endmodule
