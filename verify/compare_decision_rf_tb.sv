`timescale 1ns/1ps

// Cycle-by-cycle comparison of tile_decision_rf, whose entries are clock gated, with its release
// 1.0 version, tile_decision_rf_rel10 (a renamed copy made in build/ at build time). Both get the
// same random writes, reads and resets with scan_en at 0, and both read ports must be equal, X for
// X, in every cycle. The first difference ends the run with $error; a clean run ends with the line
// COMPARE PASS.
//
// Each falling edge first compares the outputs and then drives the next inputs, so nothing changes
// near a rising edge and neither design's sampling depends on how a simulator orders the gated
// clocks against the bench.
//
// rst_n feeds only the designs' assertion that a read port never reads the bank that the
// registered write port writes. It alternates in phases of PHASE_CYCLES: while it is high the bench
// keeps to that rule, and while it is low, away from its edges, the reads go to either bank, so
// that a read of an entry in the cycle that writes it is compared too.
//
// Plusargs: +seed=N (stimulus; the same seed gives the same stimulus in every simulator) and
// +cycles=N.
module compare_decision_rf_tb;

  import mlse_pkg::*;

  localparam int PHASE_CYCLES = 512;

  // ports
  logic clk;
  logic reset;
  logic rst_n;
  logic scan_en;
  logic write_enable;
  logic write_bank;
  logic [5:0] write_address;
  logic [15:0] write_data;
  logic [1:0] read_enable;
  logic [1:0] read_bank;
  logic [1:0][5:0] read_address;
  logic [1:0][15:0] read_data_new;
  logic [1:0][15:0] read_data_old;

  tile_decision_rf dut_new (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data_new)
  );

  tile_decision_rf_rel10 dut_old (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data_old)
  );

  // run settings and counts
  int seed;
  int cycles;
  int cycle;
  int writes = 0;
  int resets = 0;
  int written_reads = 0;
  int same_cycle_reads = 0;
  logic [31:0] random_state;
  bit written [2][64];

  // the registered write port as the next rising edge will see it
  logic write_enable_q;
  logic write_bank_q;
  logic [5:0] write_address_q;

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

  function automatic bit rst_n_in(int at);
    return at >= 0 && (at / PHASE_CYCLES) % 2 == 1;
  endfunction

  // One cycle's inputs, driven at a falling edge. Write addresses run to 63, past the 56 entries
  // of a bank, and so do read addresses, which read zero there. Half the reads aim at the entry
  // that is being written or was written last.
  task automatic drive();
    bit keep_rule;
    write_enable_q = reset ? 1'b0 : write_enable;
    write_bank_q = write_bank;
    write_address_q = write_address;
    reset = cycle < 2 || random_chance(2);
    rst_n = rst_n_in(cycle);
    keep_rule = rst_n_in(cycle - 1) || rst_n_in(cycle) || rst_n_in(cycle + 1);
    write_enable = random_chance(60);
    write_bank = 1'(random_below(2));
    write_address = 6'(random_below(64));
    write_data = 16'(random_word());
    for (int port = 0; port < 2; port++) begin
      read_enable[port] = random_chance(70);
      read_bank[port] = 1'(random_below(2));
      read_address[port] = random_chance(50) ? write_address_q : 6'(random_below(64));
      if (keep_rule && read_enable[port] && write_enable_q && read_bank[port] == write_bank_q) begin
        read_bank[port] = !write_bank_q;
      end
    end
  endtask

  // Counts what the inputs taken at each rising edge exercise; an entry counts as written from the
  // edge after its write, when the registered write port lands.
  logic land_enable;
  logic land_bank;
  logic [5:0] land_address;

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (read_enable[port] && read_address[port] < 6'(DEC_ENTRIES)) begin
        if (written[read_bank[port]][read_address[port]]) begin
          written_reads++;
        end
        if (land_enable === 1'b1 && land_bank == read_bank[port] && land_address == read_address[port]) begin
          same_cycle_reads++;
        end
      end
    end
    if (land_enable === 1'b1 && land_address < 6'(DEC_ENTRIES)) begin
      written[land_bank][land_address] = 1'b1;
      writes++;
    end
    if (reset) begin
      resets++;
    end
    land_enable = reset ? 1'b0 : write_enable;
    land_bank = write_bank;
    land_address = write_address;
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
    reset = 1'b1;
    rst_n = 1'b0;
    write_enable = 1'b0;
    write_bank = 1'b0;
    write_address = '0;
    write_data = '0;
    read_enable = '0;
    read_bank = '0;
    read_address = '0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++) begin
        if (read_data_new[port] !== read_data_old[port]) begin
          $error("cycle %0d: read_data[%0d] differs: clock-gated %h, release 1.0 %h (seed %0d)", cycle,
                 port, read_data_new[port], read_data_old[port], seed);
          $display("COMPARE FAIL at cycle %0d", cycle);
          $finish;
        end
      end
      drive();
    end
    $display("compare_decision_rf_tb: seed %0d, %0d cycles equal; %0d writes, %0d reset cycles, %0d reads of written entries, %0d of them in the cycle of a write to the entry",
             seed, cycles, writes, resets, written_reads, same_cycle_reads);
    $display("COMPARE PASS");
    $finish;
  end

endmodule
