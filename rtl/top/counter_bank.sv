// Corrected-bit, uncorrectable-codeword and marker-loss counters of the eight lanes.
module counter_bank
  import ifec_pkg::*;
#(
  parameter int LOW_W = 4
) (
  input  logic                        clk_lane,
  input  logic [LANES-1:0]            rst_lane_n,  // each lane's own reset copy
  input  logic [LANES-1:0][3:0]       corrected,
  input  logic [LANES-1:0][1:0]       uncorrectable,
  input  logic [LANES-1:0]            marker_loss,
  input  logic [3*LANES-1:0]          clear,     // lane N at 3N + {0 corrected, 1 uncorrectable, 2 marker loss}
  output logic [3*LANES-1:0][31:0]    count,
  output logic [3*LANES-1:0]          carry      // pending carry of each count
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    sat_counter #(.INC_W(4), .LOW_W(LOW_W)) u_corrected (
      .clk_lane   (clk_lane),
      .rst_lane_n (rst_lane_n[lane]),
      .increment  (corrected[lane]),
      .clear      (clear[3*lane]),
      .count      (count[3*lane]),
      .carry      (carry[3*lane])
    );

    sat_counter #(.INC_W(2), .LOW_W(LOW_W)) u_uncorrectable (
      .clk_lane   (clk_lane),
      .rst_lane_n (rst_lane_n[lane]),
      .increment  (uncorrectable[lane]),
      .clear      (clear[3*lane+1]),
      .count      (count[3*lane+1]),
      .carry      (carry[3*lane+1])
    );

    sat_counter #(.INC_W(1), .LOW_W(LOW_W)) u_marker_loss (
      .clk_lane   (clk_lane),
      .rst_lane_n (rst_lane_n[lane]),
      .increment  (marker_loss[lane]),
      .clear      (clear[3*lane+2]),
      .count      (count[3*lane+2]),
      .carry      (carry[3*lane+2])
    );

  end

endmodule
