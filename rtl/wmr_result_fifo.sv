// Result FIFO of the collector, built so that a late pop only selects.
module wmr_result_fifo #(
  parameter int WIDTH = 46,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             filled
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_pushed;

  // STORAGE

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_pointer == POINTER_BITS'(index)) begin
        entry[index] <= push_data;
      end
    end
  end

  assign head = entry[read_pointer];

  // POINTERS AND COUNT

  assign count_pushed = count + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      filled <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        count <= count_pushed - 1'b1;
        filled <= count_pushed > COUNT_BITS'(1);
      end else begin
        count <= count_pushed;
        filled <= count_pushed != '0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> filled);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_pushed <= COUNT_BITS'(DEPTH));

endmodule
