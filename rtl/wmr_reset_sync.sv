// Reset synchronizer with asynchronous assertion and release after two edges.
module wmr_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In test mode the raw pin drives the reset, so scan controls it directly.
  assign rst_n = test_mode ? raw_rst_n : second;

endmodule
