// Marker search, block alignment and marker field voting for one lane.
module bit_aligner
  import ifec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SOFT_W-1:0] in_soft,
  input  logic              in_valid,
  input  logic [3:0]        cfg_groups,
  input  logic [2:0]        cfg_lane_id,
  output logic [SOFT_W-1:0] al_soft,
  output logic              al_valid,
  output logic              al_first,
  output logic              al_marker,
  output logic              al_tag_valid,
  output logic [1:0]        al_tag_index,
  output logic              al_tag_mode,
  output logic              al_tag_good,
  output logic              mk_valid,
  output logic              mk_good,
  output logic [1:0]        mk_index,
  output logic              mk_mode,
  output logic              mk_pending,
  output logic [1:0]        mk_count,
  output logic              locked,
  output logic              marker_loss
);

  // Offset p (0 to 95) takes the block that starts p + 1 symbols into the previous cycle, so
  // p = 95 is a block that starts with the current cycle. Every aligned cycle then ends in the
  // current input cycle, and the latency does not depend on the offset.
  localparam int OFFSETS   = SYMBOLS;
  localparam int SYNC_BITS = 64;
  localparam int FIELD_W   = FIELD_BITS * FIELD_COPIES;
  localparam int SYMBOL_W  = 6;
  localparam int PREV_W    = SOFT_W - SYMBOL_W;
  localparam int WINDOW_W  = SOFT_W + PREV_W;

  // Offset p = 32 a + 11 b + 4 c + 2 e + f, a, b and c from 0 to 2, e and f 0 or 1
  localparam int STEP_A    = 32 * SYMBOL_W;
  localparam int STEP_B    = 11 * SYMBOL_W;
  localparam int STEP_C    = 4 * SYMBOL_W;
  localparam int STEP_E    = 2 * SYMBOL_W;
  localparam int STEP_F    = SYMBOL_W;
  localparam int LEVEL_A_W = SOFT_W + 31 * SYMBOL_W;
  localparam int LEVEL_B_W = SOFT_W + 10 * SYMBOL_W;
  localparam int LEVEL_C_W = SOFT_W + 3 * SYMBOL_W;
  localparam int LEVEL_E_W = SOFT_W + SYMBOL_W;
  localparam int PAD_B     = LEVEL_B_W + 2 * STEP_B - LEVEL_A_W;
  localparam int PAD_C     = LEVEL_C_W + 2 * STEP_C - LEVEL_B_W;

  // Offsets whose digit (0 a, 1 b, 2 c, 3 e, 4 f, 5 the remainder 2 e + f) equals value
  function automatic logic [OFFSETS-1:0] offsets_with(input int digit, input int value);
    logic [OFFSETS-1:0] mask;
    int rest;
    int d;
    mask = '0;
    for (int p = 0; p < OFFSETS; p++) begin
      rest = (p % 32) % 11;
      case (digit)
        0:       d = p / 32;
        1:       d = (p % 32) / 11;
        2:       d = rest / 4;
        3:       d = (rest % 4) / 2;
        4:       d = rest % 2;
        default: d = rest % 4;
      endcase
      mask[p] = (d == value);
    end
    return mask;
  endfunction

  function automatic logic majority(input logic [FIELD_COPIES-1:0] copies);
    logic [2:0] ones;
    ones = '0;
    for (int k = 0; k < FIELD_COPIES; k++) begin
      ones = ones + 3'(copies[k]);
    end
    return ones >= 3'd3;
  endfunction

  logic [SOFT_BITS-1:0] in_hard;
  logic [PREV_W-1:0]    prev_soft;
  logic                 prev_valid;
  logic [OFFSETS-2:0]   head_new;
  logic [OFFSETS-2:0]   head;
  logic [OFFSETS-1:0]   match;
  logic                 found;
  logic                 hunting;
  logic                 load;

  // HARD DECISIONS
  for (genvar i = 0; i < SOFT_BITS; i++) begin : g_hard
    assign in_hard[i] = in_soft[3*i];
  end

  always_ff @(posedge clk) begin
    prev_soft <= in_soft[SOFT_W-1:SYMBOL_W];
    head      <= head_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
    end else begin
      prev_valid <= in_valid;
    end
  end

  // SYNC SEARCH
  // The part of each candidate that lies in the previous cycle is compared a cycle early and
  // registered, and the rest is compared against the current cycle.
  for (genvar p = 0; p < OFFSETS; p++) begin : g_search
    localparam int START    = 2 * p + 2;
    localparam int HEAD_LEN = (START + SYNC_BITS <= SOFT_BITS) ? SYNC_BITS : SOFT_BITS - START;
    localparam int TAIL_LEN = SYNC_BITS - HEAD_LEN;
    if (HEAD_LEN == SYNC_BITS) begin : g_head
      assign head_new[p] = (in_hard[START +: SYNC_BITS] == SYNC_PATTERN);
      assign match[p]    = head[p];
    end else if (HEAD_LEN > 0) begin : g_split
      assign head_new[p] = (in_hard[START +: HEAD_LEN] == SYNC_PATTERN[HEAD_LEN-1:0]);
      assign match[p]    = head[p] & (in_hard[TAIL_LEN-1:0] == SYNC_PATTERN[SYNC_BITS-1 -: TAIL_LEN]);
    end else begin : g_tail
      assign match[p]    = (in_hard[SYNC_BITS-1:0] == SYNC_PATTERN);
    end
  end

  assign found = in_valid & prev_valid & (|match);
  assign load  = hunting & found;

  // OFFSET SELECTS
  // Each digit is kept one-hot, so every shifter level is a single AND-OR gate a bit.
  logic [2:0] sel_a;
  logic [2:0] sel_b;
  logic [2:0] sel_c;
  logic [1:0] sel_e;
  logic [1:0] sel_f;
  logic [3:0] sel_rest;
  logic [2:0] sel_a_new;
  logic [2:0] sel_b_new;
  logic [2:0] sel_c_new;
  logic [1:0] sel_e_new;
  logic [1:0] sel_f_new;
  logic [3:0] sel_rest_new;

  for (genvar v = 0; v < 4; v++) begin : g_encode
    if (v < 3) begin : g_three
      localparam logic [OFFSETS-1:0] MASK_A = offsets_with(0, v);
      localparam logic [OFFSETS-1:0] MASK_B = offsets_with(1, v);
      localparam logic [OFFSETS-1:0] MASK_C = offsets_with(2, v);
      assign sel_a_new[v] = |(match & MASK_A);
      assign sel_b_new[v] = |(match & MASK_B);
      assign sel_c_new[v] = |(match & MASK_C);
    end
    if (v < 2) begin : g_two
      localparam logic [OFFSETS-1:0] MASK_E = offsets_with(3, v);
      localparam logic [OFFSETS-1:0] MASK_F = offsets_with(4, v);
      assign sel_e_new[v] = |(match & MASK_E);
      assign sel_f_new[v] = |(match & MASK_F);
    end
    localparam logic [OFFSETS-1:0] MASK_REST = offsets_with(5, v);
    assign sel_rest_new[v] = |(match & MASK_REST);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sel_a    <= sel_a_new;
      sel_b    <= sel_b_new;
      sel_c    <= sel_c_new;
      sel_e    <= sel_e_new;
      sel_f    <= sel_f_new;
      sel_rest <= sel_rest_new;
    end
  end

  // SHIFT, FIRST STAGE
  logic [WINDOW_W-1:0]        window;
  logic [LEVEL_A_W-1:0]       level_a;
  logic [LEVEL_A_W+PAD_B-1:0] level_a_pad;
  logic [LEVEL_B_W-1:0]       level_b;
  logic [LEVEL_B_W+PAD_C-1:0] level_b_pad;
  logic [LEVEL_C_W-1:0]       level_c;
  logic [LEVEL_C_W-1:0]       stage_mid;

  assign window = {in_soft, prev_soft};

  assign level_a = ({LEVEL_A_W{sel_a[0]}} & window[0 +: LEVEL_A_W])
                 | ({LEVEL_A_W{sel_a[1]}} & window[STEP_A +: LEVEL_A_W])
                 | ({LEVEL_A_W{sel_a[2]}} & window[2*STEP_A +: LEVEL_A_W]);

  // The top bits of a padded level are read only by offsets that never need them.
  assign level_a_pad = {{PAD_B{1'b0}}, level_a};
  assign level_b = ({LEVEL_B_W{sel_b[0]}} & level_a_pad[0 +: LEVEL_B_W])
                 | ({LEVEL_B_W{sel_b[1]}} & level_a_pad[STEP_B +: LEVEL_B_W])
                 | ({LEVEL_B_W{sel_b[2]}} & level_a_pad[2*STEP_B +: LEVEL_B_W]);

  assign level_b_pad = {{PAD_C{1'b0}}, level_b};
  assign level_c = ({LEVEL_C_W{sel_c[0]}} & level_b_pad[0 +: LEVEL_C_W])
                 | ({LEVEL_C_W{sel_c[1]}} & level_b_pad[STEP_C +: LEVEL_C_W])
                 | ({LEVEL_C_W{sel_c[2]}} & level_b_pad[2*STEP_C +: LEVEL_C_W]);

  always_ff @(posedge clk) begin
    stage_mid <= level_c;
  end

  // SHIFT, SECOND STAGE
  logic [LEVEL_E_W-1:0] level_e;
  logic [SOFT_W-1:0]    level_f;
  logic [SOFT_W-1:0]    stage_out;

  assign level_e = ({LEVEL_E_W{sel_e[0]}} & stage_mid[0 +: LEVEL_E_W])
                 | ({LEVEL_E_W{sel_e[1]}} & stage_mid[STEP_E +: LEVEL_E_W]);

  assign level_f = ({SOFT_W{sel_f[0]}} & level_e[0 +: SOFT_W])
                 | ({SOFT_W{sel_f[1]}} & level_e[STEP_F +: SOFT_W]);

  // Output waits a cycle so that the lock decision, made on the second cycle of a marker
  // block, is known when its first cycle leaves.
  always_ff @(posedge clk) begin
    stage_out <= level_f;
    al_soft   <= stage_out;
  end

  // SYNC AT THE LOCKED OFFSET
  logic [SYNC_BITS-1:0] out_hard;
  logic                 sync_ok;

  for (genvar k = 0; k < SYNC_BITS; k++) begin : g_out_hard
    assign out_hard[k] = stage_out[3*k];
  end

  assign sync_ok = (out_hard == SYNC_PATTERN);

  // FIELD VOTE
  // The field is taken from the middle stage with its own copy of the last two shift digits,
  // to keep the second stage's select tree off the path to the lock decision.
  logic [FIELD_W-1:0]    field_hard;
  logic [FIELD_BITS-1:0] field;

  for (genvar j = 0; j < FIELD_W; j++) begin : g_field
    assign field_hard[j] = |(sel_rest & {stage_mid[3*(j+6)], stage_mid[3*(j+4)],
                                         stage_mid[3*(j+2)], stage_mid[3*j]});
  end

  for (genvar b = 0; b < FIELD_BITS; b++) begin : g_vote
    assign field[b] = majority({field_hard[4*FIELD_BITS+b], field_hard[3*FIELD_BITS+b],
                                field_hard[2*FIELD_BITS+b], field_hard[FIELD_BITS+b],
                                field_hard[b]});
  end

  // CONTROL
  am_lock u_am_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .found        (found),
    .sync_ok      (sync_ok),
    .field        (field),
    .cfg_groups   (cfg_groups),
    .cfg_lane_id  (cfg_lane_id),
    .hunting      (hunting),
    .al_valid     (al_valid),
    .al_first     (al_first),
    .al_marker    (al_marker),
    .al_tag_valid (al_tag_valid),
    .al_tag_index (al_tag_index),
    .al_tag_mode  (al_tag_mode),
    .al_tag_good  (al_tag_good),
    .mk_valid     (mk_valid),
    .mk_good      (mk_good),
    .mk_index     (mk_index),
    .mk_mode      (mk_mode),
    .mk_pending   (mk_pending),
    .mk_count     (mk_count),
    .locked       (locked),
    .marker_loss  (marker_loss)
  );

endmodule
