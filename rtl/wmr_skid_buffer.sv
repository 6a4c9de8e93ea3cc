// Pin register and two-entry skid buffer behind a registered ready.
module wmr_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int CONTROL = 1               // upper bits that feed control logic
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]       held;                 // entries in use, 0 to 2
  logic [1:0]       held_next;
  logic [2:0]       held_kept;
  logic             ready_kept;
  logic             ready_popped;
  logic             write_pointer;
  logic             read_pointer;
  logic             bypass;
  logic             control_from_entry;   // copies of held != 0 and the read pointer
  logic             data_from_entry;
  logic             data_read_pointer;

  // PIN REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  // HEAD
  // With both entries empty the pin register is the head. The control bits
  // have their own select, so the fanout of the wide data mux stays off the
  // paths into the caller's control logic.

  assign head_valid = control_from_entry | pin_valid;
  assign bypass = !control_from_entry & pop;

  always_comb begin
    if (control_from_entry) begin
      head_data[WIDTH-1 -: CONTROL] = entry[read_pointer][WIDTH-1 -: CONTROL];
    end else begin
      head_data[WIDTH-1 -: CONTROL] = pin_data[WIDTH-1 -: CONTROL];
    end
    if (data_from_entry) begin
      head_data[WIDTH-CONTROL-1:0] = entry[data_read_pointer][WIDTH-CONTROL-1:0];
    end else begin
      head_data[WIDTH-CONTROL-1:0] = pin_data[WIDTH-CONTROL-1:0];
    end
  end

  // SKID ENTRIES
  // Every beat in the pin register is written at the write pointer, so the
  // late pop only moves the pointers. With both entries in use a new beat can
  // only arrive together with a pop, and it takes the slot being read.

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      entry[write_pointer] <= pin_data;
    end
  end

  // Both outcomes are formed before the late pop selects one.
  assign held_kept = {1'b0, held} + {2'b00, pin_valid};
  assign held_next = pop ? 2'(held_kept - 3'd1) : held_kept[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      control_from_entry <= 1'b0;
      data_from_entry <= 1'b0;
      data_read_pointer <= 1'b0;
    end else begin
      held <= held_next;
      write_pointer <= write_pointer ^ (pin_valid & !bypass);
      read_pointer <= read_pointer ^ (pop & !bypass);
      control_from_entry <= held_next != 2'd0;
      data_from_entry <= held_next != 2'd0;
      data_read_pointer <= read_pointer ^ (pop & !bypass);
    end
  end

  // READY
  // The beat that may still arrive in the pin register is counted from the
  // ready register itself, so the raw valid pin feeds no logic here.

  assign ready_kept = (held_kept + {2'b00, ready}) <= 3'd1;
  assign ready_popped = (held_kept + {2'b00, ready}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (pop) begin
      ready <= ready_popped;
    end else begin
      ready <= ready_kept;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_kept <= 3'd2 + {2'b00, pop});
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) control_from_entry == (held != 2'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) data_from_entry == (held != 2'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) data_read_pointer == read_pointer);

endmodule
