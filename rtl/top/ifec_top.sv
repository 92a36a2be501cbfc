// Eight receive lanes under a shared sequencer, deskew controller, counters and register port.
module ifec_top
  import ifec_pkg::*;
(
  input  logic                    clk_lane,
  input  logic                    clk_reg,
  input  logic                    rst_lane_n,
  input  logic                    rst_reg_n,
  input  logic [SOFT_W-1:0]       eq0_soft,
  input  logic                    eq0_valid,
  input  logic [SOFT_W-1:0]       eq1_soft,
  input  logic                    eq1_valid,
  input  logic [SOFT_W-1:0]       eq2_soft,
  input  logic                    eq2_valid,
  input  logic [SOFT_W-1:0]       eq3_soft,
  input  logic                    eq3_valid,
  input  logic [SOFT_W-1:0]       eq4_soft,
  input  logic                    eq4_valid,
  input  logic [SOFT_W-1:0]       eq5_soft,
  input  logic                    eq5_valid,
  input  logic [SOFT_W-1:0]       eq6_soft,
  input  logic                    eq6_valid,
  input  logic [SOFT_W-1:0]       eq7_soft,
  input  logic                    eq7_valid,
  output logic [OUT_W-1:0]        rsd0_data,
  output logic                    rsd0_valid,
  output logic                    rsd0_cw_start,
  output logic                    rsd0_marker,
  output logic [OUT_W-1:0]        rsd1_data,
  output logic                    rsd1_valid,
  output logic                    rsd1_cw_start,
  output logic                    rsd1_marker,
  output logic [OUT_W-1:0]        rsd2_data,
  output logic                    rsd2_valid,
  output logic                    rsd2_cw_start,
  output logic                    rsd2_marker,
  output logic [OUT_W-1:0]        rsd3_data,
  output logic                    rsd3_valid,
  output logic                    rsd3_cw_start,
  output logic                    rsd3_marker,
  output logic [OUT_W-1:0]        rsd4_data,
  output logic                    rsd4_valid,
  output logic                    rsd4_cw_start,
  output logic                    rsd4_marker,
  output logic [OUT_W-1:0]        rsd5_data,
  output logic                    rsd5_valid,
  output logic                    rsd5_cw_start,
  output logic                    rsd5_marker,
  output logic [OUT_W-1:0]        rsd6_data,
  output logic                    rsd6_valid,
  output logic                    rsd6_cw_start,
  output logic                    rsd6_marker,
  output logic [OUT_W-1:0]        rsd7_data,
  output logic                    rsd7_valid,
  output logic                    rsd7_cw_start,
  output logic                    rsd7_marker,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  localparam int COUNTER_LOW_W = 4;   // low part of each counter, below its pending carry

  // LANE-SIDE NETS
  logic [LANES-1:0][OUT_W-1:0]       lane_rsd_data;
  logic [LANES-1:0]                  lane_rsd_valid;
  logic [LANES-1:0]                  lane_rsd_cw_start;
  logic [LANES-1:0]                  lane_rsd_marker;
  logic [LANES-1:0][OUT_W-1:0]       spine_data;
  logic [LANES-1:0]                  spine_valid;
  logic [LANES-1:0]                  spine_cw_start;
  logic [LANES-1:0]                  spine_marker;

  logic [LANES-1:0]                  lane_mk_valid;
  logic [LANES-1:0]                  lane_mk_good;
  logic [LANES-1:0][1:0]             lane_mk_index;
  logic [LANES-1:0]                  lane_mk_mode;
  logic [LANES-1:0]                  lane_mk_pending;
  logic [LANES-1:0][1:0]             lane_mk_count;
  logic [LANES-1:0]                  lane_dsk_locked;
  logic [LANES-1:0]                  lane_dsk_marker;
  logic [LANES-1:0]                  report_valid;
  logic [LANES-1:0]                  report_good;
  logic [LANES-1:0][1:0]             report_index;
  logic [LANES-1:0]                  report_mode;
  logic [LANES-1:0]                  report_pending;
  logic [LANES-1:0][1:0]             report_count;
  logic [LANES-1:0]                  deskew_locked;
  logic [LANES-1:0]                  deskew_marker;

  logic [LANES-1:0]                  lane_sts_locked;
  logic [LANES-1:0]                  lane_sts_path;
  logic [LANES-1:0][3:0]             lane_sts_corrected;
  logic [LANES-1:0][1:0]             lane_sts_uncorrectable;
  logic [LANES-1:0]                  lane_sts_marker_loss;
  logic [LANES-1:0]                  lane_sts_repair;
  logic [LANES-1:0]                  south_locked;
  logic [LANES-1:0]                  south_path;
  logic [LANES-1:0][3:0]             south_corrected;
  logic [LANES-1:0][1:0]             south_uncorrectable;
  logic [LANES-1:0]                  south_marker_loss;
  logic [LANES-1:0]                  south_repair;
  logic [LANES-1:0]                  status_locked;
  logic [LANES-1:0]                  status_path;
  logic [LANES-1:0][3:0]             event_corrected;
  logic [LANES-1:0][1:0]             event_uncorrectable;
  logic [LANES-1:0]                  event_marker_loss;
  logic [LANES-1:0]                  event_repair;

  logic [LANES:0][LANE_CHAINS-1:0]   lane_scan;

  logic [LANES-1:0]                  lane_cmd_valid;
  logic [LANES-1:0][1:0]             lane_cmd_index;
  logic [LANES-1:0]                  lane_cmd_target;
  logic [LANES-1:0]                  lane_cmd_hold;
  logic [LANES-1:0]                  lane_rd_en;

  // SHARED CONTROL NETS
  logic                              lane_reset_sync_n;
  logic                              core_reset_n;      // centre logic of the lane domain
  logic                              reg_reset_n;
  logic                              seq_cmd_valid;
  logic [1:0]                        seq_cmd_index;
  logic                              seq_cmd_target;
  logic                              seq_cmd_hold;
  logic                              dsk_rd_en;
  logic [3:0]                        cfg_groups;

  logic                              port_request;
  logic                              port_write;
  logic [15:0]                       port_address;
  logic [31:0]                       port_write_data;
  logic                              port_acknowledge;
  logic                              port_reset_note;
  logic                              port_note_taken;
  logic                              file_access;
  logic                              file_write;
  logic [15:0]                       file_address;
  logic [31:0]                       file_write_data;
  logic [31:0]                       file_read_data;
  logic                              file_done;
  logic [3*LANES-1:0][31:0]          counter;
  logic [3*LANES-1:0]                counter_carry;
  logic [3*LANES-1:0]                counter_clear;

  // ROW STAGE NETS
  // Each half of the row is a chain of row stages, lanes 3 to 0 in the west and 4 to 7 in
  // the east. CONFIG.groups and counter reads run out along it from the centre, and a read
  // comes back through the same stages.
  logic [LANES-1:0]                  lane_reset_n;      // each lane's own copy
  logic [LANES-1:0][3:0]             lane_groups;
  logic                              request_strobe;
  logic                              request_read;
  logic [2:0]                        request_lane;
  logic [1:0]                        request_kind;
  logic [LANES-1:0]                  outward_strobe;
  logic [LANES-1:0]                  outward_read;
  logic [LANES-1:0][2:0]             outward_lane;
  logic [LANES-1:0][1:0]             outward_kind;
  logic [LANES-1:0]                  inward_strobe;
  logic [LANES-1:0][31:0]            inward_data;
  logic [LANES-1:0]                  inward_carry;

  // RESETS
  reset_sync u_lane_reset_sync (
    .clk         (clk_lane),
    .rst_async_n (rst_lane_n),
    .rst_n       (lane_reset_sync_n)
  );

  always_ff @(posedge clk_lane) begin
    core_reset_n <= lane_reset_sync_n;
  end

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_n       (reg_reset_n)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign lane_scan[0]                        = scan_in[LANE_CHAINS-1:0];
  assign scan_out[LANE_CHAINS-1:0]           = lane_scan[LANES];
  assign scan_out[TOP_CHAINS-1:LANE_CHAINS]  = '0;

  // LANE 0
  bcast_stage u_bcast_lane0 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[0]),
    .out_cmd_index  (lane_cmd_index[0]),
    .out_cmd_target (lane_cmd_target[0]),
    .out_cmd_hold   (lane_cmd_hold[0]),
    .out_rd_en      (lane_rd_en[0])
  );

  ifec_lane u_lane0 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[0]),
    .rx_soft           (eq0_soft),
    .rx_valid          (eq0_valid),
    .rsd_data          (lane_rsd_data[0]),
    .rsd_valid         (lane_rsd_valid[0]),
    .rsd_cw_start      (lane_rsd_cw_start[0]),
    .rsd_marker        (lane_rsd_marker[0]),
    .seq_mk_valid      (lane_mk_valid[0]),
    .seq_mk_good       (lane_mk_good[0]),
    .seq_mk_index      (lane_mk_index[0]),
    .seq_mk_mode       (lane_mk_mode[0]),
    .seq_mk_pending    (lane_mk_pending[0]),
    .seq_mk_count      (lane_mk_count[0]),
    .seq_cmd_valid     (lane_cmd_valid[0]),
    .seq_cmd_index     (lane_cmd_index[0]),
    .seq_cmd_target    (lane_cmd_target[0]),
    .seq_cmd_hold      (lane_cmd_hold[0]),
    .dsk_locked        (lane_dsk_locked[0]),
    .dsk_marker        (lane_dsk_marker[0]),
    .dsk_rd_en         (lane_rd_en[0]),
    .cfg_groups        (lane_groups[0]),
    .cfg_lane_id       (3'd0),
    .sts_locked        (lane_sts_locked[0]),
    .sts_path          (lane_sts_path[0]),
    .sts_corrected     (lane_sts_corrected[0]),
    .sts_uncorrectable (lane_sts_uncorrectable[0]),
    .sts_marker_loss   (lane_sts_marker_loss[0]),
    .sts_repair        (lane_sts_repair[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[0]),
    .scan_out          (lane_scan[1])
  );

  spine_stage u_spine_a_lane0 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[0]),
    .in_valid     (lane_rsd_valid[0]),
    .in_cw_start  (lane_rsd_cw_start[0]),
    .in_marker    (lane_rsd_marker[0]),
    .out_data     (spine_data[0]),
    .out_valid    (spine_valid[0]),
    .out_cw_start (spine_cw_start[0]),
    .out_marker   (spine_marker[0])
  );

  spine_stage u_spine_b_lane0 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[0]),
    .in_valid     (spine_valid[0]),
    .in_cw_start  (spine_cw_start[0]),
    .in_marker    (spine_marker[0]),
    .out_data     (rsd0_data),
    .out_valid    (rsd0_valid),
    .out_cw_start (rsd0_cw_start),
    .out_marker   (rsd0_marker)
  );

  east_stage u_east_lane0 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[0]),
    .in_mk_good     (lane_mk_good[0]),
    .in_mk_index    (lane_mk_index[0]),
    .in_mk_mode     (lane_mk_mode[0]),
    .in_mk_pending  (lane_mk_pending[0]),
    .in_mk_count    (lane_mk_count[0]),
    .in_dsk_locked  (lane_dsk_locked[0]),
    .in_dsk_marker  (lane_dsk_marker[0]),
    .out_mk_valid   (report_valid[0]),
    .out_mk_good    (report_good[0]),
    .out_mk_index   (report_index[0]),
    .out_mk_mode    (report_mode[0]),
    .out_mk_pending (report_pending[0]),
    .out_mk_count   (report_count[0]),
    .out_dsk_locked (deskew_locked[0]),
    .out_dsk_marker (deskew_marker[0])
  );

  south_stage u_south_a_lane0 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[0]),
    .in_locked         (lane_sts_locked[0]),
    .in_path           (lane_sts_path[0]),
    .in_corrected      (lane_sts_corrected[0]),
    .in_uncorrectable  (lane_sts_uncorrectable[0]),
    .in_marker_loss    (lane_sts_marker_loss[0]),
    .in_repair         (lane_sts_repair[0]),
    .out_locked        (south_locked[0]),
    .out_path          (south_path[0]),
    .out_corrected     (south_corrected[0]),
    .out_uncorrectable (south_uncorrectable[0]),
    .out_marker_loss   (south_marker_loss[0]),
    .out_repair        (south_repair[0])
  );

  south_stage u_south_b_lane0 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[0]),
    .in_locked         (south_locked[0]),
    .in_path           (south_path[0]),
    .in_corrected      (south_corrected[0]),
    .in_uncorrectable  (south_uncorrectable[0]),
    .in_marker_loss    (south_marker_loss[0]),
    .in_repair         (south_repair[0]),
    .out_locked        (status_locked[0]),
    .out_path          (status_path[0]),
    .out_corrected     (event_corrected[0]),
    .out_uncorrectable (event_uncorrectable[0]),
    .out_marker_loss   (event_marker_loss[0]),
    .out_repair        (event_repair[0])
  );

  row_stage #(.LANE(3'd0)) u_row_lane0 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[0]),
    .groups_in         (lane_groups[1]),
    .groups            (lane_groups[0]),
    .outward_strobe_in (outward_strobe[1]),
    .outward_read_in   (outward_read[1]),
    .outward_lane_in   (outward_lane[1]),
    .outward_kind_in   (outward_kind[1]),
    .outward_strobe    (outward_strobe[0]),
    .outward_read      (outward_read[0]),
    .outward_lane      (outward_lane[0]),
    .outward_kind      (outward_kind[0]),
    .inward_strobe_in  (outward_strobe[0]),
    .inward_data_in    (32'd0),
    .inward_carry_in   (1'b0),
    .inward_strobe     (inward_strobe[0]),
    .inward_data       (inward_data[0]),
    .inward_carry      (inward_carry[0]),
    .count             (counter[2:0]),
    .carry             (counter_carry[2:0]),
    .clear             (counter_clear[2:0])
  );

  // LANE 1
  bcast_stage u_bcast_lane1 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[1]),
    .out_cmd_index  (lane_cmd_index[1]),
    .out_cmd_target (lane_cmd_target[1]),
    .out_cmd_hold   (lane_cmd_hold[1]),
    .out_rd_en      (lane_rd_en[1])
  );

  ifec_lane u_lane1 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[1]),
    .rx_soft           (eq1_soft),
    .rx_valid          (eq1_valid),
    .rsd_data          (lane_rsd_data[1]),
    .rsd_valid         (lane_rsd_valid[1]),
    .rsd_cw_start      (lane_rsd_cw_start[1]),
    .rsd_marker        (lane_rsd_marker[1]),
    .seq_mk_valid      (lane_mk_valid[1]),
    .seq_mk_good       (lane_mk_good[1]),
    .seq_mk_index      (lane_mk_index[1]),
    .seq_mk_mode       (lane_mk_mode[1]),
    .seq_mk_pending    (lane_mk_pending[1]),
    .seq_mk_count      (lane_mk_count[1]),
    .seq_cmd_valid     (lane_cmd_valid[1]),
    .seq_cmd_index     (lane_cmd_index[1]),
    .seq_cmd_target    (lane_cmd_target[1]),
    .seq_cmd_hold      (lane_cmd_hold[1]),
    .dsk_locked        (lane_dsk_locked[1]),
    .dsk_marker        (lane_dsk_marker[1]),
    .dsk_rd_en         (lane_rd_en[1]),
    .cfg_groups        (lane_groups[1]),
    .cfg_lane_id       (3'd1),
    .sts_locked        (lane_sts_locked[1]),
    .sts_path          (lane_sts_path[1]),
    .sts_corrected     (lane_sts_corrected[1]),
    .sts_uncorrectable (lane_sts_uncorrectable[1]),
    .sts_marker_loss   (lane_sts_marker_loss[1]),
    .sts_repair        (lane_sts_repair[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[1]),
    .scan_out          (lane_scan[2])
  );

  spine_stage u_spine_a_lane1 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[1]),
    .in_valid     (lane_rsd_valid[1]),
    .in_cw_start  (lane_rsd_cw_start[1]),
    .in_marker    (lane_rsd_marker[1]),
    .out_data     (spine_data[1]),
    .out_valid    (spine_valid[1]),
    .out_cw_start (spine_cw_start[1]),
    .out_marker   (spine_marker[1])
  );

  spine_stage u_spine_b_lane1 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[1]),
    .in_valid     (spine_valid[1]),
    .in_cw_start  (spine_cw_start[1]),
    .in_marker    (spine_marker[1]),
    .out_data     (rsd1_data),
    .out_valid    (rsd1_valid),
    .out_cw_start (rsd1_cw_start),
    .out_marker   (rsd1_marker)
  );

  east_stage u_east_lane1 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[1]),
    .in_mk_good     (lane_mk_good[1]),
    .in_mk_index    (lane_mk_index[1]),
    .in_mk_mode     (lane_mk_mode[1]),
    .in_mk_pending  (lane_mk_pending[1]),
    .in_mk_count    (lane_mk_count[1]),
    .in_dsk_locked  (lane_dsk_locked[1]),
    .in_dsk_marker  (lane_dsk_marker[1]),
    .out_mk_valid   (report_valid[1]),
    .out_mk_good    (report_good[1]),
    .out_mk_index   (report_index[1]),
    .out_mk_mode    (report_mode[1]),
    .out_mk_pending (report_pending[1]),
    .out_mk_count   (report_count[1]),
    .out_dsk_locked (deskew_locked[1]),
    .out_dsk_marker (deskew_marker[1])
  );

  south_stage u_south_a_lane1 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[1]),
    .in_locked         (lane_sts_locked[1]),
    .in_path           (lane_sts_path[1]),
    .in_corrected      (lane_sts_corrected[1]),
    .in_uncorrectable  (lane_sts_uncorrectable[1]),
    .in_marker_loss    (lane_sts_marker_loss[1]),
    .in_repair         (lane_sts_repair[1]),
    .out_locked        (south_locked[1]),
    .out_path          (south_path[1]),
    .out_corrected     (south_corrected[1]),
    .out_uncorrectable (south_uncorrectable[1]),
    .out_marker_loss   (south_marker_loss[1]),
    .out_repair        (south_repair[1])
  );

  south_stage u_south_b_lane1 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[1]),
    .in_locked         (south_locked[1]),
    .in_path           (south_path[1]),
    .in_corrected      (south_corrected[1]),
    .in_uncorrectable  (south_uncorrectable[1]),
    .in_marker_loss    (south_marker_loss[1]),
    .in_repair         (south_repair[1]),
    .out_locked        (status_locked[1]),
    .out_path          (status_path[1]),
    .out_corrected     (event_corrected[1]),
    .out_uncorrectable (event_uncorrectable[1]),
    .out_marker_loss   (event_marker_loss[1]),
    .out_repair        (event_repair[1])
  );

  row_stage #(.LANE(3'd1)) u_row_lane1 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[1]),
    .groups_in         (lane_groups[2]),
    .groups            (lane_groups[1]),
    .outward_strobe_in (outward_strobe[2]),
    .outward_read_in   (outward_read[2]),
    .outward_lane_in   (outward_lane[2]),
    .outward_kind_in   (outward_kind[2]),
    .outward_strobe    (outward_strobe[1]),
    .outward_read      (outward_read[1]),
    .outward_lane      (outward_lane[1]),
    .outward_kind      (outward_kind[1]),
    .inward_strobe_in  (inward_strobe[0]),
    .inward_data_in    (inward_data[0]),
    .inward_carry_in   (inward_carry[0]),
    .inward_strobe     (inward_strobe[1]),
    .inward_data       (inward_data[1]),
    .inward_carry      (inward_carry[1]),
    .count             (counter[5:3]),
    .carry             (counter_carry[5:3]),
    .clear             (counter_clear[5:3])
  );

  // LANE 2
  bcast_stage u_bcast_lane2 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[2]),
    .out_cmd_index  (lane_cmd_index[2]),
    .out_cmd_target (lane_cmd_target[2]),
    .out_cmd_hold   (lane_cmd_hold[2]),
    .out_rd_en      (lane_rd_en[2])
  );

  ifec_lane u_lane2 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[2]),
    .rx_soft           (eq2_soft),
    .rx_valid          (eq2_valid),
    .rsd_data          (lane_rsd_data[2]),
    .rsd_valid         (lane_rsd_valid[2]),
    .rsd_cw_start      (lane_rsd_cw_start[2]),
    .rsd_marker        (lane_rsd_marker[2]),
    .seq_mk_valid      (lane_mk_valid[2]),
    .seq_mk_good       (lane_mk_good[2]),
    .seq_mk_index      (lane_mk_index[2]),
    .seq_mk_mode       (lane_mk_mode[2]),
    .seq_mk_pending    (lane_mk_pending[2]),
    .seq_mk_count      (lane_mk_count[2]),
    .seq_cmd_valid     (lane_cmd_valid[2]),
    .seq_cmd_index     (lane_cmd_index[2]),
    .seq_cmd_target    (lane_cmd_target[2]),
    .seq_cmd_hold      (lane_cmd_hold[2]),
    .dsk_locked        (lane_dsk_locked[2]),
    .dsk_marker        (lane_dsk_marker[2]),
    .dsk_rd_en         (lane_rd_en[2]),
    .cfg_groups        (lane_groups[2]),
    .cfg_lane_id       (3'd2),
    .sts_locked        (lane_sts_locked[2]),
    .sts_path          (lane_sts_path[2]),
    .sts_corrected     (lane_sts_corrected[2]),
    .sts_uncorrectable (lane_sts_uncorrectable[2]),
    .sts_marker_loss   (lane_sts_marker_loss[2]),
    .sts_repair        (lane_sts_repair[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[2]),
    .scan_out          (lane_scan[3])
  );

  spine_stage u_spine_a_lane2 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[2]),
    .in_valid     (lane_rsd_valid[2]),
    .in_cw_start  (lane_rsd_cw_start[2]),
    .in_marker    (lane_rsd_marker[2]),
    .out_data     (spine_data[2]),
    .out_valid    (spine_valid[2]),
    .out_cw_start (spine_cw_start[2]),
    .out_marker   (spine_marker[2])
  );

  spine_stage u_spine_b_lane2 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[2]),
    .in_valid     (spine_valid[2]),
    .in_cw_start  (spine_cw_start[2]),
    .in_marker    (spine_marker[2]),
    .out_data     (rsd2_data),
    .out_valid    (rsd2_valid),
    .out_cw_start (rsd2_cw_start),
    .out_marker   (rsd2_marker)
  );

  east_stage u_east_lane2 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[2]),
    .in_mk_good     (lane_mk_good[2]),
    .in_mk_index    (lane_mk_index[2]),
    .in_mk_mode     (lane_mk_mode[2]),
    .in_mk_pending  (lane_mk_pending[2]),
    .in_mk_count    (lane_mk_count[2]),
    .in_dsk_locked  (lane_dsk_locked[2]),
    .in_dsk_marker  (lane_dsk_marker[2]),
    .out_mk_valid   (report_valid[2]),
    .out_mk_good    (report_good[2]),
    .out_mk_index   (report_index[2]),
    .out_mk_mode    (report_mode[2]),
    .out_mk_pending (report_pending[2]),
    .out_mk_count   (report_count[2]),
    .out_dsk_locked (deskew_locked[2]),
    .out_dsk_marker (deskew_marker[2])
  );

  south_stage u_south_a_lane2 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[2]),
    .in_locked         (lane_sts_locked[2]),
    .in_path           (lane_sts_path[2]),
    .in_corrected      (lane_sts_corrected[2]),
    .in_uncorrectable  (lane_sts_uncorrectable[2]),
    .in_marker_loss    (lane_sts_marker_loss[2]),
    .in_repair         (lane_sts_repair[2]),
    .out_locked        (south_locked[2]),
    .out_path          (south_path[2]),
    .out_corrected     (south_corrected[2]),
    .out_uncorrectable (south_uncorrectable[2]),
    .out_marker_loss   (south_marker_loss[2]),
    .out_repair        (south_repair[2])
  );

  south_stage u_south_b_lane2 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[2]),
    .in_locked         (south_locked[2]),
    .in_path           (south_path[2]),
    .in_corrected      (south_corrected[2]),
    .in_uncorrectable  (south_uncorrectable[2]),
    .in_marker_loss    (south_marker_loss[2]),
    .in_repair         (south_repair[2]),
    .out_locked        (status_locked[2]),
    .out_path          (status_path[2]),
    .out_corrected     (event_corrected[2]),
    .out_uncorrectable (event_uncorrectable[2]),
    .out_marker_loss   (event_marker_loss[2]),
    .out_repair        (event_repair[2])
  );

  row_stage #(.LANE(3'd2)) u_row_lane2 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[2]),
    .groups_in         (lane_groups[3]),
    .groups            (lane_groups[2]),
    .outward_strobe_in (outward_strobe[3]),
    .outward_read_in   (outward_read[3]),
    .outward_lane_in   (outward_lane[3]),
    .outward_kind_in   (outward_kind[3]),
    .outward_strobe    (outward_strobe[2]),
    .outward_read      (outward_read[2]),
    .outward_lane      (outward_lane[2]),
    .outward_kind      (outward_kind[2]),
    .inward_strobe_in  (inward_strobe[1]),
    .inward_data_in    (inward_data[1]),
    .inward_carry_in   (inward_carry[1]),
    .inward_strobe     (inward_strobe[2]),
    .inward_data       (inward_data[2]),
    .inward_carry      (inward_carry[2]),
    .count             (counter[8:6]),
    .carry             (counter_carry[8:6]),
    .clear             (counter_clear[8:6])
  );

  // LANE 3
  bcast_stage u_bcast_lane3 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[3]),
    .out_cmd_index  (lane_cmd_index[3]),
    .out_cmd_target (lane_cmd_target[3]),
    .out_cmd_hold   (lane_cmd_hold[3]),
    .out_rd_en      (lane_rd_en[3])
  );

  ifec_lane u_lane3 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[3]),
    .rx_soft           (eq3_soft),
    .rx_valid          (eq3_valid),
    .rsd_data          (lane_rsd_data[3]),
    .rsd_valid         (lane_rsd_valid[3]),
    .rsd_cw_start      (lane_rsd_cw_start[3]),
    .rsd_marker        (lane_rsd_marker[3]),
    .seq_mk_valid      (lane_mk_valid[3]),
    .seq_mk_good       (lane_mk_good[3]),
    .seq_mk_index      (lane_mk_index[3]),
    .seq_mk_mode       (lane_mk_mode[3]),
    .seq_mk_pending    (lane_mk_pending[3]),
    .seq_mk_count      (lane_mk_count[3]),
    .seq_cmd_valid     (lane_cmd_valid[3]),
    .seq_cmd_index     (lane_cmd_index[3]),
    .seq_cmd_target    (lane_cmd_target[3]),
    .seq_cmd_hold      (lane_cmd_hold[3]),
    .dsk_locked        (lane_dsk_locked[3]),
    .dsk_marker        (lane_dsk_marker[3]),
    .dsk_rd_en         (lane_rd_en[3]),
    .cfg_groups        (lane_groups[3]),
    .cfg_lane_id       (3'd3),
    .sts_locked        (lane_sts_locked[3]),
    .sts_path          (lane_sts_path[3]),
    .sts_corrected     (lane_sts_corrected[3]),
    .sts_uncorrectable (lane_sts_uncorrectable[3]),
    .sts_marker_loss   (lane_sts_marker_loss[3]),
    .sts_repair        (lane_sts_repair[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[3]),
    .scan_out          (lane_scan[4])
  );

  spine_stage u_spine_a_lane3 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[3]),
    .in_valid     (lane_rsd_valid[3]),
    .in_cw_start  (lane_rsd_cw_start[3]),
    .in_marker    (lane_rsd_marker[3]),
    .out_data     (spine_data[3]),
    .out_valid    (spine_valid[3]),
    .out_cw_start (spine_cw_start[3]),
    .out_marker   (spine_marker[3])
  );

  spine_stage u_spine_b_lane3 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[3]),
    .in_valid     (spine_valid[3]),
    .in_cw_start  (spine_cw_start[3]),
    .in_marker    (spine_marker[3]),
    .out_data     (rsd3_data),
    .out_valid    (rsd3_valid),
    .out_cw_start (rsd3_cw_start),
    .out_marker   (rsd3_marker)
  );

  east_stage u_east_lane3 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[3]),
    .in_mk_good     (lane_mk_good[3]),
    .in_mk_index    (lane_mk_index[3]),
    .in_mk_mode     (lane_mk_mode[3]),
    .in_mk_pending  (lane_mk_pending[3]),
    .in_mk_count    (lane_mk_count[3]),
    .in_dsk_locked  (lane_dsk_locked[3]),
    .in_dsk_marker  (lane_dsk_marker[3]),
    .out_mk_valid   (report_valid[3]),
    .out_mk_good    (report_good[3]),
    .out_mk_index   (report_index[3]),
    .out_mk_mode    (report_mode[3]),
    .out_mk_pending (report_pending[3]),
    .out_mk_count   (report_count[3]),
    .out_dsk_locked (deskew_locked[3]),
    .out_dsk_marker (deskew_marker[3])
  );

  south_stage u_south_a_lane3 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[3]),
    .in_locked         (lane_sts_locked[3]),
    .in_path           (lane_sts_path[3]),
    .in_corrected      (lane_sts_corrected[3]),
    .in_uncorrectable  (lane_sts_uncorrectable[3]),
    .in_marker_loss    (lane_sts_marker_loss[3]),
    .in_repair         (lane_sts_repair[3]),
    .out_locked        (south_locked[3]),
    .out_path          (south_path[3]),
    .out_corrected     (south_corrected[3]),
    .out_uncorrectable (south_uncorrectable[3]),
    .out_marker_loss   (south_marker_loss[3]),
    .out_repair        (south_repair[3])
  );

  south_stage u_south_b_lane3 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[3]),
    .in_locked         (south_locked[3]),
    .in_path           (south_path[3]),
    .in_corrected      (south_corrected[3]),
    .in_uncorrectable  (south_uncorrectable[3]),
    .in_marker_loss    (south_marker_loss[3]),
    .in_repair         (south_repair[3]),
    .out_locked        (status_locked[3]),
    .out_path          (status_path[3]),
    .out_corrected     (event_corrected[3]),
    .out_uncorrectable (event_uncorrectable[3]),
    .out_marker_loss   (event_marker_loss[3]),
    .out_repair        (event_repair[3])
  );

  row_stage #(.LANE(3'd3)) u_row_lane3 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[3]),
    .groups_in         (cfg_groups),
    .groups            (lane_groups[3]),
    .outward_strobe_in (request_strobe),
    .outward_read_in   (request_read),
    .outward_lane_in   (request_lane),
    .outward_kind_in   (request_kind),
    .outward_strobe    (outward_strobe[3]),
    .outward_read      (outward_read[3]),
    .outward_lane      (outward_lane[3]),
    .outward_kind      (outward_kind[3]),
    .inward_strobe_in  (inward_strobe[2]),
    .inward_data_in    (inward_data[2]),
    .inward_carry_in   (inward_carry[2]),
    .inward_strobe     (inward_strobe[3]),
    .inward_data       (inward_data[3]),
    .inward_carry      (inward_carry[3]),
    .count             (counter[11:9]),
    .carry             (counter_carry[11:9]),
    .clear             (counter_clear[11:9])
  );

  // LANE 4
  bcast_stage u_bcast_lane4 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[4]),
    .out_cmd_index  (lane_cmd_index[4]),
    .out_cmd_target (lane_cmd_target[4]),
    .out_cmd_hold   (lane_cmd_hold[4]),
    .out_rd_en      (lane_rd_en[4])
  );

  ifec_lane u_lane4 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[4]),
    .rx_soft           (eq4_soft),
    .rx_valid          (eq4_valid),
    .rsd_data          (lane_rsd_data[4]),
    .rsd_valid         (lane_rsd_valid[4]),
    .rsd_cw_start      (lane_rsd_cw_start[4]),
    .rsd_marker        (lane_rsd_marker[4]),
    .seq_mk_valid      (lane_mk_valid[4]),
    .seq_mk_good       (lane_mk_good[4]),
    .seq_mk_index      (lane_mk_index[4]),
    .seq_mk_mode       (lane_mk_mode[4]),
    .seq_mk_pending    (lane_mk_pending[4]),
    .seq_mk_count      (lane_mk_count[4]),
    .seq_cmd_valid     (lane_cmd_valid[4]),
    .seq_cmd_index     (lane_cmd_index[4]),
    .seq_cmd_target    (lane_cmd_target[4]),
    .seq_cmd_hold      (lane_cmd_hold[4]),
    .dsk_locked        (lane_dsk_locked[4]),
    .dsk_marker        (lane_dsk_marker[4]),
    .dsk_rd_en         (lane_rd_en[4]),
    .cfg_groups        (lane_groups[4]),
    .cfg_lane_id       (3'd4),
    .sts_locked        (lane_sts_locked[4]),
    .sts_path          (lane_sts_path[4]),
    .sts_corrected     (lane_sts_corrected[4]),
    .sts_uncorrectable (lane_sts_uncorrectable[4]),
    .sts_marker_loss   (lane_sts_marker_loss[4]),
    .sts_repair        (lane_sts_repair[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[4]),
    .scan_out          (lane_scan[5])
  );

  spine_stage u_spine_a_lane4 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[4]),
    .in_valid     (lane_rsd_valid[4]),
    .in_cw_start  (lane_rsd_cw_start[4]),
    .in_marker    (lane_rsd_marker[4]),
    .out_data     (spine_data[4]),
    .out_valid    (spine_valid[4]),
    .out_cw_start (spine_cw_start[4]),
    .out_marker   (spine_marker[4])
  );

  spine_stage u_spine_b_lane4 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[4]),
    .in_valid     (spine_valid[4]),
    .in_cw_start  (spine_cw_start[4]),
    .in_marker    (spine_marker[4]),
    .out_data     (rsd4_data),
    .out_valid    (rsd4_valid),
    .out_cw_start (rsd4_cw_start),
    .out_marker   (rsd4_marker)
  );

  east_stage u_east_lane4 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[4]),
    .in_mk_good     (lane_mk_good[4]),
    .in_mk_index    (lane_mk_index[4]),
    .in_mk_mode     (lane_mk_mode[4]),
    .in_mk_pending  (lane_mk_pending[4]),
    .in_mk_count    (lane_mk_count[4]),
    .in_dsk_locked  (lane_dsk_locked[4]),
    .in_dsk_marker  (lane_dsk_marker[4]),
    .out_mk_valid   (report_valid[4]),
    .out_mk_good    (report_good[4]),
    .out_mk_index   (report_index[4]),
    .out_mk_mode    (report_mode[4]),
    .out_mk_pending (report_pending[4]),
    .out_mk_count   (report_count[4]),
    .out_dsk_locked (deskew_locked[4]),
    .out_dsk_marker (deskew_marker[4])
  );

  south_stage u_south_a_lane4 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[4]),
    .in_locked         (lane_sts_locked[4]),
    .in_path           (lane_sts_path[4]),
    .in_corrected      (lane_sts_corrected[4]),
    .in_uncorrectable  (lane_sts_uncorrectable[4]),
    .in_marker_loss    (lane_sts_marker_loss[4]),
    .in_repair         (lane_sts_repair[4]),
    .out_locked        (south_locked[4]),
    .out_path          (south_path[4]),
    .out_corrected     (south_corrected[4]),
    .out_uncorrectable (south_uncorrectable[4]),
    .out_marker_loss   (south_marker_loss[4]),
    .out_repair        (south_repair[4])
  );

  south_stage u_south_b_lane4 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[4]),
    .in_locked         (south_locked[4]),
    .in_path           (south_path[4]),
    .in_corrected      (south_corrected[4]),
    .in_uncorrectable  (south_uncorrectable[4]),
    .in_marker_loss    (south_marker_loss[4]),
    .in_repair         (south_repair[4]),
    .out_locked        (status_locked[4]),
    .out_path          (status_path[4]),
    .out_corrected     (event_corrected[4]),
    .out_uncorrectable (event_uncorrectable[4]),
    .out_marker_loss   (event_marker_loss[4]),
    .out_repair        (event_repair[4])
  );

  row_stage #(.LANE(3'd4)) u_row_lane4 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[4]),
    .groups_in         (cfg_groups),
    .groups            (lane_groups[4]),
    .outward_strobe_in (request_strobe),
    .outward_read_in   (request_read),
    .outward_lane_in   (request_lane),
    .outward_kind_in   (request_kind),
    .outward_strobe    (outward_strobe[4]),
    .outward_read      (outward_read[4]),
    .outward_lane      (outward_lane[4]),
    .outward_kind      (outward_kind[4]),
    .inward_strobe_in  (inward_strobe[5]),
    .inward_data_in    (inward_data[5]),
    .inward_carry_in   (inward_carry[5]),
    .inward_strobe     (inward_strobe[4]),
    .inward_data       (inward_data[4]),
    .inward_carry      (inward_carry[4]),
    .count             (counter[14:12]),
    .carry             (counter_carry[14:12]),
    .clear             (counter_clear[14:12])
  );

  // LANE 5
  bcast_stage u_bcast_lane5 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[5]),
    .out_cmd_index  (lane_cmd_index[5]),
    .out_cmd_target (lane_cmd_target[5]),
    .out_cmd_hold   (lane_cmd_hold[5]),
    .out_rd_en      (lane_rd_en[5])
  );

  ifec_lane u_lane5 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[5]),
    .rx_soft           (eq5_soft),
    .rx_valid          (eq5_valid),
    .rsd_data          (lane_rsd_data[5]),
    .rsd_valid         (lane_rsd_valid[5]),
    .rsd_cw_start      (lane_rsd_cw_start[5]),
    .rsd_marker        (lane_rsd_marker[5]),
    .seq_mk_valid      (lane_mk_valid[5]),
    .seq_mk_good       (lane_mk_good[5]),
    .seq_mk_index      (lane_mk_index[5]),
    .seq_mk_mode       (lane_mk_mode[5]),
    .seq_mk_pending    (lane_mk_pending[5]),
    .seq_mk_count      (lane_mk_count[5]),
    .seq_cmd_valid     (lane_cmd_valid[5]),
    .seq_cmd_index     (lane_cmd_index[5]),
    .seq_cmd_target    (lane_cmd_target[5]),
    .seq_cmd_hold      (lane_cmd_hold[5]),
    .dsk_locked        (lane_dsk_locked[5]),
    .dsk_marker        (lane_dsk_marker[5]),
    .dsk_rd_en         (lane_rd_en[5]),
    .cfg_groups        (lane_groups[5]),
    .cfg_lane_id       (3'd5),
    .sts_locked        (lane_sts_locked[5]),
    .sts_path          (lane_sts_path[5]),
    .sts_corrected     (lane_sts_corrected[5]),
    .sts_uncorrectable (lane_sts_uncorrectable[5]),
    .sts_marker_loss   (lane_sts_marker_loss[5]),
    .sts_repair        (lane_sts_repair[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[5]),
    .scan_out          (lane_scan[6])
  );

  spine_stage u_spine_a_lane5 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[5]),
    .in_valid     (lane_rsd_valid[5]),
    .in_cw_start  (lane_rsd_cw_start[5]),
    .in_marker    (lane_rsd_marker[5]),
    .out_data     (spine_data[5]),
    .out_valid    (spine_valid[5]),
    .out_cw_start (spine_cw_start[5]),
    .out_marker   (spine_marker[5])
  );

  spine_stage u_spine_b_lane5 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[5]),
    .in_valid     (spine_valid[5]),
    .in_cw_start  (spine_cw_start[5]),
    .in_marker    (spine_marker[5]),
    .out_data     (rsd5_data),
    .out_valid    (rsd5_valid),
    .out_cw_start (rsd5_cw_start),
    .out_marker   (rsd5_marker)
  );

  east_stage u_east_lane5 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[5]),
    .in_mk_good     (lane_mk_good[5]),
    .in_mk_index    (lane_mk_index[5]),
    .in_mk_mode     (lane_mk_mode[5]),
    .in_mk_pending  (lane_mk_pending[5]),
    .in_mk_count    (lane_mk_count[5]),
    .in_dsk_locked  (lane_dsk_locked[5]),
    .in_dsk_marker  (lane_dsk_marker[5]),
    .out_mk_valid   (report_valid[5]),
    .out_mk_good    (report_good[5]),
    .out_mk_index   (report_index[5]),
    .out_mk_mode    (report_mode[5]),
    .out_mk_pending (report_pending[5]),
    .out_mk_count   (report_count[5]),
    .out_dsk_locked (deskew_locked[5]),
    .out_dsk_marker (deskew_marker[5])
  );

  south_stage u_south_a_lane5 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[5]),
    .in_locked         (lane_sts_locked[5]),
    .in_path           (lane_sts_path[5]),
    .in_corrected      (lane_sts_corrected[5]),
    .in_uncorrectable  (lane_sts_uncorrectable[5]),
    .in_marker_loss    (lane_sts_marker_loss[5]),
    .in_repair         (lane_sts_repair[5]),
    .out_locked        (south_locked[5]),
    .out_path          (south_path[5]),
    .out_corrected     (south_corrected[5]),
    .out_uncorrectable (south_uncorrectable[5]),
    .out_marker_loss   (south_marker_loss[5]),
    .out_repair        (south_repair[5])
  );

  south_stage u_south_b_lane5 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[5]),
    .in_locked         (south_locked[5]),
    .in_path           (south_path[5]),
    .in_corrected      (south_corrected[5]),
    .in_uncorrectable  (south_uncorrectable[5]),
    .in_marker_loss    (south_marker_loss[5]),
    .in_repair         (south_repair[5]),
    .out_locked        (status_locked[5]),
    .out_path          (status_path[5]),
    .out_corrected     (event_corrected[5]),
    .out_uncorrectable (event_uncorrectable[5]),
    .out_marker_loss   (event_marker_loss[5]),
    .out_repair        (event_repair[5])
  );

  row_stage #(.LANE(3'd5)) u_row_lane5 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[5]),
    .groups_in         (lane_groups[4]),
    .groups            (lane_groups[5]),
    .outward_strobe_in (outward_strobe[4]),
    .outward_read_in   (outward_read[4]),
    .outward_lane_in   (outward_lane[4]),
    .outward_kind_in   (outward_kind[4]),
    .outward_strobe    (outward_strobe[5]),
    .outward_read      (outward_read[5]),
    .outward_lane      (outward_lane[5]),
    .outward_kind      (outward_kind[5]),
    .inward_strobe_in  (inward_strobe[6]),
    .inward_data_in    (inward_data[6]),
    .inward_carry_in   (inward_carry[6]),
    .inward_strobe     (inward_strobe[5]),
    .inward_data       (inward_data[5]),
    .inward_carry      (inward_carry[5]),
    .count             (counter[17:15]),
    .carry             (counter_carry[17:15]),
    .clear             (counter_clear[17:15])
  );

  // LANE 6
  bcast_stage u_bcast_lane6 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[6]),
    .out_cmd_index  (lane_cmd_index[6]),
    .out_cmd_target (lane_cmd_target[6]),
    .out_cmd_hold   (lane_cmd_hold[6]),
    .out_rd_en      (lane_rd_en[6])
  );

  ifec_lane u_lane6 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[6]),
    .rx_soft           (eq6_soft),
    .rx_valid          (eq6_valid),
    .rsd_data          (lane_rsd_data[6]),
    .rsd_valid         (lane_rsd_valid[6]),
    .rsd_cw_start      (lane_rsd_cw_start[6]),
    .rsd_marker        (lane_rsd_marker[6]),
    .seq_mk_valid      (lane_mk_valid[6]),
    .seq_mk_good       (lane_mk_good[6]),
    .seq_mk_index      (lane_mk_index[6]),
    .seq_mk_mode       (lane_mk_mode[6]),
    .seq_mk_pending    (lane_mk_pending[6]),
    .seq_mk_count      (lane_mk_count[6]),
    .seq_cmd_valid     (lane_cmd_valid[6]),
    .seq_cmd_index     (lane_cmd_index[6]),
    .seq_cmd_target    (lane_cmd_target[6]),
    .seq_cmd_hold      (lane_cmd_hold[6]),
    .dsk_locked        (lane_dsk_locked[6]),
    .dsk_marker        (lane_dsk_marker[6]),
    .dsk_rd_en         (lane_rd_en[6]),
    .cfg_groups        (lane_groups[6]),
    .cfg_lane_id       (3'd6),
    .sts_locked        (lane_sts_locked[6]),
    .sts_path          (lane_sts_path[6]),
    .sts_corrected     (lane_sts_corrected[6]),
    .sts_uncorrectable (lane_sts_uncorrectable[6]),
    .sts_marker_loss   (lane_sts_marker_loss[6]),
    .sts_repair        (lane_sts_repair[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[6]),
    .scan_out          (lane_scan[7])
  );

  spine_stage u_spine_a_lane6 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[6]),
    .in_valid     (lane_rsd_valid[6]),
    .in_cw_start  (lane_rsd_cw_start[6]),
    .in_marker    (lane_rsd_marker[6]),
    .out_data     (spine_data[6]),
    .out_valid    (spine_valid[6]),
    .out_cw_start (spine_cw_start[6]),
    .out_marker   (spine_marker[6])
  );

  spine_stage u_spine_b_lane6 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[6]),
    .in_valid     (spine_valid[6]),
    .in_cw_start  (spine_cw_start[6]),
    .in_marker    (spine_marker[6]),
    .out_data     (rsd6_data),
    .out_valid    (rsd6_valid),
    .out_cw_start (rsd6_cw_start),
    .out_marker   (rsd6_marker)
  );

  east_stage u_east_lane6 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[6]),
    .in_mk_good     (lane_mk_good[6]),
    .in_mk_index    (lane_mk_index[6]),
    .in_mk_mode     (lane_mk_mode[6]),
    .in_mk_pending  (lane_mk_pending[6]),
    .in_mk_count    (lane_mk_count[6]),
    .in_dsk_locked  (lane_dsk_locked[6]),
    .in_dsk_marker  (lane_dsk_marker[6]),
    .out_mk_valid   (report_valid[6]),
    .out_mk_good    (report_good[6]),
    .out_mk_index   (report_index[6]),
    .out_mk_mode    (report_mode[6]),
    .out_mk_pending (report_pending[6]),
    .out_mk_count   (report_count[6]),
    .out_dsk_locked (deskew_locked[6]),
    .out_dsk_marker (deskew_marker[6])
  );

  south_stage u_south_a_lane6 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[6]),
    .in_locked         (lane_sts_locked[6]),
    .in_path           (lane_sts_path[6]),
    .in_corrected      (lane_sts_corrected[6]),
    .in_uncorrectable  (lane_sts_uncorrectable[6]),
    .in_marker_loss    (lane_sts_marker_loss[6]),
    .in_repair         (lane_sts_repair[6]),
    .out_locked        (south_locked[6]),
    .out_path          (south_path[6]),
    .out_corrected     (south_corrected[6]),
    .out_uncorrectable (south_uncorrectable[6]),
    .out_marker_loss   (south_marker_loss[6]),
    .out_repair        (south_repair[6])
  );

  south_stage u_south_b_lane6 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[6]),
    .in_locked         (south_locked[6]),
    .in_path           (south_path[6]),
    .in_corrected      (south_corrected[6]),
    .in_uncorrectable  (south_uncorrectable[6]),
    .in_marker_loss    (south_marker_loss[6]),
    .in_repair         (south_repair[6]),
    .out_locked        (status_locked[6]),
    .out_path          (status_path[6]),
    .out_corrected     (event_corrected[6]),
    .out_uncorrectable (event_uncorrectable[6]),
    .out_marker_loss   (event_marker_loss[6]),
    .out_repair        (event_repair[6])
  );

  row_stage #(.LANE(3'd6)) u_row_lane6 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[6]),
    .groups_in         (lane_groups[5]),
    .groups            (lane_groups[6]),
    .outward_strobe_in (outward_strobe[5]),
    .outward_read_in   (outward_read[5]),
    .outward_lane_in   (outward_lane[5]),
    .outward_kind_in   (outward_kind[5]),
    .outward_strobe    (outward_strobe[6]),
    .outward_read      (outward_read[6]),
    .outward_lane      (outward_lane[6]),
    .outward_kind      (outward_kind[6]),
    .inward_strobe_in  (inward_strobe[7]),
    .inward_data_in    (inward_data[7]),
    .inward_carry_in   (inward_carry[7]),
    .inward_strobe     (inward_strobe[6]),
    .inward_data       (inward_data[6]),
    .inward_carry      (inward_carry[6]),
    .count             (counter[20:18]),
    .carry             (counter_carry[20:18]),
    .clear             (counter_clear[20:18])
  );

  // LANE 7
  bcast_stage u_bcast_lane7 (
    .clk_lane       (clk_lane),
    .in_cmd_valid   (seq_cmd_valid),
    .in_cmd_index   (seq_cmd_index),
    .in_cmd_target  (seq_cmd_target),
    .in_cmd_hold    (seq_cmd_hold),
    .in_rd_en       (dsk_rd_en),
    .out_cmd_valid  (lane_cmd_valid[7]),
    .out_cmd_index  (lane_cmd_index[7]),
    .out_cmd_target (lane_cmd_target[7]),
    .out_cmd_hold   (lane_cmd_hold[7]),
    .out_rd_en      (lane_rd_en[7])
  );

  ifec_lane u_lane7 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[7]),
    .rx_soft           (eq7_soft),
    .rx_valid          (eq7_valid),
    .rsd_data          (lane_rsd_data[7]),
    .rsd_valid         (lane_rsd_valid[7]),
    .rsd_cw_start      (lane_rsd_cw_start[7]),
    .rsd_marker        (lane_rsd_marker[7]),
    .seq_mk_valid      (lane_mk_valid[7]),
    .seq_mk_good       (lane_mk_good[7]),
    .seq_mk_index      (lane_mk_index[7]),
    .seq_mk_mode       (lane_mk_mode[7]),
    .seq_mk_pending    (lane_mk_pending[7]),
    .seq_mk_count      (lane_mk_count[7]),
    .seq_cmd_valid     (lane_cmd_valid[7]),
    .seq_cmd_index     (lane_cmd_index[7]),
    .seq_cmd_target    (lane_cmd_target[7]),
    .seq_cmd_hold      (lane_cmd_hold[7]),
    .dsk_locked        (lane_dsk_locked[7]),
    .dsk_marker        (lane_dsk_marker[7]),
    .dsk_rd_en         (lane_rd_en[7]),
    .cfg_groups        (lane_groups[7]),
    .cfg_lane_id       (3'd7),
    .sts_locked        (lane_sts_locked[7]),
    .sts_path          (lane_sts_path[7]),
    .sts_corrected     (lane_sts_corrected[7]),
    .sts_uncorrectable (lane_sts_uncorrectable[7]),
    .sts_marker_loss   (lane_sts_marker_loss[7]),
    .sts_repair        (lane_sts_repair[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (lane_scan[7]),
    .scan_out          (lane_scan[8])
  );

  spine_stage u_spine_a_lane7 (
    .clk_lane     (clk_lane),
    .in_data      (lane_rsd_data[7]),
    .in_valid     (lane_rsd_valid[7]),
    .in_cw_start  (lane_rsd_cw_start[7]),
    .in_marker    (lane_rsd_marker[7]),
    .out_data     (spine_data[7]),
    .out_valid    (spine_valid[7]),
    .out_cw_start (spine_cw_start[7]),
    .out_marker   (spine_marker[7])
  );

  spine_stage u_spine_b_lane7 (
    .clk_lane     (clk_lane),
    .in_data      (spine_data[7]),
    .in_valid     (spine_valid[7]),
    .in_cw_start  (spine_cw_start[7]),
    .in_marker    (spine_marker[7]),
    .out_data     (rsd7_data),
    .out_valid    (rsd7_valid),
    .out_cw_start (rsd7_cw_start),
    .out_marker   (rsd7_marker)
  );

  east_stage u_east_lane7 (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .in_mk_valid    (lane_mk_valid[7]),
    .in_mk_good     (lane_mk_good[7]),
    .in_mk_index    (lane_mk_index[7]),
    .in_mk_mode     (lane_mk_mode[7]),
    .in_mk_pending  (lane_mk_pending[7]),
    .in_mk_count    (lane_mk_count[7]),
    .in_dsk_locked  (lane_dsk_locked[7]),
    .in_dsk_marker  (lane_dsk_marker[7]),
    .out_mk_valid   (report_valid[7]),
    .out_mk_good    (report_good[7]),
    .out_mk_index   (report_index[7]),
    .out_mk_mode    (report_mode[7]),
    .out_mk_pending (report_pending[7]),
    .out_mk_count   (report_count[7]),
    .out_dsk_locked (deskew_locked[7]),
    .out_dsk_marker (deskew_marker[7])
  );

  south_stage u_south_a_lane7 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[7]),
    .in_locked         (lane_sts_locked[7]),
    .in_path           (lane_sts_path[7]),
    .in_corrected      (lane_sts_corrected[7]),
    .in_uncorrectable  (lane_sts_uncorrectable[7]),
    .in_marker_loss    (lane_sts_marker_loss[7]),
    .in_repair         (lane_sts_repair[7]),
    .out_locked        (south_locked[7]),
    .out_path          (south_path[7]),
    .out_corrected     (south_corrected[7]),
    .out_uncorrectable (south_uncorrectable[7]),
    .out_marker_loss   (south_marker_loss[7]),
    .out_repair        (south_repair[7])
  );

  south_stage u_south_b_lane7 (
    .clk_lane          (clk_lane),
    .rst_lane_n        (lane_reset_n[7]),
    .in_locked         (south_locked[7]),
    .in_path           (south_path[7]),
    .in_corrected      (south_corrected[7]),
    .in_uncorrectable  (south_uncorrectable[7]),
    .in_marker_loss    (south_marker_loss[7]),
    .in_repair         (south_repair[7]),
    .out_locked        (status_locked[7]),
    .out_path          (status_path[7]),
    .out_corrected     (event_corrected[7]),
    .out_uncorrectable (event_uncorrectable[7]),
    .out_marker_loss   (event_marker_loss[7]),
    .out_repair        (event_repair[7])
  );

  row_stage #(.LANE(3'd7)) u_row_lane7 (
    .clk_lane          (clk_lane),
    .reset_in_n        (core_reset_n),
    .reset_n           (lane_reset_n[7]),
    .groups_in         (lane_groups[6]),
    .groups            (lane_groups[7]),
    .outward_strobe_in (outward_strobe[6]),
    .outward_read_in   (outward_read[6]),
    .outward_lane_in   (outward_lane[6]),
    .outward_kind_in   (outward_kind[6]),
    .outward_strobe    (outward_strobe[7]),
    .outward_read      (outward_read[7]),
    .outward_lane      (outward_lane[7]),
    .outward_kind      (outward_kind[7]),
    .inward_strobe_in  (outward_strobe[7]),
    .inward_data_in    (32'd0),
    .inward_carry_in   (1'b0),
    .inward_strobe     (inward_strobe[7]),
    .inward_data       (inward_data[7]),
    .inward_carry      (inward_carry[7]),
    .count             (counter[23:21]),
    .carry             (counter_carry[23:21]),
    .clear             (counter_clear[23:21])
  );

  // SEQUENCER AND DESKEW
  mode_sequencer u_mode_sequencer (
    .clk_lane   (clk_lane),
    .rst_lane_n (core_reset_n),
    .groups     (cfg_groups),
    .mk_valid   (report_valid),
    .mk_good    (report_good),
    .mk_index   (report_index),
    .mk_mode    (report_mode),
    .mk_pending (report_pending),
    .mk_count   (report_count),
    .cmd_valid  (seq_cmd_valid),
    .cmd_index  (seq_cmd_index),
    .cmd_target (seq_cmd_target),
    .cmd_hold   (seq_cmd_hold)
  );

  deskew_ctrl u_deskew_ctrl (
    .clk_lane   (clk_lane),
    .rst_lane_n (core_reset_n),
    .marker     (deskew_marker),
    .locked     (deskew_locked),
    .rd_en      (dsk_rd_en)
  );

  // COUNTERS
  counter_bank #(.LOW_W(COUNTER_LOW_W)) u_counter_bank (
    .clk_lane      (clk_lane),
    .rst_lane_n    (lane_reset_n),
    .corrected     (event_corrected),
    .uncorrectable (event_uncorrectable),
    .marker_loss   (event_marker_loss),
    .clear         (counter_clear),
    .count         (counter),
    .carry         (counter_carry)
  );

  // REGISTER PORT
  reg_host_port u_reg_host_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_reset_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (port_request),
    .host_write      (port_write),
    .host_address    (port_address),
    .host_write_data (port_write_data),
    .acknowledge     (port_acknowledge),
    .lane_reset_n    (core_reset_n),
    .reset_note      (port_reset_note),
    .note_taken      (port_note_taken),
    .lane_read_data  (file_read_data)
  );

  reg_lane_port u_reg_lane_port (
    .clk_lane        (clk_lane),
    .rst_lane_n      (core_reset_n),
    .request         (port_request),
    .host_write      (port_write),
    .host_address    (port_address),
    .host_write_data (port_write_data),
    .acknowledge     (port_acknowledge),
    .reset_note      (port_reset_note),
    .note_taken      (port_note_taken),
    .access          (file_access),
    .write           (file_write),
    .address         (file_address),
    .write_data      (file_write_data),
    .done            (file_done)
  );

  reg_file #(.COUNTER_LOW_W(COUNTER_LOW_W)) u_reg_file (
    .clk_lane       (clk_lane),
    .rst_lane_n     (core_reset_n),
    .access         (file_access),
    .write          (file_write),
    .address        (file_address),
    .write_data     (file_write_data),
    .read_data      (file_read_data),
    .done           (file_done),
    .lane_locked    (status_locked),
    .lane_path      (status_path),
    .deskew_done    (dsk_rd_en),
    .command_target (seq_cmd_target),
    .repair_event   (event_repair),
    .request_strobe (request_strobe),
    .request_read   (request_read),
    .request_lane   (request_lane),
    .request_kind   (request_kind),
    .west_strobe    (inward_strobe[3]),
    .east_strobe    (inward_strobe[4]),
    .west_data      (inward_data[3]),
    .east_data      (inward_data[4]),
    .west_carry     (inward_carry[3]),
    .east_carry     (inward_carry[4]),
    .cfg_groups     (cfg_groups)
  );

endmodule
