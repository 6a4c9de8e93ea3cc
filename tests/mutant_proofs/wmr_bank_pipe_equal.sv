// The original and the mutated bank pipeline side by side, compared after a reset.
module wmr_bank_pipe_equal (
  input  logic        clk,
  input  logic        rst_n,

  // HUB AND LOADER DRIVE
  input  logic        step_valid,
  input  logic [5:0]  step_context,
  input  logic [14:0] step_position,
  input  logic [2:0]  step_level,
  input  logic        step_op,
  input  logic        step_bit,
  input  logic [63:0] load_data,
  input  logic [7:0]  load_row,
  input  logic        load_word_write,
  input  logic        load_count_write,
  input  logic        load_zeros_write,
  input  logic        load_zeros_half,

  // MACRO READ DATA
  input  logic [63:0] word_read,
  input  logic [31:0] count_read
);

  localparam int RESET_CYCLES = 16;
  localparam int SEEN_BITS = 1 + 6 + 15 + 1 + 8 + 3 + 27 + 48 + 55;

  logic [4:0]           cycles = '0;
  logic                 after_reset;
  logic                 unit_rst_n;
  logic [SEEN_BITS-1:0] original_seen;
  logic [SEEN_BITS-1:0] mutated_seen;
  logic [89:0]          original_macro;
  logic [89:0]          mutated_macro;
  logic [77:0]          original_read;
  logic [77:0]          mutated_read;
  logic [7:0][14:0]     original_zeros;
  logic [7:0][14:0]     mutated_zeros;
  logic                 outside_agrees;
  logic                 assumed;
  logic                 asserted;

  // RESET SEQUENCE
  // Both copies are held in reset for the first 16 clock cycles, with every other input
  // free. After that rst_n is free too, so later resets of any length are covered.
  always_ff @(posedge clk) begin
    if (!after_reset) begin
      cycles <= cycles + 1'b1;
    end
  end

  assign after_reset = (cycles == 5'(RESET_CYCLES));
  assign unit_rst_n = rst_n & after_reset;

  // UNITS
  wmr_bank_pipe_proof u_original (
    .clk, .rst_n(unit_rst_n),
    .step_valid, .step_context, .step_position, .step_level, .step_op, .step_bit,
    .load_data, .load_row, .load_word_write, .load_count_write, .load_zeros_write, .load_zeros_half,
    .return_valid(original_seen[0]), .return_context(original_seen[6:1]),
    .return_position(original_seen[21:7]), .return_bit(original_seen[22]),
    .return_bank(original_seen[30:23]), .stage_valid(original_seen[33:31]),
    .x_seen(original_seen[60:34]), .m_seen(original_seen[108:61]), .p_seen(original_seen[163:109]),
    .macro_seen(original_macro), .macro_read(original_read), .zeros_seen(original_zeros)
  );

  wmr_bank_pipe_proof_mutated u_mutated (
    .clk, .rst_n(unit_rst_n),
    .step_valid, .step_context, .step_position, .step_level, .step_op, .step_bit,
    .load_data, .load_row, .load_word_write, .load_count_write, .load_zeros_write, .load_zeros_half,
    .return_valid(mutated_seen[0]), .return_context(mutated_seen[6:1]),
    .return_position(mutated_seen[21:7]), .return_bit(mutated_seen[22]),
    .return_bank(mutated_seen[30:23]), .stage_valid(mutated_seen[33:31]),
    .x_seen(mutated_seen[60:34]), .m_seen(mutated_seen[108:61]), .p_seen(mutated_seen[163:109]),
    .macro_seen(mutated_macro), .macro_read(mutated_read), .zeros_seen(mutated_zeros)
  );

  // CLAIM
  // The copies power up alike in the state around the macros (zero counts, macro pins and
  // read data), which no reset sets. That state must then agree in every cycle, and the
  // rest from the end of the reset sequence on.
  assign outside_agrees = original_zeros == mutated_zeros && original_macro == mutated_macro
                          && original_read == mutated_read;
  assign assumed = cycles != '0 || outside_agrees;
  assign asserted = cycles <= 5'(RESET_CYCLES) && outside_agrees
                    && (!after_reset || original_seen == mutated_seen);

  wmr_proof_check u_check (
    .clk      (clk),
    .assumed  (assumed),
    .asserted (asserted)
  );

endmodule
