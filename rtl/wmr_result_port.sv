// Result selection, result credits, symbol start table and result register.
module wmr_result_port #(
  parameter int CONTEXTS = 40
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // CONTEXTS
  input  logic [CONTEXTS-1:0]       done,
  input  logic [CONTEXTS-1:0]       context_op,
  input  logic [CONTEXTS-1:0][2:0]  context_tile,
  input  logic [CONTEXTS-1:0][15:0] context_tag,
  input  logic [CONTEXTS-1:0][7:0]  context_symbol,
  input  logic [CONTEXTS-1:0][14:0] context_position,
  input  logic [CONTEXTS-1:0][1:0]  context_status,
  output logic [CONTEXTS-1:0]       release_context,

  // START TABLE WRITES
  input  logic [63:0]               load_data,
  input  logic                      load_start_write,
  input  logic [5:0]                load_start_row,

  // TILE PORT
  output logic                      tr_valid,
  output logic [63:0]               tr_data,
  input  logic                      tr_credit
);

  localparam int CREDITS = 16;

  logic [4:0]          credits;
  logic [4:0]          credits_next;
  logic                credit_available;
  logic                credit_in;
  logic [CONTEXTS-1:0] request;
  logic [CONTEXTS-1:0] pick;
  logic                pick_any;

  logic                pick_op;
  logic [2:0]          pick_tile;
  logic [15:0]         pick_tag;
  logic [7:0]          pick_symbol;
  logic [14:0]         pick_position;
  logic [1:0]          pick_status;

  logic                selected_valid;
  logic                selected_op;
  logic [2:0]          selected_tile;
  logic [15:0]         selected_tag;
  logic [7:0]          selected_symbol;
  logic [14:0]         selected_position;
  logic [1:0]          selected_status;

  logic [255:0][14:0]  start;
  logic [14:0]         symbol_start;
  logic [14:0]         value;

  // RESULT CREDITS
  // A flag of a nonzero count is kept beside the count to keep the compare
  // out of the selection path.
  assign credits_next = credits - {4'd0, pick_any} + {4'd0, credit_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 5'(CREDITS);
      credit_available <= 1'b1;
    end else begin
      credit_in <= tr_credit;
      credits <= credits_next;
      credit_available <= (credits_next != '0);
    end
  end

  // ROUND ROBIN OVER DONE CONTEXTS
  assign request = credit_available ? done : '0;

  wmr_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .grant       (pick),
    .grant_any   (pick_any),
    .grant_index ()
  );

  assign release_context = pick;

  // SELECTED CONTEXT
  always_comb begin
    pick_op = 1'b0;
    pick_tile = '0;
    pick_tag = '0;
    pick_symbol = '0;
    pick_position = '0;
    pick_status = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_op = pick_op | (pick[i] & context_op[i]);
      pick_tile = pick_tile | ({3{pick[i]}} & context_tile[i]);
      pick_tag = pick_tag | ({16{pick[i]}} & context_tag[i]);
      pick_symbol = pick_symbol | ({8{pick[i]}} & context_symbol[i]);
      pick_position = pick_position | ({15{pick[i]}} & context_position[i]);
      pick_status = pick_status | ({2{pick[i]}} & context_status[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    selected_op <= pick_op;
    selected_tile <= pick_tile;
    selected_tag <= pick_tag;
    selected_symbol <= pick_symbol;
    selected_position <= pick_position;
    selected_status <= pick_status;
  end

  // START TABLE
  always_ff @(posedge clk) begin
    if (load_start_write) begin
      for (int k = 0; k < 4; k++) begin
        start[{load_start_row, 2'(k)}] <= load_data[16*k +: 15];
      end
    end
  end

  assign symbol_start = start[selected_symbol];

  // RESULT REGISTER
  always_comb begin
    if (selected_status != 2'd0) begin
      value = '0;
    end else if (selected_op) begin
      value = {7'd0, selected_symbol};
    end else begin
      value = selected_position - symbol_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_valid <= 1'b0;
      tr_data <= '0;
    end else begin
      tr_valid <= selected_valid;
      tr_data <= '0;
      if (selected_valid) begin
        tr_data[63] <= 1'b1;
        tr_data[62] <= selected_op;
        tr_data[61:59] <= selected_tile;
        tr_data[50:48] <= {1'b0, selected_status};
        tr_data[47:32] <= selected_tag;
        tr_data[31:24] <= selected_op ? 8'd0 : selected_symbol;
        tr_data[14:0] <= value;
      end
    end
  end

endmodule
