// Count of the set bits of a 64-bit word by a balanced adder tree.
module wmr_popcount (
  input  logic [63:0] word,
  output logic [6:0]  count
);

  logic [31:0][1:0] sum2;
  logic [15:0][2:0] sum4;
  logic [7:0][3:0]  sum8;
  logic [3:0][4:0]  sum16;
  logic [1:0][5:0]  sum32;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      sum2[j] = {1'b0, word[2*j]} + {1'b0, word[2*j+1]};
    end
    for (int j = 0; j < 16; j++) begin
      sum4[j] = {1'b0, sum2[2*j]} + {1'b0, sum2[2*j+1]};
    end
    for (int j = 0; j < 8; j++) begin
      sum8[j] = {1'b0, sum4[2*j]} + {1'b0, sum4[2*j+1]};
    end
    for (int j = 0; j < 4; j++) begin
      sum16[j] = {1'b0, sum8[2*j]} + {1'b0, sum8[2*j+1]};
    end
    for (int j = 0; j < 2; j++) begin
      sum32[j] = {1'b0, sum16[2*j]} + {1'b0, sum16[2*j+1]};
    end
    count = {1'b0, sum32[0]} + {1'b0, sum32[1]};
  end

endmodule
