// Spine query queue for one tile, four pushes and one send a cycle.
module wmr_spine_queue #(
  parameter int DEPTH = 16,
  parameter int TILE_CREDITS = 8,
  localparam int LANES = 4,
  localparam int PAYLOAD = 43             // op, tile, tag, symbol, position
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              lane_select,
  input  logic [LANES-1:0][PAYLOAD-1:0] lane_payload,

  output logic                          tq_valid,
  output logic [63:0]                   tq_data,
  input  logic                          tq_credit,

  output logic                          credit_return
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(TILE_CREDITS + 1);
  localparam int PUSH_BITS = $clog2(LANES + 1);

  logic [DEPTH-1:0][PAYLOAD-1:0]  entry;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]          count;
  logic [CREDIT_BITS-1:0]         tile_credits;
  logic                           credit_seen;
  logic                           send;

  logic [LANES-1:0][PUSH_BITS-1:0] slot;              // place of each lane among the selected ones
  logic [PUSH_BITS-1:0]           push_count;
  logic [LANES-1:0][PAYLOAD-1:0]  bank_data;          // data for entries with index mod LANES = bank
  logic [DEPTH-1:0]               write_enable;
  logic [PAYLOAD-1:0]             head;
  logic [PAYLOAD-1:0]             tq_payload;

  // PUSH

  always_comb begin
    push_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot[lane] = push_count;
      push_count = push_count + PUSH_BITS'(lane_select[lane]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_select[lane] && (slot[lane][1:0] == 2'(bank - int'(write_pointer[1:0])))) begin
          bank_data[bank] = bank_data[bank] | lane_payload[lane];
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      write_enable[index] = (POINTER_BITS'(index) - write_pointer) < POINTER_BITS'(push_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write_enable[index]) begin
        entry[index] <= bank_data[index % LANES];
      end
    end
  end

  // SEND TO TILE

  assign send = (count != '0) & (tile_credits != '0);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      tile_credits <= CREDIT_BITS'(TILE_CREDITS);
      credit_seen <= 1'b0;
      tq_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer <= read_pointer + POINTER_BITS'(send);
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(send);
      tile_credits <= tile_credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_seen);
      credit_seen <= tq_credit;
      tq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    tq_payload <= head;
  end

  // Reserved query fields go to the tile as constant zero. Bit 63 is ignored by the tile.
  assign tq_data = {1'b1, tq_payload[42:39], 11'b0, tq_payload[38:15], 9'b0, tq_payload[14:0]};

  assign credit_return = send;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count + COUNT_BITS'(push_count) <= COUNT_BITS'(DEPTH) + COUNT_BITS'(send));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tile_credits + CREDIT_BITS'(credit_seen) <= CREDIT_BITS'(TILE_CREDITS) + CREDIT_BITS'(send));

endmodule
