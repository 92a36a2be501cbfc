// Chase decoder for the extended Hamming(128,120) code, fully pipelined.
module chase_decoder
  import ifec_pkg::*;
(
  input  logic                 clk,
  input  logic [CW_BITS-1:0]   in_hard,
  input  logic [2*CW_BITS-1:0] in_rel,
  output logic [CW_DATA-1:0]   out_data,
  output logic [CORR_W-1:0]    out_corrected,
  output logic                 out_uncorrectable
);

  localparam int PAIRS         = PATTERNS / 2;
  localparam int SEARCH_STAGE  = 2;                   // least reliable positions and syndrome known
  localparam int LOOKUP_STAGE  = SEARCH_STAGE + 1;    // correction lookup half done
  localparam int WINNER_STAGE  = LOOKUP_STAGE + 1;
  localparam int CORRECT_STAGE = WINNER_STAGE + 1;    // data corrected

  // DATA DELAY
  logic [CW_DATA-1:0] data_pipe [1:DECODER_LATENCY];
  logic [CW_DATA-1:0] flip;

  always_ff @(posedge clk) begin
    data_pipe[1] <= in_hard[CW_DATA-1:0];
    for (int n = 2; n <= DECODER_LATENCY; n++) begin
      if (n == CORRECT_STAGE) begin
        data_pipe[n] <= data_pipe[n-1] ^ flip;
      end else begin
        data_pipe[n] <= data_pipe[n-1];
      end
    end
  end

  // SYNDROME OF THE RECEIVED WORD
  logic [6:0] syndrome;
  logic       parity;

  chase_syndrome u_syndrome (
    .clk      (clk),
    .in_hard  (in_hard),
    .syndrome (syndrome),
    .parity   (parity)
  );

  // LEAST RELIABLE POSITIONS
  logic [LRP_COUNT-1:0][6:0] lrp_column;
  logic [LRP_COUNT-1:0]      lrp_present;
  logic [LRP_COUNT-1:0]      lrp_rel;

  chase_lrp_search u_search (
    .clk         (clk),
    .in_rel      (in_rel),
    .lrp_column  (lrp_column),
    .lrp_present (lrp_present),
    .lrp_rel     (lrp_rel)
  );

  // The reliabilities wait here until the correction syndromes can address them.
  logic [2*CW_BITS-1:0] rel_pipe [1:SEARCH_STAGE];

  always_ff @(posedge clk) begin
    rel_pipe[1] <= in_rel;
    for (int n = 2; n <= SEARCH_STAGE; n++) begin
      rel_pipe[n] <= rel_pipe[n-1];
    end
  end

  // CANDIDATES
  // Pair k holds patterns 2k and 2k+1, which differ only in the first position, so
  // exactly one of them has odd parity and is corrected at the column of its
  // syndrome. The even member is never needed apart from a clean received word:
  // its word is also reached by the lower pattern without its highest flip, which
  // then corrects that position at the same metric.
  logic [PAIRS-1:0]      first_odd;
  logic [PAIRS-1:0][6:0] lookup_syndrome;
  logic [PAIRS-1:0][3:0] pair_cost;
  logic                  clean;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam logic [LRP_COUNT-1:0] FLIPS = 2 * k;

    logic [6:0] base;
    logic [3:0] sum;
    logic       missing;

    always_comb begin
      base    = syndrome;
      sum     = 4'd0;
      missing = 1'b0;
      for (int i = 0; i < LRP_COUNT; i++) begin
        if (FLIPS[i] || (i == 0 && !first_odd[k])) begin
          base    = base ^ lrp_column[i];
          sum     = sum + (lrp_rel[i] ? 4'd3 : 4'd1);
          missing = missing | !lrp_present[i];
        end
      end
    end

    assign first_odd[k]       = parity ^ (^FLIPS);
    assign lookup_syndrome[k] = base;
    assign pair_cost[k]       = (missing || sum > 4'd8) ? 4'd8 : sum;
  end

  assign clean = (syndrome == 7'd0) && !parity;

  // CORRECTION RELIABILITIES
  logic [255:0]          rel_by_column;
  logic [PAIRS-1:0][1:0] correction_rel;

  for (genvar j = 0; j < CW_BITS; j++) begin : g_reorder
    assign rel_by_column[2*column(j)+:2] = rel_pipe[SEARCH_STAGE][2*j+:2];
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_lookup
    chase_cost_lookup u_lookup (
      .clk           (clk),
      .rel_by_column (rel_by_column),
      .syndrome      (lookup_syndrome[k]),
      .rel           (correction_rel[k])
    );
  end

  // CANDIDATE STATE
  // Costs wait for the lookup, and the columns for the winner.
  logic [PAIRS-1:0][3:0]     pair_cost_pipe       [SEARCH_STAGE+1:LOOKUP_STAGE];
  logic                      clean_pipe           [SEARCH_STAGE+1:LOOKUP_STAGE];
  logic [PAIRS-1:0]          first_odd_pipe       [SEARCH_STAGE+1:WINNER_STAGE];
  logic [PAIRS-1:0][6:0]     lookup_syndrome_pipe [SEARCH_STAGE+1:WINNER_STAGE];
  logic [LRP_COUNT-1:0][6:0] lrp_column_pipe      [SEARCH_STAGE+1:WINNER_STAGE];

  always_ff @(posedge clk) begin
    pair_cost_pipe[SEARCH_STAGE+1]       <= pair_cost;
    clean_pipe[SEARCH_STAGE+1]           <= clean;
    first_odd_pipe[SEARCH_STAGE+1]       <= first_odd;
    lookup_syndrome_pipe[SEARCH_STAGE+1] <= lookup_syndrome;
    lrp_column_pipe[SEARCH_STAGE+1]      <= lrp_column;
    for (int n = SEARCH_STAGE + 2; n <= LOOKUP_STAGE; n++) begin
      pair_cost_pipe[n] <= pair_cost_pipe[n-1];
      clean_pipe[n]     <= clean_pipe[n-1];
    end
    for (int n = SEARCH_STAGE + 2; n <= WINNER_STAGE; n++) begin
      first_odd_pipe[n]       <= first_odd_pipe[n-1];
      lookup_syndrome_pipe[n] <= lookup_syndrome_pipe[n-1];
      lrp_column_pipe[n]      <= lrp_column_pipe[n-1];
    end
  end

  // SELECTION
  logic [PAIRS-1:0] winner;
  logic             winner_clean;

  chase_select u_select (
    .clk            (clk),
    .clean          (clean_pipe[LOOKUP_STAGE]),
    .pair_cost      (pair_cost_pipe[LOOKUP_STAGE]),
    .correction_rel (correction_rel),
    .winner         (winner),
    .winner_clean   (winner_clean)
  );

  // CHANGED POSITIONS OF THE WINNER
  // An unused source is set to column 0, the overall parity position, so the data
  // decode needs no enable.
  logic [LRP_COUNT:0][6:0] flip_column;
  logic [CORR_W-1:0]       corrected;

  always_comb begin
    flip_column = '0;
    corrected   = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (winner[k]) begin
        for (int i = 1; i < LRP_COUNT; i++) begin
          if (((2 * k) & (1 << i)) != 0) begin
            flip_column[i] = flip_column[i] | lrp_column_pipe[WINNER_STAGE][i];
          end
        end
        if (!first_odd_pipe[WINNER_STAGE][k]) begin
          flip_column[0] = flip_column[0] | lrp_column_pipe[WINNER_STAGE][0];
        end
        flip_column[LRP_COUNT] = flip_column[LRP_COUNT] | lookup_syndrome_pipe[WINNER_STAGE][k];
        corrected = corrected | CORR_W'($countones(2 * k) + 1 + !first_odd_pipe[WINNER_STAGE][k]);
      end
    end
  end

  chase_flip #(
    .SOURCES (LRP_COUNT + 1)
  ) u_flip (
    .flip_column (flip_column),
    .flip        (flip)
  );

  // RESULT FLAGS
  logic [CORR_W-1:0] corrected_pipe     [CORRECT_STAGE:DECODER_LATENCY];
  logic              uncorrectable_pipe [CORRECT_STAGE:DECODER_LATENCY];

  always_ff @(posedge clk) begin
    corrected_pipe[CORRECT_STAGE]     <= corrected;
    uncorrectable_pipe[CORRECT_STAGE] <= !winner_clean && !(|winner);
    for (int n = CORRECT_STAGE + 1; n <= DECODER_LATENCY; n++) begin
      corrected_pipe[n]     <= corrected_pipe[n-1];
      uncorrectable_pipe[n] <= uncorrectable_pipe[n-1];
    end
  end

  assign out_data          = data_pipe[DECODER_LATENCY];
  assign out_corrected     = corrected_pipe[DECODER_LATENCY];
  assign out_uncorrectable = uncorrectable_pipe[DECODER_LATENCY];

endmodule
