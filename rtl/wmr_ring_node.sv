// Register ring node with a four-phase handshake into the core clock domain.
module wmr_ring_node #(
  parameter int FIRST_TARGET = 0,
  parameter int TARGETS = 1,
  parameter bit ANSWER_NO_TARGET = 1'b0,
  parameter bit WRITABLE = 1'b1           // targets take writes
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_in_reset,       // ring copy of the core reset

  input  logic        in_valid,
  input  logic [47:0] in_packet,
  output logic        out_valid,
  output logic [47:0] out_packet,

  input  logic        clk,
  input  logic        rst_n,

  output logic [TARGETS-1:0]       access_valid,
  output logic                     access_write,
  output logic [7:0]               access_address,
  output logic [31:0]              access_wdata,
  input  logic [TARGETS-1:0]       answer_valid,
  input  logic [TARGETS-1:0][31:0] answer_rdata
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_TARGET = 2'd2;
  localparam int FIRST_NO_TARGET = 7;

  logic        request;
  logic [3:0]  target;
  logic        addressed;
  logic        no_target;

  logic        holding;
  logic        req;
  logic        ack_seen;
  logic        finish;
  logic        held_write;
  logic [3:0]  held_target;
  logic [7:0]  held_address;

  logic        req_seen;
  logic        start;
  logic        waiting;
  logic        ack;
  logic        answered;
  logic [31:0] answer;
  logic [31:0] rdata;

  // RING SIDE DECODE

  assign request = in_valid & !in_packet[47];
  assign target = in_packet[43:40];
  assign addressed = request & (4'(target - 4'(FIRST_TARGET)) < 4'(TARGETS));
  assign no_target = ANSWER_NO_TARGET & request & (target >= 4'(FIRST_NO_TARGET));

  // RING SIDE HANDSHAKE
  // req rises one ring cycle after the held fields load, and never while the
  // synchronized ack of the previous access is still high.

  wmr_sync2 u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack),
    .q(ack_seen)
  );

  assign finish = holding & (core_in_reset | (req & ack_seen));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding <= 1'b0;
      req <= 1'b0;
      out_valid <= 1'b0;
    end else if (holding) begin
      holding <= !finish;
      req <= !finish & !ack_seen;
      out_valid <= finish;
    end else begin
      holding <= addressed;
      out_valid <= in_valid & !addressed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!holding && addressed) begin
      held_write <= in_packet[46];
      held_target <= target;
      held_address <= in_packet[39:32];
    end
  end

  // Read data is taken from the core domain only with the synchronized ack.
  always_ff @(posedge ring_clk) begin
    if (finish) begin
      if (core_in_reset) begin
        out_packet <= {1'b1, held_write, STATUS_CORE_RESET, held_target, held_address, 32'b0};
      end else if (held_write) begin
        out_packet <= {1'b1, held_write, STATUS_OK, held_target, held_address, 32'b0};
      end else begin
        out_packet <= {1'b1, held_write, STATUS_OK, held_target, held_address, rdata};
      end
    end else if (!holding && no_target) begin
      out_packet <= {1'b1, in_packet[46], STATUS_NO_TARGET, in_packet[43:32], 32'b0};
    end else if (!holding && in_valid) begin
      out_packet <= in_packet;
    end
  end

  assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1) in_valid |-> !holding);

  // CORE SIDE

  wmr_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_seen)
  );

  assign start = req_seen & !waiting & !ack;
  assign answered = waiting & (|answer_valid);

  always_comb begin
    answer = '0;
    for (int index = 0; index < TARGETS; index++) begin
      if (answer_valid[index]) begin
        answer = answer | answer_rdata[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      ack <= 1'b0;
      access_valid <= '0;
    end else begin
      for (int index = 0; index < TARGETS; index++) begin
        access_valid[index] <= start & (held_target == 4'(FIRST_TARGET + index));
      end
      if (start) begin
        waiting <= 1'b1;
      end else if (answered) begin
        waiting <= 1'b0;
      end
      if (answered) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // The held fields are stable while req is high, so they are taken as they are.
  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= held_address;
    end
  end

  // WRITE DATA

  if (WRITABLE) begin : g_write
    logic [31:0] held_wdata;

    always_ff @(posedge ring_clk) begin
      if (!holding && addressed) begin
        held_wdata <= in_packet[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        access_write <= held_write;
        access_wdata <= held_wdata;
      end
    end
  end else begin : g_no_write
    assign access_write = 1'b0;
    assign access_wdata = '0;
  end

  always_ff @(posedge clk) begin
    if (answered) begin
      rdata <= answer;
    end
  end

endmodule
