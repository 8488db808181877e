// Diabase-MLSE top level: input stage, window buffer, scheduler, row buses, sixteen tiles,
// collector, configuration ring, pass-through bus, resets and tile clock gates
//
// Beats are derotated and stored in the window buffer. The scheduler hands each pair of windows
// to a tile of its row and sends the pair's chunks over that row's bus, and the collector pulls
// the decisions back in pair order and repacks them into output beats. Tile t = 4*row + column
// sits at u_tile_r<row>_c<column>, with its clock gate u_tile_gate_r<row>_c<column> beside it.
module mlse_top
  import mlse_pkg::*;
  import mlse_top_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         clk_ring,
  input  logic         rst_dsp_n,
  input  logic         rst_ring_n,
  input  logic         in_valid,
  input  logic [59:0]  in_i,
  input  logic [59:0]  in_q,
  input  logic [7:0]   in_phase,
  output logic         in_ready,
  output logic         out_valid,
  output logic [39:0]  out_dec,
  input  logic         out_ready,
  input  logic [479:0] pt_in,
  output logic [479:0] pt_out,
  input  logic [7:0]   ring_in,
  input  logic         ring_shift_in,
  input  logic         ring_update_in,
  output logic [7:0]   ring_out,
  output logic         ring_shift_out,
  output logic         ring_update_out,
  input  logic         scan_en,
  input  logic [279:0] scan_in,
  output logic [279:0] scan_out
);

  logic                                      port_reset;
  logic                                      input_reset;
  logic                                      schedule_reset;
  logic                                      collect_reset;
  logic                                      config_reset;
  logic [NUM_TILES-1:0]                      tile_reset_n;
  logic [NUM_TILES-1:0]                      tile_hold;
  logic                                      tiles_ready;

  logic                                      config_request;
  logic [CFG_BITS-1:0]                       config_transfer;
  logic                                      config_acknowledge;
  logic                                      config_fetch;
  logic [CFG_BITS-1:0]                       configuration;
  logic                                      config_loaded;

  logic                                      write_valid;
  logic [POSITION_BITS-1:0]                  write_position;
  logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0]  write_samples;
  logic [POSITION_BITS-1:0]                  release_position;

  logic [NUM_TILES-1:0]                      schedule_enable;
  logic [ROWS-1:0]                           config_load;
  logic                                      push_valid;
  logic [TILE_BITS-1:0]                      push_tile;
  logic [ROWS-1:0]                           read_valid;
  logic [ROWS-1:0]                           read_enable;
  logic [ROWS-1:0][SLOT_BITS-1:0]            read_slot;
  logic [ROWS-1:0][CHUNK_INDEX_BITS-1:0]     read_chunk;
  logic [ROWS-1:0]                           read_window;
  logic [ROWS-1:0][COLUMN_BITS-1:0]          read_column;
  logic [ROWS-1:0][CHUNK_BITS-1:0]           read_data;

  logic [NUM_TILES-1:0]                      win_valid;
  logic [ROWS-1:0]                           win_slot;
  logic [ROWS-1:0][CHUNK_INDEX_BITS-1:0]     win_chunk;
  logic [ROWS-1:0][CHUNK_BITS-1:0]           win_data;
  logic [ROWS-1:0][CFG_BITS-1:0]             win_cfg;

  logic [NUM_TILES-1:0]                      tile_clock;
  logic [NUM_TILES-1:0]                      tile_enable;
  logic [NUM_TILES-1:0]                      tile_busy;
  logic [NUM_TILES-1:0]                      tile_open;
  logic [NUM_TILES-1:0]                      dec_req;
  logic [ROWS-1:0]                           dec_slot;
  logic [NUM_TILES-1:0][1:0]                 dec_avail;
  logic [NUM_TILES-1:0]                      dec_valid;
  logic [NUM_TILES-1:0][DEC_RETURN_BITS-1:0] dec_data;
  logic [NUM_TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  logic [479:0]                              pass_middle;
  logic                                      ring_reset_dsp_n;

  // resets
  mlse_dsp_reset u_dsp_reset (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .port_reset     (port_reset),
    .input_reset    (input_reset),
    .schedule_reset (schedule_reset),
    .collect_reset  (collect_reset),
    .config_reset   (config_reset),
    .tile_reset_n   (tile_reset_n),
    .tile_hold      (tile_hold),
    .tiles_ready    (tiles_ready)
  );

  // configuration ring and crossing
  mlse_config_ring u_config_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in         (ring_in),
    .ring_shift_in   (ring_shift_in),
    .ring_update_in  (ring_update_in),
    .ring_out        (ring_out),
    .ring_shift_out  (ring_shift_out),
    .ring_update_out (ring_update_out),
    .fetch           (config_fetch),
    .acknowledge     (config_acknowledge),
    .request         (config_request),
    .transfer        (config_transfer)
  );

  mlse_reset_sync u_ring_reset_dsp (
    .clk           (clk_dsp),
    .async_reset_n (rst_ring_n),
    .sync_reset_n  (ring_reset_dsp_n)
  );

  mlse_config_dsp u_config_dsp (
    .clk_dsp       (clk_dsp),
    .reset         (config_reset),
    .ring_reset    (~ring_reset_dsp_n),
    .request       (config_request),
    .transfer      (config_transfer),
    .acknowledge   (config_acknowledge),
    .fetch         (config_fetch),
    .configuration (configuration),
    .config_loaded (config_loaded)
  );

  // input stage and window buffer
  mlse_input_stage u_input_stage (
    .clk_dsp          (clk_dsp),
    .reset            (input_reset),
    .port_reset       (port_reset),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_phase         (in_phase),
    .in_ready         (in_ready),
    .config_loaded    (config_loaded),
    .tiles_ready      (tiles_ready),
    .release_position (release_position),
    .write_valid      (write_valid),
    .write_position   (write_position),
    .write_samples    (write_samples)
  );

  mlse_window_buffer u_window_buffer (
    .clk_dsp        (clk_dsp),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_slot     (write_position[SLOT_BITS+1:2]),
    .write_odd      (write_position[1]),
    .write_samples  (write_samples),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_data      (read_data)
  );

  // scheduler
  mlse_scheduler u_scheduler (
    .clk_dsp          (clk_dsp),
    .reset            (schedule_reset),
    .tiles_ready      (tiles_ready),
    .written_position (write_position),
    .win_open         (tile_open),
    .schedule_enable  (schedule_enable),
    .release_position (release_position),
    .config_load      (config_load),
    .push_valid       (push_valid),
    .push_tile        (push_tile),
    .read_valid       (read_valid),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_chunk       (read_chunk),
    .read_window      (read_window),
    .read_column      (read_column)
  );

  // row buses
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    mlse_row_bus u_row_bus (
      .clk_dsp       (clk_dsp),
      .reset         (schedule_reset),
      .read_valid    (read_valid[row]),
      .read_data     (read_data[row]),
      .read_chunk    (read_chunk[row]),
      .read_window   (read_window[row]),
      .read_column   (read_column[row]),
      .config_load   (config_load[row]),
      .configuration (configuration),
      .win_valid     (win_valid[COLUMNS*row +: COLUMNS]),
      .win_slot      (win_slot[row]),
      .win_chunk     (win_chunk[row]),
      .win_data      (win_data[row]),
      .win_cfg       (win_cfg[row])
    );
  end

  // collector
  mlse_collector u_collector (
    .clk_dsp    (clk_dsp),
    .reset      (collect_reset),
    .port_reset (port_reset),
    .push_valid (push_valid),
    .push_tile  (push_tile),
    .dec_avail  (dec_avail),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_req    (dec_req),
    .dec_slot   (dec_slot),
    .out_valid  (out_valid),
    .out_dec    (out_dec),
    .out_ready  (out_ready)
  );

  // pass-through, stage 1 between rows 0 and 1, stage 2 between rows 2 and 3
  mlse_pass_stage u_pass_stage1 (
    .clk_dsp  (clk_dsp),
    .data_in  (pt_in),
    .data_out (pass_middle)
  );

  mlse_pass_stage u_pass_stage2 (
    .clk_dsp  (clk_dsp),
    .data_in  (pass_middle),
    .data_out (pt_out)
  );

  // tile clock enables
  assign tile_enable = schedule_enable | tile_busy | tile_hold;

  // chains are stitched after placement
  assign scan_out = '0;

  // tile r0 c0
  mlse_clock_gate u_tile_gate_r0_c0 (
    .clk         (clk_dsp),
    .enable      (tile_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[0])
  );

  mlse_tile u_tile_r0_c0 (
    .clk_dsp   (tile_clock[0]),
    .rst_n     (tile_reset_n[0]),
    .ctl_busy  (tile_busy[0]),
    .win_valid (win_valid[0]),
    .win_slot  (win_slot[0]),
    .win_chunk (win_chunk[0]),
    .win_data  (win_data[0]),
    .win_cfg   (win_cfg[0]),
    .win_open  (tile_open[0]),
    .dec_req   (dec_req[0]),
    .dec_slot  (dec_slot[0]),
    .dec_avail (dec_avail[0]),
    .dec_valid (dec_valid[0]),
    .dec_data  (dec_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[0])
  );

  // tile r0 c1
  mlse_clock_gate u_tile_gate_r0_c1 (
    .clk         (clk_dsp),
    .enable      (tile_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[1])
  );

  mlse_tile u_tile_r0_c1 (
    .clk_dsp   (tile_clock[1]),
    .rst_n     (tile_reset_n[1]),
    .ctl_busy  (tile_busy[1]),
    .win_valid (win_valid[1]),
    .win_slot  (win_slot[0]),
    .win_chunk (win_chunk[0]),
    .win_data  (win_data[0]),
    .win_cfg   (win_cfg[0]),
    .win_open  (tile_open[1]),
    .dec_req   (dec_req[1]),
    .dec_slot  (dec_slot[0]),
    .dec_avail (dec_avail[1]),
    .dec_valid (dec_valid[1]),
    .dec_data  (dec_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[1])
  );

  // tile r0 c2
  mlse_clock_gate u_tile_gate_r0_c2 (
    .clk         (clk_dsp),
    .enable      (tile_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[2])
  );

  mlse_tile u_tile_r0_c2 (
    .clk_dsp   (tile_clock[2]),
    .rst_n     (tile_reset_n[2]),
    .ctl_busy  (tile_busy[2]),
    .win_valid (win_valid[2]),
    .win_slot  (win_slot[0]),
    .win_chunk (win_chunk[0]),
    .win_data  (win_data[0]),
    .win_cfg   (win_cfg[0]),
    .win_open  (tile_open[2]),
    .dec_req   (dec_req[2]),
    .dec_slot  (dec_slot[0]),
    .dec_avail (dec_avail[2]),
    .dec_valid (dec_valid[2]),
    .dec_data  (dec_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[2])
  );

  // tile r0 c3
  mlse_clock_gate u_tile_gate_r0_c3 (
    .clk         (clk_dsp),
    .enable      (tile_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[3])
  );

  mlse_tile u_tile_r0_c3 (
    .clk_dsp   (tile_clock[3]),
    .rst_n     (tile_reset_n[3]),
    .ctl_busy  (tile_busy[3]),
    .win_valid (win_valid[3]),
    .win_slot  (win_slot[0]),
    .win_chunk (win_chunk[0]),
    .win_data  (win_data[0]),
    .win_cfg   (win_cfg[0]),
    .win_open  (tile_open[3]),
    .dec_req   (dec_req[3]),
    .dec_slot  (dec_slot[0]),
    .dec_avail (dec_avail[3]),
    .dec_valid (dec_valid[3]),
    .dec_data  (dec_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[3])
  );

  // tile r1 c0
  mlse_clock_gate u_tile_gate_r1_c0 (
    .clk         (clk_dsp),
    .enable      (tile_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[4])
  );

  mlse_tile u_tile_r1_c0 (
    .clk_dsp   (tile_clock[4]),
    .rst_n     (tile_reset_n[4]),
    .ctl_busy  (tile_busy[4]),
    .win_valid (win_valid[4]),
    .win_slot  (win_slot[1]),
    .win_chunk (win_chunk[1]),
    .win_data  (win_data[1]),
    .win_cfg   (win_cfg[1]),
    .win_open  (tile_open[4]),
    .dec_req   (dec_req[4]),
    .dec_slot  (dec_slot[1]),
    .dec_avail (dec_avail[4]),
    .dec_valid (dec_valid[4]),
    .dec_data  (dec_data[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[4])
  );

  // tile r1 c1
  mlse_clock_gate u_tile_gate_r1_c1 (
    .clk         (clk_dsp),
    .enable      (tile_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[5])
  );

  mlse_tile u_tile_r1_c1 (
    .clk_dsp   (tile_clock[5]),
    .rst_n     (tile_reset_n[5]),
    .ctl_busy  (tile_busy[5]),
    .win_valid (win_valid[5]),
    .win_slot  (win_slot[1]),
    .win_chunk (win_chunk[1]),
    .win_data  (win_data[1]),
    .win_cfg   (win_cfg[1]),
    .win_open  (tile_open[5]),
    .dec_req   (dec_req[5]),
    .dec_slot  (dec_slot[1]),
    .dec_avail (dec_avail[5]),
    .dec_valid (dec_valid[5]),
    .dec_data  (dec_data[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[5])
  );

  // tile r1 c2
  mlse_clock_gate u_tile_gate_r1_c2 (
    .clk         (clk_dsp),
    .enable      (tile_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[6])
  );

  mlse_tile u_tile_r1_c2 (
    .clk_dsp   (tile_clock[6]),
    .rst_n     (tile_reset_n[6]),
    .ctl_busy  (tile_busy[6]),
    .win_valid (win_valid[6]),
    .win_slot  (win_slot[1]),
    .win_chunk (win_chunk[1]),
    .win_data  (win_data[1]),
    .win_cfg   (win_cfg[1]),
    .win_open  (tile_open[6]),
    .dec_req   (dec_req[6]),
    .dec_slot  (dec_slot[1]),
    .dec_avail (dec_avail[6]),
    .dec_valid (dec_valid[6]),
    .dec_data  (dec_data[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[6])
  );

  // tile r1 c3
  mlse_clock_gate u_tile_gate_r1_c3 (
    .clk         (clk_dsp),
    .enable      (tile_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[7])
  );

  mlse_tile u_tile_r1_c3 (
    .clk_dsp   (tile_clock[7]),
    .rst_n     (tile_reset_n[7]),
    .ctl_busy  (tile_busy[7]),
    .win_valid (win_valid[7]),
    .win_slot  (win_slot[1]),
    .win_chunk (win_chunk[1]),
    .win_data  (win_data[1]),
    .win_cfg   (win_cfg[1]),
    .win_open  (tile_open[7]),
    .dec_req   (dec_req[7]),
    .dec_slot  (dec_slot[1]),
    .dec_avail (dec_avail[7]),
    .dec_valid (dec_valid[7]),
    .dec_data  (dec_data[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[7])
  );

  // tile r2 c0
  mlse_clock_gate u_tile_gate_r2_c0 (
    .clk         (clk_dsp),
    .enable      (tile_enable[8]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[8])
  );

  mlse_tile u_tile_r2_c0 (
    .clk_dsp   (tile_clock[8]),
    .rst_n     (tile_reset_n[8]),
    .ctl_busy  (tile_busy[8]),
    .win_valid (win_valid[8]),
    .win_slot  (win_slot[2]),
    .win_chunk (win_chunk[2]),
    .win_data  (win_data[2]),
    .win_cfg   (win_cfg[2]),
    .win_open  (tile_open[8]),
    .dec_req   (dec_req[8]),
    .dec_slot  (dec_slot[2]),
    .dec_avail (dec_avail[8]),
    .dec_valid (dec_valid[8]),
    .dec_data  (dec_data[8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*8 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[8])
  );

  // tile r2 c1
  mlse_clock_gate u_tile_gate_r2_c1 (
    .clk         (clk_dsp),
    .enable      (tile_enable[9]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[9])
  );

  mlse_tile u_tile_r2_c1 (
    .clk_dsp   (tile_clock[9]),
    .rst_n     (tile_reset_n[9]),
    .ctl_busy  (tile_busy[9]),
    .win_valid (win_valid[9]),
    .win_slot  (win_slot[2]),
    .win_chunk (win_chunk[2]),
    .win_data  (win_data[2]),
    .win_cfg   (win_cfg[2]),
    .win_open  (tile_open[9]),
    .dec_req   (dec_req[9]),
    .dec_slot  (dec_slot[2]),
    .dec_avail (dec_avail[9]),
    .dec_valid (dec_valid[9]),
    .dec_data  (dec_data[9]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*9 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[9])
  );

  // tile r2 c2
  mlse_clock_gate u_tile_gate_r2_c2 (
    .clk         (clk_dsp),
    .enable      (tile_enable[10]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[10])
  );

  mlse_tile u_tile_r2_c2 (
    .clk_dsp   (tile_clock[10]),
    .rst_n     (tile_reset_n[10]),
    .ctl_busy  (tile_busy[10]),
    .win_valid (win_valid[10]),
    .win_slot  (win_slot[2]),
    .win_chunk (win_chunk[2]),
    .win_data  (win_data[2]),
    .win_cfg   (win_cfg[2]),
    .win_open  (tile_open[10]),
    .dec_req   (dec_req[10]),
    .dec_slot  (dec_slot[2]),
    .dec_avail (dec_avail[10]),
    .dec_valid (dec_valid[10]),
    .dec_data  (dec_data[10]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*10 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[10])
  );

  // tile r2 c3
  mlse_clock_gate u_tile_gate_r2_c3 (
    .clk         (clk_dsp),
    .enable      (tile_enable[11]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[11])
  );

  mlse_tile u_tile_r2_c3 (
    .clk_dsp   (tile_clock[11]),
    .rst_n     (tile_reset_n[11]),
    .ctl_busy  (tile_busy[11]),
    .win_valid (win_valid[11]),
    .win_slot  (win_slot[2]),
    .win_chunk (win_chunk[2]),
    .win_data  (win_data[2]),
    .win_cfg   (win_cfg[2]),
    .win_open  (tile_open[11]),
    .dec_req   (dec_req[11]),
    .dec_slot  (dec_slot[2]),
    .dec_avail (dec_avail[11]),
    .dec_valid (dec_valid[11]),
    .dec_data  (dec_data[11]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*11 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[11])
  );

  // tile r3 c0
  mlse_clock_gate u_tile_gate_r3_c0 (
    .clk         (clk_dsp),
    .enable      (tile_enable[12]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[12])
  );

  mlse_tile u_tile_r3_c0 (
    .clk_dsp   (tile_clock[12]),
    .rst_n     (tile_reset_n[12]),
    .ctl_busy  (tile_busy[12]),
    .win_valid (win_valid[12]),
    .win_slot  (win_slot[3]),
    .win_chunk (win_chunk[3]),
    .win_data  (win_data[3]),
    .win_cfg   (win_cfg[3]),
    .win_open  (tile_open[12]),
    .dec_req   (dec_req[12]),
    .dec_slot  (dec_slot[3]),
    .dec_avail (dec_avail[12]),
    .dec_valid (dec_valid[12]),
    .dec_data  (dec_data[12]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*12 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[12])
  );

  // tile r3 c1
  mlse_clock_gate u_tile_gate_r3_c1 (
    .clk         (clk_dsp),
    .enable      (tile_enable[13]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[13])
  );

  mlse_tile u_tile_r3_c1 (
    .clk_dsp   (tile_clock[13]),
    .rst_n     (tile_reset_n[13]),
    .ctl_busy  (tile_busy[13]),
    .win_valid (win_valid[13]),
    .win_slot  (win_slot[3]),
    .win_chunk (win_chunk[3]),
    .win_data  (win_data[3]),
    .win_cfg   (win_cfg[3]),
    .win_open  (tile_open[13]),
    .dec_req   (dec_req[13]),
    .dec_slot  (dec_slot[3]),
    .dec_avail (dec_avail[13]),
    .dec_valid (dec_valid[13]),
    .dec_data  (dec_data[13]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*13 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[13])
  );

  // tile r3 c2
  mlse_clock_gate u_tile_gate_r3_c2 (
    .clk         (clk_dsp),
    .enable      (tile_enable[14]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[14])
  );

  mlse_tile u_tile_r3_c2 (
    .clk_dsp   (tile_clock[14]),
    .rst_n     (tile_reset_n[14]),
    .ctl_busy  (tile_busy[14]),
    .win_valid (win_valid[14]),
    .win_slot  (win_slot[3]),
    .win_chunk (win_chunk[3]),
    .win_data  (win_data[3]),
    .win_cfg   (win_cfg[3]),
    .win_open  (tile_open[14]),
    .dec_req   (dec_req[14]),
    .dec_slot  (dec_slot[3]),
    .dec_avail (dec_avail[14]),
    .dec_valid (dec_valid[14]),
    .dec_data  (dec_data[14]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*14 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[14])
  );

  // tile r3 c3
  mlse_clock_gate u_tile_gate_r3_c3 (
    .clk         (clk_dsp),
    .enable      (tile_enable[15]),
    .test_enable (scan_en),
    .gated_clk   (tile_clock[15])
  );

  mlse_tile u_tile_r3_c3 (
    .clk_dsp   (tile_clock[15]),
    .rst_n     (tile_reset_n[15]),
    .ctl_busy  (tile_busy[15]),
    .win_valid (win_valid[15]),
    .win_slot  (win_slot[3]),
    .win_chunk (win_chunk[3]),
    .win_data  (win_data[3]),
    .win_cfg   (win_cfg[3]),
    .win_open  (tile_open[15]),
    .dec_req   (dec_req[15]),
    .dec_slot  (dec_slot[3]),
    .dec_avail (dec_avail[15]),
    .dec_valid (dec_valid[15]),
    .dec_data  (dec_data[15]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TILE_SCAN_CHAINS*15 +: TILE_SCAN_CHAINS]),
    .scan_out  (tile_scan_out[15])
  );

endmodule
