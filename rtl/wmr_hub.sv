// Query contexts, bank arbiters and the forward and return crossbars.
module wmr_hub #(
  parameter int CONTEXTS = 40,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // ADMISSION
  input  logic [CONTEXTS-1:0]               admit,
  input  logic                              admit_op,
  input  logic [2:0]                        admit_tile,
  input  logic [15:0]                       admit_tag,
  input  logic [7:0]                        admit_symbol,
  input  logic [14:0]                       admit_position,
  input  logic [1:0]                        admit_status,
  input  logic [2:0]                        admit_bank,
  output logic [CONTEXTS-1:0]               idle,

  // RESULT PORT
  input  logic [CONTEXTS-1:0]               release_context,
  output logic [CONTEXTS-1:0]               done,
  output logic [CONTEXTS-1:0]               context_op,
  output logic [CONTEXTS-1:0][2:0]          context_tile,
  output logic [CONTEXTS-1:0][15:0]         context_tag,
  output logic [CONTEXTS-1:0][7:0]          context_symbol,
  output logic [CONTEXTS-1:0][14:0]         context_position,
  output logic [CONTEXTS-1:0][1:0]          context_status,

  // FORWARD CROSSBAR
  output logic [7:0]                        granting,
  output logic [7:0]                        step_valid,
  output logic [7:0][CONTEXT_BITS-1:0]      step_context,
  output logic [7:0][14:0]                  step_position,
  output logic [7:0][2:0]                   step_level,
  output logic [7:0]                        step_op,
  output logic [7:0]                        step_bit,

  // RETURN CROSSBAR
  input  logic [7:0]                        return_valid,
  input  logic [7:0][CONTEXT_BITS-1:0]      return_context,
  input  logic [7:0][14:0]                  return_position,
  input  logic [7:0]                        return_bit,
  input  logic [7:0][7:0]                   return_bank
);

  logic [CONTEXTS-1:0][7:0]         request;
  logic [CONTEXTS-1:0][7:0]         context_grant;
  logic [CONTEXTS-1:0][2:0]         context_level;
  logic [7:0][CONTEXTS-1:0]         bank_request;
  logic [7:0][CONTEXTS-1:0]         bank_grant;
  logic [7:0]                       bank_grant_any;
  logic [7:0][CONTEXT_BITS-1:0]     bank_grant_index;
  logic [7:0][CONTEXTS-1:0]         return_hit;
  logic [CONTEXTS-1:0]              context_return;
  logic [CONTEXTS-1:0][14:0]        context_return_position;
  logic [CONTEXTS-1:0]              context_return_bit;
  logic [CONTEXTS-1:0][7:0]         context_return_bank;

  // Stage G registers, read by the grant-trace harness under these names. The
  // context field is six bits at every CONTEXTS value so that the trace keeps
  // one format.
  logic [7:0]                       grant_valid;
  logic [7:0][5:0]                  grant_context;
  logic [7:0][CONTEXT_BITS-1:0]     grant_index;

  // CONTEXTS
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    wmr_context u_context (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .admit           (admit[i]),
      .admit_op        (admit_op),
      .admit_tile      (admit_tile),
      .admit_tag       (admit_tag),
      .admit_symbol    (admit_symbol),
      .admit_position  (admit_position),
      .admit_status    (admit_status),
      .admit_bank      (admit_bank),
      .grant           (context_grant[i]),
      .request         (request[i]),
      .step_return     (context_return[i]),
      .return_position (context_return_position[i]),
      .return_bit      (context_return_bit[i]),
      .return_bank     (context_return_bank[i]),
      .release_context (release_context[i]),
      .idle            (idle[i]),
      .done            (done[i]),
      .op              (context_op[i]),
      .tile            (context_tile[i]),
      .tag             (context_tag[i]),
      .symbol          (context_symbol[i]),
      .position        (context_position[i]),
      .level           (context_level[i]),
      .status          (context_status[i])
    );
  end

  // ARBITERS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        bank_request[k][i] = request[i][k];
        context_grant[i][k] = bank_grant[k][i];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    wmr_arbiter #(
      .CONTEXTS     (CONTEXTS),
      .CONTEXT_BITS (CONTEXT_BITS)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (bank_request[k]),
      .grant       (bank_grant[k]),
      .grant_any   (bank_grant_any[k]),
      .grant_index (bank_grant_index[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_context <= '0;
    end else begin
      grant_valid <= bank_grant_any;
      for (int k = 0; k < 8; k++) begin
        grant_context[k] <= 6'(bank_grant_index[k]);
      end
    end
  end

  // FORWARD CROSSBAR
  // Stage X muxes the winner's fields here and registers them at the bank.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      grant_index[k] = grant_context[k][CONTEXT_BITS-1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      step_position[k] = '0;
      step_level[k] = '0;
      step_op[k] = 1'b0;
      step_bit[k] = 1'b0;
      for (int i = 0; i < CONTEXTS; i++) begin
        step_position[k] = step_position[k] | ({15{grant_index[k] == CONTEXT_BITS'(i)}} & context_position[i]);
        step_level[k] = step_level[k] | ({3{grant_index[k] == CONTEXT_BITS'(i)}} & context_level[i]);
        step_op[k] = step_op[k] | ((grant_index[k] == CONTEXT_BITS'(i)) & context_op[i]);
        step_bit[k] = step_bit[k] | ((grant_index[k] == CONTEXT_BITS'(i)) & context_symbol[i][7]);
      end
    end
  end

  assign granting = bank_grant_any;
  assign step_valid = grant_valid;
  assign step_context = grant_index;

  // RETURN CROSSBAR
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        return_hit[k][i] = return_valid[k] && (return_context[k] == CONTEXT_BITS'(i));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_return[i] = 1'b0;
      context_return_position[i] = '0;
      context_return_bit[i] = 1'b0;
      context_return_bank[i] = '0;
      for (int k = 0; k < 8; k++) begin
        context_return[i] = context_return[i] | return_hit[k][i];
        context_return_position[i] = context_return_position[i] | ({15{return_hit[k][i]}} & return_position[k]);
        context_return_bit[i] = context_return_bit[i] | (return_hit[k][i] & return_bit[k]);
        context_return_bank[i] = context_return_bank[i] | ({8{return_hit[k][i]}} & return_bank[k]);
      end
    end
  end

endmodule
