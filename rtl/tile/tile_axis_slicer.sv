// One axis of the branch metric: nearest level and saturated distance for both axis signs
module tile_axis_slicer (
  input  logic signed [10:0] z,
  output logic [1:0][7:0]    distance,
  output logic [1:0]         outer
);

  // |a - b| limited to 255, both differences formed side by side
  function automatic logic [7:0] clipped_distance(input logic signed [11:0] a, input logic signed [11:0] b);
    logic signed [11:0] up;
    logic signed [11:0] down;
    logic [11:0] magnitude;
    up = a - b;
    down = b - a;
    magnitude = up[11] ? down : up;
    return (magnitude[11:8] != 4'd0) ? 8'd255 : magnitude[7:0];
  endfunction

  logic signed [11:0] wide;
  logic [7:0] inner_pos;
  logic [7:0] outer_pos;
  logic [7:0] inner_neg;
  logic [7:0] outer_neg;

  assign wide = 12'(z);

  // positive sign: levels +32 and +96
  assign outer[0] = z > 11'sd64;
  assign inner_pos = clipped_distance(wide, 12'sd32);
  assign outer_pos = clipped_distance(wide, 12'sd96);
  assign distance[0] = outer[0] ? outer_pos : inner_pos;

  // negative sign: levels -32 and -96
  assign outer[1] = z < -11'sd64;
  assign inner_neg = clipped_distance(wide, -12'sd32);
  assign outer_neg = clipped_distance(wide, -12'sd96);
  assign distance[1] = outer[1] ? outer_neg : inner_neg;

endmodule
