// One bank's bit-word and running-count macros.
module wmr_bank_memory (
  input  logic        clk,
  input  logic [7:0]  address,
  input  logic        word_enable,
  input  logic        word_write,
  input  logic [63:0] word_write_data,
  output logic [63:0] word_read_data,
  input  logic        count_enable,
  input  logic        count_write,
  input  logic [13:0] count_write_data,
  output logic [13:0] count_read_data
);

  logic [31:0] count_word;

  fakeram_256x64 u_words (
    .rd_out  (word_read_data),
    .addr_in (address),
    .we_in   (word_write),
    .wd_in   (word_write_data),
    .clk     (clk),
    .ce_in   (word_enable)
  );

  // The upper 18 bits of a count entry are written as zero and never read.
  fakeram7_256x32 u_counts (
    .rd_out  (count_word),
    .addr_in (address),
    .we_in   (count_write),
    .wd_in   ({18'd0, count_write_data}),
    .clk     (clk),
    .ce_in   (count_enable)
  );

  assign count_read_data = count_word[13:0];

endmodule
