// Dispatcher with the ports of the mirroring revision, for the proof that MIRROR clear leaves it unchanged.
module wmr_dispatcher_check #(
  parameter int TILES = 6,
  localparam int LANES = 4,
  localparam int PAYLOAD = 43,
  localparam int PAIRS = TILES / 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [PAIRS-1:0]                mirror_enable,
  input  logic                            q_tvalid,
  input  logic [LANES-1:0]                q_lane_valid,
  input  logic [LANES-1:0][PAYLOAD-1:0]   q_lane_payload,
  output logic                            q_ready,
  input  logic [TILES-1:0]                credit_return,
  output logic [TILES-1:0][LANES-1:0]     route,
  output logic [LANES-1:0][PAYLOAD-1:0]   payload
);

  // The base dispatcher has no pair enables, so the implicit connection leaves them unread there.
  wmr_dispatcher #(
    .TILES(TILES)
  ) u_dispatcher (.*);

endmodule
