// Survivor loop, stage 2: add-compare-select and phase select
//
// For each target state the four candidate metrics are compared in a fixed tournament (0 against 1,
// 2 against 3, then the two winners), each comparison modulo 4096 and ties to the lower state. Every
// comparison is formed straight from the metrics and axis distances as one sum, so no adder output
// waits for another. The winner then selects metric, point, candidate phase and predecessor.
module tile_acs (
  input  logic                  clk,

  // stage register from the branch metrics
  input  logic [3:0][11:0]      source_metric,
  input  logic [3:0][1:0][7:0]  distance_i,
  input  logic [3:0][1:0][7:0]  distance_q,
  input  logic [3:0][1:0]       outer_i,
  input  logic [3:0][1:0]       outer_q,
  input  logic [3:0][3:0][9:0]  candidate_phase,

  // survivors after this symbol
  output logic [3:0][11:0]      survivor_metric,
  output logic [3:0][1:0]       survivor_point,
  output logic [3:0][9:0]       survivor_phase,
  output logic [3:0][1:0]       survivor_pred
);

  for (genvar t = 0; t < 4; t++) begin : g_target
    localparam int SIGN_I = t / 2;
    localparam int SIGN_Q = t % 2;

    logic [3:0][11:0] candidate_metric;
    logic [3:0][1:0] candidate_point;

    for (genvar s = 0; s < 4; s++) begin : g_source
      assign candidate_metric[s] = source_metric[s] + 12'(distance_i[s][SIGN_I]) + 12'(distance_q[s][SIGN_Q]);
      assign candidate_point[s] = {outer_i[s][SIGN_I], outer_q[s][SIGN_Q]};
    end

    // (c_a - c_b) mod 4096 as one sum per compared pair: 1-0, 3-2, 2-0, 2-1, 3-0, 3-1
    localparam int FIRST [6] = '{1, 3, 2, 2, 3, 3};
    localparam int SECOND [6] = '{0, 2, 0, 1, 0, 1};

    logic [5:0] less;

    for (genvar k = 0; k < 6; k++) begin : g_compare
      logic [11:0] difference;
      assign difference = source_metric[FIRST[k]] + 12'(distance_i[FIRST[k]][SIGN_I])
                          + 12'(distance_q[FIRST[k]][SIGN_Q]) - source_metric[SECOND[k]]
                          - 12'(distance_i[SECOND[k]][SIGN_I]) - 12'(distance_q[SECOND[k]][SIGN_Q]);
      assign less[k] = difference[11];
    end

    logic pick_01;
    logic pick_23;
    logic pick_upper;
    logic [1:0] winner;

    // tournament
    assign pick_01 = less[0];
    assign pick_23 = less[1];

    always_comb begin
      case ({pick_23, pick_01})
        2'b00: pick_upper = less[2];
        2'b01: pick_upper = less[3];
        2'b10: pick_upper = less[4];
        default: pick_upper = less[5];
      endcase
    end

    assign winner = pick_upper ? {1'b1, pick_23} : {1'b0, pick_01};

    // new survivor
    always_ff @(posedge clk) begin
      survivor_metric[t] <= candidate_metric[winner];
      survivor_point[t] <= candidate_point[winner];
      survivor_phase[t] <= candidate_phase[winner][t];
      survivor_pred[t] <= winner;
    end
  end

endmodule
