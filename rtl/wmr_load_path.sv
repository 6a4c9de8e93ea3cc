// Load buffer, packet decode and the write broadcast to banks and tables.
module wmr_load_path (
  input  logic        clk,
  input  logic        rst_n,

  // TILE PORT
  input  logic        tl_valid,
  input  logic [63:0] tl_data,
  input  logic        tl_last,
  input  logic        tl_header,
  output logic        tl_credit,

  // TILE STATE
  input  logic        all_idle,
  output logic        load_block,
  output logic        loaded,
  output logic        loading,

  // WRITE BROADCAST
  output logic [63:0] load_data,
  output logic [7:0]  load_row,
  output logic [7:0]  load_word_write,
  output logic [7:0]  load_count_write,
  output logic        load_zeros_write,
  output logic        load_zeros_half,
  output logic        load_start_write,
  output logic [5:0]  load_start_row
);

  localparam logic [1:0] REGION_WORDS = 2'd0;
  localparam logic [1:0] REGION_COUNTS = 2'd1;
  localparam logic [1:0] REGION_ZEROS = 2'd2;
  localparam logic [1:0] REGION_START = 2'd3;

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_header;

  logic [65:0] head;
  logic        empty;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_header;
  logic        take_header;
  logic        take_data;

  logic [1:0]  region;
  logic        final_packet;
  logic [11:0] address;          // bit 11 marks a beat past address 2047
  logic [10:0] beat;
  logic        write;
  logic [2:0]  word_bank;
  logic [7:0]  count_banks;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tl_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tl_data;
    in_last <= tl_last;
    in_header <= tl_header;
  end

  // LOAD BUFFER
  // The top sends no more beats than its loader credits.
  wmr_fifo #(
    .WIDTH (66),
    .DEPTH (4)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data ({in_header, in_last, in_data}),
    .pop       (take_header || take_data),
    .head      (head),
    .empty     (empty),
    .full      ()
  );

  assign {head_header, head_last, head_data} = head;

  // PACKET STATE
  // A header waits at the head of the buffer until every context is idle, and
  // admission stays blocked from then until the cycle after the last beat.
  assign take_header = !empty && head_header && all_idle;
  assign take_data = !empty && !head_header;
  assign load_block = loading || (!empty && head_header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      loaded <= 1'b0;
    end else if (take_header) begin
      loading <= !head_last;
      loaded <= head_last && head_data[55];
    end else if (take_data && loading && head_last) begin
      loading <= 1'b0;
      loaded <= final_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_credit <= 1'b0;
    end else begin
      tl_credit <= take_header || take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      region <= head_data[57:56];
      final_packet <= head_data[55];
      address <= {1'b0, head_data[10:0]};
    end else if (take_data && !address[11]) begin
      address <= address + 1'b1;
    end
  end

  // WRITE DECODE
  // A data beat outside a packet is consumed and dropped.
  assign write = take_data && loading && !address[11];
  assign beat = address[10:0];
  assign word_bank = beat[2:0] + beat[10:8];

  // Field k of a count beat goes to bank (4 * beat[0] + k + level) mod 8.
  always_comb begin
    count_banks = '0;
    for (int k = 0; k < 4; k++) begin
      count_banks[{beat[0], 2'(k)} + beat[8:6]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_word_write <= '0;
      load_count_write <= '0;
      load_zeros_write <= 1'b0;
      load_start_write <= 1'b0;
    end else begin
      load_word_write <= '0;
      load_count_write <= '0;
      load_zeros_write <= 1'b0;
      load_start_write <= 1'b0;
      if (write) begin
        case (region)
          REGION_WORDS: load_word_write[word_bank] <= 1'b1;
          REGION_COUNTS: load_count_write <= (beat[10:9] == '0) ? count_banks : '0;
          REGION_ZEROS: load_zeros_write <= (beat[10:1] == '0);
          REGION_START: load_start_write <= (beat[10:6] == '0);
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    load_data <= head_data;
    load_row <= (region == REGION_WORDS) ? {beat[10:8], beat[7:3]} : {beat[8:6], beat[5:1]};
    load_zeros_half <= beat[0];
    load_start_row <= beat[5:0];
  end

endmodule
