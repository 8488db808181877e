`timescale 1ns/1ps

// Cycle-by-cycle comparison of tile_sample_rf, whose entries are clock gated, with its release 1.0
// version, tile_sample_rf_rel10 (a renamed copy made in build/ at build time). Both get the same
// random multi-port writes and reads with scan_en at 0, and read_data must be equal, X for X, in
// every cycle. The first difference ends the run with $error; a clean run ends with the line
// COMPARE PASS.
//
// Each falling edge first compares the outputs and then drives the next inputs, so nothing changes
// near a rising edge and neither design's sampling depends on how a simulator orders the gated
// clocks against the bench.
//
// Plusargs: +seed=N (stimulus; the same seed gives the same stimulus in every simulator) and
// +cycles=N.
module compare_sample_rf_tb;

  import mlse_pkg::*;

  localparam int PORTS = 4;

  // ports
  logic clk;
  logic scan_en;
  logic [PORTS-1:0] write_enable;
  logic [PORTS-1:0][5:0] write_address;
  logic [PORTS-1:0][11:0] write_data;
  logic [5:0] read_address;
  logic [11:0] read_data_new;
  logic [11:0] read_data_old;

  tile_sample_rf dut_new (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data_new)
  );

  tile_sample_rf_rel10 dut_old (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data_old)
  );

  // run settings and counts
  int seed;
  int cycles;
  int cycle;
  int collisions = 0;
  int written_reads = 0;
  logic [31:0] random_state;
  bit written [SAMPLE_ENTRIES];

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

  // One cycle's inputs, driven at a falling edge. In a crowded cycle all ports aim at four
  // neighbouring entries, so that two or more ports often write one entry, and the read address
  // is often one of them too.
  task automatic drive();
    logic [5:0] base;
    bit crowded;
    crowded = random_chance(30);
    base = 6'(random_below(SAMPLE_ENTRIES));
    for (int port = 0; port < PORTS; port++) begin
      write_enable[port] = random_chance(crowded ? 80 : 45);
      write_address[port] = crowded ? base + 6'(random_below(4)) : 6'(random_below(SAMPLE_ENTRIES));
      write_data[port] = 12'(random_word());
    end
    read_address = random_chance(50) ? base + 6'(random_below(4)) : 6'(random_below(SAMPLE_ENTRIES));
  endtask

  // Counts what the inputs taken at each rising edge exercise.
  always @(posedge clk) begin
    int hits [SAMPLE_ENTRIES];
    if (written[read_address]) begin
      written_reads++;
    end
    for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
      hits[entry] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (write_enable[port]) begin
        hits[write_address[port]]++;
        written[write_address[port]] = 1'b1;
      end
    end
    for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
      if (hits[entry] > 1) begin
        collisions++;
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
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
    scan_en = 1'b0;
    write_enable = '0;
    write_address = '0;
    write_data = '0;
    read_address = '0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (read_data_new !== read_data_old) begin
        $error("cycle %0d: read_data differs: clock-gated %h, release 1.0 %h (seed %0d)", cycle,
               read_data_new, read_data_old, seed);
        $display("COMPARE FAIL at cycle %0d", cycle);
        $finish;
      end
      drive();
    end
    $display("compare_sample_rf_tb: seed %0d, %0d cycles equal; %0d entries written by two or more ports at once, %0d reads of written entries",
             seed, cycles, collisions, written_reads);
    $display("COMPARE PASS");
    $finish;
  end

endmodule
