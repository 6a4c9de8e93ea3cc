// One query context as the hub drives it, with its fields shown only while it holds a query.
module wmr_context_proof (
  input  logic        clk,
  input  logic        rst_n,

  // HUB DRIVE
  input  logic        admit,
  input  logic        admit_op,
  input  logic [2:0]  admit_tile,
  input  logic [15:0] admit_tag,
  input  logic [7:0]  admit_symbol,
  input  logic [14:0] admit_position,
  input  logic [1:0]  admit_status,
  input  logic [2:0]  admit_bank,
  input  logic [7:0]  grant,
  input  logic        step_return,
  input  logic [14:0] return_position,
  input  logic        return_bit,
  input  logic [7:0]  return_bank,
  input  logic        release_context,

  // SEEN BY THE TILE
  output logic [7:0]  request,
  output logic        idle,
  output logic        done,
  output logic        op,
  output logic [2:0]  tile,
  output logic [15:0] tag,
  output logic [7:0]  symbol,
  output logic [14:0] position,
  output logic [2:0]  level,
  output logic [1:0]  status
);

  logic [7:0]  grant_taken;
  logic        return_taken;
  logic        stepping;            // granted, step not yet returned

  logic        context_op;
  logic [2:0]  context_tile;
  logic [15:0] context_tag;
  logic [7:0]  context_symbol;
  logic [14:0] context_position;
  logic [2:0]  context_level;
  logic [1:0]  context_status;

  // HUB RULES
  // A bank grants only a raised request, and a step returns only after its grant. The bank
  // pipelines reset with the hub, so a reset drops the step in flight. Admission and release
  // are left free.
  assign grant_taken = grant & request;
  assign return_taken = step_return & stepping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
    end else if (|grant_taken) begin
      stepping <= 1'b1;
    end else if (return_taken) begin
      stepping <= 1'b0;
    end
  end

  wmr_context u_context (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .admit           (admit),
    .admit_op        (admit_op),
    .admit_tile      (admit_tile),
    .admit_tag       (admit_tag),
    .admit_symbol    (admit_symbol),
    .admit_position  (admit_position),
    .admit_status    (admit_status),
    .admit_bank      (admit_bank),
    .grant           (grant_taken),
    .request         (request),
    .step_return     (return_taken),
    .return_position (return_position),
    .return_bit      (return_bit),
    .return_bank     (return_bank),
    .release_context (release_context),
    .idle            (idle),
    .done            (done),
    .op              (context_op),
    .tile            (context_tile),
    .tag             (context_tag),
    .symbol          (context_symbol),
    .position        (context_position),
    .level           (context_level),
    .status          (context_status)
  );

  // FIELDS WHILE BUSY
  // The hub reads a context's fields through a grant or a result pick, and neither
  // reaches an idle context.
  assign op = context_op & !idle;
  assign tile = context_tile & {3{!idle}};
  assign tag = context_tag & {16{!idle}};
  assign symbol = context_symbol & {8{!idle}};
  assign position = context_position & {15{!idle}};
  assign level = context_level & {3{!idle}};
  assign status = context_status & {2{!idle}};

endmodule
