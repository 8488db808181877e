// Survivor loop, stage 1: branch metrics and candidate phases
//
// Each of the four source survivors takes the rotation made with its predecessor's phase and removes
// the ISI of its last point, using multiples of the taps that are precomputed once per pair. For both
// signs of each axis the nearest level and its saturated distance are found, so every one of the 16
// branches gets its metric as two axis distances, its decided point and its candidate phase (source
// phase plus phase error shifted by the loop gain). The ACS stage adds the distances to the metrics.
module tile_branch_metric
  import mlse_pkg::*;
(
  input  logic                  clk,

  // pair configuration
  input  logic                  table_load,
  input  logic [CFG_BITS-1:0]   config_word,

  // rotations of the current sample, one per predecessor state
  input  logic [3:0][7:0]       rotated_i,
  input  logic [3:0][7:0]       rotated_q,

  // survivors after the previous symbol
  input  logic                  first_symbol,
  input  logic [3:0][11:0]      survivor_metric,
  input  logic [3:0][1:0]       survivor_point,
  input  logic [3:0][9:0]       survivor_phase,
  input  logic [3:0][1:0]       survivor_pred,

  // stage register towards the ACS
  output logic [3:0][11:0]      source_metric,
  output logic [3:0][1:0][7:0]  distance_i,
  output logic [3:0][1:0][7:0]  distance_q,
  output logic [3:0][1:0]       outer_i,
  output logic [3:0][1:0]       outer_q,
  output logic [3:0][3:0][9:0]  candidate_phase
);

  // ISI tap multiples of the running pair, indexed by mirror source and last point
  logic signed [7:0] tap_i;
  logic signed [7:0] tap_q;
  logic signed [12:0] tap_i_x1;
  logic signed [12:0] tap_i_x3;
  logic signed [12:0] tap_i_x9;
  logic signed [12:0] tap_q_x1;
  logic signed [12:0] tap_q_x3;
  logic signed [12:0] tap_q_x9;

  assign tap_i = config_word[7:0];
  assign tap_q = config_word[15:8];
  assign tap_i_x1 = 13'(tap_i);
  assign tap_q_x1 = 13'(tap_q);
  assign tap_i_x3 = (tap_i_x1 <<< 1) + tap_i_x1;
  assign tap_q_x3 = (tap_q_x1 <<< 1) + tap_q_x1;
  assign tap_i_x9 = (tap_i_x1 <<< 3) + tap_i_x1;
  assign tap_q_x9 = (tap_q_x1 <<< 3) + tap_q_x1;

  logic [1:0][3:0][10:0] isi_table_i;
  logic [1:0][3:0][10:0] isi_table_q;
  logic [1:0][3:0][12:0] isi3_table_i;
  logic [1:0][3:0][12:0] isi3_table_q;
  logic [3:0] loop_shift;

  // For mirror source u the I sign is +1 and the Q sign is (u ? -1 : +1).
  // Sources 2 and 3 are the negatives of sources 1 and 0.
  for (genvar u = 0; u < 2; u++) begin : g_table_source
    for (genvar p = 0; p < 4; p++) begin : g_table_point
      localparam bit OUTER_I = 1'(p / 2);
      localparam bit OUTER_Q = 1'(p % 2);

      logic signed [12:0] level_i_tap_i;
      logic signed [12:0] level_i_tap_q;
      logic signed [12:0] level_q_tap_i;
      logic signed [12:0] level_q_tap_q;
      logic signed [12:0] level3_i_tap_i;
      logic signed [12:0] level3_i_tap_q;
      logic signed [12:0] level3_q_tap_i;
      logic signed [12:0] level3_q_tap_q;
      logic signed [12:0] entry_i;
      logic signed [12:0] entry_q;
      logic signed [12:0] entry3_i;
      logic signed [12:0] entry3_q;

      // tap times the unit level of each axis
      assign level_i_tap_i = OUTER_I ? tap_i_x3 : tap_i_x1;
      assign level_i_tap_q = OUTER_I ? tap_q_x3 : tap_q_x1;
      assign level_q_tap_i = OUTER_Q ? tap_i_x3 : tap_i_x1;
      assign level_q_tap_q = OUTER_Q ? tap_q_x3 : tap_q_x1;
      assign level3_i_tap_i = OUTER_I ? tap_i_x9 : tap_i_x3;
      assign level3_i_tap_q = OUTER_I ? tap_q_x9 : tap_q_x3;
      assign level3_q_tap_i = OUTER_Q ? tap_i_x9 : tap_i_x3;
      assign level3_q_tap_q = OUTER_Q ? tap_q_x9 : tap_q_x3;

      // isiI = isi_i*aI - isi_q*aQ, isiQ = isi_i*aQ + isi_q*aI
      if (u == 0) begin : g_same
        assign entry_i = level_i_tap_i - level_q_tap_q;
        assign entry_q = level_q_tap_i + level_i_tap_q;
        assign entry3_i = level3_i_tap_i - level3_q_tap_q;
        assign entry3_q = level3_q_tap_i + level3_i_tap_q;
      end else begin : g_opposite
        assign entry_i = level_i_tap_i + level_q_tap_q;
        assign entry_q = level_i_tap_q - level_q_tap_i;
        assign entry3_i = level3_i_tap_i + level3_q_tap_q;
        assign entry3_q = level3_i_tap_q - level3_q_tap_i;
      end

      always_ff @(posedge clk) begin
        if (table_load) begin
          isi_table_i[u][p] <= entry_i[10:0];
          isi_table_q[u][p] <= entry_q[10:0];
          isi3_table_i[u][p] <= entry3_i;
          isi3_table_q[u][p] <= entry3_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_load) begin
      loop_shift <= config_word[19:16];
    end
  end

  // three times each rotation, ahead of the predecessor select
  logic [3:0][9:0] rotated3_i;
  logic [3:0][9:0] rotated3_q;

  for (genvar t = 0; t < 4; t++) begin : g_triple
    logic signed [9:0] wide_i;
    logic signed [9:0] wide_q;
    assign wide_i = 10'(signed'(rotated_i[t]));
    assign wide_q = 10'(signed'(rotated_q[t]));
    assign rotated3_i[t] = (wide_i <<< 1) + wide_i;
    assign rotated3_q[t] = (wide_q <<< 1) + wide_q;
  end

  // per source survivor
  for (genvar s = 0; s < 4; s++) begin : g_source
    localparam int MIRROR = (s == 0 || s == 3) ? 0 : 1;

    logic [1:0] pred;
    logic [1:0] point;
    logic [9:0] phase;
    logic signed [7:0] y_i;
    logic signed [7:0] y_q;
    logic signed [9:0] y3_i;
    logic signed [9:0] y3_q;
    logic signed [10:0] isi_i;
    logic signed [10:0] isi_q;
    logic signed [12:0] isi3_i;
    logic signed [12:0] isi3_q;
    logic signed [10:0] z_i;
    logic signed [10:0] z_q;
    logic signed [12:0] z3_i;
    logic signed [12:0] z3_q;

    // A window starts from zero survivors. Its first symbol has all four rotations alike, so any
    // predecessor will do, and a known one keeps the select free of unknown values.
    assign pred = first_symbol ? 2'd0 : survivor_pred[s];
    assign point = first_symbol ? 2'd0 : survivor_point[s];
    assign phase = first_symbol ? 10'd0 : survivor_phase[s];

    // rotation with the predecessor's phase
    assign y_i = rotated_i[pred];
    assign y_q = rotated_q[pred];
    assign y3_i = rotated3_i[pred];
    assign y3_q = rotated3_q[pred];

    // ISI of the last point
    assign isi_i = isi_table_i[MIRROR][point];
    assign isi_q = isi_table_q[MIRROR][point];
    assign isi3_i = isi3_table_i[MIRROR][point];
    assign isi3_q = isi3_table_q[MIRROR][point];

    // z = 4y - isi and 3z = 12y - 3isi, sources 2 and 3 adding their mirror's entry
    if (s < 2) begin : g_subtract
      assign z_i = (11'(y_i) <<< 2) - isi_i;
      assign z_q = (11'(y_q) <<< 2) - isi_q;
      assign z3_i = (13'(y3_i) <<< 2) - isi3_i;
      assign z3_q = (13'(y3_q) <<< 2) - isi3_q;
    end else begin : g_add
      assign z_i = (11'(y_i) <<< 2) + isi_i;
      assign z_q = (11'(y_q) <<< 2) + isi_q;
      assign z3_i = (13'(y3_i) <<< 2) + isi3_i;
      assign z3_q = (13'(y3_q) <<< 2) + isi3_q;
    end

    // nearest level for both signs of each axis
    logic [1:0][7:0] axis_distance_i;
    logic [1:0][7:0] axis_distance_q;
    logic [1:0] axis_outer_i;
    logic [1:0] axis_outer_q;

    tile_axis_slicer u_slicer_i (
      .z        (z_i),
      .distance (axis_distance_i),
      .outer    (axis_outer_i)
    );

    tile_axis_slicer u_slicer_q (
      .z        (z_q),
      .distance (axis_distance_q),
      .outer    (axis_outer_q)
    );

    // phase error per target: e = zQ*dI - zI*dQ
    logic signed [13:0] scaled_q_pos;
    logic signed [13:0] scaled_q_neg;
    logic signed [13:0] scaled_i_pos;
    logic signed [13:0] scaled_i_neg;
    logic [3:0][13:0] error;

    assign scaled_q_pos = axis_outer_i[0] ? 14'(z3_q) : 14'(z_q);
    assign scaled_q_neg = axis_outer_i[1] ? 14'(z3_q) : 14'(z_q);
    assign scaled_i_pos = axis_outer_q[0] ? 14'(z3_i) : 14'(z_i);
    assign scaled_i_neg = axis_outer_q[1] ? 14'(z3_i) : 14'(z_i);

    assign error[0] = scaled_q_pos - scaled_i_pos;
    assign error[1] = scaled_q_pos + scaled_i_neg;
    assign error[2] = -scaled_q_neg - scaled_i_pos;
    assign error[3] = scaled_i_neg - scaled_q_neg;

    // candidate phase F + ((e >>> g) mod 1024)
    logic [3:0][9:0] candidate;

    for (genvar t = 0; t < 4; t++) begin : g_target
      logic signed [13:0] step;
      assign step = signed'(error[t]) >>> loop_shift;
      assign candidate[t] = phase + step[9:0];
    end

    // stage register
    always_ff @(posedge clk) begin
      source_metric[s] <= first_symbol ? '0 : survivor_metric[s];
      distance_i[s] <= axis_distance_i;
      distance_q[s] <= axis_distance_q;
      outer_i[s] <= axis_outer_i;
      outer_q[s] <= axis_outer_q;
      candidate_phase[s] <= candidate;
    end
  end

endmodule
