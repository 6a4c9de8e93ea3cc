// Loader front end broadcasting shard beats to the tiles named by the header.
module wmr_loader #(
  parameter int TILES = 6,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ld_tvalid,
  input  logic [63:0]      ld_tdata,
  input  logic             ld_tlast,
  output logic             ld_ready,

  input  logic [TILES-1:0] credit_return,

  output logic [TILES-1:0] beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  output logic             beat_header
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                            head_valid;
  logic [63:0]                     head_data;
  logic                            head_last;
  logic                            expect_header;
  logic [TILES-1:0]                packet_mask;
  logic [TILES-1:0]                head_mask;
  logic [TILES-1:0][CREDIT_BITS-1:0] credits;
  logic [TILES-1:0]                has_credit;
  logic                            accept;

  // INPUT SKID

  wmr_skid_buffer #(
    .WIDTH(65),
    .CONTROL(7)                           // ld_tlast and the tile mask
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(ld_tvalid),
    .in_data({ld_tlast, ld_tdata}),
    .ready(ld_ready),
    .head_valid(head_valid),
    .head_data({head_last, head_data}),
    .pop(accept)
  );

  // HEADER DECODE

  assign head_mask = expect_header ? head_data[63:58] : packet_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      packet_mask <= '0;
    end else if (accept) begin
      expect_header <= head_last;
      if (expect_header) begin
        packet_mask <= head_mask;
      end
    end
  end

  // LOADER CREDITS
  // The late take only selects among counts formed ahead.

  assign accept = head_valid & (&(~head_mask | has_credit));

  for (genvar tile = 0; tile < TILES; tile++) begin : g_credit
    logic                   take;
    logic [CREDIT_BITS-1:0] credits_up;
    logic [CREDIT_BITS-1:0] credits_down;

    assign take = accept & head_mask[tile];
    assign credits_up = credits[tile] + 1'b1;
    assign credits_down = credits[tile] - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[tile] <= CREDIT_BITS'(CREDITS);
        has_credit[tile] <= 1'b1;
      end else if (take && !credit_return[tile]) begin
        credits[tile] <= credits_down;
        has_credit[tile] <= credits[tile] != CREDIT_BITS'(1);
      end else if (!take && credit_return[tile]) begin
        credits[tile] <= credits_up;
        has_credit[tile] <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits[tile] <= CREDIT_BITS'(CREDITS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) has_credit[tile] == (credits[tile] != '0));
  end

  // BROADCAST REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (accept) begin
      beat_valid <= head_mask;
    end else begin
      beat_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= head_data;
    beat_last <= head_last;
    beat_header <= expect_header;
  end

endmodule
