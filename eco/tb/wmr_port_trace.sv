// ENGINE PORTS
module wmr_engine_port_trace (
  input logic         clk,
  input logic         ring_clk,
  input logic         q_tready,
  input logic         r_tvalid,
  input logic [255:0] r_tdata,
  input logic         ld_tready,
  input logic         ring_in_ready,
  input logic         ring_out_valid,
  input logic [47:0]  ring_out_data,
  input logic [26:0]  scan_out
);

  longint cycle = 0;
  longint ring_cycle = 0;
  string core_last = "";
  string ring_last = "";

  // Each line is printed when a value changes, with the count of the clock's falling edges
  always @(negedge clk) begin
    string values;
    cycle++;
    values = $sformatf("q_tready %b r_tvalid %b r_tdata %h ld_tready %b scan_out %h",
                       q_tready, r_tvalid, r_tdata, ld_tready, scan_out);
    if (values != core_last)
      $display("TRACE clk %0d %m %s", cycle, values);
    core_last = values;
  end

  always @(negedge ring_clk) begin
    string values;
    ring_cycle++;
    values = $sformatf("ring_in_ready %b ring_out_valid %b ring_out_data %h", ring_in_ready, ring_out_valid,
                       ring_out_data);
    if (values != ring_last)
      $display("TRACE ring_clk %0d %m %s", ring_cycle, values);
    ring_last = values;
  end

endmodule

// TILE PORTS
module wmr_tile_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        tq_valid,
  input logic [63:0] tq_data,
  input logic        tq_credit,
  input logic        tr_valid,
  input logic [63:0] tr_data,
  input logic        tr_credit,
  input logic        tl_valid,
  input logic [63:0] tl_data,
  input logic        tl_last,
  input logic        tl_header,
  input logic        tl_credit,
  input logic        rg_valid,
  input logic        rg_write,
  input logic [7:0]  rg_addr,
  input logic [31:0] rg_wdata,
  input logic        rg_ack,
  input logic [31:0] rg_rdata,
  input logic [3:0]  scan_out
);

  longint cycle = 0;
  string last = "";

  always @(negedge clk) begin
    string values;
    cycle++;
    values = $sformatf("rst_n %b tq %b %h %b tr %b %h %b tl %b %h %b %b %b rg %b %b %h %h %b %h scan_out %h",
                       rst_n, tq_valid, tq_data, tq_credit, tr_valid, tr_data, tr_credit, tl_valid, tl_data,
                       tl_last, tl_header, tl_credit, rg_valid, rg_write, rg_addr, rg_wdata, rg_ack, rg_rdata,
                       scan_out);
    if (values != last)
      $display("TRACE clk %0d %m %s", cycle, values);
    last = values;
  end

endmodule

bind wmr_engine wmr_engine_port_trace u_port_trace (
  .clk(clk),
  .ring_clk(ring_clk),
  .q_tready(q_tready),
  .r_tvalid(r_tvalid),
  .r_tdata(r_tdata),
  .ld_tready(ld_tready),
  .ring_in_ready(ring_in_ready),
  .ring_out_valid(ring_out_valid),
  .ring_out_data(ring_out_data),
  .scan_out(scan_out)
);

bind wmr_tile wmr_tile_port_trace u_port_trace (
  .clk(clk),
  .rst_n(rst_n),
  .tq_valid(tq_valid),
  .tq_data(tq_data),
  .tq_credit(tq_credit),
  .tr_valid(tr_valid),
  .tr_data(tr_data),
  .tr_credit(tr_credit),
  .tl_valid(tl_valid),
  .tl_data(tl_data),
  .tl_last(tl_last),
  .tl_header(tl_header),
  .tl_credit(tl_credit),
  .rg_valid(rg_valid),
  .rg_write(rg_write),
  .rg_addr(rg_addr),
  .rg_wdata(rg_wdata),
  .rg_ack(rg_ack),
  .rg_rdata(rg_rdata),
  .scan_out(scan_out)
);
