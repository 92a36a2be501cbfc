// Plain-mode path: delays the hard decisions to match the FEC path and drops the parity positions.
module bypass_path
  import ifec_pkg::*;
(
  input  logic              clk,             // lane clock, never gated
  input  logic              clk_data,        // plain path clock
  input  logic              awake,           // memory enables of the plain path
  input  logic [6:0]        write_address,   // free-running, from the deinterleaver

  input  logic [SOFT_W-1:0] in_soft,         // aligned stream
  input  logic              word_first,      // memory read data is a block's first cycle

  output logic [OUT_W-1:0]  out_data
);

  localparam int HALF = OUT_W - CW_DATA;              // codeword 1 data bits in word 0
  localparam int HEAD = SOFT_BITS - CW_BITS - HALF;   // codeword 1 data bits of word 1 in the first cycle
  localparam int REST = CW_DATA - HALF - HEAD;        // and in the second
  localparam int CW2  = 2 * CW_BITS - SOFT_BITS;      // codeword 2 in the second cycle

  // HARD DECISIONS
  logic [SOFT_BITS-1:0] hard;
  logic [SOFT_BITS-1:0] read_hard;

  for (genvar i = 0; i < SOFT_BITS; i++) begin : g_hard
    assign hard[i] = in_soft[3*i];
  end

  // MEMORIES
  // Branch b is read 101 - 40b cycles after it is written, so that with the read data and the
  // packing register the block meets the FEC path at the path select.
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    localparam logic [6:0] LAG = 7'(DEINT_DEPTH + 20 - 40 * b);

    logic [6:0] read_address;

    always_ff @(posedge clk) begin
      read_address <= write_address - LAG;
    end

    ram_128x64 u_ram (
      .clk           (clk),
      .write_enable  (awake),
      .write_address (write_address),
      .write_data    (hard[BRANCH_BITS*b +: BRANCH_BITS]),
      .read_enable   (awake),
      .read_address  (read_address),
      .read_data     (read_hard[BRANCH_BITS*b +: BRANCH_BITS])
    );
  end

  // PACKING
  // Four data bits of codeword 1 that belong to word 1 arrive with the block's first cycle.
  logic [HEAD-1:0] head;

  always_ff @(posedge clk_data) begin
    head <= read_hard[CW_BITS + HALF +: HEAD];
  end

  always_ff @(posedge clk_data) begin
    if (word_first) begin
      out_data <= {read_hard[CW_BITS +: HALF], read_hard[CW_DATA-1:0]};
    end else begin
      out_data <= {read_hard[CW2 +: CW_DATA], read_hard[REST-1:0], head};
    end
  end

endmodule
