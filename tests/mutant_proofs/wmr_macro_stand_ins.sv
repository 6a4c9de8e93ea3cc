// Bit-word and count macros whose read data comes from the top of the bank pipeline proof.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Both copies of the pipeline read the same word here. This stands for two macros with
  // one content, which holds while their pins agree whenever they are enabled, and the
  // proof checks that agreement.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= $root.wmr_bank_pipe_equal.word_read;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= $root.wmr_bank_pipe_equal.count_read;
    end
  end

endmodule
