// Empty receive lane with the partition's ports, for tests of the top's own logic.
module ifec_lane
  import ifec_pkg::*;
(
  input  logic                   clk_lane,
  input  logic                   rst_lane_n,

  // NORTH
  input  logic [SOFT_W-1:0]      rx_soft,
  input  logic                   rx_valid,
  output logic [OUT_W-1:0]       rsd_data,
  output logic                   rsd_valid,
  output logic                   rsd_cw_start,
  output logic                   rsd_marker,

  // EAST
  output logic                   seq_mk_valid,
  output logic                   seq_mk_good,
  output logic [1:0]             seq_mk_index,
  output logic                   seq_mk_mode,
  output logic                   seq_mk_pending,
  output logic [1:0]             seq_mk_count,
  input  logic                   seq_cmd_valid,
  input  logic [1:0]             seq_cmd_index,
  input  logic                   seq_cmd_target,
  input  logic                   seq_cmd_hold,
  output logic                   dsk_locked,
  output logic                   dsk_marker,
  input  logic                   dsk_rd_en,

  // SOUTH
  input  logic [3:0]             cfg_groups,
  input  logic [2:0]             cfg_lane_id,
  output logic                   sts_locked,
  output logic                   sts_path,
  output logic [3:0]             sts_corrected,
  output logic [1:0]             sts_uncorrectable,
  output logic                   sts_marker_loss,
  output logic                   sts_repair,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  assign rsd_data          = '0;
  assign rsd_valid         = 1'b0;
  assign rsd_cw_start      = 1'b0;
  assign rsd_marker        = 1'b0;
  assign seq_mk_valid      = 1'b0;
  assign seq_mk_good       = 1'b0;
  assign seq_mk_index      = '0;
  assign seq_mk_mode       = 1'b0;
  assign seq_mk_pending    = 1'b0;
  assign seq_mk_count      = '0;
  assign dsk_locked        = 1'b0;
  assign dsk_marker        = 1'b0;
  assign sts_locked        = 1'b0;
  assign sts_path          = 1'b0;
  assign sts_corrected     = '0;
  assign sts_uncorrectable = '0;
  assign sts_marker_loss   = 1'b0;
  assign sts_repair        = 1'b0;
  assign scan_out          = '0;

endmodule
