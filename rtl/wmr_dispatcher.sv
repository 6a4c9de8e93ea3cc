// Query dispatcher with the four-wide credit check at the west end.
module wmr_dispatcher #(
  parameter int TILES = 6,
  parameter int QUEUE_DEPTH = 16,
  localparam int LANES = 4,               // the threshold flags below are written for four
  localparam int PAYLOAD = 43             // op, tile, tag, symbol, position
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            q_tvalid,
  input  logic [LANES-1:0]                q_lane_valid,
  input  logic [LANES-1:0][PAYLOAD-1:0]   q_lane_payload,
  output logic                            q_ready,

  input  logic [TILES-1:0]                credit_return,

  output logic [TILES-1:0][LANES-1:0]     route,      // tile-major lane selects
  output logic [LANES-1:0][PAYLOAD-1:0]   payload
);

  localparam int BEAT = LANES * (PAYLOAD + 1);
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                           head_valid;
  logic [BEAT-1:0]                head_data;
  logic [LANES-1:0][2:0]          q_lane_tile;              // control part of the beat
  logic [LANES-1:0][PAYLOAD-4:0]  q_lane_rest;
  logic [LANES-1:0]               head_lane_valid;
  logic [LANES-1:0][2:0]          head_lane_tile;
  logic [LANES-1:0][PAYLOAD-4:0]  head_lane_rest;
  logic [LANES-1:0][PAYLOAD-1:0]  head_payload;
  logic                           accept;
  logic                           accepted;
  logic [TILES-1:0][LANES-1:0]    route_held;

  logic [TILES-1:0][LANES-1:0]    lane_route;
  logic [TILES-1:0][LANES:0]      charge;                   // one-hot count of lanes charged
  logic [TILES-1:0]               fits;

  logic [TILES-1:0][FREE_BITS-1:0] free;
  logic [TILES-1:0][LANES:1]      free_at_least;            // free >= n, kept beside the counter
  logic [TILES-1:0][FREE_BITS-1:0] free_kept;
  logic [TILES-1:0][2*LANES:1]    kept_at_least;
  logic [TILES-1:0][FREE_BITS-1:0] free_taken;
  logic [TILES-1:0][LANES:1]      taken_at_least;

  // INPUT SKID

  wmr_skid_buffer #(
    .WIDTH(BEAT),
    .CONTROL(4 * LANES)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(q_tvalid),
    .in_data({q_lane_valid, q_lane_tile, q_lane_rest}),
    .ready(q_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(accept)
  );

  assign {head_lane_valid, head_lane_tile, head_lane_rest} = head_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign q_lane_tile[lane] = q_lane_payload[lane][PAYLOAD-2 -: 3];
    assign q_lane_rest[lane] = {q_lane_payload[lane][PAYLOAD-1], q_lane_payload[lane][PAYLOAD-5:0]};
    assign head_payload[lane] = {head_lane_rest[lane][PAYLOAD-4], head_lane_tile[lane], head_lane_rest[lane][PAYLOAD-5:0]};
  end

  // LANE ROUTING
  // Tiles 6 and 7 have no queue of their own. Their lanes are charged to tile 0,
  // which answers them with status TILE.

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [2:0] field;
        field = head_lane_tile[lane];
        if (tile == 0) begin
          lane_route[tile][lane] = head_lane_valid[lane] & ((field == 3'd0) | (field >= 3'(TILES)));
        end else begin
          lane_route[tile][lane] = head_lane_valid[lane] & (field == 3'(tile));
        end
      end
    end
  end

  // CREDIT CHECK
  // The number of lanes charged to a tile is formed as threshold flags
  // (at least one, two, three, four lanes), which are shallower than a sum.

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      logic [LANES:1] at_least;
      logic [LANES-1:0] lane;
      lane = lane_route[tile];
      at_least[1] = |lane;
      at_least[2] = (lane[0] & lane[1]) | (lane[0] & lane[2]) | (lane[0] & lane[3]) |
                    (lane[1] & lane[2]) | (lane[1] & lane[3]) | (lane[2] & lane[3]);
      at_least[3] = (lane[0] & lane[1] & lane[2]) | (lane[0] & lane[1] & lane[3]) |
                    (lane[0] & lane[2] & lane[3]) | (lane[1] & lane[2] & lane[3]);
      at_least[4] = &lane;
      charge[tile][0] = !at_least[1];
      for (int amount = 1; amount < LANES; amount++) begin
        charge[tile][amount] = at_least[amount] & !at_least[amount + 1];
      end
      charge[tile][LANES] = at_least[LANES];
      fits[tile] = 1'b1;
      for (int amount = 1; amount <= LANES; amount++) begin
        fits[tile] = fits[tile] & (!at_least[amount] | free_at_least[tile][amount]);
      end
    end
  end

  assign accept = head_valid & (&fits);

  // FREE COUNTERS
  // Every outcome is formed from the counters and the returned credits alone.
  // The charge and accept arrive late and only select among them.

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      free_kept[tile] = free[tile] + FREE_BITS'(credit_return[tile]);
      for (int amount = 1; amount <= 2 * LANES; amount++) begin
        kept_at_least[tile][amount] = free_kept[tile] >= FREE_BITS'(amount);
      end
      free_taken[tile] = '0;
      taken_at_least[tile] = '0;
      for (int amount = 0; amount <= LANES; amount++) begin
        if (charge[tile][amount]) begin
          free_taken[tile] = free_taken[tile] | (free_kept[tile] - FREE_BITS'(amount));
          for (int level = 1; level <= LANES; level++) begin
            taken_at_least[tile][level] = taken_at_least[tile][level] | kept_at_least[tile][level + amount];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        free[tile] <= FREE_BITS'(QUEUE_DEPTH);
        free_at_least[tile] <= '1;
      end
    end else if (accept) begin
      free <= free_taken;
      free_at_least <= taken_at_least;
    end else begin
      free <= free_kept;
      for (int tile = 0; tile < TILES; tile++) begin
        free_at_least[tile] <= kept_at_least[tile][LANES:1];
      end
    end
  end

  // SPINE OUTPUT REGISTER
  // The lane selects are registered every cycle and qualified after the
  // register, so the late accept drives one flop here instead of the route.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    route_held <= lane_route;
    payload <= head_payload;
  end

  assign route = accepted ? route_held : '0;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free[tile] <= FREE_BITS'(QUEUE_DEPTH));
  end

endmodule
