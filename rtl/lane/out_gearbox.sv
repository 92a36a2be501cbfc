// Packs the three decoded codewords of a block into two output words.
module out_gearbox
  import ifec_pkg::*;
(
  input  logic               clk,              // FEC path clock
  input  logic               test_enable,

  input  logic               load_head,        // decoder A carries codeword 0
  input  logic               load_tail,        // decoders A and B carry codewords 1 and 2
  input  logic               word_first,       // word 0 of the block is due

  input  logic [CW_DATA-1:0] a_data,
  input  logic [CORR_W-1:0]  a_corrected,
  input  logic               a_uncorrectable,
  input  logic [CW_DATA-1:0] b_data,
  input  logic [CORR_W-1:0]  b_corrected,
  input  logic               b_uncorrectable,

  output logic [OUT_W-1:0]   out_data,
  output logic [3:0]         out_corrected,    // whole block, meaningful with word 0
  output logic [1:0]         out_uncorrectable
);

  localparam int HALF = OUT_W - CW_DATA;   // data bits of codeword 1 in word 0

  // CLOCKS
  logic clk_head;
  logic clk_tail;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gated_clk   (clk_head)
  );

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (test_enable),
    .gated_clk   (clk_tail)
  );

  // CODEWORD 0
  logic [CW_DATA-1:0] data0;
  logic [CORR_W-1:0]  corrected0;
  logic               uncorrectable0;

  always_ff @(posedge clk_head) begin
    data0          <= a_data;
    corrected0     <= a_corrected;
    uncorrectable0 <= a_uncorrectable;
  end

  // CODEWORDS 1 AND 2
  logic [CW_DATA-1:0] data1;
  logic [CW_DATA-1:0] data2;
  logic [CORR_W-1:0]  corrected1;
  logic [CORR_W-1:0]  corrected2;
  logic               uncorrectable1;
  logic               uncorrectable2;

  always_ff @(posedge clk_tail) begin
    data1          <= a_data;
    corrected1     <= a_corrected;
    uncorrectable1 <= a_uncorrectable;
    data2          <= b_data;
    corrected2     <= b_corrected;
    uncorrectable2 <= b_uncorrectable;
  end

  // WORDS
  always_comb begin
    if (word_first) begin
      out_data = {data1[HALF-1:0], data0};
    end else begin
      out_data = {data2, data1[CW_DATA-1:HALF]};
    end
  end

  // EVENTS
  assign out_corrected     = 4'(corrected0) + 4'(corrected1) + 4'(corrected2);
  assign out_uncorrectable = 2'(uncorrectable0) + 2'(uncorrectable1) + 2'(uncorrectable2);

endmodule
