// Tile control: pair sequencing, decision banks, tracebacks and decision return
//
// A burst loads the next pair into the sample file while the running pair finishes, and the loaded
// pair starts as soon as the sample reads of the running pair are done and its decision bank is free.
// A tag for every sample read travels beside the loop, so each stage knows its slot, symbol and bank.
// Once a pair's last decision is written, each slot is traced back into its own output buffer, and
// the bank is released when both slots are done. The buffers are returned in groups on request.
module tile_ctrl
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        rst_n,

  // window load, from the input port registers
  input  logic                        win_valid,
  input  logic                        win_slot,
  input  logic [2:0]                  win_chunk,
  input  logic [CFG_BITS-1:0]         win_cfg,

  // decision return request, from the input port registers
  input  logic                        dec_req,
  input  logic                        dec_slot,

  // sample file read
  output logic [5:0]                  sample_read_address,

  // loop controls
  output logic                        rotate_zero,
  output logic                        table_load,
  output logic [CFG_BITS-1:0]         config_word,
  output logic                        first_symbol,
  input  logic [3:0][11:0]            survivor_metric,

  // decision file write
  output logic                        decision_write,
  output logic                        decision_bank,
  output logic [5:0]                  decision_address,

  // tracebacks
  output logic [1:0]                  trace_start,
  output logic [1:0][1:0]             trace_state,
  output logic                        trace_bank,
  input  logic [1:0]                  trace_busy,
  input  logic [1:0][3:0]             trace_decision,
  input  logic [1:0]                  trace_decision_valid,
  input  logic [1:0]                  trace_done,

  // next values of the output port registers
  output logic                        win_open_next,
  output logic                        ctl_busy_next,
  output logic [1:0]                  dec_avail_next,
  output logic                        dec_valid_next,
  output logic [DEC_RETURN_BITS-1:0]  dec_data_next
);

  localparam int OPEN_CYCLE = BURST_START_CYCLE - 3;
  localparam logic [4:0] LAST_SYMBOL = 5'(WIN_LEN - 1);

  // burst acceptance
  logic first_chunk;
  logic loaded;
  logic [CFG_BITS-1:0] loaded_config;

  assign first_chunk = win_valid && !win_slot && win_chunk == 3'd0;

  always_ff @(posedge clk) begin
    if (first_chunk) begin
      loaded_config <= win_cfg;
    end
  end

  // pair sequencing
  logic running;
  logic [5:0] read_cycle;
  logic run_bank;
  logic write_bank;
  logic [1:0] bank_busy;
  logic [1:0] bank_ready;
  logic reads_free;
  logic start_pair;
  logic trace_complete;

  assign reads_free = !running || read_cycle == 6'(PAIR_CYCLES - 1);
  assign start_pair = (loaded || first_chunk) && reads_free && !bank_busy[write_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else if (start_pair) begin
      loaded <= 1'b0;
    end else if (first_chunk) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start_pair) begin
      running <= 1'b1;
    end else if (reads_free) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_cycle <= '0;
    end else if (start_pair) begin
      read_cycle <= '0;
    end else if (running) begin
      read_cycle <= read_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_bank <= 1'b0;
      write_bank <= 1'b0;
    end else if (start_pair) begin
      run_bank <= write_bank;
      write_bank <= !write_bank;
    end
  end

  // symbol j of slot s is read at pair cycle 2j+s
  assign sample_read_address = {read_cycle[0], read_cycle[5:1]};

  // tags beside the loop: 1 table, 2 multiply, 3 stage 1, 4 stage 2, 5 survivor registers
  logic [5:1] tag_valid;
  logic [5:1] tag_slot;
  logic [5:1] tag_bank;
  logic [5:1][4:0] tag_symbol;
  logic [3:1] tag_first;
  logic tag_zero_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], running};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot <= {tag_slot[4:1], read_cycle[0]};
    tag_bank <= {tag_bank[4:1], run_bank};
    tag_symbol <= {tag_symbol[4:1], read_cycle[5:1]};
    tag_first <= {tag_first[2:1], read_cycle[5:1] == 5'd0};
    tag_zero_phase <= read_cycle[5:1] <= 5'd1;
  end

  // Symbols 0 and 1 are rotated by phase zero, since their survivors start with G = 0.
  assign rotate_zero = tag_zero_phase;
  assign table_load = tag_valid[2] && !tag_slot[2] && tag_first[2];
  assign config_word = loaded_config;
  assign first_symbol = tag_first[3];

  // decision write and end of window
  logic window_end;
  logic [1:0][1:0][1:0] end_state;

  assign decision_write = tag_valid[5];
  assign decision_bank = tag_bank[5];
  assign decision_address = {tag_symbol[5], tag_slot[5]};
  assign window_end = tag_valid[5] && tag_symbol[5] == LAST_SYMBOL;

  always_ff @(posedge clk) begin
    if (window_end) begin
      end_state[tag_bank[5]][tag_slot[5]] <= metric_best(survivor_metric[0], survivor_metric[1],
                                                         survivor_metric[2], survivor_metric[3]);
    end
  end

  // decision banks
  logic [1:0] trace_finished;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_busy[b] <= 1'b0;
      end else if (start_pair && write_bank == 1'(b)) begin
        bank_busy[b] <= 1'b1;
      end else if (trace_complete && trace_bank == 1'(b)) begin
        bank_busy[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_ready[b] <= 1'b0;
      end else if (window_end && tag_slot[5] && tag_bank[5] == 1'(b)) begin
        bank_ready[b] <= 1'b1;
      end else if (trace_complete && trace_bank == 1'(b)) begin
        bank_ready[b] <= 1'b0;
      end
    end
  end

  // tracebacks, oldest bank first
  logic [1:0] buffer_full;

  assign trace_complete = trace_finished[0] && trace_finished[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      trace_bank <= 1'b0;
    end else if (trace_complete) begin
      trace_bank <= !trace_bank;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_trace
    assign trace_start[s] = bank_ready[trace_bank] && !trace_finished[s] && !trace_busy[s] &&
                            !buffer_full[s];
    assign trace_state[s] = end_state[trace_bank][s];

    always_ff @(posedge clk) begin
      if (reset) begin
        trace_finished[s] <= 1'b0;
      end else if (trace_complete) begin
        trace_finished[s] <= 1'b0;
      end else if (trace_done[s]) begin
        trace_finished[s] <= 1'b1;
      end
    end
  end

  // output buffers, kept symbol 0 ends up in entry 0
  logic [1:0][WIN_KEEP-1:0][3:0] buffer;
  logic [1:0] group;
  logic serve_last;
  logic [1:0] buffer_full_next;

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (trace_decision_valid[s]) begin
        buffer[s] <= {buffer[s][WIN_KEEP-2:0], trace_decision[s]};
      end
    end

    assign buffer_full_next[s] = (buffer_full[s] && !(dec_req && dec_slot == 1'(s) && serve_last)) ||
                                 trace_done[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_full[s] <= 1'b0;
      end else begin
        buffer_full[s] <= buffer_full_next[s];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        group[s] <= 1'b0;
      end else if (dec_req && dec_slot == 1'(s)) begin
        group[s] <= serve_last ? 1'b0 : group[s] + 1'b1;
      end
    end
  end

  // decision return groups, at most two for any window length
  logic [1:0][1:0][DEC_RETURN_BITS-1:0] group_word;

  for (genvar s = 0; s < 2; s++) begin : g_slot_word
    for (genvar g = 0; g < 2; g++) begin : g_group_word
      for (genvar i = 0; i < DEC_GROUP; i++) begin : g_decision
        if (g < DEC_GROUPS && DEC_GROUP * g + i < WIN_KEEP) begin : g_kept
          assign group_word[s][g][4*i +: 4] = buffer[s][DEC_GROUP * g + i];
        end else begin : g_unused
          assign group_word[s][g][4*i +: 4] = 4'd0;
        end
      end
    end
  end

  assign serve_last = 32'(group[dec_slot]) == DEC_GROUPS - 1;
  assign dec_valid_next = dec_req;
  assign dec_data_next = dec_req ? group_word[dec_slot][group[dec_slot]] : '0;
  assign dec_avail_next = buffer_full_next;

  // The port register shows win_open a cycle later, and a chunk sent on it is written two cycles
  // after that, so the first write of the next pair lands at BURST_START_CYCLE or later.
  assign win_open_next = !loaded && !first_chunk && (!running || read_cycle >= 6'(OPEN_CYCLE));

  // busy until the last answer has left the port register
  assign ctl_busy_next = win_valid || loaded || running || (|bank_busy) || (|buffer_full) || dec_req;

  // Design rules, checked once the reset at the tile pin has passed through the reset registers,
  // so that simulations from a random start state do not trip them.
  a_no_overtaking_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    win_valid && running && (loaded || first_chunk) |->
      read_cycle > 6'(8 * win_chunk + 6 + win_slot));

  a_trace_bank_not_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    |trace_busy |-> !(tag_valid[5] && tag_bank[5] == trace_bank));

  a_trace_not_running_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    |trace_start |-> !(running && run_bank == trace_bank));

  a_request_on_full_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset !== 1'b0)
    dec_req |-> buffer_full[dec_slot]);

endmodule
