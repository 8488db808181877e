// Sine and cosine of an 8-bit angle from the quarter table Q[m] = floor(64*sin(pi/2*m/64) + 0.5),
// whose values come from that formula in the specification
module mlse_sin_table (
  input  logic [7:0]        angle,
  output logic signed [7:0] sine,
  output logic signed [7:0] cosine
);

  localparam logic [6:0] QUARTER [64] = '{
    7'd0, 7'd2, 7'd3, 7'd5, 7'd6, 7'd8, 7'd9, 7'd11,
    7'd12, 7'd14, 7'd16, 7'd17, 7'd19, 7'd20, 7'd22, 7'd23,
    7'd24, 7'd26, 7'd27, 7'd29, 7'd30, 7'd32, 7'd33, 7'd34,
    7'd36, 7'd37, 7'd38, 7'd39, 7'd41, 7'd42, 7'd43, 7'd44,
    7'd45, 7'd46, 7'd47, 7'd48, 7'd49, 7'd50, 7'd51, 7'd52,
    7'd53, 7'd54, 7'd55, 7'd56, 7'd56, 7'd57, 7'd58, 7'd59,
    7'd59, 7'd60, 7'd60, 7'd61, 7'd61, 7'd62, 7'd62, 7'd62,
    7'd63, 7'd63, 7'd63, 7'd64, 7'd64, 7'd64, 7'd64, 7'd64
  };

  logic [5:0] offset;
  logic [5:0] mirror;
  logic at_peak_sine;
  logic at_peak_cosine;
  logic [6:0] sine_entry;
  logic [6:0] cosine_entry;
  logic signed [7:0] sine_magnitude;
  logic signed [7:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;

  // fold into the first quadrant, Q[64] taken apart so the table has 64 entries
  assign offset = angle[5:0];
  assign mirror = 6'd0 - offset;
  assign at_peak_sine = angle[6] && offset == 6'd0;
  assign at_peak_cosine = !angle[6] && offset == 6'd0;
  assign sine_entry = QUARTER[angle[6] ? mirror : offset];
  assign cosine_entry = QUARTER[angle[6] ? offset : mirror];
  assign sine_magnitude = at_peak_sine ? 8'sd64 : {1'b0, sine_entry};
  assign cosine_magnitude = at_peak_cosine ? 8'sd64 : {1'b0, cosine_entry};
  assign sine_negative = angle[7];
  assign cosine_negative = angle[7] ^ angle[6];

  // apply the sign
  assign sine = sine_negative ? -sine_magnitude : sine_magnitude;
  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;

endmodule
