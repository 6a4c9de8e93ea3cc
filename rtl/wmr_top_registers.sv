// Engine registers reached from the ring node at target 0.
module wmr_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic [7:0]  access_address,
  output logic        answer_valid,
  output logic [31:0] answer_rdata
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [31:0] ENGINE_ID = 32'h574D_5201;

  logic id_selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= access_valid;
    end
  end

  // MIRROR (0x10) is reserved for shard mirroring and reads zero in this revision, as
  // do all other addresses. Every write is ignored.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      id_selected <= access_address == ADDRESS_ID;
    end
  end

  assign answer_rdata = id_selected ? ENGINE_ID : 32'h0;

endmodule
