// Fine derotation of one sample by one survivor phase: table stage, then multiply and round half up
module tile_rotator (
  input  logic        clk,
  input  logic        zero_phase,
  input  logic [7:0]  angle,
  input  logic [11:0] sample,
  output logic [7:0]  rotated_i,
  output logic [7:0]  rotated_q
);

  logic signed [7:0] sine;
  logic signed [7:0] cosine;

  mlse_sin_table u_table (
    .angle  (angle),
    .sine   (sine),
    .cosine (cosine)
  );

  // table stage
  logic signed [7:0] sine_q;
  logic signed [7:0] cosine_q;
  logic signed [5:0] sample_i_q;
  logic signed [5:0] sample_q_q;

  always_ff @(posedge clk) begin
    sine_q <= zero_phase ? 8'sd0 : sine;
    cosine_q <= zero_phase ? 8'sd64 : cosine;
    sample_i_q <= sample[5:0];
    sample_q_q <= sample[11:6];
  end

  // multiply and round stage
  logic signed [14:0] sample_i_wide;
  logic signed [14:0] sample_q_wide;
  logic signed [14:0] sine_wide;
  logic signed [14:0] cosine_wide;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;

  assign sample_i_wide = 15'(sample_i_q);
  assign sample_q_wide = 15'(sample_q_q);
  assign sine_wide = 15'(sine_q);
  assign cosine_wide = 15'(cosine_q);
  assign sum_i = sample_i_wide * cosine_wide + sample_q_wide * sine_wide + 15'sd32;
  assign sum_q = sample_q_wide * cosine_wide - sample_i_wide * sine_wide + 15'sd32;

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[13:6];
    rotated_q <= sum_q[13:6];
  end

endmodule
