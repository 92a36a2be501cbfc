// Syndrome and overall parity of the received hard decisions, two stages.
module chase_syndrome
  import ifec_pkg::*;
(
  input  logic               clk,
  input  logic [CW_BITS-1:0] in_hard,
  output logic [6:0]         syndrome,
  output logic               parity
);

  // BITS BY COLUMN VALUE
  // Every 7-bit value is the column of exactly one position, so the syndrome bit k
  // is the parity of the upper half of the vector after folding it down to k+1 bits.
  // The folds are shared between all seven bits and the overall parity.
  logic [127:0] by_column;

  for (genvar j = 0; j < CW_BITS; j++) begin : g_position
    assign by_column[column(j)] = in_hard[j];
  end

  // FIRST STAGE
  logic [63:0]      fold_6;
  logic [31:0]      fold_5;
  logic [15:0]      fold_4;
  logic [7:0]       fold_3;
  logic [3:0][3:0]  partial;   // four quarter sums for each of bits 6 to 3

  assign fold_6 = by_column[63:0] ^ by_column[127:64];
  assign fold_5 = fold_6[31:0] ^ fold_6[63:32];
  assign fold_4 = fold_5[15:0] ^ fold_5[31:16];
  assign fold_3 = fold_4[7:0] ^ fold_4[15:8];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign partial[3][q] = ^by_column[64 + 16*q +: 16];
    assign partial[2][q] = ^fold_6[32 + 8*q +: 8];
    assign partial[1][q] = ^fold_5[16 + 4*q +: 4];
    assign partial[0][q] = ^fold_4[8 + 2*q +: 2];
  end

  logic [3:0][3:0] partial_q;
  logic [7:0]      fold_3_q;

  always_ff @(posedge clk) begin
    partial_q <= partial;
    fold_3_q  <= fold_3;
  end

  // SECOND STAGE
  logic [3:0] fold_2;
  logic [1:0] fold_1;

  assign fold_2 = fold_3_q[3:0] ^ fold_3_q[7:4];
  assign fold_1 = fold_2[1:0] ^ fold_2[3:2];

  always_ff @(posedge clk) begin
    syndrome[6] <= ^partial_q[3];
    syndrome[5] <= ^partial_q[2];
    syndrome[4] <= ^partial_q[1];
    syndrome[3] <= ^partial_q[0];
    syndrome[2] <= ^fold_3_q[7:4];
    syndrome[1] <= ^fold_2[3:2];
    syndrome[0] <= fold_1[1];
    parity      <= ^fold_1;
  end

endmodule
