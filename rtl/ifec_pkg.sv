// Shared sizes, codes and line-format constants of the inner-FEC subsystem.
package ifec_pkg;

  // LINE AND PORT WIDTHS
  localparam int LANES       = 8;
  localparam int SYMBOLS     = 96;               // PAM4 symbols a cycle
  localparam int SOFT_BITS   = 2 * SYMBOLS;      // 192 soft bits a cycle
  localparam int SOFT_W      = 3 * SOFT_BITS;    // {reliability[1:0], sign} each
  localparam int BRANCHES    = 3;
  localparam int BRANCH_BITS = SOFT_BITS / BRANCHES;  // 64 soft bits a branch
  localparam int OUT_SYMBOLS = 18;
  localparam int OUT_W       = 10 * OUT_SYMBOLS;  // 180

  // HAMMING(128,120) AND CHASE DECODER
  localparam int CW_BITS         = 128;
  localparam int CW_DATA         = 120;
  localparam int LRP_COUNT       = 1;             // sizing parameter, 1 to 3
  localparam int PATTERNS        = 1 << LRP_COUNT;
  localparam int DECODER_LATENCY = 16;            // at most 25 within the latency limit
  localparam int METRIC_LIMIT    = 7;             // larger least metric is uncorrectable
  localparam int CORR_W          = 3;             // corrected bits of one codeword, 0 to LRP_COUNT + 1

  // MARKERS
  localparam logic [63:0] SYNC_PATTERN = 64'hE4B1_6A3D_0F97_C258;
  localparam int FIELD_BITS   = 9;                // {lane[2:0], index[1:0], current, pending, countdown[1:0]}
  localparam int FIELD_COPIES = 5;
  localparam int LOCK_GOOD    = 2;
  localparam int LOCK_BAD     = 3;
  localparam int DEINT_DEPTH  = 80;               // longest branch delay in cycles

  // MODES
  localparam logic MODE_FEC   = 1'b0;
  localparam logic MODE_PLAIN = 1'b1;

  // DESKEW
  localparam int DESKEW_WINDOW = 24;
  localparam int FIFO_DEPTH    = 32;
  localparam int FIFO_W        = OUT_W + 3;        // data, valid, cw_start, marker

  // SCAN
  localparam int LANE_CHAINS = 16;
  localparam int TOP_CHAINS  = LANE_CHAINS + 4;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_REPAIR  = 16'h000C;
  localparam logic [15:0] ADDR_COUNTER = 16'h0100;  // lane N at 0x100 + 16 N: +0 corrected, +4 uncorrectable, +8 marker loss
  localparam logic [31:0] ID_VALUE     = 32'h1FEC_0100;

  // Syndrome column of codeword position j: data positions take the 7-bit values of
  // weight two or more in rising order, check positions 120 to 126 the unit vectors,
  // and position 127 (overall parity) the zero column.
  function automatic logic [6:0] column(input int position);
    int count;
    logic [6:0] value;
    count = 0;
    value = 7'd0;
    if (position >= CW_DATA + 7) begin
      return 7'd0;
    end
    if (position >= CW_DATA) begin
      return 7'(1 << (position - CW_DATA));
    end
    for (int v = 3; v < 128; v++) begin
      if ((v & (v - 1)) != 0) begin
        if (count == position) begin
          value = 7'(v);
        end
        count++;
      end
    end
    return value;
  endfunction

endpackage
