// Wavelet-matrix tile with its contexts and eight bank pipelines for one 16K-symbol shard.
module wmr_tile #(
  parameter int CONTEXTS = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  // QUERIES
  input  logic        tq_valid,
  input  logic [63:0] tq_data,
  output logic        tq_credit,

  // RESULTS
  output logic        tr_valid,
  output logic [63:0] tr_data,
  input  logic        tr_credit,

  // LOADER
  input  logic        tl_valid,
  input  logic [63:0] tl_data,
  input  logic        tl_last,
  input  logic        tl_header,
  output logic        tl_credit,

  // REGISTERS
  input  logic        rg_valid,
  input  logic        rg_write,
  input  logic [7:0]  rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  logic                              tile_rst_n;

  logic [CONTEXTS-1:0]               idle;
  logic                              all_idle;
  logic [CONTEXTS-1:0]               admit;
  logic                              admit_op;
  logic [2:0]                        admit_tile;
  logic [15:0]                       admit_tag;
  logic [7:0]                        admit_symbol;
  logic [14:0]                       admit_position;
  logic [1:0]                        admit_status;
  logic [2:0]                        admit_bank;

  logic [CONTEXTS-1:0]               done;
  logic [CONTEXTS-1:0]               release_context;
  logic [CONTEXTS-1:0]               context_op;
  logic [CONTEXTS-1:0][2:0]          context_tile;
  logic [CONTEXTS-1:0][15:0]         context_tag;
  logic [CONTEXTS-1:0][7:0]          context_symbol;
  logic [CONTEXTS-1:0][14:0]         context_position;
  logic [CONTEXTS-1:0][1:0]          context_status;

  logic [7:0]                        granting;
  logic [7:0]                        step_valid;
  logic [7:0][CONTEXT_BITS-1:0]      step_context;
  logic [7:0][14:0]                  step_position;
  logic [7:0][2:0]                   step_level;
  logic [7:0]                        step_op;
  logic [7:0]                        step_bit;

  logic [7:0]                        return_valid;
  logic [7:0][CONTEXT_BITS-1:0]      return_context;
  logic [7:0][14:0]                  return_position;
  logic [7:0]                        return_bit;
  logic [7:0][7:0]                   return_bank;

  logic                              load_block;
  logic                              loaded;
  logic                              loading;
  logic [63:0]                       load_data;
  logic [7:0]                        load_row;
  logic [7:0]                        load_word_write;
  logic [7:0]                        load_count_write;
  logic                              load_zeros_write;
  logic                              load_zeros_half;
  logic                              load_start_write;
  logic [5:0]                        load_start_row;

  // RESET REGISTER
  // The reset input is registered at the edge like every other input, and the
  // register drives the reset tree with a full cycle of budget.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // ADMISSION
  wmr_admission #(
    .CONTEXTS (CONTEXTS)
  ) u_admission (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .tq_valid       (tq_valid),
    .tq_data        (tq_data),
    .tq_credit      (tq_credit),
    .load_block     (load_block),
    .loaded         (loaded),
    .idle           (idle),
    .admit          (admit),
    .admit_op       (admit_op),
    .admit_tile     (admit_tile),
    .admit_tag      (admit_tag),
    .admit_symbol   (admit_symbol),
    .admit_position (admit_position),
    .admit_status   (admit_status),
    .admit_bank     (admit_bank)
  );

  // CONTEXTS AND CROSSBARS
  wmr_hub #(
    .CONTEXTS     (CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_hub (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .admit            (admit),
    .admit_op         (admit_op),
    .admit_tile       (admit_tile),
    .admit_tag        (admit_tag),
    .admit_symbol     (admit_symbol),
    .admit_position   (admit_position),
    .admit_status     (admit_status),
    .admit_bank       (admit_bank),
    .idle             (idle),
    .release_context  (release_context),
    .done             (done),
    .context_op       (context_op),
    .context_tile     (context_tile),
    .context_tag      (context_tag),
    .context_symbol   (context_symbol),
    .context_position (context_position),
    .context_status   (context_status),
    .granting         (granting),
    .step_valid       (step_valid),
    .step_context     (step_context),
    .step_position    (step_position),
    .step_level       (step_level),
    .step_op          (step_op),
    .step_bit         (step_bit),
    .return_valid     (return_valid),
    .return_context   (return_context),
    .return_position  (return_position),
    .return_bit       (return_bit),
    .return_bank      (return_bank)
  );

  assign all_idle = &idle;

  // BANKS
  for (genvar k = 0; k < 8; k++) begin : g_bank
    wmr_bank_pipe #(
      .BANK         (k),
      .CONTEXT_BITS (CONTEXT_BITS)
    ) u_bank (
      .clk              (clk),
      .rst_n            (tile_rst_n),
      .scan_en          (scan_en),
      .step_valid       (step_valid[k]),
      .step_context     (step_context[k]),
      .step_position    (step_position[k]),
      .step_level       (step_level[k]),
      .step_op          (step_op[k]),
      .step_bit         (step_bit[k]),
      .load_data        (load_data),
      .load_row         (load_row),
      .load_word_write  (load_word_write[k]),
      .load_count_write (load_count_write[k]),
      .load_zeros_write (load_zeros_write),
      .load_zeros_half  (load_zeros_half),
      .return_valid     (return_valid[k]),
      .return_context   (return_context[k]),
      .return_position  (return_position[k]),
      .return_bit       (return_bit[k]),
      .return_bank      (return_bank[k])
    );
  end

  // RESULTS
  wmr_result_port #(
    .CONTEXTS (CONTEXTS)
  ) u_result_port (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .done             (done),
    .context_op       (context_op),
    .context_tile     (context_tile),
    .context_tag      (context_tag),
    .context_symbol   (context_symbol),
    .context_position (context_position),
    .context_status   (context_status),
    .release_context  (release_context),
    .load_data        (load_data),
    .load_start_write (load_start_write),
    .load_start_row   (load_start_row),
    .tr_valid         (tr_valid),
    .tr_data          (tr_data),
    .tr_credit        (tr_credit)
  );

  // LOADER
  wmr_load_path u_load_path (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .tl_valid         (tl_valid),
    .tl_data          (tl_data),
    .tl_last          (tl_last),
    .tl_header        (tl_header),
    .tl_credit        (tl_credit),
    .all_idle         (all_idle),
    .load_block       (load_block),
    .loaded           (loaded),
    .loading          (loading),
    .load_data        (load_data),
    .load_row         (load_row),
    .load_word_write  (load_word_write),
    .load_count_write (load_count_write),
    .load_zeros_write (load_zeros_write),
    .load_zeros_half  (load_zeros_half),
    .load_start_write (load_start_write),
    .load_start_row   (load_start_row)
  );

  // REGISTERS
  wmr_tile_registers u_registers (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .rg_valid    (rg_valid),
    .rg_write    (rg_write),
    .rg_addr     (rg_addr),
    .rg_ack      (rg_ack),
    .rg_rdata    (rg_rdata),
    .loaded      (loaded),
    .loading     (loading),
    .all_idle    (all_idle),
    .result_sent (tr_valid),
    .granting    (granting)
  );

  // SCAN
  // The chains are stitched by the layout flow, which replaces this tie.
  assign scan_out = '0;

endmodule
