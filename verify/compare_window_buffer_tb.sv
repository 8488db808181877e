`timescale 1ns/1ps

// Cycle-by-cycle comparison of mlse_window_buffer, whose half chunks are clock gated, with its
// release 1.0 version, mlse_window_buffer_rel10 (a renamed copy made in build/ at build time). Both
// get the same random beats (write_valid, write_slot, write_odd, samples) and random reads with
// scan_en at 0, and every row's read_data must be equal, X for X, in every cycle. The first
// difference ends the run with $error; a clean run ends with the line COMPARE PASS.
//
// Each falling edge first compares the outputs and then drives the next inputs, so nothing changes
// near a rising edge and neither design's sampling depends on how a simulator orders the gated
// clocks against the bench. read_data follows the read inputs without a register, so it is
// compared after those inputs have settled.
//
// Plusargs: +seed=N (stimulus; the same seed gives the same stimulus in every simulator) and
// +cycles=N.
module compare_window_buffer_tb;

  import mlse_pkg::*;
  import mlse_top_pkg::*;

  // ports
  logic clk_dsp;
  logic scan_en;
  logic write_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic write_odd;
  logic [BEAT_SYMBOLS-1:0][SAMPLE_BITS-1:0] write_samples;
  logic [ROWS-1:0] read_enable;
  logic [ROWS-1:0][SLOT_BITS-1:0] read_slot;
  logic [ROWS-1:0][CHUNK_BITS-1:0] read_data_new;
  logic [ROWS-1:0][CHUNK_BITS-1:0] read_data_old;

  mlse_window_buffer dut_new (
    .clk_dsp       (clk_dsp),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_odd     (write_odd),
    .write_samples (write_samples),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_data     (read_data_new)
  );

  mlse_window_buffer_rel10 dut_old (
    .clk_dsp       (clk_dsp),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_odd     (write_odd),
    .write_samples (write_samples),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_data     (read_data_old)
  );

  // run settings and counts
  int seed;
  int cycles;
  int cycle;
  int beats = 0;
  int odd_beats = 0;
  int wrapped_beats = 0;
  int reads_of_written = 0;
  logic [31:0] random_state;
  logic [SLOT_BITS-1:0] last_slot;
  bit written [BUFFER_CHUNKS];

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // One cycle's inputs, driven at a falling edge. Half the reads aim at the three chunks of the
  // last beat written, or at the chunk next to them.
  task automatic drive();
    write_valid = random_chance(65);
    write_slot = SLOT_BITS'(random_below(BUFFER_CHUNKS));
    write_odd = 1'(random_below(2));
    for (int sample = 0; sample < BEAT_SYMBOLS; sample++) begin
      write_samples[sample] = SAMPLE_BITS'(random_word());
    end
    for (int row = 0; row < ROWS; row++) begin
      read_enable[row] = random_chance(80);
      read_slot[row] = random_chance(50) ? last_slot + SLOT_BITS'(random_below(4))
                                         : SLOT_BITS'(random_below(BUFFER_CHUNKS));
    end
  endtask

  // Counts what the inputs taken at each rising edge exercise.
  always @(posedge clk_dsp) begin
    if (write_valid === 1'b1) begin
      beats++;
      if (write_odd) begin
        odd_beats++;
      end
      if (int'(write_slot) + 2 >= BUFFER_CHUNKS) begin
        wrapped_beats++;
      end
      for (int word = 0; word < 3; word++) begin
        written[SLOT_BITS'(write_slot + SLOT_BITS'(word))] = 1'b1;
      end
      last_slot = write_slot;
    end
  end

  initial begin
    clk_dsp = 1'b0;
    forever #0.5 clk_dsp = ~clk_dsp;
  end

  initial begin
    seed = 1;
    cycles = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = 32'h6b8b_4567 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    last_slot = '0;
    scan_en = 1'b0;
    write_valid = 1'b0;
    write_slot = '0;
    write_odd = 1'b0;
    write_samples = '0;
    read_enable = '0;
    read_slot = '0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_dsp);
      for (int row = 0; row < ROWS; row++) begin
        if (read_data_new[row] !== read_data_old[row]) begin
          $error("cycle %0d: read_data[%0d] differs: clock-gated %h, release 1.0 %h (seed %0d)", cycle,
                 row, read_data_new[row], read_data_old[row], seed);
          $display("COMPARE FAIL at cycle %0d", cycle);
          $finish;
        end
        if (read_enable[row] && written[read_slot[row]]) begin
          reads_of_written++;
        end
      end
      drive();
    end
    $display("compare_window_buffer_tb: seed %0d, %0d cycles equal; %0d beats, %0d of them odd, %0d across the wrap, %0d row reads of written chunks",
             seed, cycles, beats, odd_beats, wrapped_beats, reads_of_written);
    $display("COMPARE PASS");
    $finish;
  end

endmodule
