// Register stages along the spine, with reset on the low control bits only.
module wmr_hop #(
  parameter int WIDTH = 1,
  parameter int RESET_BITS = 1,           // low bits cleared by reset
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES:0][WIDTH-1:0] stage;

  assign stage[0] = d;

  for (genvar index = 1; index <= STAGES; index++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[index][RESET_BITS-1:0] <= '0;
      end else begin
        stage[index][RESET_BITS-1:0] <= stage[index-1][RESET_BITS-1:0];
      end
    end

    if (RESET_BITS < WIDTH) begin : g_data
      always_ff @(posedge clk) begin
        stage[index][WIDTH-1:RESET_BITS] <= stage[index-1][WIDTH-1:RESET_BITS];
      end
    end
  end

  assign q = stage[STAGES];

endmodule
