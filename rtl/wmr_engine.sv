// Wavelet-matrix rank and access engine with six tiles along a spine.
module wmr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         q_tvalid,
  output logic         q_tready,
  input  logic [255:0] q_tdata,

  output logic         r_tvalid,
  input  logic         r_tready,
  output logic [255:0] r_tdata,

  input  logic         ld_tvalid,
  output logic         ld_tready,
  input  logic [63:0]  ld_tdata,
  input  logic         ld_tlast,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [26:0]  scan_in,
  output logic [26:0]  scan_out
);

  localparam int TILES = 6;
  localparam int COLUMNS = 3;
  localparam int LANES = 4;
  localparam int PAYLOAD = 43;            // op, tile, tag, symbol, position
  localparam int RESULT = 46;             // op, tile, status, tag, symbol, value

  // CORE RESET
  // Three register stages after the synchronizer, so every tile and every top
  // unit leaves reset on the same edge. Each stage also takes the synchronizer
  // output directly, so all of them enter reset on the first edge.

  logic                core_reset_synced;
  logic                reset_stage1;
  logic                west_stage2;
  logic                east_stage2;
  logic [COLUMNS-1:0]  column_stage2;
  logic                west_rst_n;
  logic                east_rst_n;
  logic [COLUMNS-1:0]  column_rst_n;
  logic [TILES-1:0]    tile_rst_n;

  wmr_reset_sync u_core_reset_sync (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_synced)
  );

  always_ff @(posedge clk) begin
    reset_stage1 <= core_reset_synced;
    west_stage2 <= reset_stage1 & core_reset_synced;
    east_stage2 <= reset_stage1 & core_reset_synced;
    column_stage2 <= {COLUMNS{reset_stage1 & core_reset_synced}};
    west_rst_n <= west_stage2 & core_reset_synced;
    east_rst_n <= east_stage2 & core_reset_synced;
    column_rst_n <= column_stage2 & {COLUMNS{core_reset_synced}};
    for (int tile = 0; tile < TILES; tile++) begin
      tile_rst_n[tile] <= column_stage2[tile / 2] & core_reset_synced;
    end
  end

  // RING RESETS

  logic                ring_reset_n;
  logic                core_reset_ring_synced;
  logic [1:0]          core_reset_ring_stage;
  logic                core_in_reset;

  wmr_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .raw_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n)
  );

  wmr_reset_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_ring_synced)
  );

  // Two more ring cycles hold the core-in-reset status until the core side and
  // the tiles have left reset.
  always_ff @(posedge ring_clk) begin
    core_reset_ring_stage <= {core_reset_ring_stage[0], core_reset_ring_synced};
  end

  assign core_in_reset = !core_reset_ring_stage[1];

  // TILE PORTS

  logic [TILES-1:0]             tq_valid;
  logic [TILES-1:0][63:0]       tq_data;
  logic [TILES-1:0]             tq_credit;
  logic [TILES-1:0]             tr_valid;
  logic [TILES-1:0][63:0]       tr_data;
  logic [TILES-1:0]             tr_credit;
  logic [TILES-1:0]             tl_valid;
  logic [COLUMNS-1:0][63:0]     tl_data;
  logic [COLUMNS-1:0]           tl_last;
  logic [COLUMNS-1:0]           tl_header;
  logic [TILES-1:0]             tl_credit;
  logic [TILES-1:0]             rg_valid;
  logic [COLUMNS-1:0]           rg_write;
  logic [COLUMNS-1:0][7:0]      rg_addr;
  logic [COLUMNS-1:0][31:0]     rg_wdata;
  logic [TILES-1:0]             rg_ack;
  logic [TILES-1:0][31:0]       rg_rdata;

  // QUERY PATH

  logic [LANES-1:0]                     q_lane_valid;
  logic [LANES-1:0][PAYLOAD-1:0]        q_lane_payload;
  logic [LANES-1:0][19:0]               unused_query_fields;
  logic                                 q_ready;
  logic [TILES-1:0][LANES-1:0]          route;
  logic [COLUMNS-1:0][2*LANES-1:0]      column_route;
  logic [COLUMNS-1:0][LANES-1:0][PAYLOAD-1:0] column_payload;
  logic [4*LANES-1:0]                   forwarded_route;
  logic [TILES-1:0]                     queue_credit;
  logic [TILES-1:0]                     dispatch_credit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_query_lane
    assign q_lane_valid[lane] = q_tdata[64*lane + 63];
    assign q_lane_payload[lane] = {q_tdata[64*lane + 59 +: 4], q_tdata[64*lane + 24 +: 24], q_tdata[64*lane +: 15]};
    assign unused_query_fields[lane] = {q_tdata[64*lane + 48 +: 11], q_tdata[64*lane + 15 +: 9]};
  end

  assign q_tready = q_ready & rst_n;

  wmr_dispatcher #(
    .TILES(TILES)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(west_rst_n),
    .q_tvalid(q_tvalid),
    .q_lane_valid(q_lane_valid),
    .q_lane_payload(q_lane_payload),
    .q_ready(q_ready),
    .credit_return(dispatch_credit),
    .route(route),
    .payload(column_payload[0])
  );

  // SPINE QUEUES
  // The dispatcher output register is the first hop, so column c sees a beat
  // after c+1 registers.

  assign column_route[0] = {route[1], route[0]};

  wmr_hop #(
    .WIDTH(LANES * PAYLOAD + 4 * LANES),
    .RESET_BITS(4 * LANES)
  ) u_query_hop_column1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .d({column_payload[0], route[5], route[4], route[3], route[2]}),
    .q({column_payload[1], forwarded_route})
  );

  assign column_route[1] = forwarded_route[2*LANES-1:0];

  wmr_hop #(
    .WIDTH(LANES * PAYLOAD + 2 * LANES),
    .RESET_BITS(2 * LANES)
  ) u_query_hop_column2 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .d({column_payload[1], forwarded_route[4*LANES-1:2*LANES]}),
    .q({column_payload[2], column_route[2]})
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_queue
    localparam int COLUMN = tile / 2;

    wmr_spine_queue u_queue (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .lane_select(column_route[COLUMN][LANES*(tile%2) +: LANES]),
      .lane_payload(column_payload[COLUMN]),
      .tq_valid(tq_valid[tile]),
      .tq_data(tq_data[tile]),
      .tq_credit(tq_credit[tile]),
      .credit_return(queue_credit[tile])
    );

    wmr_hop #(
      .WIDTH(1),
      .RESET_BITS(1),
      .STAGES(COLUMN + 1)
    ) u_credit_hop (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .d(queue_credit[tile]),
      .q(dispatch_credit[tile])
    );
  end

  // RESULT PATH
  // Column c reaches the collector over c+2 registers, and its result credits
  // go back over as many.

  logic [TILES-1:0]             result_valid;
  logic [TILES-1:0][RESULT-1:0] result_data;
  logic [TILES-1:0]             collector_credit;
  logic [TILES-1:0][17:0]       unused_result_fields;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_result
    localparam int COLUMN = tile / 2;

    assign unused_result_fields[tile] = {tr_data[tile][63], tr_data[tile][58:51], tr_data[tile][23:15]};

    wmr_hop #(
      .WIDTH(RESULT + 1),
      .RESET_BITS(1),
      .STAGES(COLUMN + 2)
    ) u_result_hop (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .d({tr_data[tile][62:59], tr_data[tile][50:24], tr_data[tile][14:0], tr_valid[tile]}),
      .q({result_data[tile], result_valid[tile]})
    );

    wmr_hop #(
      .WIDTH(1),
      .RESET_BITS(1),
      .STAGES(COLUMN + 2)
    ) u_credit_hop (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .d(collector_credit[tile]),
      .q(tr_credit[tile])
    );
  end

  wmr_collector #(
    .TILES(TILES)
  ) u_collector (
    .clk(clk),
    .rst_n(west_rst_n),
    .result_valid(result_valid),
    .result_data(result_data),
    .credit_return(collector_credit),
    .r_tvalid(r_tvalid),
    .r_tready(r_tready),
    .r_tdata(r_tdata)
  );

  // LOADER
  // Beats are broadcast from the east end, one register to column 2, two to
  // column 1 and three to column 0. Loader credits return over as many.

  logic                ld_ready;
  logic [TILES-1:0]    loader_valid;
  logic [63:0]         loader_data;
  logic                loader_last;
  logic                loader_header;
  logic [3:0]          forwarded_load_valid;
  logic [TILES-1:0]    loader_credit;

  assign ld_tready = ld_ready & rst_n;

  wmr_loader #(
    .TILES(TILES)
  ) u_loader (
    .clk(clk),
    .rst_n(east_rst_n),
    .ld_tvalid(ld_tvalid),
    .ld_tdata(ld_tdata),
    .ld_tlast(ld_tlast),
    .ld_ready(ld_ready),
    .credit_return(loader_credit),
    .beat_valid(loader_valid),
    .beat_data(loader_data),
    .beat_last(loader_last),
    .beat_header(loader_header)
  );

  assign tl_valid[5:4] = loader_valid[5:4];
  assign tl_data[2] = loader_data;
  assign tl_last[2] = loader_last;
  assign tl_header[2] = loader_header;

  wmr_hop #(
    .WIDTH(66 + 4),
    .RESET_BITS(4)
  ) u_load_hop_column1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .d({loader_data, loader_last, loader_header, loader_valid[3:0]}),
    .q({tl_data[1], tl_last[1], tl_header[1], forwarded_load_valid})
  );

  assign tl_valid[3:2] = forwarded_load_valid[3:2];

  wmr_hop #(
    .WIDTH(66 + 2),
    .RESET_BITS(2)
  ) u_load_hop_column0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .d({tl_data[1], tl_last[1], tl_header[1], forwarded_load_valid[1:0]}),
    .q({tl_data[0], tl_last[0], tl_header[0], tl_valid[1:0]})
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_load_credit
    localparam int COLUMN = tile / 2;

    wmr_hop #(
      .WIDTH(1),
      .RESET_BITS(1),
      .STAGES(COLUMNS - COLUMN)
    ) u_credit_hop (
      .clk(clk),
      .rst_n(column_rst_n[COLUMN]),
      .d(tl_credit[tile]),
      .q(loader_credit[tile])
    );
  end

  // REGISTER RING
  // The ring runs east through the top node and the three column nodes, then
  // back west over two hop registers to ring_out.

  logic                          ring_ready;
  logic [COLUMNS+1:0]            ring_valid;
  logic [COLUMNS+1:0][47:0]      ring_packet;
  logic                          return_valid;
  logic [47:0]                   return_packet;
  logic                          top_access_valid;
  logic                          unused_top_write;
  logic [7:0]                    top_access_address;
  logic [31:0]                   unused_top_wdata;
  logic                          top_answer_valid;
  logic [31:0]                   top_answer_rdata;

  assign ring_in_ready = ring_ready & ring_rst_n;

  wmr_ring_entry u_ring_entry (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_ready(ring_ready),
    .packet_valid(ring_valid[0]),
    .packet_data(ring_packet[0]),
    .return_valid(return_valid),
    .return_data(return_packet),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  wmr_ring_node #(
    .FIRST_TARGET(0),
    .TARGETS(1),
    .ANSWER_NO_TARGET(1'b1),
    .WRITABLE(1'b0)
  ) u_ring_node_top (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_in_reset(core_in_reset),
    .in_valid(ring_valid[0]),
    .in_packet(ring_packet[0]),
    .out_valid(ring_valid[1]),
    .out_packet(ring_packet[1]),
    .clk(clk),
    .rst_n(west_rst_n),
    .access_valid(top_access_valid),
    .access_write(unused_top_write),
    .access_address(top_access_address),
    .access_wdata(unused_top_wdata),
    .answer_valid(top_answer_valid),
    .answer_rdata(top_answer_rdata)
  );

  wmr_top_registers u_top_registers (
    .clk(clk),
    .rst_n(west_rst_n),
    .access_valid(top_access_valid),
    .access_address(top_access_address),
    .answer_valid(top_answer_valid),
    .answer_rdata(top_answer_rdata)
  );

  for (genvar column = 0; column < COLUMNS; column++) begin : g_ring_column
    wmr_ring_node #(
      .FIRST_TARGET(1 + 2 * column),
      .TARGETS(2),
      .ANSWER_NO_TARGET(1'b0),
      .WRITABLE(1'b1)
    ) u_ring_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_reset_n),
      .core_in_reset(core_in_reset),
      .in_valid(ring_valid[column + 1]),
      .in_packet(ring_packet[column + 1]),
      .out_valid(ring_valid[column + 2]),
      .out_packet(ring_packet[column + 2]),
      .clk(clk),
      .rst_n(column_rst_n[column]),
      .access_valid(rg_valid[2*column +: 2]),
      .access_write(rg_write[column]),
      .access_address(rg_addr[column]),
      .access_wdata(rg_wdata[column]),
      .answer_valid(rg_ack[2*column +: 2]),
      .answer_rdata(rg_rdata[2*column +: 2])
    );
  end

  wmr_hop #(
    .WIDTH(49),
    .RESET_BITS(1),
    .STAGES(COLUMNS - 1)
  ) u_ring_return_hop (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d({ring_packet[COLUMNS + 1], ring_valid[COLUMNS + 1]}),
    .q({return_packet, return_valid})
  );

  // TILES
  // Tile k sits in column k/2. Its scan chains use engine chains 4k to 4k+3.

  logic [2:0] unused_scan_in;

  assign unused_scan_in = scan_in[26:24];
  assign scan_out[26:24] = 3'b000;

  wmr_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .tq_valid(tq_valid[0]),
    .tq_data(tq_data[0]),
    .tq_credit(tq_credit[0]),
    .tr_valid(tr_valid[0]),
    .tr_data(tr_data[0]),
    .tr_credit(tr_credit[0]),
    .tl_valid(tl_valid[0]),
    .tl_data(tl_data[0]),
    .tl_last(tl_last[0]),
    .tl_header(tl_header[0]),
    .tl_credit(tl_credit[0]),
    .rg_valid(rg_valid[0]),
    .rg_write(rg_write[0]),
    .rg_addr(rg_addr[0]),
    .rg_wdata(rg_wdata[0]),
    .rg_ack(rg_ack[0]),
    .rg_rdata(rg_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  wmr_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .tq_valid(tq_valid[1]),
    .tq_data(tq_data[1]),
    .tq_credit(tq_credit[1]),
    .tr_valid(tr_valid[1]),
    .tr_data(tr_data[1]),
    .tr_credit(tr_credit[1]),
    .tl_valid(tl_valid[1]),
    .tl_data(tl_data[0]),
    .tl_last(tl_last[0]),
    .tl_header(tl_header[0]),
    .tl_credit(tl_credit[1]),
    .rg_valid(rg_valid[1]),
    .rg_write(rg_write[0]),
    .rg_addr(rg_addr[0]),
    .rg_wdata(rg_wdata[0]),
    .rg_ack(rg_ack[1]),
    .rg_rdata(rg_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  wmr_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .tq_valid(tq_valid[2]),
    .tq_data(tq_data[2]),
    .tq_credit(tq_credit[2]),
    .tr_valid(tr_valid[2]),
    .tr_data(tr_data[2]),
    .tr_credit(tr_credit[2]),
    .tl_valid(tl_valid[2]),
    .tl_data(tl_data[1]),
    .tl_last(tl_last[1]),
    .tl_header(tl_header[1]),
    .tl_credit(tl_credit[2]),
    .rg_valid(rg_valid[2]),
    .rg_write(rg_write[1]),
    .rg_addr(rg_addr[1]),
    .rg_wdata(rg_wdata[1]),
    .rg_ack(rg_ack[2]),
    .rg_rdata(rg_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  wmr_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .tq_valid(tq_valid[3]),
    .tq_data(tq_data[3]),
    .tq_credit(tq_credit[3]),
    .tr_valid(tr_valid[3]),
    .tr_data(tr_data[3]),
    .tr_credit(tr_credit[3]),
    .tl_valid(tl_valid[3]),
    .tl_data(tl_data[1]),
    .tl_last(tl_last[1]),
    .tl_header(tl_header[1]),
    .tl_credit(tl_credit[3]),
    .rg_valid(rg_valid[3]),
    .rg_write(rg_write[1]),
    .rg_addr(rg_addr[1]),
    .rg_wdata(rg_wdata[1]),
    .rg_ack(rg_ack[3]),
    .rg_rdata(rg_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  wmr_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .tq_valid(tq_valid[4]),
    .tq_data(tq_data[4]),
    .tq_credit(tq_credit[4]),
    .tr_valid(tr_valid[4]),
    .tr_data(tr_data[4]),
    .tr_credit(tr_credit[4]),
    .tl_valid(tl_valid[4]),
    .tl_data(tl_data[2]),
    .tl_last(tl_last[2]),
    .tl_header(tl_header[2]),
    .tl_credit(tl_credit[4]),
    .rg_valid(rg_valid[4]),
    .rg_write(rg_write[2]),
    .rg_addr(rg_addr[2]),
    .rg_wdata(rg_wdata[2]),
    .rg_ack(rg_ack[4]),
    .rg_rdata(rg_rdata[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  wmr_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .tq_valid(tq_valid[5]),
    .tq_data(tq_data[5]),
    .tq_credit(tq_credit[5]),
    .tr_valid(tr_valid[5]),
    .tr_data(tr_data[5]),
    .tr_credit(tr_credit[5]),
    .tl_valid(tl_valid[5]),
    .tl_data(tl_data[2]),
    .tl_last(tl_last[2]),
    .tl_header(tl_header[2]),
    .tl_credit(tl_credit[5]),
    .rg_valid(rg_valid[5]),
    .rg_write(rg_write[2]),
    .rg_addr(rg_addr[2]),
    .rg_wdata(rg_wdata[2]),
    .rg_ack(rg_ack[5]),
    .rg_rdata(rg_rdata[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

endmodule
