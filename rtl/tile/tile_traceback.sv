// Traceback of one window slot, one symbol per cycle
//
// A counter walks the decision words of the slot from symbol L-1 down to symbol 4 and reads each
// one a cycle ahead of its step. The step itself only selects the entry of the current state, which
// gives the decision of that symbol and the predecessor state. Kept symbols go out in reverse order.
module tile_traceback
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        slot,

  input  logic        start,
  input  logic [1:0]  start_state,
  output logic        busy,

  // decision file read port
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [15:0] read_data,

  // kept decisions, symbol K+3 first
  output logic [3:0]  decision,
  output logic        decision_valid,
  output logic        done
);

  localparam logic [4:0] LAST_SYMBOL = 5'(WIN_LEN - 1);
  localparam logic [4:0] LAST_KEPT = 5'(WIN_KEEP + WIN_WARM - 1);
  localparam logic [4:0] FIRST_KEPT = 5'(WIN_WARM);

  logic fetch_active;
  logic [4:0] fetch_symbol;
  logic step_valid;
  logic [4:0] step_symbol;
  logic [1:0] state;

  // read ahead
  assign read_enable = fetch_active;
  assign read_address = {fetch_symbol, slot};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
    end else if (start) begin
      fetch_active <= 1'b1;
    end else if (fetch_active && fetch_symbol == FIRST_KEPT) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_symbol <= LAST_SYMBOL;
    end else if (fetch_active) begin
      fetch_symbol <= fetch_symbol - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= fetch_active;
    end
  end

  always_ff @(posedge clk) begin
    step_symbol <= fetch_symbol;
  end

  // one step: select the entry of the current state
  logic [3:0] entry;

  assign entry = read_data[4*state +: 4];

  always_ff @(posedge clk) begin
    if (start) begin
      state <= start_state;
    end else if (step_valid) begin
      state <= entry[3:2];
    end
  end

  assign decision = decision_code(state, entry[1:0]);
  assign decision_valid = step_valid && step_symbol <= LAST_KEPT;
  assign done = step_valid && step_symbol == FIRST_KEPT;
  assign busy = fetch_active || step_valid;

endmodule
