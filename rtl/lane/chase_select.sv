// Metric of every candidate and choice of the best one.
module chase_select
  import ifec_pkg::*;
(
  input  logic                       clk,
  input  logic                       clean,            // received word is a codeword
  input  logic [PATTERNS/2-1:0][3:0] pair_cost,        // flips of the odd pattern, saturated at 8
  input  logic [PATTERNS/2-1:0][1:0] correction_rel,
  output logic [PATTERNS/2-1:0]      winner,           // one-hot, zero when clean or uncorrectable
  output logic                       winner_clean
);

  localparam int PAIRS = PATTERNS / 2;

  // METRICS
  logic [PAIRS-1:0]      allowed;
  logic [PAIRS-1:0][2:0] metric;

  for (genvar k = 0; k < PAIRS; k++) begin : g_metric
    logic [3:0] total;

    assign total      = pair_cost[k] + {1'b0, correction_rel[k], 1'b1};
    assign allowed[k] = (total <= 4'(METRIC_LIMIT));
    assign metric[k]  = total[2:0];
  end

  // LEAST METRIC, LOWEST PATTERN ON A TIE
  // Pairs are in pattern order, and a clean word has metric 0 at pattern 0.
  logic [PAIRS-1:0] best;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      best[k] = allowed[k] & !clean;
      for (int q = 0; q < PAIRS; q++) begin
        if (q < k && allowed[q] && metric[q] <= metric[k]) begin
          best[k] = 1'b0;
        end
        if (q > k && allowed[q] && metric[q] < metric[k]) begin
          best[k] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    winner       <= best;
    winner_clean <= clean;
  end

endmodule
