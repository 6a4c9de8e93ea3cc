// Tile register port as the engine drives it, from its reset stages and column ring node.
module wmr_tile_registers_proof (
  input  logic        clk,
  input  logic        stage_rst_n,     // column stage 2 AND the synchronized reset
  input  logic        start,           // ring node starts an access for this tile
  input  logic        rg_write,
  input  logic [7:0]  rg_addr,
  input  logic        loaded,
  input  logic        loading,
  input  logic        all_idle,
  input  logic        result_sent,
  input  logic [7:0]  granting,
  output logic        rg_ack,
  output logic [31:0] rg_rdata
);

  logic pin_rst_n;                     // tile reset pin
  logic column_rst_n;
  logic tile_rst_n;
  logic access_valid;

  // ENGINE RESET STAGE
  // The tile pin and the column reset are registers of one input.
  always_ff @(posedge clk) begin
    pin_rst_n <= stage_rst_n;
    column_rst_n <= stage_rst_n;
  end

  // RING NODE CORE SIDE
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  // TILE RESET REGISTER
  always_ff @(posedge clk) begin
    tile_rst_n <= pin_rst_n;
  end

  wmr_tile_registers u_registers (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .rg_valid    (access_valid),
    .rg_write    (rg_write),
    .rg_addr     (rg_addr),
    .rg_ack      (rg_ack),
    .rg_rdata    (rg_rdata),
    .loaded      (loaded),
    .loading     (loading),
    .all_idle    (all_idle),
    .result_sent (result_sent),
    .granting    (granting)
  );

endmodule
