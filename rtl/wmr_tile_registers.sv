// Tile status and event counters on the register port.
module wmr_tile_registers (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER PORT
  input  logic        rg_valid,
  input  logic        rg_write,
  input  logic [7:0]  rg_addr,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  // TILE EVENTS
  input  logic        loaded,
  input  logic        loading,
  input  logic        all_idle,
  input  logic        result_sent,
  input  logic [7:0]  granting          // banks granting in this cycle
);

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_ANSWERED = 8'h01;
  localparam logic [7:0] ADDRESS_STEPS = 8'h02;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] answered;
  logic [31:0] steps;
  logic [3:0]  granted;
  logic [31:0] read_data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= rg_write;
    request_address <= rg_addr;
  end

  // COUNTERS
  always_comb begin
    granted = '0;
    for (int k = 0; k < 8; k++) begin
      granted = granted + {3'd0, granting[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= '0;
      steps <= '0;
    end else begin
      answered <= answered + {31'd0, result_sent};
      steps <= steps + {28'd0, granted};
    end
  end

  // READ
  always_comb begin
    case (request_address)
      ADDRESS_STATUS: read_data = {29'd0, all_idle, loading, loaded};
      ADDRESS_ANSWERED: read_data = answered;
      ADDRESS_STEPS: read_data = steps;
      default: read_data = '0;
    endcase
  end

  // Writes are acknowledged with zero data and change nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_ack <= 1'b0;
      rg_rdata <= '0;
    end else begin
      rg_ack <= request_valid;
      rg_rdata <= (request_valid && !request_write) ? read_data : '0;
    end
  end

endmodule
