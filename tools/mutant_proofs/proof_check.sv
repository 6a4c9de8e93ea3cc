// Clock, assumption and assertion of a proof top, read by Yosys apart from the RTL.
module wmr_proof_check (
  input logic clk,
  input logic assumed,
  input logic asserted
);

  // The clock toggles at every step of the global clock, so that k steps hold k/2 cycles.
  logic clk_before;
  logic started = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (clk != clk_before);
    end
    assume (assumed);
    assert (asserted);
  end

endmodule
