// Query input register, input buffer and admission into the lowest idle context.
module wmr_admission #(
  parameter int CONTEXTS = 40
) (
  input  logic                clk,
  input  logic                rst_n,

  // TILE PORT
  input  logic                tq_valid,
  input  logic [63:0]         tq_data,
  output logic                tq_credit,

  // LOAD STATE
  input  logic                load_block,
  input  logic                loaded,

  // CONTEXTS
  input  logic [CONTEXTS-1:0] idle,
  output logic [CONTEXTS-1:0] admit,
  output logic                admit_op,
  output logic [2:0]          admit_tile,
  output logic [15:0]         admit_tag,
  output logic [7:0]          admit_symbol,
  output logic [14:0]         admit_position,
  output logic [1:0]          admit_status,
  output logic [2:0]          admit_bank
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_POSITION = 2'd1;
  localparam logic [1:0] STATUS_TILE = 2'd2;
  localparam logic [1:0] STATUS_UNLOADED = 2'd3;

  localparam int ENTRY_BITS = 48;

  function automatic logic [CONTEXTS-1:0] below(input logic [CONTEXTS-1:0] value);
    logic [CONTEXTS-1:0] prefix;
    prefix = value;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix << 1;
  endfunction

  logic                  in_valid;
  logic                  in_op;
  logic [2:0]            in_tile;
  logic [15:0]           in_tag;
  logic [7:0]            in_symbol;
  logic [14:0]           in_position;
  logic                  in_tile_error;
  logic                  in_position_error;
  logic [2:0]            in_bank;

  logic [ENTRY_BITS-1:0] head;
  logic                  empty;
  logic                  head_tile_error;
  logic                  head_position_error;
  logic                  admit_any;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tq_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_op <= tq_data[62];
    in_tile <= tq_data[61:59];
    in_tag <= tq_data[47:32];
    in_symbol <= tq_data[31:24];
    in_position <= tq_data[14:0];
  end

  // Rank accepts i = 16384, access stops at 16383.
  assign in_tile_error = (in_tile[2:1] == 2'b11);
  assign in_position_error = in_position[14] && (in_op || (in_position[13:0] != '0));
  assign in_bank = in_position[14] ? 3'd7 : in_position[8:6];

  // INPUT BUFFER
  // The top sends no more queries than its credits, so the buffer never overflows.
  wmr_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (8)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data ({in_op, in_tile, in_tag, in_symbol, in_position, in_tile_error, in_position_error, in_bank}),
    .pop       (admit_any),
    .head      (head),
    .empty     (empty),
    .full      ()
  );

  assign {admit_op, admit_tile, admit_tag, admit_symbol, admit_position, head_tile_error, head_position_error, admit_bank} = head;

  // ADMISSION
  assign admit_any = !empty && !load_block && (|idle);
  assign admit = {CONTEXTS{admit_any}} & idle & ~below(idle);

  always_comb begin
    if (head_tile_error) begin
      admit_status = STATUS_TILE;
    end else if (!loaded) begin
      admit_status = STATUS_UNLOADED;
    end else if (head_position_error) begin
      admit_status = STATUS_POSITION;
    end else begin
      admit_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_credit <= 1'b0;
    end else begin
      tq_credit <= admit_any;
    end
  end

endmodule
