// One bank pipeline as the hub reads it, with each stage shown only while it is valid.
module wmr_bank_pipe_proof #(
  parameter int BANK = 1,
  parameter int CONTEXT_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // HUB AND LOADER DRIVE
  input  logic                    step_valid,
  input  logic [CONTEXT_BITS-1:0] step_context,
  input  logic [14:0]             step_position,
  input  logic [2:0]              step_level,
  input  logic                    step_op,
  input  logic                    step_bit,
  input  logic [63:0]             load_data,
  input  logic [7:0]              load_row,
  input  logic                    load_word_write,
  input  logic                    load_count_write,
  input  logic                    load_zeros_write,
  input  logic                    load_zeros_half,

  // SEEN BY THE HUB
  output logic                    return_valid,
  output logic [CONTEXT_BITS-1:0] return_context,
  output logic [14:0]             return_position,
  output logic                    return_bit,
  output logic [7:0]              return_bank,

  // STAGES WHILE VALID
  output logic [2:0]              stage_valid,  // X, M and P
  output logic [26:0]             x_seen,
  output logic [47:0]             m_seen,
  output logic [54:0]             p_seen,

  // STATE OUTSIDE THE PIPELINE
  output logic [89:0]             macro_seen,   // macro pins while enabled
  output logic [77:0]             macro_read,   // word and count
  output logic [7:0][14:0]        zeros_seen
);

  logic [CONTEXT_BITS-1:0] pipe_context;
  logic [14:0]             pipe_position;
  logic                    pipe_bit;
  logic [7:0]              pipe_bank;
  logic                    word_enable;
  logic                    count_enable;

  wmr_bank_pipe #(
    .BANK         (BANK),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .step_valid       (step_valid),
    .step_context     (step_context),
    .step_position    (step_position),
    .step_level       (step_level),
    .step_op          (step_op),
    .step_bit         (step_bit),
    .load_data        (load_data),
    .load_row         (load_row),
    .load_word_write  (load_word_write),
    .load_count_write (load_count_write),
    .load_zeros_write (load_zeros_write),
    .load_zeros_half  (load_zeros_half),
    .return_valid     (return_valid),
    .return_context   (pipe_context),
    .return_position  (pipe_position),
    .return_bit       (pipe_bit),
    .return_bank      (pipe_bank)
  );

  // RETURN WHILE VALID
  // The hub's return crossbar ANDs every return field with return_valid.
  assign return_context = pipe_context & {CONTEXT_BITS{return_valid}};
  assign return_position = pipe_position & {15{return_valid}};
  assign return_bit = pipe_bit & return_valid;
  assign return_bank = pipe_bank & {8{return_valid}};

  // STAGES
  // Comparing every stage lets the proof close in one cycle of history.
  assign stage_valid = {u_bank.x_valid, u_bank.m_valid, u_bank.p_valid};
  assign x_seen = {u_bank.x_context, u_bank.x_position, u_bank.x_level, u_bank.x_op, u_bank.x_bit}
                  & {27{u_bank.x_valid}};
  assign m_seen = {u_bank.m_context, u_bank.m_position, u_bank.m_level, u_bank.m_op, u_bank.m_bit,
                   u_bank.m_offset, u_bank.m_zeros} & {48{u_bank.m_valid}};
  assign p_seen = {u_bank.p_context, u_bank.p_level, u_bank.p_bit, u_bank.p_ones, u_bank.p_up,
                   u_bank.p_down} & {55{u_bank.p_valid}};

  // MACRO PINS
  // A macro reads and writes only while enabled, so its other pins count only then.
  assign word_enable = u_bank.u_memory.word_enable;
  assign count_enable = u_bank.u_memory.count_enable;
  assign macro_seen = {word_enable, count_enable,
                       u_bank.u_memory.address & {8{word_enable | count_enable}},
                       u_bank.u_memory.word_write & word_enable,
                       u_bank.u_memory.count_write & count_enable,
                       u_bank.u_memory.word_write_data & {64{word_enable & u_bank.u_memory.word_write}},
                       u_bank.u_memory.count_write_data & {14{count_enable & u_bank.u_memory.count_write}}};

  assign macro_read = {u_bank.word, u_bank.count};
  assign zeros_seen = u_bank.zeros;

endmodule
