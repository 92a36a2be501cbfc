// Splits each block into its three codewords for decoders A and B.
module cw_gearbox
  import ifec_pkg::*;
(
  input  logic                 clk,           // FEC path clock
  input  logic                 test_enable,

  input  logic [SOFT_W-1:0]    in_soft,       // deinterleaver memory read data
  input  logic                 in_first,

  output logic [CW_BITS-1:0]   a_hard,
  output logic [2*CW_BITS-1:0] a_rel,
  output logic [CW_BITS-1:0]   b_hard,
  output logic [2*CW_BITS-1:0] b_rel
);

  localparam int TAIL = SOFT_BITS - CW_BITS;   // soft bits of codeword 1 in a block's first cycle

  // The memory read data is this unit's first stage, so the codewords reach the decoders one
  // register later and the deinterleaver and this gearbox together take 85 cycles.

  // CLOCKS
  logic clk_tail;
  logic clk_b;

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (in_first),
    .test_enable (test_enable),
    .gated_clk   (clk_tail)
  );

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (~in_first),
    .test_enable (test_enable),
    .gated_clk   (clk_b)
  );

  // CODEWORD 1 HEAD
  logic [3*TAIL-1:0] tail;

  always_ff @(posedge clk_tail) begin
    tail <= in_soft[SOFT_W-1 -: 3*TAIL];
  end

  // DECODER A
  logic [3*CW_BITS-1:0] a_soft;

  always_comb begin
    if (in_first) begin
      a_soft = in_soft[3*CW_BITS-1:0];
    end else begin
      a_soft = {in_soft[3*(CW_BITS-TAIL)-1:0], tail};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CW_BITS; j++) begin
      a_hard[j]       <= a_soft[3*j];
      a_rel[2*j +: 2] <= a_soft[3*j+1 +: 2];
    end
  end

  // DECODER B
  always_ff @(posedge clk_b) begin
    for (int j = 0; j < CW_BITS; j++) begin
      b_hard[j]       <= in_soft[3*(CW_BITS-TAIL+j)];
      b_rel[2*j +: 2] <= in_soft[3*(CW_BITS-TAIL+j)+1 +: 2];
    end
  end

endmodule
