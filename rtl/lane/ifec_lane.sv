// One receive lane: aligner, deinterleaver, Chase decoders, bypass, path select and deskew FIFO.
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

  // RESET AND TEST
  logic rst_n;
  logic test_enable;

  always_ff @(posedge clk_lane) begin
    rst_n <= rst_lane_n;
  end

  assign test_enable = scan_en | test_mode;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTER
  logic [SOFT_W-1:0] in_soft;
  logic              in_valid;

  always_ff @(posedge clk_lane) begin
    in_soft <= rx_soft;
  end

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  // ALIGNER
  logic [SOFT_W-1:0] al_soft;
  logic              al_valid;
  logic              al_first;
  logic              al_marker;
  logic              al_tag_valid;
  logic [1:0]        al_tag_index;
  logic              al_tag_mode;
  logic              al_tag_good;
  logic              locked;

  bit_aligner u_aligner (
    .clk          (clk_lane),
    .rst_n        (rst_n),
    .in_soft      (in_soft),
    .in_valid     (in_valid),
    .cfg_groups   (cfg_groups),
    .cfg_lane_id  (cfg_lane_id),
    .al_soft      (al_soft),
    .al_valid     (al_valid),
    .al_first     (al_first),
    .al_marker    (al_marker),
    .al_tag_valid (al_tag_valid),
    .al_tag_index (al_tag_index),
    .al_tag_mode  (al_tag_mode),
    .al_tag_good  (al_tag_good),
    .mk_valid     (seq_mk_valid),
    .mk_good      (seq_mk_good),
    .mk_index     (seq_mk_index),
    .mk_mode      (seq_mk_mode),
    .mk_pending   (seq_mk_pending),
    .mk_count     (seq_mk_count),
    .locked       (locked),
    .marker_loss  (sts_marker_loss)
  );

  assign dsk_locked = locked;
  assign sts_locked = locked;

  // PATH CLOCKS
  logic fec_awake;
  logic plain_awake;
  logic clk_fec;
  logic clk_plain;

  clock_gate u_gate_fec (
    .clk         (clk_lane),
    .enable      (fec_awake),
    .test_enable (test_enable),
    .gated_clk   (clk_fec)
  );

  clock_gate u_gate_plain (
    .clk         (clk_lane),
    .enable      (plain_awake),
    .test_enable (test_enable),
    .gated_clk   (clk_plain)
  );

  // DEINTERLEAVER
  logic [SOFT_W-1:0] dl_soft;
  logic              dl_valid;
  logic              dl_first;
  logic              dl_marker;
  logic [1:0]        tag_index;
  logic [6:0]        write_address;

  deinterleaver u_deinterleaver (
    .clk           (clk_lane),
    .rst_n         (rst_n),
    .awake         (fec_awake),
    .al_soft       (al_soft),
    .al_valid      (al_valid),
    .al_first      (al_first),
    .al_marker     (al_marker),
    .al_tag_valid  (al_tag_valid),
    .al_tag_index  (al_tag_index),
    .al_tag_mode   (al_tag_mode),
    .al_tag_good   (al_tag_good),
    .dl_soft       (dl_soft),
    .dl_valid      (dl_valid),
    .dl_first      (dl_first),
    .dl_marker     (dl_marker),
    .dl_tag_index  (tag_index),
    .dl_tag_mode   (),
    .dl_tag_good   (),
    .write_address (write_address)
  );

  // BLOCK FLAGS
  // Stage s holds the flags of the cycle that left the deinterleaver s cycles earlier. The
  // decoder outputs line up with stage 1 + DECODER_LATENCY, the path select with two more.
  localparam int DECODED = 1 + DECODER_LATENCY;
  localparam int SELECT  = DECODED + 2;

  logic [SELECT:1] stage_valid;
  logic [SELECT:1] stage_first;
  logic [SELECT:1] stage_marker;

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SELECT-1:1], dl_valid};
    end
  end

  always_ff @(posedge clk_lane) begin
    stage_first  <= {stage_first[SELECT-1:1], dl_first};
    stage_marker <= {stage_marker[SELECT-1:1], dl_marker};
  end

  // DECODERS
  logic [CW_BITS-1:0]   a_hard;
  logic [2*CW_BITS-1:0] a_rel;
  logic [CW_BITS-1:0]   b_hard;
  logic [2*CW_BITS-1:0] b_rel;
  logic [CW_DATA-1:0]   a_data;
  logic [CORR_W-1:0]    a_corrected;
  logic                 a_uncorrectable;
  logic [CW_DATA-1:0]   b_data;
  logic [CORR_W-1:0]    b_corrected;
  logic                 b_uncorrectable;

  cw_gearbox u_cw_gearbox (
    .clk         (clk_fec),
    .test_enable (test_enable),
    .in_soft     (dl_soft),
    .in_first    (dl_first),
    .a_hard      (a_hard),
    .a_rel       (a_rel),
    .b_hard      (b_hard),
    .b_rel       (b_rel)
  );

  chase_decoder u_decoder_a (
    .clk               (clk_fec),
    .in_hard           (a_hard),
    .in_rel            (a_rel),
    .out_data          (a_data),
    .out_corrected     (a_corrected),
    .out_uncorrectable (a_uncorrectable)
  );

  chase_decoder u_decoder_b (
    .clk               (clk_fec),
    .in_hard           (b_hard),
    .in_rel            (b_rel),
    .out_data          (b_data),
    .out_corrected     (b_corrected),
    .out_uncorrectable (b_uncorrectable)
  );

  // OUTPUT GEARBOX
  logic [OUT_W-1:0] fec_data;
  logic [3:0]       fec_corrected;
  logic [1:0]       fec_uncorrectable;

  out_gearbox u_out_gearbox (
    .clk               (clk_fec),
    .test_enable       (test_enable),
    .load_head         (stage_first[DECODED]),
    .load_tail         (stage_first[DECODED+1]),
    .word_first        (stage_first[SELECT]),
    .a_data            (a_data),
    .a_corrected       (a_corrected),
    .a_uncorrectable   (a_uncorrectable),
    .b_data            (b_data),
    .b_corrected       (b_corrected),
    .b_uncorrectable   (b_uncorrectable),
    .out_data          (fec_data),
    .out_corrected     (fec_corrected),
    .out_uncorrectable (fec_uncorrectable)
  );

  // BYPASS
  logic [OUT_W-1:0] plain_data;

  bypass_path u_bypass (
    .clk           (clk_lane),
    .clk_data      (clk_plain),
    .awake         (plain_awake),
    .write_address (write_address),
    .in_soft       (al_soft),
    .word_first    (stage_first[SELECT-1]),
    .out_data      (plain_data)
  );

  // PATH SELECT
  logic [OUT_W-1:0] sel_data;
  logic             sel_valid;
  logic             sel_cw_start;
  logic             sel_marker;

  path_select u_path_select (
    .clk               (clk_lane),
    .rst_n             (rst_n),
    .locked            (locked),
    .cmd_valid         (seq_cmd_valid),
    .cmd_index         (seq_cmd_index),
    .cmd_target        (seq_cmd_target),
    .cmd_hold          (seq_cmd_hold),
    .blk_valid         (stage_valid[SELECT]),
    .blk_first         (stage_first[SELECT]),
    .blk_marker        (stage_marker[SELECT]),
    .tag_index         (tag_index),
    .fec_data          (fec_data),
    .fec_corrected     (fec_corrected),
    .fec_uncorrectable (fec_uncorrectable),
    .plain_data        (plain_data),
    .out_data          (sel_data),
    .out_valid         (sel_valid),
    .out_cw_start      (sel_cw_start),
    .out_marker        (sel_marker),
    .path              (sts_path),
    .corrected         (sts_corrected),
    .uncorrectable     (sts_uncorrectable),
    .repair            (sts_repair),
    .fec_awake         (fec_awake),
    .plain_awake       (plain_awake)
  );

  // DESKEW FIFO
  logic [OUT_W-1:0] fifo_data;
  logic             fifo_valid;
  logic             fifo_cw_start;
  logic             fifo_marker;

  deskew_fifo u_deskew_fifo (
    .clk          (clk_lane),
    .rst_n        (rst_n),
    .in_data      (sel_data),
    .in_valid     (sel_valid),
    .in_cw_start  (sel_cw_start),
    .in_marker    (sel_marker),
    .rd_en        (dsk_rd_en),
    .marker       (dsk_marker),
    .out_data     (fifo_data),
    .out_valid    (fifo_valid),
    .out_cw_start (fifo_cw_start),
    .out_marker   (fifo_marker)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk_lane) begin
    rsd_data <= fifo_data;
  end

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      rsd_valid    <= 1'b0;
      rsd_cw_start <= 1'b0;
      rsd_marker   <= 1'b0;
    end else begin
      rsd_valid    <= fifo_valid;
      rsd_cw_start <= fifo_cw_start;
      rsd_marker   <= fifo_marker;
    end
  end

endmodule
