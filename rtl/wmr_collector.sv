// Result collector packing up to four tile results a beat in round robin.
module wmr_collector #(
  parameter int TILES = 6,
  parameter int DEPTH = 16,
  localparam int LANES = 4,
  localparam int RESULT = 46              // op, tile, status, tag, symbol, value
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [TILES-1:0]              result_valid,
  input  logic [TILES-1:0][RESULT-1:0]  result_data,
  output logic [TILES-1:0]              credit_return,

  output logic                          r_tvalid,
  input  logic                          r_tready,
  output logic [LANES*64-1:0]           r_tdata
);

  localparam int COUNT_BITS = $clog2(TILES);

  logic [TILES-1:0][RESULT-1:0]     head;
  logic [TILES-1:0]                 filled;
  logic [TILES-1:0]                 pointer;            // one-hot, first tile to visit
  logic [TILES-1:0]                 pointer_next;
  logic [TILES-1:0][TILES-1:0]      ahead;              // ahead[tile][other] set when other comes first
  logic [TILES-1:0][COUNT_BITS-1:0] lane_of;
  logic [TILES-1:0]                 take;
  logic [TILES-1:0]                 last;
  logic                             advance;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][RESULT-1:0]     lane_data;
  logic [LANES-1:0]                 out_valid;
  logic [LANES-1:0][RESULT-1:0]     out_data;

  // RESULT FIFOS

  for (genvar tile = 0; tile < TILES; tile++) begin : g_fifo
    wmr_result_fifo #(
      .WIDTH(RESULT),
      .DEPTH(DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push(result_valid[tile]),
      .push_data(result_data[tile]),
      .pop(credit_return[tile]),
      .head(head[tile]),
      .filled(filled[tile])
    );
  end

  // VISITING ORDER

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int other = 0; other < TILES; other++) begin
        ahead[tile][other] = 1'b0;
        for (int first = 0; first < TILES; first++) begin
          if (pointer[first] && ((other - first + TILES) % TILES) < ((tile - first + TILES) % TILES)) begin
            ahead[tile][other] = 1'b1;
          end
        end
      end
    end
  end

  // ROUND ROBIN PACKING

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      lane_of[tile] = '0;
      for (int other = 0; other < TILES; other++) begin
        lane_of[tile] = lane_of[tile] + COUNT_BITS'(ahead[tile][other] & filled[other]);
      end
      take[tile] = filled[tile] & (lane_of[tile] < COUNT_BITS'(LANES));
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      last[tile] = take[tile];
      for (int other = 0; other < TILES; other++) begin
        if (take[other] && ahead[other][tile]) begin
          last[tile] = 1'b0;
        end
      end
    end
    pointer_next = (|take) ? {last[TILES-2:0], last[TILES-1]} : pointer;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (take[tile] && lane_of[tile] == COUNT_BITS'(lane)) begin
          lane_valid[lane] = 1'b1;
          lane_data[lane] = lane_data[lane] | head[tile];
        end
      end
    end
  end

  // OUTPUT REGISTER
  // r_tready has no pin register, because the beat must be replaced in the
  // cycle in which it is taken.

  assign advance = !r_tvalid | r_tready;
  assign credit_return = advance ? take : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= TILES'(1);
      out_valid <= '0;
    end else if (advance) begin
      pointer <= pointer_next;
      out_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= lane_data;
    end
  end

  assign r_tvalid = out_valid[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign r_tdata[64*lane +: 64] = {out_valid[lane], out_data[lane][45:42], 8'b0, out_data[lane][41:15], 9'b0, out_data[lane][14:0]};
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(pointer));

endmodule
