// Top ring node of the mirroring revision, for the proof that it sets MIRROR bits only when the ring does.
module wmr_mirror_write_check #(
  parameter bit MIRROR_WRITES = 1'b0,      // the ring may write ones to MIRROR
  localparam int PAIRS = 3
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_in_reset,
  input  logic        in_valid,
  input  logic [47:0] in_packet,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        answer_valid,
  input  logic [31:0] answer_rdata
);

  localparam logic [7:0] ADDRESS_MIRROR = 8'h10;

  logic             out_valid;
  logic [47:0]      out_packet;
  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [PAIRS-1:0] access_wdata;

  logic [1:0]       core_edges = '0;
  logic [1:0]       ring_edges = '0;
  logic             in_reset;
  logic             mirror_request;
  logic             assumed;
  logic             asserted;

  wmr_ring_node #(
    .FIRST_TARGET(0),
    .TARGETS(1),
    .ANSWER_NO_TARGET(1'b1),
    .WRITABLE(1'b1),
    .WRITE_BITS(PAIRS)
  ) u_ring_node_top (.*);

  // RESET
  // Both resets are held until each clock has risen three times, and are free after that.

  always_ff @(posedge clk) begin
    if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_edges != 2'd3) begin
      ring_edges <= ring_edges + 2'd1;
    end
  end

  assign in_reset = (core_edges != 2'd3) | (ring_edges != 2'd3);

  // RING TRAFFIC AND CLAIM

  assign mirror_request = in_valid & !in_packet[47] & in_packet[46] & (in_packet[43:40] == 4'd0) &
                          (in_packet[39:32] == ADDRESS_MIRROR) & (in_packet[PAIRS-1:0] != '0);
  assign assumed = (!in_reset | (!rst_n & !ring_rst_n)) & (MIRROR_WRITES | !mirror_request);
  assign asserted = in_reset |
                    !(access_valid & access_write & (access_address == ADDRESS_MIRROR) & (access_wdata != '0));

  wmr_proof_check u_check (
    .clk(clk),
    .assumed(assumed),
    .asserted(asserted)
  );

endmodule
