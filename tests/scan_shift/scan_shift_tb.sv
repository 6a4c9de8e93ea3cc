`timescale 1ns/1ps

module scan_shift_tb;

`ifdef ENGINE
  localparam int CHAINS = 27;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 10.0;        // shift clock
  localparam int PAUSE = 50;            // cycles with the clock stopped
  localparam int OVERLAP = 256;         // least bits compared behind a chain

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  bit                 stream [CHAINS][];
  logic               sampled [CHAINS][];
  int                 length [CHAINS];
  bit                 inverted [CHAINS];

  int shift_bits;
  int scan_flops;
  int total;
  int errors = 0;

  // DESIGN IN SHIFT MODE
  // Both clocks share one waveform. Chains never mix clocks, so the edges need no spacing.
`ifdef ENGINE
  wmr_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .q_tvalid       (1'b0),
    .q_tready       (),
    .q_tdata        ('0),
    .r_tvalid       (),
    .r_tready       (1'b0),
    .r_tdata        (),
    .ld_tvalid      (1'b0),
    .ld_tready      (),
    .ld_tdata       ('0),
    .ld_tlast       (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wmr_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tq_valid  (1'b0),
    .tq_data   ('0),
    .tq_credit (),
    .tr_valid  (),
    .tr_data   (),
    .tr_credit (1'b0),
    .tl_valid  (1'b0),
    .tl_data   ('0),
    .tl_last   (1'b0),
    .tl_header (1'b0),
    .tl_credit (),
    .rg_valid  (1'b0),
    .rg_write  (1'b0),
    .rg_addr   ('0),
    .rg_wdata  ('0),
    .rg_ack    (),
    .rg_rdata  (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Finds the shift count at which the chain's output first repeats the stream, and its polarity.
  function automatic bit match_chain(int chain);
    for (int delay = 1; delay + OVERLAP <= total; delay++) begin
      bit polarity;
      bit agree = 1'b1;
      if ($isunknown(sampled[chain][delay])) continue;
      polarity = sampled[chain][delay] ^ stream[chain][0];
      for (int t = delay; t < total; t++) begin
        if (sampled[chain][t] !== (stream[chain][t - delay] ^ polarity)) begin
          agree = 1'b0;
          break;
        end
      end
      if (agree) begin
        length[chain] = delay;
        inverted[chain] = polarity;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    automatic int sum = 0;
    string count_file;
    int count;

    if (!$value$plusargs("shift_bits=%d", shift_bits)) $fatal(1, "no +shift_bits given");
    if (!$value$plusargs("flop_count_file=%s", count_file)) $fatal(1, "no +flop_count_file given");
    count = $fopen(count_file, "r");
    if (count == 0 || $fscanf(count, "%d", scan_flops) != 1) $fatal(1, "no scan flop count in %s", count_file);
    $fclose(count);
    total = 2 * shift_bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[total];
      sampled[chain] = new[total];
      for (int t = 0; t < total; t++) stream[chain][t] = 1'($urandom);
    end

    // LOAD, PAUSE AND FLUSH
    // The clock stops between the two halves, so nothing is captured, and the second half
    // unloads what the first one left in the chains.
    #(PERIOD);
    for (int t = 0; t < total; t++) begin
      if (t == shift_bits) #(PAUSE * PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][t];
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) sampled[chain][t] = scan_out[chain];
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // CHAINS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!match_chain(chain)) begin
        errors++;
        if ($isunknown(sampled[chain][total - 1]))
          $error("chain %0d: still unknown after %0d shifts", chain, total);
        else
          $error("chain %0d: the output never repeats the stream", chain);
        continue;
      end
      if (length[chain] + OVERLAP > shift_bits) begin
        errors++;
        $error("chain %0d: %0d flops, too long for %0d shifts before the pause", chain,
               length[chain], shift_bits);
      end
      sum += length[chain];
      $display("chain %2d  length %5d  %s", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted");
    end

    // FLOP COUNT
    $display("%0d flops in %0d chains, %0d scan flops in the netlist", sum, CHAINS, scan_flops);
    if (sum != scan_flops) begin
      errors++;
      $error("the chains hold %0d flops, the netlist has %0d scan flops", sum, scan_flops);
    end

    if (errors != 0) $fatal(1, "scan shift failed with %0d errors", errors);
    $display("scan shift passed: %0d shifts, pause of %0d cycles, flush compared", total, PAUSE);
    $finish;
  end

endmodule
