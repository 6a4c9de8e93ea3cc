// Level step pipeline of one bank, stages X, M, P and A.
module wmr_bank_pipe #(
  parameter int BANK = 0,
  parameter int CONTEXT_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // STEP FROM THE HUB
  input  logic                    step_valid,
  input  logic [CONTEXT_BITS-1:0] step_context,
  input  logic [14:0]             step_position,
  input  logic [2:0]              step_level,
  input  logic                    step_op,
  input  logic                    step_bit,

  // LOADER WRITES
  input  logic [63:0]             load_data,
  input  logic [7:0]              load_row,
  input  logic                    load_word_write,
  input  logic                    load_count_write,
  input  logic                    load_zeros_write,
  input  logic                    load_zeros_half,

  // STEP RETURN
  output logic                    return_valid,
  output logic [CONTEXT_BITS-1:0] return_context,
  output logic [14:0]             return_position,
  output logic                    return_bit,
  output logic [7:0]              return_bank       // one-hot
);

  localparam logic [1:0] BANK_FIELD = 2'(BANK);

  logic                    gate_enable;
  logic                    gated_clk;
  logic [7:0][14:0]        zeros;        // Z_0 to Z_7

  logic                    x_valid;
  logic [CONTEXT_BITS-1:0] x_context;
  logic [14:0]             x_position;
  logic [2:0]              x_level;
  logic                    x_op;
  logic                    x_bit;

  logic [7:0]              word_index;
  logic [7:0]              step_row;
  logic [6:0]              step_offset;
  logic                    load_write;
  logic [1:0]              count_field;
  logic [63:0]             word;
  logic [13:0]             count;

  logic                    m_valid;
  logic [CONTEXT_BITS-1:0] m_context;
  logic [14:0]             m_position;
  logic [2:0]              m_level;
  logic                    m_op;
  logic                    m_bit;
  logic [6:0]              m_offset;
  logic [14:0]             m_zeros;

  logic [63:0]             mask;
  logic [6:0]              ones;
  logic                    access_bit;

  logic                    p_valid;
  logic [CONTEXT_BITS-1:0] p_context;
  logic [2:0]              p_level;
  logic                    p_bit;
  logic [6:0]              p_ones;
  logic [14:0]             p_up;         // Z_l + count_before
  logic [14:0]             p_down;       // p - count_before

  logic [14:0]             next_position;
  logic [2:0]              next_word_low;
  logic [2:0]              next_bank;

  // CLOCK GATE
  assign gate_enable = step_valid | x_valid | m_valid | p_valid | return_valid | load_zeros_write | !rst_n;

  wmr_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ZERO COUNTS
  always_ff @(posedge gated_clk) begin
    if (load_zeros_write) begin
      for (int j = 0; j < 4; j++) begin
        zeros[{load_zeros_half, 2'(j)}] <= load_data[16*j +: 15];
      end
    end
  end

  // VALID BITS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      m_valid <= 1'b0;
      p_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      x_valid <= step_valid;
      m_valid <= x_valid;
      p_valid <= m_valid;
      return_valid <= p_valid;
    end
  end

  // STAGE X
  always_ff @(posedge gated_clk) begin
    x_context <= step_context;
    x_position <= step_position;
    x_level <= step_level;
    x_op <= step_op;
    x_bit <= step_bit;
  end

  // STAGE M
  assign word_index = x_position[14] ? 8'hff : x_position[13:6];
  assign step_row = {x_level, word_index[7:3]};
  assign step_offset = x_position[14] ? 7'd64 : {1'b0, x_position[5:0]};

  // Field k of a count beat belongs to the bank (4 * beat[0] + k + level) mod 8.
  assign load_write = load_word_write | load_count_write;
  assign count_field = BANK_FIELD - load_row[6:5];

  wmr_bank_memory u_memory (
    .clk              (clk),
    .address          (load_write ? load_row : step_row),
    .word_enable      (x_valid | load_word_write),
    .word_write       (load_word_write),
    .word_write_data  (load_data),
    .word_read_data   (word),
    .count_enable     (x_valid | load_count_write),
    .count_write      (load_count_write),
    .count_write_data (load_data[16*count_field +: 14]),
    .count_read_data  (count)
  );

  always_ff @(posedge gated_clk) begin
    m_context <= x_context;
    m_position <= x_position;
    m_level <= x_level;
    m_op <= x_op;
    m_bit <= x_bit;
    m_offset <= step_offset;
    m_zeros <= zeros[x_level];
  end

  // STAGE P
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      mask[j] = (7'(j) < m_offset);
    end
  end

  wmr_popcount u_popcount (
    .word  (word & mask),
    .count (ones)
  );

  assign access_bit = word[m_offset[5:0]];

  always_ff @(posedge gated_clk) begin
    p_context <= m_context;
    p_level <= m_level;
    p_bit <= m_op ? access_bit : m_bit;
    p_ones <= ones;
    p_up <= m_zeros + {1'b0, count};
    p_down <= m_position - {1'b0, count};
  end

  // STAGE A
  assign next_position = p_bit ? (p_up + {8'd0, p_ones}) : (p_down - {8'd0, p_ones});
  assign next_word_low = next_position[14] ? 3'd7 : next_position[8:6];
  assign next_bank = next_word_low + p_level + 3'd1;

  always_ff @(posedge gated_clk) begin
    return_context <= p_context;
    return_position <= next_position;
    return_bit <= p_bit;
    return_bank <= 8'd1 << next_bank;
  end

  // LOAD CHECK
  // A tile takes a load only with every context idle, so no step is in flight.
  assert property (@(posedge clk) disable iff (!rst_n) (load_write || load_zeros_write) |-> !(step_valid || x_valid || m_valid || p_valid || return_valid));

endmodule
