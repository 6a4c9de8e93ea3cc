`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.9009;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.37;   // keeps the two clocks' edges apart
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_RING_CYCLES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DESIGN WITH IDLE INPUTS
`ifdef ENGINE
  localparam int CONTROLS = 32;

  wire         q_tready;
  wire         r_tvalid;
  wire [255:0] r_tdata;
  wire         ld_tready;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [26:0]  scan_out;

  wmr_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .q_tvalid       (1'b0),
    .q_tready       (q_tready),
    .q_tdata        ('0),
    .r_tvalid       (r_tvalid),
    .r_tready       (1'b1),
    .r_tdata        (r_tdata),
    .ld_tvalid      (1'b0),
    .ld_tready      (ld_tready),
    .ld_tdata       ('0),
    .ld_tlast       (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  wire [CONTROLS-1:0] control = {scan_out, ring_out_valid, ring_in_ready, ld_tready, r_tvalid, q_tready};
  string control_name [CONTROLS];

  initial begin
    control_name[0] = "q_tready";
    control_name[1] = "r_tvalid";
    control_name[2] = "ld_tready";
    control_name[3] = "ring_in_ready";
    control_name[4] = "ring_out_valid";
    for (int chain = 0; chain < 27; chain++) control_name[5 + chain] = $sformatf("scan_out[%0d]", chain);
  end

  // The ring clock runs only at this level.
  initial begin
    #(RING_OFFSET);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end
`else
  localparam int CONTROLS = 8;

  wire        tq_credit;
  wire        tr_valid;
  wire [63:0] tr_data;
  wire        tl_credit;
  wire        rg_ack;
  wire [31:0] rg_rdata;
  wire [3:0]  scan_out;

  wmr_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tq_valid  (1'b0),
    .tq_data   ('0),
    .tq_credit (tq_credit),
    .tr_valid  (tr_valid),
    .tr_data   (tr_data),
    .tr_credit (1'b0),
    .tl_valid  (1'b0),
    .tl_data   ('0),
    .tl_last   (1'b0),
    .tl_header (1'b0),
    .tl_credit (tl_credit),
    .rg_valid  (1'b0),
    .rg_write  (1'b0),
    .rg_addr   ('0),
    .rg_wdata  ('0),
    .rg_ack    (rg_ack),
    .rg_rdata  (rg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  wire [CONTROLS-1:0] control = {scan_out, rg_ack, tl_credit, tr_valid, tq_credit};
  string control_name [CONTROLS];

  initial begin
    control_name[0] = "tq_credit";
    control_name[1] = "tr_valid";
    control_name[2] = "tl_credit";
    control_name[3] = "rg_ack";
    for (int chain = 0; chain < 4; chain++) control_name[4 + chain] = $sformatf("scan_out[%0d]", chain);
  end
`endif

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  // CHECK
  // Every control output is looked at in the middle of every clk cycle once the resets are
  // released, and the first unknown value of each is reported.
  int cycles;
  int cycle = 0;
  int errors = 0;
  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];
  int reset_edges = 0;
  bit released = 1'b0;

  always @(posedge clk) if (!released) reset_edges++;

  always @(negedge clk) begin
    if (released) begin
      cycle++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          errors++;
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $error("%s is %b in cycle %0d after reset", control_name[index], control[index], cycle);
          end
        end
      end
    end
  end

  // RESET AND IDLE RUN
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
`ifdef ENGINE
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
`endif
    join
    @(negedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released after %0d clk edges", reset_edges);

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD / 4);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0)
        $display("%s: known in every cycle", control_name[index]);
      else
        $display("%s: unknown in %0d cycles from cycle %0d", control_name[index],
                 unknown_cycles[index], first_unknown[index]);
    end

    if (errors != 0) $fatal(1, "four-state check failed: %0d unknown samples of control outputs", errors);
    $display("four-state check passed: %0d control outputs known in each of %0d cycles after reset",
             CONTROLS, cycle);
    $finish;
  end

endmodule
