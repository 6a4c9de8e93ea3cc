// Ring pin registers, with one request outstanding at a time.
module wmr_ring_entry (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_ready,

  output logic        packet_valid,
  output logic [47:0] packet_data,

  input  logic        return_valid,
  input  logic [47:0] return_data,

  output logic        ring_out_valid,
  output logic [47:0] ring_out_data
);

  logic accepted;
  logic busy;
  logic busy_next;

  // ONE OUTSTANDING REQUEST
  // Ready rises in the cycle after the response has been on ring_out.

  assign accepted = ring_in_valid & ring_ready;
  assign busy_next = accepted | (busy & !ring_out_valid);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      busy <= busy_next;
      ring_ready <= !busy_next;
    end
  end

  // PIN REGISTERS

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accepted;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accepted) begin
      packet_data <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= return_valid;
      if (return_valid) begin
        ring_out_data <= return_data;
      end
    end
  end

endmodule
