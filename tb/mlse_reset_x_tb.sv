`timescale 1ns/1ps

module mlse_reset_x_tb;

  import mlse_pkg::*;

  localparam int SCAN_BITS = NUM_TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int DSP_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TILE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int RING_HALF_PS = 5000;
  localparam int MAX_ERRORS = 20;

  // in_ready and out_valid are low from the third clk_dsp edge after the first edge that samples
  // rst_dsp_n low. We count from the sampling edge as edge 1, so they are checked from edge 4.
  localparam int PORT_RESET_EDGE = 4;

  // top ports
  logic clk_dsp;
  logic clk_ring;
  logic rst_dsp_n;
  logic rst_ring_n;
  logic in_valid;
  logic [59:0] in_i;
  logic [59:0] in_q;
  logic [7:0] in_phase;
  logic in_ready;
  logic out_valid;
  logic [39:0] out_dec;
  logic out_ready;
  logic [479:0] pt_in;
  logic [479:0] pt_out;
  logic [7:0] ring_in;
  logic ring_shift_in;
  logic ring_update_in;
  logic [7:0] ring_out;
  logic ring_shift_out;
  logic ring_update_out;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  mlse_top dut_top (
    .clk_dsp(clk_dsp),
    .clk_ring(clk_ring),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_phase(in_phase),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_dec(out_dec),
    .out_ready(out_ready),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .ring_in(ring_in),
    .ring_shift_in(ring_shift_in),
    .ring_update_in(ring_update_in),
    .ring_out(ring_out),
    .ring_shift_out(ring_shift_out),
    .ring_update_out(ring_update_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tile ports
  logic tile_clk;
  logic rst_n;
  logic ctl_busy;
  logic win_valid;
  logic win_slot;
  logic [2:0] win_chunk;
  logic [47:0] win_data;
  logic [23:0] win_cfg;
  logic win_open;
  logic dec_req;
  logic dec_slot;
  logic [1:0] dec_avail;
  logic dec_valid;
  logic [79:0] dec_data;
  logic tile_scan_en;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;

  mlse_tile dut_tile (
    .clk_dsp(tile_clk),
    .rst_n(rst_n),
    .ctl_busy(ctl_busy),
    .win_valid(win_valid),
    .win_slot(win_slot),
    .win_chunk(win_chunk),
    .win_data(win_data),
    .win_cfg(win_cfg),
    .win_open(win_open),
    .dec_req(dec_req),
    .dec_slot(dec_slot),
    .dec_avail(dec_avail),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .scan_en(tile_scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out)
  );

  // run settings
  string run_name;
  real period_ns;
  int dsp_half_ps;
  int ring_offset_ps;
  int watchdog_us;
  int error_count;
  bit finished;

  // progress
  longint dsp_cycle;
  longint ring_cycle;
  longint tile_cycle;
  int dsp_checked;
  int ring_checked;
  int tile_checked;
  bit ring_done;
  longint in_ready_rise_cycle;

  // unknown outputs by name
  string unknown_names [$];
  string unknown_clock [string];
  longint unknown_first [string];
  longint unknown_last [string];
  int unknown_count [string];

  // reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR %.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  function automatic void record_unknown(string name, string clock_name, longint cycle_number);
    if (!unknown_count.exists(name)) begin
      unknown_names.push_back(name);
      unknown_clock[name] = clock_name;
      unknown_first[name] = cycle_number;
      unknown_count[name] = 0;
    end
    unknown_last[name] = cycle_number;
    unknown_count[name]++;
  endfunction

  // A signal with any X or Z bit is reported with its value, or with its count of unknown bits
  // when it is too wide to print.
  function automatic bit check_known(string name, string clock_name, longint cycle_number, longint after_release,
                                     logic [511:0] value, int width);
    int unknown_bits;
    string shown;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits++;
      end
    end
    if (unknown_bits == 0) begin
      return 1'b1;
    end
    if (width <= 80) begin
      shown = $sformatf("%b", value[79:0]);
      shown = shown.substr(80 - width, 79);
    end else begin
      shown = $sformatf("%0d of %0d bits unknown", unknown_bits, width);
    end
    if (after_release > 0) begin
      fail($sformatf("%s cycle %0d (%0d after reset): %s is %s", clock_name, cycle_number, after_release, name,
                     shown));
    end else begin
      fail($sformatf("%s cycle %0d (in reset): %s is %s", clock_name, cycle_number, name, shown));
    end
    record_unknown(name, clock_name, cycle_number);
    return 1'b0;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    foreach (unknown_names[index]) begin
      $display("SUMMARY %s unknown in %0d %s cycles, first %0d, last %0d", unknown_names[index],
               unknown_count[unknown_names[index]], unknown_clock[unknown_names[index]],
               unknown_first[unknown_names[index]], unknown_last[unknown_names[index]]);
    end
    $display("FIGURE checked cycles: clk_dsp %0d, clk_ring %0d, tile %0d", dsp_checked, ring_checked, tile_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, run_name);
    end
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run %s still going after %0d us", run_name, watchdog_us));
    finish_run();
  endtask

  // pass-through data, a known and different word in every cycle
  function automatic logic [479:0] pass_word(longint index);
    logic [479:0] word;
    for (int part = 0; part < 15; part++) begin
      word[32*part +: 32] = (32'(index) + 32'd1) * 32'h9e37_79b9 ^ (32'(part) * 32'h85eb_ca6b);
    end
    return word;
  endfunction

  // idle inputs

  task automatic drive_idle_inputs();
    clk_dsp = 1'b0;
    clk_ring = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_phase = '0;
    out_ready = 1'b1;
    pt_in = pass_word(0);
    ring_in = '0;
    ring_shift_in = 1'b0;
    ring_update_in = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    tile_clk = 1'b0;
    rst_n = 1'b0;
    win_valid = 1'b0;
    win_slot = 1'b0;
    win_chunk = '0;
    win_data = '0;
    win_cfg = '0;
    dec_req = 1'b0;
    dec_slot = 1'b0;
    tile_scan_en = 1'b0;
    tile_scan_in = '0;
  endtask

  // top run, clk_dsp side

  function automatic void check_pass_through();
    logic [479:0] expected;
    if (dsp_cycle < 2) begin
      return;
    end
    if (!check_known("pt_out", "clk_dsp", dsp_cycle, dsp_cycle - DSP_RESET_CYCLES, 512'(pt_out), 480)) begin
      return;
    end
    expected = pass_word(dsp_cycle - 2);
    if (pt_out !== expected) begin
      fail($sformatf("clk_dsp cycle %0d: pt_out is not pt_in of two cycles earlier", dsp_cycle));
    end
  endfunction

  function automatic void check_dsp_outputs();
    longint after_release;
    bit known;
    after_release = dsp_cycle - DSP_RESET_CYCLES;

    // low through the reset
    if (rst_dsp_n === 1'b0 && dsp_cycle >= PORT_RESET_EDGE) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("clk_dsp cycle %0d, rst_dsp_n low: in_ready %b out_valid %b, expected 0", dsp_cycle,
                       in_ready, out_valid));
        if ($isunknown(in_ready)) begin
          record_unknown("in_ready", "clk_dsp", dsp_cycle);
        end
        if ($isunknown(out_valid)) begin
          record_unknown("out_valid", "clk_dsp", dsp_cycle);
        end
      end
    end

    // known after the reset
    if (dsp_cycle <= DSP_RESET_CYCLES) begin
      return;
    end
    dsp_checked++;
    void'(check_known("in_ready", "clk_dsp", dsp_cycle, after_release, 512'(in_ready), 1));
    known = check_known("out_valid", "clk_dsp", dsp_cycle, after_release, 512'(out_valid), 1);
    if (known && out_valid !== 1'b0) begin
      fail($sformatf("clk_dsp cycle %0d: out_valid is 1 with no input accepted", dsp_cycle));
    end
    known = check_known("out_dec", "clk_dsp", dsp_cycle, after_release, 512'(out_dec), 40);
    if (known && out_dec !== '0) begin
      fail($sformatf("clk_dsp cycle %0d: out_dec is %h, expected its reset value 0", dsp_cycle, out_dec));
    end
    if (in_ready === 1'b1 && in_ready_rise_cycle < 0) begin
      in_ready_rise_cycle = dsp_cycle;
    end
  endfunction

  task automatic dsp_side();
    dsp_cycle = 0;
    forever begin
      @(posedge clk_dsp);
      dsp_cycle++;
      @(negedge clk_dsp);
      check_pass_through();
      check_dsp_outputs();
      if (dsp_cycle == DSP_RESET_CYCLES) begin
        rst_dsp_n = 1'b1;
      end
      pt_in = pass_word(dsp_cycle);
      if (dsp_checked >= CHECK_CYCLES && ring_done) begin
        break;
      end
    end
  endtask

  // top run, clk_ring side

  function automatic void check_ring_outputs();
    longint after_release;
    bit known;
    after_release = ring_cycle - RING_RESET_CYCLES;
    if (ring_cycle <= RING_RESET_CYCLES) begin
      return;
    end
    ring_checked++;
    known = check_known("ring_shift_out", "clk_ring", ring_cycle, after_release, 512'(ring_shift_out), 1);
    known &= check_known("ring_update_out", "clk_ring", ring_cycle, after_release, 512'(ring_update_out), 1);
    known &= check_known("ring_out", "clk_ring", ring_cycle, after_release, 512'(ring_out), 8);
    if (known && {ring_out, ring_shift_out, ring_update_out} !== '0) begin
      fail($sformatf("clk_ring cycle %0d: ring_out %h ring_shift_out %b ring_update_out %b, expected 0 with no strobe",
                     ring_cycle, ring_out, ring_shift_out, ring_update_out));
    end
  endfunction

  task automatic ring_side();
    ring_cycle = 0;
    while (ring_checked < CHECK_CYCLES) begin
      @(posedge clk_ring);
      ring_cycle++;
      @(negedge clk_ring);
      check_ring_outputs();
      if (ring_cycle == RING_RESET_CYCLES) begin
        rst_ring_n = 1'b1;
      end
    end
    ring_done = 1'b1;
  endtask

  task automatic run_top();
    note($sformatf("run top: clk_dsp %.3f ns, clk_ring 10 ns from %0d ps, rst_dsp_n low for %0d clk_dsp cycles, rst_ring_n low for %0d clk_ring cycles",
                   period_ns, ring_offset_ps, DSP_RESET_CYCLES, RING_RESET_CYCLES));
    fork
      forever begin
        #(dsp_half_ps * 1ps);
        clk_dsp = ~clk_dsp;
      end
      begin
        #(ring_offset_ps * 1ps);
        forever begin
          clk_ring = ~clk_ring;
          #(RING_HALF_PS * 1ps);
        end
      end
    join_none

    // the start must be unknown, or the run proves nothing
    #1ps;
    if (!$isunknown(in_ready) || !$isunknown(out_valid) || !$isunknown(out_dec) || !$isunknown(ring_out)
        || !$isunknown(ring_shift_out) || !$isunknown(ring_update_out)) begin
      fail($sformatf("outputs known before the first clock edge (in_ready %b out_valid %b ring_shift_out %b), so the registers did not start unknown",
                     in_ready, out_valid, ring_shift_out));
    end

    fork
      dsp_side();
      ring_side();
    join
    if (in_ready_rise_cycle >= 0) begin
      note($sformatf("in_ready rose at clk_dsp cycle %0d, %0d cycles after rst_dsp_n was released",
                     in_ready_rise_cycle, in_ready_rise_cycle - DSP_RESET_CYCLES));
    end else begin
      note("in_ready stayed low through the run");
    end
  endtask

  // tile run

  function automatic void check_tile_reset_values();
    if (win_open !== 1'b1 || ctl_busy !== 1'b0 || dec_avail !== 2'b00 || dec_valid !== 1'b0) begin
      fail($sformatf("tile cycle %0d, rst_n low for %0d cycles: win_open %b ctl_busy %b dec_avail %b dec_valid %b, expected 1 0 00 0",
                     tile_cycle, TILE_RESET_CYCLES, win_open, ctl_busy, dec_avail, dec_valid));
    end
  endfunction

  function automatic void check_tile_outputs();
    longint after_release;
    bit known;
    after_release = tile_cycle - TILE_RESET_CYCLES;
    tile_checked++;
    void'(check_known("win_open", "tile", tile_cycle, after_release, 512'(win_open), 1));
    void'(check_known("ctl_busy", "tile", tile_cycle, after_release, 512'(ctl_busy), 1));
    void'(check_known("dec_avail", "tile", tile_cycle, after_release, 512'(dec_avail), 2));
    known = check_known("dec_valid", "tile", tile_cycle, after_release, 512'(dec_valid), 1);
    void'(check_known("dec_data", "tile", tile_cycle, after_release, 512'(dec_data), 80));
    if (known && dec_valid === 1'b0 && dec_data !== '0) begin
      fail($sformatf("tile cycle %0d: dec_data is %h with dec_valid low, expected 0", tile_cycle, dec_data));
    end
  endfunction

  task automatic run_tile();
    note($sformatf("run tile: clock %.3f ns, rst_n low for %0d cycles", period_ns, TILE_RESET_CYCLES));
    fork
      forever begin
        #(dsp_half_ps * 1ps);
        tile_clk = ~tile_clk;
      end
    join_none

    // the start must be unknown, or the run proves nothing
    #1ps;
    if (!$isunknown(win_open) || !$isunknown(ctl_busy) || !$isunknown(dec_avail) || !$isunknown(dec_valid)) begin
      fail($sformatf("outputs known before the first clock edge (win_open %b ctl_busy %b), so the registers did not start unknown",
                     win_open, ctl_busy));
    end

    tile_cycle = 0;
    while (tile_checked < CHECK_CYCLES) begin
      @(posedge tile_clk);
      tile_cycle++;
      @(negedge tile_clk);
      if (tile_cycle == TILE_RESET_CYCLES) begin
        check_tile_reset_values();
        rst_n = 1'b1;
      end else if (tile_cycle > TILE_RESET_CYCLES) begin
        check_tile_outputs();
      end
    end
  endtask

  initial begin
    // settings
    run_name = "top";
    period_ns = 1.176;
    ring_offset_ps = 2300;
    watchdog_us = 20;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_offset_ps=%d", ring_offset_ps));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    dsp_half_ps = int'(period_ns * 500.0 + 0.5);

    // bench state
    error_count = 0;
    finished = 1'b0;
    dsp_checked = 0;
    ring_checked = 0;
    tile_checked = 0;
    ring_done = 1'b0;
    in_ready_rise_cycle = -1;
    drive_idle_inputs();

    fork
      watchdog();
    join_none

    case (run_name)
      "top": run_top();
      "tile": run_tile();
      default: fail($sformatf("unknown run %s, expected +run=top or +run=tile", run_name));
    endcase
    finish_run();
  end

endmodule
