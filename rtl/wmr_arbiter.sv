// Round-robin arbiter over one-hot requests with a thermometer pointer.
module wmr_arbiter #(
  parameter int CONTEXTS = 40,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CONTEXTS-1:0]     request,
  output logic [CONTEXTS-1:0]     grant,
  output logic                    grant_any,
  output logic [CONTEXT_BITS-1:0] grant_index
);

  // Bit i is set when some bit below i is set. The doubling steps keep the
  // depth at log2(CONTEXTS) gates instead of a ripple chain.
  function automatic logic [CONTEXTS-1:0] below(input logic [CONTEXTS-1:0] value);
    logic [CONTEXTS-1:0] prefix;
    prefix = value;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix << 1;
  endfunction

  logic [CONTEXTS-1:0] upper;           // bit i set for i >= pointer
  logic [CONTEXTS-1:0] masked;
  logic [CONTEXTS-1:0] masked_below;
  logic [CONTEXTS-1:0] request_below;
  logic                masked_any;

  // PRIORITY PICK
  assign masked = request & upper;
  assign masked_below = below(masked);
  assign request_below = below(request);
  assign masked_any = |masked;

  assign grant = masked_any ? (masked & ~masked_below) : (request & ~request_below);
  assign grant_any = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      grant_index = grant_index | ({CONTEXT_BITS{grant[i]}} & CONTEXT_BITS'(i));
    end
  end

  // POINTER
  // The pointer is kept as the set of contexts above the last winner. After a
  // win by the last context that set is empty, which picks exactly as pointer 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (grant_any) begin
      upper <= masked_any ? masked_below : request_below;
    end
  end

endmodule
