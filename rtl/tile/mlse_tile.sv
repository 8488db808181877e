// Detector tile: one pair of windows at a time through a two-stage survivor loop
//
// Every port is registered next to its pin. Samples of a pair are written into the sample file, read
// one symbol per cycle with slots A and B alternating, rotated by the four survivor phases and passed
// through the branch metric and ACS stages. Decisions go to the write bank of the decision file, and
// two tracebacks turn the previous pair's bank into kept decisions for the return port.
module mlse_tile
  import mlse_pkg::*;
(
  input  logic                        clk_dsp,
  input  logic                        rst_n,
  output logic                        ctl_busy,

  input  logic                        win_valid,
  input  logic                        win_slot,
  input  logic [2:0]                  win_chunk,
  input  logic [47:0]                 win_data,
  input  logic [23:0]                 win_cfg,
  output logic                        win_open,

  input  logic                        dec_req,
  input  logic                        dec_slot,
  output logic [1:0]                  dec_avail,
  output logic                        dec_valid,
  output logic [79:0]                 dec_data,

  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset port register and fan-out stage
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk_dsp) begin
    rst_n_q <= rst_n;
    reset <= !rst_n_q;
  end

  // input port registers
  logic win_valid_q;
  logic win_slot_q;
  logic [2:0] win_chunk_q;
  logic [47:0] win_data_q;
  logic [23:0] win_cfg_q;
  logic dec_req_q;
  logic dec_slot_q;

  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      win_valid_q <= 1'b0;
      dec_req_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      dec_req_q <= dec_req;
    end
  end

  always_ff @(posedge clk_dsp) begin
    win_slot_q <= win_slot;
    win_chunk_q <= win_chunk;
    win_data_q <= win_data;
    win_cfg_q <= win_cfg;
    dec_slot_q <= dec_slot;
  end

  // control
  logic [5:0] sample_read_address;
  logic rotate_zero;
  logic table_load;
  logic [CFG_BITS-1:0] config_word;
  logic first_symbol;
  logic decision_write;
  logic decision_bank;
  logic [5:0] decision_address;
  logic [1:0] trace_start;
  logic [1:0][1:0] trace_state;
  logic trace_bank;
  logic [1:0] trace_busy;
  logic [1:0][3:0] trace_decision;
  logic [1:0] trace_decision_valid;
  logic [1:0] trace_done;
  logic win_open_next;
  logic ctl_busy_next;
  logic [1:0] dec_avail_next;
  logic dec_valid_next;
  logic [DEC_RETURN_BITS-1:0] dec_data_next;
  logic [3:0][11:0] survivor_metric;
  logic [3:0][1:0] survivor_point;
  logic [3:0][9:0] survivor_phase;
  logic [3:0][1:0] survivor_pred;

  tile_ctrl u_ctrl (
    .clk                  (clk_dsp),
    .reset                (reset),
    .rst_n                (rst_n),
    .win_valid            (win_valid_q),
    .win_slot             (win_slot_q),
    .win_chunk            (win_chunk_q),
    .win_cfg              (win_cfg_q),
    .dec_req              (dec_req_q),
    .dec_slot             (dec_slot_q),
    .sample_read_address  (sample_read_address),
    .rotate_zero          (rotate_zero),
    .table_load           (table_load),
    .config_word          (config_word),
    .first_symbol         (first_symbol),
    .survivor_metric      (survivor_metric),
    .decision_write       (decision_write),
    .decision_bank        (decision_bank),
    .decision_address     (decision_address),
    .trace_start          (trace_start),
    .trace_state          (trace_state),
    .trace_bank           (trace_bank),
    .trace_busy           (trace_busy),
    .trace_decision       (trace_decision),
    .trace_decision_valid (trace_decision_valid),
    .trace_done           (trace_done),
    .win_open_next        (win_open_next),
    .ctl_busy_next        (ctl_busy_next),
    .dec_avail_next       (dec_avail_next),
    .dec_valid_next       (dec_valid_next),
    .dec_data_next        (dec_data_next)
  );

  // sample file, chunk i of a burst goes to entry 32*slot + 4*chunk + i
  logic [3:0] sample_write_enable;
  logic [3:0][5:0] sample_write_address;
  logic [3:0][11:0] sample_write_data;
  logic [11:0] sample;

  for (genvar i = 0; i < 4; i++) begin : g_sample_port
    assign sample_write_enable[i] = win_valid_q;
    assign sample_write_address[i] = {win_slot_q, win_chunk_q, 2'(i)};
    assign sample_write_data[i] = win_data_q[12*i +: 12];
  end

  tile_sample_rf u_sample_rf (
    .clk           (clk_dsp),
    .scan_en       (scan_en),
    .write_enable  (sample_write_enable),
    .write_address (sample_write_address),
    .write_data    (sample_write_data),
    .read_address  (sample_read_address),
    .read_data     (sample)
  );

  // rotators, one per survivor phase
  logic [3:0][7:0] rotated_i;
  logic [3:0][7:0] rotated_q;

  for (genvar t = 0; t < 4; t++) begin : g_rotator
    tile_rotator u_rotator (
      .clk        (clk_dsp),
      .zero_phase (rotate_zero),
      .angle      (survivor_phase[t][9:2]),
      .sample     (sample),
      .rotated_i  (rotated_i[t]),
      .rotated_q  (rotated_q[t])
    );
  end

  // survivor loop
  logic [3:0][11:0] source_metric;
  logic [3:0][1:0][7:0] distance_i;
  logic [3:0][1:0][7:0] distance_q;
  logic [3:0][1:0] outer_i;
  logic [3:0][1:0] outer_q;
  logic [3:0][3:0][9:0] candidate_phase;

  tile_branch_metric u_branch_metric (
    .clk             (clk_dsp),
    .table_load      (table_load),
    .config_word     (config_word),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .first_symbol    (first_symbol),
    .survivor_metric (survivor_metric),
    .survivor_point  (survivor_point),
    .survivor_phase  (survivor_phase),
    .survivor_pred   (survivor_pred),
    .source_metric   (source_metric),
    .distance_i      (distance_i),
    .distance_q      (distance_q),
    .outer_i         (outer_i),
    .outer_q         (outer_q),
    .candidate_phase (candidate_phase)
  );

  tile_acs u_acs (
    .clk             (clk_dsp),
    .source_metric   (source_metric),
    .distance_i      (distance_i),
    .distance_q      (distance_q),
    .outer_i         (outer_i),
    .outer_q         (outer_q),
    .candidate_phase (candidate_phase),
    .survivor_metric (survivor_metric),
    .survivor_point  (survivor_point),
    .survivor_phase  (survivor_phase),
    .survivor_pred   (survivor_pred)
  );

  // decision file, entry t of a word is {predecessor, point} of state t
  logic [15:0] decision_word;
  logic [1:0] trace_read_enable;
  logic [1:0][5:0] trace_read_address;
  logic [1:0][15:0] trace_read_data;

  for (genvar t = 0; t < 4; t++) begin : g_decision_entry
    assign decision_word[4*t +: 4] = {survivor_pred[t], survivor_point[t]};
  end

  tile_decision_rf u_decision_rf (
    .clk           (clk_dsp),
    .reset         (reset),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (decision_write),
    .write_bank    (decision_bank),
    .write_address (decision_address),
    .write_data    (decision_word),
    .read_enable   (trace_read_enable),
    .read_bank     ({trace_bank, trace_bank}),
    .read_address  (trace_read_address),
    .read_data     (trace_read_data)
  );

  // tracebacks, one per slot
  for (genvar s = 0; s < 2; s++) begin : g_traceback
    tile_traceback u_traceback (
      .clk            (clk_dsp),
      .reset          (reset),
      .slot           (1'(s)),
      .start          (trace_start[s]),
      .start_state    (trace_state[s]),
      .busy           (trace_busy[s]),
      .read_enable    (trace_read_enable[s]),
      .read_address   (trace_read_address[s]),
      .read_data      (trace_read_data[s]),
      .decision       (trace_decision[s]),
      .decision_valid (trace_decision_valid[s]),
      .done           (trace_done[s])
    );
  end

  // output port registers
  always_ff @(posedge clk_dsp) begin
    if (reset) begin
      win_open <= 1'b1;
      ctl_busy <= 1'b0;
      dec_avail <= '0;
      dec_valid <= 1'b0;
      dec_data <= '0;
    end else begin
      win_open <= win_open_next;
      ctl_busy <= ctl_busy_next;
      dec_avail <= dec_avail_next;
      dec_valid <= dec_valid_next;
      dec_data <= dec_data_next;
    end
  end

endmodule
