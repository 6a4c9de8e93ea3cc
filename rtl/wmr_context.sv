// One query context with its state, bank request and gated query fields.
module wmr_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ADMISSION
  input  logic        admit,
  input  logic        admit_op,
  input  logic [2:0]  admit_tile,
  input  logic [15:0] admit_tag,
  input  logic [7:0]  admit_symbol,
  input  logic [14:0] admit_position,
  input  logic [1:0]  admit_status,
  input  logic [2:0]  admit_bank,

  // ARBITRATION
  input  logic [7:0]  grant,            // bank k granted this context
  output logic [7:0]  request,

  // STEP RETURN
  input  logic        step_return,
  input  logic [14:0] return_position,
  input  logic        return_bit,
  input  logic [7:0]  return_bank,      // one-hot

  // RESULT PORT
  input  logic        release_context,
  output logic        idle,
  output logic        done,

  // FIELDS
  output logic        op,
  output logic [2:0]  tile,
  output logic [15:0] tag,
  output logic [7:0]  symbol,
  output logic [14:0] position,
  output logic [2:0]  level,
  output logic [1:0]  status
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] STEP = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state;
  logic [7:0] request_set;
  logic       admit_error;
  logic       last_level;
  logic       gate_enable;
  logic       gated_clk;

  assign admit_error = (admit_status != 2'd0);
  assign last_level = (level == 3'd7);

  // STATE AND REQUEST
  // Both stay on the free-running clock, so that the arbitration loop ends at
  // plain flops and a grant needs no term in the gate enable.
  always_comb begin
    request_set = '0;
    if (admit && !admit_error) begin
      request_set[admit_bank] = 1'b1;
    end
    if (step_return && !last_level) begin
      request_set = request_set | return_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= (request & ~grant) | request_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (admit) begin
      state <= admit_error ? DONE : REQUEST;
    end else if (|grant) begin
      state <= STEP;
    end else if (step_return) begin
      state <= last_level ? DONE : REQUEST;
    end else if (release_context) begin
      state <= IDLE;
    end
  end

  assign idle = (state == IDLE);
  assign done = (state == DONE);

  // QUERY FIELDS
  assign gate_enable = admit | step_return | !rst_n;

  wmr_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // A rank query rotates its symbol one place a step, so the bit of the
  // current level is always bit 7 and the symbol is whole again after level 7.
  // An access query shifts its answer bits in through the same register.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      op <= 1'b0;
      tile <= '0;
      tag <= '0;
      symbol <= '0;
      position <= '0;
      level <= '0;
      status <= '0;
    end else if (admit) begin
      op <= admit_op;
      tile <= admit_tile;
      tag <= admit_tag;
      symbol <= admit_symbol;
      position <= admit_position;
      level <= '0;
      status <= admit_status;
    end else begin
      symbol <= {symbol[6:0], op ? return_bit : symbol[7]};
      position <= return_position;
      level <= level + 1'b1;
    end
  end

  // EVENT CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) admit |-> state == IDLE);
  assert property (@(posedge clk) disable iff (!rst_n) (|grant) |-> state == REQUEST);
  assert property (@(posedge clk) disable iff (!rst_n) step_return |-> state == STEP);
  assert property (@(posedge clk) disable iff (!rst_n) release_context |-> state == DONE);

endmodule
