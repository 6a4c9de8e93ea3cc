// Ring nodes and top registers of either revision, with the engine's parameters, for the MIRROR clear proof.
module wmr_ring_check #(
  parameter bit MIRRORING = 1'b1,
  localparam int TILES = 6,
  localparam int COLUMNS = 3,
  localparam int PAIRS = TILES / 2
) (
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic                           core_in_reset,
  input  logic                           clk,

  // TOP NODE AND REGISTERS
  input  logic                           top_rst_n,
  input  logic                           top_in_valid,
  input  logic [47:0]                    top_in_packet,
  output logic                           top_out_valid,
  output logic [47:0]                    top_out_packet,
  output logic                           top_access_valid,
  output logic [7:0]                     top_access_address,
  output logic                           top_answer_valid,
  output logic [31:0]                    top_answer_rdata,
  input  logic                           mirror_writes,        // lets nonzero writes at MIRROR through
  output logic [PAIRS-1:0]               mirror_enable,

  // COLUMN NODES
  input  logic [COLUMNS-1:0]             column_rst_n,
  input  logic [COLUMNS-1:0]             column_in_valid,
  input  logic [COLUMNS-1:0][47:0]       column_in_packet,
  output logic [COLUMNS-1:0]             column_out_valid,
  output logic [COLUMNS-1:0][47:0]       column_out_packet,
  output logic [COLUMNS-1:0][1:0]        column_access_valid,
  output logic [COLUMNS-1:0]             column_access_write,
  output logic [COLUMNS-1:0][7:0]        column_access_address,
  output logic [COLUMNS-1:0][31:0]       column_access_wdata,
  input  logic [COLUMNS-1:0][1:0]        column_answer_valid,
  input  logic [COLUMNS-1:0][1:0][31:0]  column_answer_rdata
);

  localparam logic [7:0] ADDRESS_MIRROR = 8'h10;

  // TOP NODE AND REGISTERS
  // The node's write outputs are tied off in the base and read by the registers alone in the
  // mirroring revision, so the two units are compared together.

  if (MIRRORING) begin : g_top
    logic             access_write;
    logic             register_write;
    logic [PAIRS-1:0] access_wdata;

    wmr_ring_node #(
      .FIRST_TARGET(0),
      .TARGETS(1),
      .ANSWER_NO_TARGET(1'b1),
      .WRITABLE(1'b1),
      .WRITE_BITS(TILES / 2)
    ) u_ring_node_top (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .core_in_reset(core_in_reset),
      .in_valid(top_in_valid),
      .in_packet(top_in_packet),
      .out_valid(top_out_valid),
      .out_packet(top_out_packet),
      .clk(clk),
      .rst_n(top_rst_n),
      .access_valid(top_access_valid),
      .access_write(access_write),
      .access_address(top_access_address),
      .access_wdata(access_wdata),
      .answer_valid(top_answer_valid),
      .answer_rdata(top_answer_rdata)
    );

    // A write of a nonzero value at MIRROR reaches the registers as a read unless mirror_writes
    // is high. Writes of zero there, and writes at every other address, pass as they are.
    assign register_write = access_write &
                            (mirror_writes | (top_access_address != ADDRESS_MIRROR) | (access_wdata == '0));

    wmr_top_registers #(
      .PAIRS(TILES / 2)
    ) u_top_registers (
      .clk(clk),
      .rst_n(top_rst_n),
      .access_valid(top_access_valid),
      .access_write(register_write),
      .access_address(top_access_address),
      .access_wdata(access_wdata),
      .answer_valid(top_answer_valid),
      .answer_rdata(top_answer_rdata),
      .mirror_enable(mirror_enable)
    );
  end else begin : g_top
    logic        unused_write;
    logic [31:0] unused_wdata;

    wmr_ring_node #(
      .FIRST_TARGET(0),
      .TARGETS(1),
      .ANSWER_NO_TARGET(1'b1),
      .WRITABLE(1'b0)
    ) u_ring_node_top (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .core_in_reset(core_in_reset),
      .in_valid(top_in_valid),
      .in_packet(top_in_packet),
      .out_valid(top_out_valid),
      .out_packet(top_out_packet),
      .clk(clk),
      .rst_n(top_rst_n),
      .access_valid(top_access_valid),
      .access_write(unused_write),
      .access_address(top_access_address),
      .access_wdata(unused_wdata),
      .answer_valid(top_answer_valid),
      .answer_rdata(top_answer_rdata)
    );

    wmr_top_registers u_top_registers (
      .clk(clk),
      .rst_n(top_rst_n),
      .access_valid(top_access_valid),
      .access_address(top_access_address),
      .answer_valid(top_answer_valid),
      .answer_rdata(top_answer_rdata)
    );

    // The base has no MIRROR flops.
    assign mirror_enable = '0;
  end

  // COLUMN NODES
  // Written as in the engine for both revisions, so the mirroring revision's nodes take the
  // default write width. Every input is free here.

  for (genvar column = 0; column < COLUMNS; column++) begin : g_ring_column
    wmr_ring_node #(
      .FIRST_TARGET(1 + 2 * column),
      .TARGETS(2),
      .ANSWER_NO_TARGET(1'b0),
      .WRITABLE(1'b1)
    ) u_ring_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .core_in_reset(core_in_reset),
      .in_valid(column_in_valid[column]),
      .in_packet(column_in_packet[column]),
      .out_valid(column_out_valid[column]),
      .out_packet(column_out_packet[column]),
      .clk(clk),
      .rst_n(column_rst_n[column]),
      .access_valid(column_access_valid[column]),
      .access_write(column_access_write[column]),
      .access_address(column_access_address[column]),
      .access_wdata(column_access_wdata[column]),
      .answer_valid(column_answer_valid[column]),
      .answer_rdata(column_answer_rdata[column])
    );
  end

endmodule
