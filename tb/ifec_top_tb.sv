// HAMMING CODE, CHASE DECODER AND CHANNEL NOISE
class line_code;

  static logic [6:0] column [128];
  static int         position_of [128];

  // HAMMING(128,120)
  static function void build_columns();
    int count;
    count = 0;
    for (int v = 3; v < 128; v++) begin
      if ((v & (v - 1)) != 0) begin
        column[count] = 7'(v);
        count++;
      end
    end
    for (int k = 0; k < 7; k++) begin
      column[120 + k] = 7'(1 << k);
    end
    column[127] = 7'd0;
    for (int j = 0; j < 128; j++) begin
      position_of[column[j]] = j;
    end
  endfunction

  static function logic [6:0] syndrome_of(input logic [127:0] word);
    logic [6:0] value;
    value = 7'd0;
    for (int j = 0; j < 128; j++) begin
      if (word[j]) begin
        value = value ^ column[j];
      end
    end
    return value;
  endfunction

  static function logic [127:0] encode(input logic [119:0] data);
    logic [127:0] word;
    word = {8'd0, data};
    word[126:120] = syndrome_of(word);
    word[127] = ^word[126:0];
    return word;
  endfunction

  static function int cost(input logic [255:0] rel, input int position);
    return 2 * int'(rel[2 * position +: 2]) + 1;
  endfunction

  // CHASE DECODER
  static function void chase(input logic [127:0] hard, input logic [255:0] rel,
                             output logic [119:0] data, output int changed, output bit uncorrectable);
    int           lrp [3];
    logic [127:0] taken;
    logic [6:0]   s0;
    logic [6:0]   s;
    bit           p0;
    bit           parity;
    int           pick;
    int           metric;
    int           best_metric;
    int           fix;
    bit           fix_is_lrp;
    logic [127:0] flips;
    logic [127:0] best_flips;

    taken = '0;
    for (int i = 0; i < ifec_pkg::LRP_COUNT; i++) begin
      pick = -1;
      for (int j = 0; j < 128; j++) begin
        if (!taken[j] && (pick < 0 || rel[2 * j +: 2] < rel[2 * pick +: 2])) begin
          pick = j;
        end
      end
      lrp[i] = pick;
      taken[pick] = 1'b1;
    end

    s0 = syndrome_of(hard);
    p0 = ^hard;
    best_metric = -1;
    best_flips = '0;
    for (int pattern = 0; pattern < (1 << ifec_pkg::LRP_COUNT); pattern++) begin
      s = s0;
      parity = p0;
      flips = '0;
      for (int i = 0; i < ifec_pkg::LRP_COUNT; i++) begin
        if (pattern[i]) begin
          s = s ^ column[lrp[i]];
          parity = ~parity;
          flips[lrp[i]] = 1'b1;
        end
      end
      fix = -1;
      if (parity) begin
        fix = position_of[s];
        flips[fix] = ~flips[fix];
      end else if (s != 7'd0) begin
        continue;
      end
      metric = 0;
      fix_is_lrp = 1'b0;
      for (int i = 0; i < ifec_pkg::LRP_COUNT; i++) begin
        if (flips[lrp[i]]) begin
          metric += cost(rel, lrp[i]);
        end
        if (lrp[i] == fix) begin
          fix_is_lrp = 1'b1;
        end
      end
      if (fix >= 0 && !fix_is_lrp) begin
        metric += cost(rel, fix);
      end
      if (best_metric < 0 || metric < best_metric) begin
        best_metric = metric;
        best_flips = flips;
      end
    end

    if (best_metric < 0 || best_metric > ifec_pkg::METRIC_LIMIT) begin
      data = hard[119:0];
      changed = 0;
      uncorrectable = 1'b1;
    end else begin
      flips = hard ^ best_flips;
      data = flips[119:0];
      changed = $countones(best_flips);
      uncorrectable = 1'b0;
    end
  endfunction

  // RANDOM SOURCES
  static function logic [119:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Reliability 0, 1, 2 and 3 with weights 13, 26, 38 and 179 in 256.
  static function logic [255:0] random_reliabilities();
    logic [255:0] rel;
    logic [31:0]  draw;
    logic [7:0]   part;
    for (int j = 0; j < 128; j++) begin
      if (j % 4 == 0) begin
        draw = $urandom;
      end
      part = draw[8 * (j % 4) +: 8];
      rel[2 * j +: 2] = (part < 13) ? 2'd0 : (part < 39) ? 2'd1 : (part < 77) ? 2'd2 : 2'd3;
    end
    return rel;
  endfunction

  // NOISE
  // The stream takes each noisy word as it comes, and the expected output is this reference
  // decoder's result, so miscorrections and uncorrectable words are part of the check. Most
  // words carry a set of equally unreliable positions, placed anywhere, around the middle of
  // the word or inside one node of a first-set search tree, with errors at or near the
  // least reliable position.
  static function void add_noise(input logic [127:0] sent, output logic [127:0] word,
                                 output logic [255:0] rel);
    int           kind;
    int           level;
    int           members;
    int           first;
    int           span;
    int           lowest;
    int           highest;
    int           last;
    int           chosen;
    int           other;
    int           flips;
    int           position [4];
    logic [127:0] base;

    word = sent;
    kind = $urandom_range(99);

    // random profile, one to three flips anywhere
    if (kind >= 80) begin
      rel = random_reliabilities();
      flips = 1 + $urandom_range(2);
      for (int f = 0; f < flips; f++) begin
        chosen = $urandom_range(127);
        word[chosen] = ~word[chosen];
        if (kind >= 92) begin
          rel[2 * chosen +: 2] = 2'd3;
        end
      end
      return;
    end

    // reliability 2 or 3, then the tie set
    base = {$urandom, $urandom, $urandom, $urandom};
    for (int j = 0; j < 128; j++) begin
      rel[2 * j +: 2] = {1'b1, base[j]};
    end
    level = $urandom_range(1);
    members = (kind < 50) ? 2 + $urandom_range(2) : 1 + $urandom_range(3);
    case ($urandom_range(2))
      0: begin
        first = 0;
        span = 128;
      end
      1: begin
        first = 56;
        span = 24;
      end
      default: begin
        span = 2 << $urandom_range(4);
        first = span * $urandom_range(128 / span - 1);
      end
    endcase
    // the lowest member is drawn first, so that it covers the whole range evenly
    lowest = first + $urandom_range(span - 1);
    last = (lowest == first + span - 1) ? 127 : first + span - 1;
    highest = lowest;
    position[0] = lowest;
    for (int m = 1; m < members; m++) begin
      position[m] = (lowest < last) ? lowest + 1 + $urandom_range(last - lowest - 1) : lowest;
      if (position[m] > highest) begin
        highest = position[m];
      end
    end
    for (int m = 0; m < members; m++) begin
      rel[2 * position[m] +: 2] = 2'(level);
    end
    if (level == 0 && $urandom_range(1) == 1) begin
      rel[2 * $urandom_range(127) +: 2] = 2'd1;
    end

    // errors at the lowest member or another one, and a second error that keeps the metric
    // near the limit: reliability 1 or 2 beside a 0, 1 beside a 1, or a reliable one. A
    // second error above every member leaves a wrong pick of the least reliable position
    // with no error to correct.
    chosen = (kind < 50) ? lowest : position[$urandom_range(members - 1)];
    word[chosen] = ~word[chosen];
    if (kind % 8 == 7) begin
      return;
    end
    case ($urandom_range(2))
      0: other = $urandom_range(127);
      1: other = (chosen < 127) ? chosen + 1 + $urandom_range(126 - chosen) : chosen;
      default: other = (highest < 127) ? highest + 1 + $urandom_range(126 - highest) : chosen;
    endcase
    if (other == chosen) begin
      return;
    end
    word[other] = ~word[other];
    if (kind >= 65) begin
      rel[2 * other +: 2] = 2'(2 + $urandom_range(1));
    end else if (rel[2 * other +: 2] > 2'(level)) begin
      rel[2 * other +: 2] = (level == 0) ? 2'(1 + $urandom_range(1)) : 2'd1;
    end
  endfunction

endclass

// ERROR LOG
// Kept in a class so that the simulator calls it rather than copying it into every caller.
class bench_log;

  static int    errors = 0;
  static string name = "";

  static function void fail(input string text, input longint cycle);
    errors++;
    $display("ERROR %s cycle %0d: %s", name, cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

endclass

module ifec_top_tb;
  import ifec_pkg::LANES;
  import ifec_pkg::SOFT_W;
  import ifec_pkg::OUT_W;
  import ifec_pkg::TOP_CHAINS;
  import ifec_pkg::LRP_COUNT;
  import ifec_pkg::METRIC_LIMIT;

  // LINE FORMAT
  localparam logic [63:0] SYNC     = 64'hE4B1_6A3D_0F97_C258;
  localparam int          NP       = 48;       // periods tracked in one run
  localparam int          FEC      = 0;
  localparam int          PLAIN    = 1;
  localparam int          NONE     = -1;
  localparam logic [31:0] ID_VALUE = 32'h1FEC_0100;
  localparam int          CASE_MAX = 512;

  // MARKER FAULTS
  localparam int F_NONE     = 0;
  localparam int F_SYNC     = 1;   // one sync bit inverted, so the marker is bad
  localparam int F_LANE     = 2;   // lane number wrong in three copies
  localparam int F_INDEX    = 3;   // index wrong in three copies
  localparam int F_CURRENT3 = 4;   // current mode wrong in three copies
  localparam int F_CURRENT2 = 5;   // current mode wrong in two copies, still voted right
  localparam int F_SYNC_MODE = 6;  // sync bit inverted and current mode wrong in three copies
  localparam int F_PENDING3 = 7;   // pending mode wrong in three copies

  // ALIGNER STATES OF THE MODEL
  localparam int HUNT   = 0;
  localparam int VERIFY = 1;
  localparam int LOCKED = 2;
  localparam int DRIFT  = 3;       // locked at a spacing that the line does not have

  // COUNTER KINDS
  localparam int K_CORR = 0;
  localparam int K_UNC  = 1;
  localparam int K_LOSS = 2;

  // OUTPUT LATENCY WINDOW USED TO NAME A MARKER
  localparam int LAT_LO = 95;
  localparam int LAT_HI = 200;

  // CLOCKS AND PORTS
  real  period_ns;
  logic clk_lane;
  logic clk_reg;
  logic rst_lane_n;
  logic rst_reg_n;

  logic [SOFT_W-1:0] eq_soft [LANES];
  logic              eq_valid [LANES];
  logic [OUT_W-1:0]  rsd_data [LANES];
  logic              rsd_valid [LANES];
  logic              rsd_cw_start [LANES];
  logic              rsd_marker [LANES];

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  ifec_top dut (
    .clk_lane      (clk_lane),
    .clk_reg       (clk_reg),
    .rst_lane_n    (rst_lane_n),
    .rst_reg_n     (rst_reg_n),
    .eq0_soft      (eq_soft[0]),
    .eq0_valid     (eq_valid[0]),
    .eq1_soft      (eq_soft[1]),
    .eq1_valid     (eq_valid[1]),
    .eq2_soft      (eq_soft[2]),
    .eq2_valid     (eq_valid[2]),
    .eq3_soft      (eq_soft[3]),
    .eq3_valid     (eq_valid[3]),
    .eq4_soft      (eq_soft[4]),
    .eq4_valid     (eq_valid[4]),
    .eq5_soft      (eq_soft[5]),
    .eq5_valid     (eq_valid[5]),
    .eq6_soft      (eq_soft[6]),
    .eq6_valid     (eq_valid[6]),
    .eq7_soft      (eq_soft[7]),
    .eq7_valid     (eq_valid[7]),
    .rsd0_data     (rsd_data[0]),
    .rsd0_valid    (rsd_valid[0]),
    .rsd0_cw_start (rsd_cw_start[0]),
    .rsd0_marker   (rsd_marker[0]),
    .rsd1_data     (rsd_data[1]),
    .rsd1_valid    (rsd_valid[1]),
    .rsd1_cw_start (rsd_cw_start[1]),
    .rsd1_marker   (rsd_marker[1]),
    .rsd2_data     (rsd_data[2]),
    .rsd2_valid    (rsd_valid[2]),
    .rsd2_cw_start (rsd_cw_start[2]),
    .rsd2_marker   (rsd_marker[2]),
    .rsd3_data     (rsd_data[3]),
    .rsd3_valid    (rsd_valid[3]),
    .rsd3_cw_start (rsd_cw_start[3]),
    .rsd3_marker   (rsd_marker[3]),
    .rsd4_data     (rsd_data[4]),
    .rsd4_valid    (rsd_valid[4]),
    .rsd4_cw_start (rsd_cw_start[4]),
    .rsd4_marker   (rsd_marker[4]),
    .rsd5_data     (rsd_data[5]),
    .rsd5_valid    (rsd_valid[5]),
    .rsd5_cw_start (rsd_cw_start[5]),
    .rsd5_marker   (rsd_marker[5]),
    .rsd6_data     (rsd_data[6]),
    .rsd6_valid    (rsd_valid[6]),
    .rsd6_cw_start (rsd_cw_start[6]),
    .rsd6_marker   (rsd_marker[6]),
    .rsd7_data     (rsd_data[7]),
    .rsd7_valid    (rsd_valid[7]),
    .rsd7_cw_start (rsd_cw_start[7]),
    .rsd7_marker   (rsd_marker[7]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  bit     verbose;
  int     lane_count = LANES;      // variable bounds keep the simulator from unrolling these loops
  int     kind_count = 3;
  string  test_name;
  int     errors;
  longint cycle = 0;
  longint watchdog_cycles = 40000;

  // LINE AND FAR-END STATE
  int     groups_line;
  int     period_cycles;
  int     blocks_per_period;
  longint k0;                        // input cycle of far-end cycle 0 on a lane without skew
  longint k_start;                   // first input cycle that carries the line
  bit     far_end_on;
  int     skew_bits [LANES];
  int     index_base;
  int     initial_mode;
  bit     switch_at [NP];
  int     fault [LANES][NP];
  bit     garble_two [NP];         // two copies of every unfaulted field bit garbled
  int     noise_rate [NP];           // noisy codewords in a thousand
  int     case_lane;
  int     case_period;
  int     case_count;
  int     pattern_lane;
  int     pattern_period;
  int     zero_lane;
  int     zero_until;                // periods before this one carry zero data on zero_lane
  logic [511:0] case_words [0:CASE_MAX];
  longint quiet_from [LANES];        // far-end cycle from which the lane sends empty cycles
  longint alone_from [LANES];        // far-end cycle from which it sends marker blocks alone
  int     alone_index [LANES];       // index of the first of those markers
  longint valid_drop;                // input cycle in which every eqN_valid is low
  longint line_slip;                 // input cycle from which every line arrives a cycle late

  logic [SOFT_W-1:0] pre_ring [LANES][128];
  logic [SOFT_W-1:0] line_ring [LANES][32];
  logic [SOFT_W-1:0] pending_word [LANES];

  // EXPECTED OUTPUT
  logic [359:0] exp_fec [longint];
  logic [359:0] exp_plain [longint];
  int     path_of [LANES][NP];
  bit     marker_of [LANES][NP];     // the lane delivered this marker block, its path may be unset
  int     case_of_block [longint];

  // LANE AND SEQUENCER MODEL
  int     al_state [LANES];
  int     al_first [LANES];
  int     al_index [LANES];
  int     al_bad [LANES];
  bit     al_fresh [LANES];
  longint al_drift_end [LANES];
  int     path_now [LANES];
  bit     table_valid [LANES][4];
  bit     table_target [LANES][4];
  bit     table_hold [LANES][4];
  int     line_mode;
  bit     remembered_valid;
  int     remembered_index;
  bit     remembered_target;
  bit     last_target;
  int     cfg_model;
  longint lane_ok_from;
  bit     gap_ok;
  bit     gap_seen;
  longint gap_deadline;
  bit     fec_drop_seen;

  // COUNTER LEDGER
  typedef struct {
    int     lane;
    int     kind;
    int     amount;
    longint lo;
    longint hi;
  } ledger_t;
  ledger_t ledger [$];
  longint  total [3][LANES];
  longint  read_sum [3][LANES];
  longint  last_event_hi;

  typedef struct {
    int     lane;
    longint lo;
    longint hi;
  } repair_t;
  repair_t repairs [$];

  // SCOREBOARD STATE
  bit     checking;
  bit     sb_suspend;
  bit     sb_synced [LANES];
  int     sb_period [LANES];
  int     sb_pos [LANES];
  int     sb_last [LANES];
  longint data_cycles_checked [LANES];
  int     periods_checked [LANES];
  int     latency_max [2];
  bit     tp_open;
  longint tp_bits;
  longint tp_bits_last;
  realtime tp_time_first;
  realtime tp_time_last;
  longint tp_cycle_first;
  longint tp_cycle_last;

  // REPORTING
  function automatic void fail(input string text);
    bench_log::fail(text, cycle);
    errors = bench_log::errors;
  endfunction

  function automatic void note(input string text);
    $display("note %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // LINE TIMING
  function automatic longint ksync(input int lane, input int period);
    return k0 + longint'(period) * period_cycles + skew_bits[lane] / 192;
  endfunction

  // Cycle in which a locked lane's aligner judges the marker of a period. A sync pattern that
  // starts a word is matched in the cycle that brings it, one that starts inside a word a cycle
  // later, so the slot is a cycle earlier on a lane whose skew is whole words.
  function automatic longint slot_cycle(input int lane, input int period);
    return ksync(lane, period) + ((skew_bits[lane] % 192 == 0) ? 3 : 4);
  endfunction

  function automatic int current_mode(input int period);
    int mode;
    mode = initial_mode;
    for (int q = 0; q <= period && q < NP; q++) begin
      if (switch_at[q]) begin
        mode = 1 - mode;
      end
    end
    return mode;
  endfunction

  function automatic longint block_key(input int lane, input int period, input int block);
    return (longint'(lane) * NP + period) * 2048 + block;
  endfunction

  function automatic bit cw_start_expected(input int data_cycle);
    int first;
    first = (18 * data_cycle) % 68;
    return first == 0 || 68 - first <= 17;
  endfunction

  // Zero data at reliability 3, two errors in codeword 0 and one in the last 64 bits of
  // codeword 2 of an even block: each block counts one uncorrectable codeword, and one
  // corrected bit when it is even.
  function automatic logic [127:0] pattern_word(input int block, input int codeword);
    logic [127:0] word;
    word = '0;
    if (codeword == 0) begin
      word[2:1] = 2'b11;
    end else if (codeword == 2 && block % 2 == 0) begin
      word[100] = 1'b1;
    end
    return word;
  endfunction

  // FAR END: MARKER BLOCKS ALONE
  // Cycle n of a line of marker blocks alone, each index one above the last, in FEC mode.
  function automatic logic [SOFT_W-1:0] alone_word(input int lane, input longint n);
    logic [8:0]        field;
    logic [SOFT_W-1:0] word;
    field = {3'(lane), 2'((longint'(alone_index[lane]) + n / 2) & 3), 1'(FEC), 1'(FEC), 2'd0};
    for (int i = 0; i < 192; i++) begin
      if (n % 2 == 0) begin
        word[3 * i +: 3] = {2'd3, (i < 64) ? SYNC[i] : 1'b0};
      end else begin
        word[3 * i +: 3] = {2'd3, (i < 45) ? field[i % 9] : 1'b0};
      end
    end
    return word;
  endfunction

  // FAR END: ONE DATA BLOCK
  task automatic make_block(input int lane, input int period, input int block,
                            output logic [SOFT_W-1:0] word0, output logic [SOFT_W-1:0] word1);
    logic [383:0] hard;
    logic [767:0] rel;
    logic [359:0] fec_out;
    logic [359:0] plain_out;
    logic [119:0] data;
    logic [119:0] decoded;
    logic [127:0] word;
    logic [127:0] clean;
    logic [255:0] r;
    logic [511:0] case_word;
    int           changed;
    bit           bad;
    int           corrected_sum;
    int           uncorrectable_sum;
    int           mode;
    int           case_index;
    bit           is_case;
    bit           noisy;
    longint       key;
    longint       k_block;

    mode = current_mode(period);
    key = block_key(lane, period, block);
    is_case = 1'b0;
    corrected_sum = 0;
    uncorrectable_sum = 0;
    for (int c = 0; c < 3; c++) begin
      data = line_code::random_data();
      is_case = 1'b0;
      noisy = 1'b1;
      if (mode == FEC) begin
        clean = line_code::encode(data);
        word = clean;
        r = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        noisy = 1'b0;
        case_index = 3 * block + c;
        is_case = lane == case_lane && period == case_period && case_index < case_count;
        if (is_case) begin
          case_word = case_words[case_index + 1];
          word = case_word[127:0];
          r = case_word[383:128];
          data = case_word[503:384];
          case_of_block[key] = 3 * block;
          noisy = 1'b1;
        end else if (lane == pattern_lane && period == pattern_period) begin
          data = '0;
          word = pattern_word(block, c);
          r = '1;
          noisy = 1'b1;
        end else if ($urandom_range(999) < noise_rate[period]) begin
          line_code::add_noise(clean, word, r);
          noisy = 1'b1;
        end
      end else if (lane == pattern_lane && period == pattern_period) begin
        data = '0;
        word = pattern_word(block, c);
        r = '1;
      end else begin
        if (lane == zero_lane && period < zero_until) begin
          data = '0;
        end
        word = {8'd0, data};
        r = {{8{2'd0}}, {120{2'd3}}};
      end

      // a clean codeword decodes to itself whatever its reliabilities
      if (noisy) begin
        line_code::chase(word, r, decoded, changed, bad);
      end else begin
        decoded = data;
        changed = 0;
        bad = 1'b0;
      end
      if (is_case && (decoded != case_word[503:384] || changed != int'(case_word[507:504])
                      || bad != case_word[508])) begin
        fail($sformatf("bench model and case file disagree on case %0d", case_index));
      end
      hard[128 * c +: 128] = word;
      rel[256 * c +: 256] = r;
      fec_out[120 * c +: 120] = decoded;
      plain_out[120 * c +: 120] = word[119:0];
      corrected_sum += changed;
      uncorrectable_sum += int'(bad);
    end

    for (int n = 0; n < 192; n++) begin
      word0[3 * n +: 3] = {rel[2 * n +: 2], hard[n]};
      word1[3 * n +: 3] = {rel[2 * (n + 192) +: 2], hard[n + 192]};
    end
    exp_fec[key] = fec_out;
    exp_plain[key] = plain_out;

    k_block = ksync(lane, period) + 2 + 2 * block;
    if (path_of[lane][period] == FEC) begin
      if (corrected_sum > 0) begin
        add_event(lane, K_CORR, corrected_sum, k_block + 90, k_block + 170);
      end
      if (uncorrectable_sum > 0) begin
        add_event(lane, K_UNC, uncorrectable_sum, k_block + 90, k_block + 170);
      end
    end
  endtask

  function automatic void add_event(input int lane, input int kind, input int amount,
                                    input longint lo, input longint hi);
    ledger_t item;
    item.lane = lane;
    item.kind = kind;
    item.amount = amount;
    item.lo = lo;
    item.hi = hi;
    ledger.push_back(item);
    total[kind][lane] += amount;
    if (hi > last_event_hi) begin
      last_event_hi = hi;
    end
  endfunction

  // FAR END: MARKER BLOCK AND THE LANE MODEL AT THAT MARKER
  function automatic logic [8:0] field_of(input int lane, input int period);
    int countdown;
    int pending;
    int current;
    current = current_mode(period);
    countdown = 0;
    pending = current;
    if (period + 1 < NP && switch_at[period + 1]) begin
      countdown = 1;
      pending = 1 - current;
    end else if (period + 2 < NP && switch_at[period + 2]) begin
      countdown = 2;
      pending = 1 - current;
    end
    return {3'(lane), 2'((period + index_base) & 3), 1'(current), 1'(pending), 2'(countdown)};
  endfunction

  function automatic logic [8:0] vote(input logic [8:0] copies [5]);
    logic [8:0] field;
    int ones;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      ones = 0;
      for (int k = 0; k < 5; k++) begin
        ones += int'(copies[k][bit_index]);
      end
      field[bit_index] = ones >= 3;
    end
    return field;
  endfunction

  task automatic make_marker(input int lane, input int period,
                             output logic [SOFT_W-1:0] word0, output logic [SOFT_W-1:0] word1,
                             output logic [8:0] voted, output bit sync_ok);
    logic [8:0] copies [5];
    logic [8:0] field;
    logic [8:0] touched;
    int         f;
    int         garbled;
    int         first_copy;
    int         second_copy;
    field = field_of(lane, period);
    f = fault[lane][period];
    for (int k = 0; k < 5; k++) begin
      copies[k] = field;
    end
    case (f)
      F_LANE: begin
        for (int k = 0; k < 3; k++) begin
          copies[k][6] = ~copies[k][6];
        end
      end
      F_INDEX: begin
        for (int k = 1; k < 4; k++) begin
          copies[k][4] = ~copies[k][4];
        end
      end
      F_CURRENT3: begin
        copies[1][3] = ~copies[1][3];
        copies[2][3] = ~copies[2][3];
        copies[4][3] = ~copies[4][3];
      end
      F_CURRENT2: begin
        copies[0][3] = ~copies[0][3];
        copies[3][3] = ~copies[3][3];
      end
      F_SYNC_MODE: begin
        copies[0][3] = ~copies[0][3];
        copies[2][3] = ~copies[2][3];
        copies[3][3] = ~copies[3][3];
      end
      F_PENDING3: begin
        copies[1][2] = ~copies[1][2];
        copies[3][2] = ~copies[3][2];
        copies[4][2] = ~copies[4][2];
      end
      default: begin
      end
    endcase
    touched = (f == F_LANE) ? 9'h040 : (f == F_INDEX) ? 9'h010 : (f == F_PENDING3) ? 9'h004
            : (f == F_CURRENT3 || f == F_CURRENT2 || f == F_SYNC_MODE) ? 9'h008 : 9'h000;

    // up to two copies of every other field bit garbled, so every copy takes part in a vote
    for (int b = 0; b < 9; b++) begin
      garbled = touched[b] ? 0 : garble_two[period] ? 2 : $urandom_range(3);
      first_copy = $urandom_range(4);
      second_copy = (first_copy + 1 + $urandom_range(3)) % 5;
      if (garbled >= 1) begin
        copies[first_copy][b] = ~copies[first_copy][b];
      end
      if (garbled >= 2) begin
        copies[second_copy][b] = ~copies[second_copy][b];
      end
    end
    voted = vote(copies);
    sync_ok = f != F_SYNC && f != F_SYNC_MODE;
    for (int i = 0; i < 192; i++) begin
      word0[3 * i +: 3] = {2'd3, (i < 64) ? SYNC[i] : 1'b0};
      word1[3 * i +: 3] = {2'd3, (i < 45) ? copies[i / 9][i % 9] : 1'b0};
    end
    if (!sync_ok) begin
      word0[3 * 17] = ~word0[3 * 17];
    end
  endtask

  function automatic void clear_table(input int lane);
    for (int i = 0; i < 4; i++) begin
      table_valid[lane][i] = 1'b0;
    end
  endfunction

  function automatic void drop_lock(input int lane);
    if (path_now[lane] == FEC) begin
      fec_drop_seen = 1'b1;
    end
    al_state[lane] = HUNT;
    al_fresh[lane] = 1'b0;
    path_now[lane] = NONE;
    clear_table(lane);
    open_gap(cycle + 300);
  endfunction

  function automatic void open_gap(input longint deadline);
    if (!gap_ok) begin
      gap_seen = 1'b0;
      gap_deadline = deadline;
    end
    gap_ok = 1'b1;
  endfunction

  task automatic marker_period(input int period, output logic [SOFT_W-1:0] words0 [LANES],
                               output logic [SOFT_W-1:0] words1 [LANES]);
    logic [8:0] voted [LANES];
    bit         sync_ok;
    bit         visible;
    bit         match;
    bit         reported [LANES];
    bit         good [LANES];
    int         v_index;
    int         good_count;
    int         count_plain;
    int         count_cd2;
    int         count_cd1;
    int         count_pending;
    int         k;
    int         pending_holds;
    bit         any_report;
    longint     ks;

    for (int lane = 0; lane < lane_count; lane++) begin
      make_marker(lane, period, words0[lane], words1[lane], voted[lane], sync_ok);
      ks = ksync(lane, period);
      visible = far_end_on && ks >= k_start + 2 && ks >= lane_ok_from && cfg_model == groups_line;
      match = visible && sync_ok && int'(voted[lane][8:6]) == lane;
      v_index = int'(voted[lane][5:4]);
      reported[lane] = 1'b0;
      good[lane] = 1'b0;
      path_of[lane][period] = NONE;
      marker_of[lane][period] = 1'b0;

      if (al_state[lane] == DRIFT && ks > al_drift_end[lane]) begin
        al_state[lane] = HUNT;
      end

      case (al_state[lane])
        HUNT: begin
          if (match) begin
            al_state[lane] = VERIFY;
            al_first[lane] = v_index;
          end
        end
        VERIFY: begin
          if (match && v_index == ((al_first[lane] + 1) & 3)) begin
            al_state[lane] = LOCKED;
            al_index[lane] = v_index;
            al_bad[lane] = 0;
            al_fresh[lane] = 1'b1;
            path_now[lane] = NONE;
            reported[lane] = 1'b1;
            good[lane] = 1'b1;
          end else begin
            al_state[lane] = HUNT;
          end
        end
        LOCKED: begin
          al_index[lane] = (al_index[lane] + 1) & 3;
          al_fresh[lane] = 1'b0;
          reported[lane] = 1'b1;
          good[lane] = match && v_index == al_index[lane];
          if (!good[lane]) begin
            add_event(lane, K_LOSS, 1, ks, ks + 60);
            al_bad[lane]++;
          end else begin
            al_bad[lane] = 0;
          end
        end
        default: begin
        end
      endcase

      if (verbose) begin
        $display("model marker %0d lane %0d: ksync %0d visible %0d field %03h sync %0d state %0d index %0d path %0d",
                 period, lane, ks, visible, voted[lane], sync_ok, al_state[lane], al_index[lane], path_now[lane]);
      end

      // path select at this marker block; the lock marker only arms the table
      if (al_state[lane] == LOCKED && al_bad[lane] == 3) begin
        drop_lock(lane);
      end else if (al_state[lane] == LOCKED && !al_fresh[lane]) begin
        if (table_valid[lane][al_index[lane]]) begin
          if (table_hold[lane][al_index[lane]] && path_now[lane] != NONE
              && int'(table_target[lane][al_index[lane]]) != path_now[lane]) begin
            add_repair(lane, ks + 90, ks + 170);
          end
          path_now[lane] = int'(table_target[lane][al_index[lane]]);
          table_valid[lane][al_index[lane]] = 1'b0;
        end
        path_of[lane][period] = path_now[lane];
      end
      marker_of[lane][period] = al_state[lane] == LOCKED;
    end

    // sequencer round
    good_count = 0;
    count_plain = 0;
    count_cd2 = 0;
    count_cd1 = 0;
    count_pending = 0;
    k = -1;
    any_report = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reported[lane] && good[lane]) begin
        if (k < 0) begin
          k = al_index[lane];
        end
        good_count++;
        count_plain += int'(voted[lane][3]);
        count_pending += int'(voted[lane][2]);
        count_cd2 += int'(voted[lane][1:0] == 2'd2);
        count_cd1 += int'(voted[lane][1:0] == 2'd1);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (reported[lane]) begin
        if (k < 0) begin
          k = al_index[lane];
        end
        any_report = 1;
      end
    end

    if (verbose) begin
      $display("model round %0d: k %0d, %0d good, line mode %0d, remembered %0d for %0d", period, k, good_count,
               line_mode, remembered_valid, remembered_index);
    end

    // no round for more than one and a half periods forgets the switch and the line mode
    if (!any_report) begin
      remembered_valid = 1'b0;
      line_mode = NONE;
    end else begin
      if (good_count > 0 && 2 * count_plain > good_count) begin
        line_mode = PLAIN;
      end else if (good_count > 0 && 2 * (good_count - count_plain) > good_count) begin
        line_mode = FEC;
      end else if (remembered_valid && (remembered_index == k || remembered_index == ((k + 3) & 3))) begin
        line_mode = int'(remembered_target);
      end
      if (remembered_valid && remembered_index != ((k + 1) & 3) && remembered_index != ((k + 2) & 3)) begin
        remembered_valid = 1'b0;
      end
    end

    if (good_count > 0) begin
      pending_holds = -1;
      if (2 * count_pending > good_count) begin
        pending_holds = 1;
      end else if (2 * (good_count - count_pending) > good_count) begin
        pending_holds = 0;
      end
      // a tied pending mode switches away from a known line mode, else the countdown is ignored
      if (pending_holds < 0 && line_mode != NONE) begin
        pending_holds = 1 - line_mode;
      end
      if (2 * count_cd2 > good_count && pending_holds >= 0) begin
        remembered_valid = 1'b1;
        remembered_index = (k + 2) & 3;
        remembered_target = 1'(pending_holds);
        issue_command((k + 2) & 3, 1'(pending_holds), 1'b0);
        if (line_mode != NONE) begin
          issue_command((k + 1) & 3, 1'(line_mode), 1'b1);
        end
      end else if (2 * count_cd1 > good_count && pending_holds >= 0) begin
        remembered_valid = 1'b1;
        remembered_index = (k + 1) & 3;
        remembered_target = 1'(pending_holds);
        issue_command((k + 1) & 3, 1'(pending_holds), 1'b0);
      end else if (remembered_valid && remembered_index == ((k + 1) & 3)) begin
        issue_command((k + 1) & 3, remembered_target, 1'b0);
      end else if (line_mode != NONE) begin
        issue_command((k + 1) & 3, 1'(line_mode), 1'b1);
      end
    end
  endtask

  function automatic void issue_command(input int index, input bit target, input bit hold);
    if (verbose) begin
      $display("model command index %0d target %0d hold %0d", index, target, hold);
    end
    last_target = target;
    for (int lane = 0; lane < LANES; lane++) begin
      if (al_state[lane] == LOCKED) begin
        table_valid[lane][index] = 1'b1;
        table_target[lane][index] = target;
        table_hold[lane][index] = hold;
      end
    end
  endfunction

  function automatic void add_repair(input int lane, input longint lo, input longint hi);
    repair_t item;
    item.lane = lane;
    item.lo = lo;
    item.hi = hi;
    repairs.push_back(item);
  endfunction

  // MODEL RESETS
  function automatic void model_lane_reset();
    int period;
    period = (far_end_on && cycle >= k0) ? int'((cycle - k0) / period_cycles) : NP;
    for (int lane = 0; lane < LANES; lane++) begin
      al_state[lane] = HUNT;
      al_fresh[lane] = 1'b0;
      al_bad[lane] = 0;
      path_now[lane] = NONE;
      clear_table(lane);

      // the rest of the period being sent is lost with its events
      if (period < NP) begin
        path_of[lane][period] = NONE;
      end
      for (int kind = 0; kind < 3; kind++) begin
        total[kind][lane] = 0;
        read_sum[kind][lane] = 0;
      end
    end
    ledger.delete();
    repairs.delete();
    line_mode = NONE;
    remembered_valid = 1'b0;
    last_target = 1'b0;
    cfg_model = 8;
    lane_ok_from = 64'h7FFF_FFFF_FFFF_FFFF;
    open_gap(cycle + 300);
  endfunction

  // A changed spacing leaves a locked lane looking at empty slots, so it counts exactly
  // three bad markers and unlocks; lanes that are not locked stay unlocked.
  function automatic void model_config(input int groups, input longint moment);
    longint spacing;
    spacing = 2 * (1 + 136 * longint'(groups));
    for (int lane = 0; lane < LANES; lane++) begin
      if (groups != groups_line && al_state[lane] == LOCKED) begin
        al_state[lane] = DRIFT;
        al_drift_end[lane] = moment + 3 * spacing + 60;
        add_event(lane, K_LOSS, 3, moment, moment + 3 * spacing + 60);
        path_now[lane] = NONE;
        clear_table(lane);
      end else if (groups != groups_line && al_state[lane] == VERIFY) begin
        al_state[lane] = HUNT;
      end
    end
    cfg_model = groups;
    if (groups == groups_line) begin
      lane_ok_from = moment + 4;
    end
  endfunction

  // FAR END AND EQUALIZER BUSES
  logic [SOFT_W-1:0] marker_words0 [LANES];
  logic [SOFT_W-1:0] marker_words1 [LANES];

  always @(negedge clk_lane) begin
    longint t;
    longint tl;
    int     period;
    int     phase;
    int     shift;
    logic [SOFT_W-1:0] pre_word;
    logic [SOFT_W-1:0] word0;
    logic [SOFT_W-1:0] word1;
    logic [SOFT_W-1:0] high;
    logic [SOFT_W-1:0] low;

    if (far_end_on) begin
      t = cycle - k0;
      if (t >= 0) begin
        period = int'(t / period_cycles);
        phase = int'(t % period_cycles);
        if (period >= NP) begin
          fail("run is longer than the periods that the bench tracks");
          far_end_on = 1'b0;
        end else begin
          if (phase == 0) begin
            marker_period(period, marker_words0, marker_words1);
          end
          for (int lane = 0; lane < lane_count; lane++) begin
            if (phase == 0) begin
              pre_word = marker_words0[lane];
              pending_word[lane] = marker_words1[lane];
            end else if (phase == 1) begin
              pre_word = pending_word[lane];
            end else if (phase % 2 == 0) begin
              make_block(lane, period, (phase - 2) / 2, word0, word1);
              pre_word = word0;
              pending_word[lane] = word1;
            end else begin
              pre_word = pending_word[lane];
            end
            if (t >= alone_from[lane]) begin
              pre_word = alone_word(lane, t - alone_from[lane]);
            end else if (t >= quiet_from[lane]) begin
              pre_word = '0;
            end
            pre_ring[lane][t % 128] = pre_word;
            line_ring[lane][t % 32][191:0] = pre_word[191:0];
            line_ring[lane][t % 32][383:192] = (t >= 40) ? pre_ring[lane][(t - 40) % 128][383:192] : 192'd0;
            line_ring[lane][t % 32][575:384] = (t >= 80) ? pre_ring[lane][(t - 80) % 128][575:384] : 192'd0;
          end
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      tl = cycle - k0 - skew_bits[lane] / 192 - longint'(cycle >= line_slip);
      shift = 3 * (skew_bits[lane] % 192);
      high = (far_end_on && tl >= 0) ? line_ring[lane][tl % 32] : '0;
      low = (far_end_on && tl >= 1) ? line_ring[lane][(tl - 1) % 32] : '0;
      if (far_end_on && cycle >= k_start) begin
        eq_soft[lane] = (high << shift) | ((shift == 0) ? '0 : (low >> (SOFT_W - shift)));
        eq_valid[lane] = cycle != valid_drop;
      end else begin
        eq_soft[lane] = '0;
        eq_valid[lane] = 1'b0;
      end
    end
  end

  // SCOREBOARD
  function automatic int name_marker(input int lane);
    longint latency;
    for (int period = 0; period < NP; period++) begin
      latency = cycle - ksync(lane, period);
      if (latency >= LAT_LO && latency <= LAT_HI) begin
        return period;
      end
    end
    return -1;
  endfunction

  function automatic string codeword_diff(input logic [179:0] seen, input logic [179:0] want, input int half,
                                          input int first_case);
    string text;
    int    bit_index;
    text = "";
    for (int b = 0; b < 180; b++) begin
      if (seen[b] !== want[b]) begin
        bit_index = 180 * half + b;
        text = $sformatf("first differing block bit %0d in codeword %0d", bit_index, bit_index / 120);
        if (first_case >= 0) begin
          text = {text, $sformatf(" (case file codeword %0d)", first_case + bit_index / 120)};
        end
        break;
      end
    end
    return text;
  endfunction

  function automatic void marker_seen(input int lane, input int period);
    longint latest;
    int     mode;
    if (!marker_of[lane][period]) begin
      fail($sformatf("lane %0d outputs the marker of period %0d, which it never delivered (not locked)", lane,
                     period));
    end
    if (lane == 0) begin
      latest = 0;
      for (int n = 0; n < LANES; n++) begin
        if (ksync(n, period) > latest) begin
          latest = ksync(n, period);
        end
      end
      mode = current_mode(period);
      if (int'(cycle - latest) > latency_max[mode]) begin
        latency_max[mode] = int'(cycle - latest);
      end
    end
  endfunction

  function automatic void resync(input int lane);
    int period;
    period = name_marker(lane);
    if (period < 0) begin
      fail($sformatf("lane %0d raises rsd_marker with no transmitted marker %0d to %0d cycles before",
                     lane, LAT_LO, LAT_HI));
      return;
    end
    if (period <= sb_last[lane]) begin
      fail($sformatf("lane %0d repeats period %0d after period %0d", lane, period, sb_last[lane]));
    end else if (sb_last[lane] >= 0 && period != sb_last[lane] + 1 && !gap_ok) begin
      fail($sformatf("lane %0d skips from period %0d to %0d with no lock loss or reset", lane,
                     sb_last[lane], period));
    end
    if (rsd_valid[lane]) begin
      fail($sformatf("lane %0d marker cycle has rsd_valid high", lane));
    end
    sb_synced[lane] = 1'b1;
    sb_period[lane] = period;
    sb_pos[lane] = 1;
    sb_last[lane] = period;
    marker_seen(lane, period);
  endfunction

  function automatic void lose_sync(input int lane, input string why);
    if (gap_ok) begin
      sb_synced[lane] = 1'b0;
    end else begin
      fail($sformatf("lane %0d period %0d position %0d: %s", lane, sb_period[lane], sb_pos[lane], why));
      sb_synced[lane] = 1'b0;
    end
  endfunction

  function automatic void check_lane(input int lane);
    int     period;
    int     pos;
    int     data_cycle;
    int     block;
    int     half;
    int     path;
    longint key;
    logic [179:0] want;
    logic [179:0] other;

    if (!sb_synced[lane]) begin
      if (rsd_marker[lane]) begin
        resync(lane);
      end else if (rsd_valid[lane]) begin
        fail($sformatf("lane %0d rsd_valid high outside a period that began with rsd_marker", lane));
      end
      return;
    end

    period = sb_period[lane];
    pos = sb_pos[lane];
    if (pos == period_cycles) begin
      period++;
      pos = 0;
      periods_checked[lane]++;
    end
    if (period >= NP) begin
      return;
    end

    if (pos == 0) begin
      if (!rsd_marker[lane]) begin
        lose_sync(lane, "marker of the next period missing");
        return;
      end
      if (rsd_valid[lane] || rsd_cw_start[lane]) begin
        fail($sformatf("lane %0d period %0d first marker cycle has valid or cw_start high", lane, period));
      end
      sb_last[lane] = period;
      marker_seen(lane, period);
    end else if (rsd_marker[lane]) begin
      if (gap_ok) begin
        resync(lane);
        return;
      end
      fail($sformatf("lane %0d period %0d rsd_marker at position %0d", lane, period, pos));
    end else if (pos == 1) begin
      if (rsd_valid[lane] || rsd_cw_start[lane]) begin
        fail($sformatf("lane %0d period %0d second marker cycle has valid or cw_start high", lane, period));
      end
    end else if (path_of[lane][period] == NONE) begin
      if (rsd_valid[lane] || rsd_cw_start[lane]) begin
        fail($sformatf("lane %0d delivers period %0d, in which it locked and had no path yet", lane, period));
      end
    end else if (!rsd_valid[lane]) begin
      lose_sync(lane, "rsd_valid low inside a period");
      return;
    end else begin
      data_cycle = pos - 2;
      block = data_cycle / 2;
      half = data_cycle % 2;
      key = block_key(lane, period, block);
      path = path_of[lane][period];
      if (rsd_cw_start[lane] != cw_start_expected(data_cycle)) begin
        fail($sformatf("lane %0d period %0d data cycle %0d: rsd_cw_start %0d, expected %0d", lane, period,
                       data_cycle, rsd_cw_start[lane], cw_start_expected(data_cycle)));
      end
      if (!exp_fec.exists(key)) begin
        fail($sformatf("lane %0d period %0d block %0d was never sent", lane, period, block));
      end else begin
        want = (path == PLAIN) ? exp_plain[key][180 * half +: 180] : exp_fec[key][180 * half +: 180];
        other = (path == PLAIN) ? exp_fec[key][180 * half +: 180] : exp_plain[key][180 * half +: 180];
        if (rsd_data[lane] !== want) begin
          fail($sformatf("lane %0d period %0d block %0d cycle %0d (%s path): data %h, expected %h, %s%s",
                         lane, period, block, half, (path == PLAIN) ? "plain" : "FEC", rsd_data[lane], want,
                         codeword_diff(rsd_data[lane], want, half, case_of_block.exists(key) ? case_of_block[key] : -1),
                         (rsd_data[lane] === other && other !== want) ? ", matches the other path" : ""));
        end
        data_cycles_checked[lane]++;
        if (half == 1) begin
          exp_fec.delete(key);
          exp_plain.delete(key);
        end
      end
    end
    sb_period[lane] = period;
    sb_pos[lane] = pos + 1;
  endfunction

  always @(negedge clk_lane) begin
    bit all_synced;
    bit any_marker;
    if (checking && !sb_suspend) begin
      for (int lane = 1; lane < LANES; lane++) begin
        if (rsd_marker[lane] !== rsd_marker[0]) begin
          fail($sformatf("rsd%0d_marker %b differs from rsd0_marker %b, so the lanes are not deskewed", lane,
                         rsd_marker[lane], rsd_marker[0]));
          break;
        end
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        check_lane(lane);
      end

      all_synced = 1'b1;
      any_marker = rsd_marker[0];
      for (int lane = 0; lane < LANES; lane++) begin
        all_synced &= sb_synced[lane];
      end
      if (gap_ok && !all_synced) begin
        gap_seen = 1'b1;
      end
      if (gap_ok && all_synced && gap_seen) begin
        gap_ok = 1'b0;
        gap_seen = 1'b0;
      end
      if (gap_ok && !gap_seen && cycle > gap_deadline) begin
        fail("output did not stop after a lane lost lock or the lane domain was reset");
        gap_seen = 1'b1;
      end
      if (all_synced) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (sb_period[lane] < 0 || sb_period[lane] >= NP || path_of[lane][sb_period[lane]] == NONE) begin
            any_marker = 1'b0;
          end
        end
        if (any_marker) begin
          if (!tp_open) begin
            tp_open = 1'b1;
            tp_bits = 0;
            tp_time_first = $realtime;
            tp_cycle_first = cycle;
          end
          tp_time_last = $realtime;
          tp_cycle_last = cycle;
          tp_bits_last = tp_bits;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (rsd_valid[lane]) begin
            tp_bits += 180;
          end
        end
      end
    end else if (sb_suspend) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sb_synced[lane] = 1'b0;
      end
    end
  end

  // CLOCKS
  initial begin
    realtime target;
    longint  edges;
    clk_lane = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8462;
    end
    edges = 0;
    forever begin
      edges++;
      target = edges * period_ns / 2.0;
      #(target - $realtime);
      clk_lane = ~clk_lane;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(1.0 + $urandom_range(8000) / 1000.0);
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_lane) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // REGISTER PORT
  // One agent process makes every access, so tests only queue a request and wait for it.
  typedef struct {
    bit          we;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit          now;
  } reg_request_t;

  reg_request_t reg_queue [$];
  logic [31:0]  reg_result;
  int           reg_served = 0;
  int           reg_asked = 0;
  longint       access_r0;

  initial begin
    reg_request_t item;
    int           waited;
    forever begin
      wait (reg_queue.size() > 0);
      item = reg_queue.pop_front();
      if (!item.now) begin
        @(negedge clk_reg);
      end
      reg_req = 1'b1;
      reg_we = item.we;
      reg_addr = item.addr;
      reg_wdata = item.wdata;
      access_r0 = cycle;
      waited = 0;
      @(negedge clk_reg);
      while (reg_ack !== 1'b1 && waited <= 200) begin
        waited++;
        @(negedge clk_reg);
      end
      if (waited > 200) begin
        fail($sformatf("no reg_ack for %s of 0x%04h", item.we ? "write" : "read", item.addr));
        reg_result = 'x;
      end else begin
        reg_result = reg_rdata;
      end
      reg_req = 1'b0;
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
      waited = 0;
      @(negedge clk_reg);
      while (reg_ack !== 1'b0 && waited <= 200) begin
        if (!item.we && reg_rdata !== reg_result) begin
          fail($sformatf("reg_rdata changed while reg_ack high after a read of 0x%04h", item.addr));
        end
        waited++;
        @(negedge clk_reg);
      end
      if (waited > 200) begin
        fail($sformatf("reg_ack stuck high after 0x%04h", item.addr));
      end
      reg_served++;
    end
  end

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_queue_access(we, addr, wdata, 1'b0, rdata);
  endtask

  // Raises the request at once, for an access in the first clk_reg cycle after a reset.
  task automatic reg_access_now(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
    reg_queue_access(we, addr, wdata, 1'b1, rdata);
  endtask

  task automatic reg_queue_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                  input bit now, output logic [31:0] rdata);
    reg_request_t item;
    int           ticket;
    item.we = we;
    item.addr = addr;
    item.wdata = wdata;
    item.now = now;
    reg_asked++;
    ticket = reg_asked;
    reg_queue.push_back(item);
    wait (reg_served >= ticket);
    rdata = reg_result;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    if (seen !== want) begin
      fail($sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h", what, addr, seen, want));
    end
  endtask

  // Writes CONFIG and moves the model at the estimated moment that the lane domain takes it.
  task automatic write_config(input int groups);
    reg_write(16'h0004, 32'(groups));
    model_config(groups, access_r0 + 20);
  endtask

  // COUNTERS
  function automatic string kind_name(input int kind);
    case (kind)
      K_CORR: return "CORRECTED";
      K_UNC: return "UNCORRECTABLE";
      default: return "MARKER_LOSS";
    endcase
  endfunction

  // A read clears the counter and keeps an increment of the same cycle, so the sum of
  // all reads must lie between the events surely counted and those possibly counted
  // before the read, and equal the total once no event is in flight.
  task automatic read_counter(input int lane, input int kind);
    logic [31:0] value;
    longint      sure;
    longint      possible;
    longint      r0;
    longint      r1;
    reg_read(16'h0100 + 16'(16 * lane + 4 * kind), value);
    r0 = access_r0;
    r1 = access_r0 + 40;
    read_sum[kind][lane] += value;
    sure = 0;
    possible = 0;
    foreach (ledger[i]) begin
      if (ledger[i].lane == lane && ledger[i].kind == kind) begin
        if (ledger[i].hi < r0) begin
          sure += ledger[i].amount;
        end
        if (ledger[i].lo <= r1) begin
          possible += ledger[i].amount;
        end
      end
    end
    if (read_sum[kind][lane] < sure || read_sum[kind][lane] > possible) begin
      fail($sformatf("%s_%0d read 0x%08h: reads sum to %0d, events counted by then %0d to %0d",
                     kind_name(kind), lane, value, read_sum[kind][lane], sure, possible));
    end
  endtask

  task automatic settle_counters(input bit [2:0] kinds, input bit [7:0] lanes);
    longint last;
    last = 0;
    foreach (ledger[i]) begin
      if (kinds[ledger[i].kind] && lanes[ledger[i].lane] && ledger[i].hi > last) begin
        last = ledger[i].hi;
      end
    end
    while (cycle <= last + 4) begin
      @(negedge clk_lane);
    end
  endtask

  task automatic final_counters(input bit [2:0] kinds, input bit [7:0] lanes);
    settle_counters(kinds, lanes);
    for (int kind = 0; kind < kind_count; kind++) begin
      if (kinds[kind]) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (lanes[lane]) begin
            read_counter(lane, kind);
            $display("counter %s_%0d: %0d events, reads sum to %0d", kind_name(kind), lane,
                     total[kind][lane], read_sum[kind][lane]);
          end
        end
      end
    end
  endtask

  // QUIET WINDOWS
  // Waits for a phase of the period in which no marker is at an aligner, in the sequencer
  // or at a path select in any lane, so STATUS and REPAIR have settled values.
  task automatic wait_quiet();
    longint phase;
    forever begin
      @(negedge clk_reg);
      phase = (cycle - k0) % period_cycles;
      if (cycle > k0 && phase >= 190 && phase <= period_cycles - 60) begin
        return;
      end
    end
  endtask

  task automatic check_status();
    logic [31:0] seen;
    logic [31:0] want;
    logic [31:0] mask;
    wait_quiet();
    want = '0;
    mask = 32'hFFFF_FFFF;
    want[16] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      want[lane] = al_state[lane] == LOCKED;
      want[8 + lane] = path_now[lane] == PLAIN;
      mask[8 + lane] = path_now[lane] != NONE;
      want[16] &= sb_synced[lane];
    end
    want[17] = last_target;
    reg_read(16'h0008, seen);
    if ((seen & mask) !== want) begin
      fail($sformatf("STATUS 0x%08h, expected 0x%08h under mask 0x%08h (locked, path, deskew done, last target)",
                     seen, want, mask));
    end
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk_lane);
    end
  endtask

  task automatic wait_marker(input int period, input int offset);
    wait_cycle(k0 + longint'(period) * period_cycles + offset);
  endtask

  task automatic wait_output(input int period);
    longint latest;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ksync(lane, period) > latest) begin
        latest = ksync(lane, period);
      end
    end
    wait_cycle(latest + LAT_HI + 4);
  endtask

  task automatic random_skews(input int max_cycles);
    int spread;
    spread = 192 * max_cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_bits[lane] = 2 * $urandom_range(spread / 2);
    end
  endtask

  // Lanes in the order in which their marker reports reach the sequencer.
  function automatic void lanes_by_skew(output int order [LANES]);
    int swap;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    for (int i = 1; i < LANES; i++) begin
      for (int j = i; j > 0 && skew_bits[order[j]] < skew_bits[order[j - 1]]; j--) begin
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    end
  endfunction

  task automatic reset_both();
    rst_lane_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_lane_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
  endtask

  // Resets, programs the spacing and starts the line at a random phase of a period.
  task automatic bring_up(input int groups, input int start_phase);
    groups_line = groups;
    period_cycles = 2 * (1 + 136 * groups);
    blocks_per_period = 136 * groups;
    if (!checking) begin
      reset_both();
      checking = 1'b1;
    end
    model_lane_reset();
    if (groups != 8) begin
      write_config(groups);
    end else begin
      lane_ok_from = cycle;
      cfg_model = 8;
    end
    k0 = cycle + 12;
    k_start = k0 + start_phase;
    far_end_on = 1'b1;
    $display("line: k0 %0d, visible from %0d, index base %0d, skew bits %0d %0d %0d %0d %0d %0d %0d %0d", k0, k_start,
             index_base, skew_bits[0], skew_bits[1], skew_bits[2], skew_bits[3], skew_bits[4], skew_bits[5],
             skew_bits[6], skew_bits[7]);
  endtask

  task automatic finish_run(input longint min_data_cycles);
    logic [31:0] seen;
    for (int lane = 0; lane < LANES; lane++) begin
      if (data_cycles_checked[lane] < min_data_cycles) begin
        fail($sformatf("lane %0d: only %0d output data cycles checked, expected at least %0d", lane,
                       data_cycles_checked[lane], min_data_cycles));
      end
    end
    if (fec_drop_seen) begin
      note("a lane lost lock on the FEC path, so its in-flight blocks were counted as sent");
    end
    $display("run %s: %0d cycles, %0d data cycles checked in lane 0, %0d periods", test_name, cycle,
             data_cycles_checked[0], periods_checked[0]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic print_figures();
    real gbps;
    if (!tp_open || tp_cycle_last <= tp_cycle_first) begin
      fail("no steady output window for the throughput figure");
      return;
    end
    gbps = tp_bits_last / (tp_time_last - tp_time_first);
    $display("steady window: cycles %0d to %0d, %0d valid bits", tp_cycle_first, tp_cycle_last, tp_bits_last);
    $display("latency of the latest lane: FEC %0d cycles, plain %0d cycles", latency_max[FEC], latency_max[PLAIN]);
    $display("FIGURE throughput_gbps %.1f", gbps);
    $display("FIGURE latency_cycles %0d", (latency_max[FEC] > latency_max[PLAIN]) ? latency_max[FEC]
                                                                                   : latency_max[PLAIN]);
    if (latency_max[FEC] < 0 || latency_max[PLAIN] < 0) begin
      fail("latency was not measured in both modes");
    end
  endtask

  // TESTS
  task automatic wait_all_synced(input int periods);
    longint limit;
    bit     all;
    limit = cycle + longint'(periods) * period_cycles;
    forever begin
      @(negedge clk_lane);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        all &= sb_synced[lane];
      end
      if (all && !gap_ok) begin
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("output not deskewed and valid within %0d periods", periods));
        return;
      end
    end
  endtask

  // Reads counters in turn until the given cycle, so reads meet increments at random.
  task automatic read_rotation(input bit [2:0] kinds, input bit [7:0] lanes, input longint deadline);
    int step;
    int kind;
    int lane;
    step = $urandom_range(23);
    while (cycle < deadline) begin
      kind = step % 3;
      lane = (step / 3) % LANES;
      step++;
      if (kinds[kind] && lanes[lane]) begin
        read_counter(lane, kind);
      end
    end
  endtask

  task automatic noise_in(input int first, input int last, input int rate);
    for (int p = first; p <= last; p++) begin
      noise_rate[p] = rate;
    end
  endtask

  task automatic expect_repair(input logic [7:0] want, input string what);
    logic [31:0] seen;
    wait_quiet();
    reg_read(16'h000C, seen);
    if (seen !== {24'd0, want}) begin
      fail($sformatf("%s: REPAIR 0x%08h, expected 0x%08h", what, seen, {24'd0, want}));
    end
  endtask

  // WORKLOAD: G = 8, lock, deskew, FEC to plain, with noise
  // Counters are read exactly in the plain periods, in which the FEC path sleeps, and the
  // steady window covers periods 2 to 4.
  task automatic test_workload();
    watchdog_cycles = 13000;
    switch_at[3] = 1'b1;
    bring_up(8, -8);
    noise_in(0, 2, 850);
    wait_all_synced(3);
    read_rotation(3'b011, 8'hFF, k0 + 3 * period_cycles);
    check_status();
    final_counters(3'b111, 8'hFF);
    expect_repair(8'h00, "no repair in the workload");
    wait_output(4);
    print_figures();
    finish_run(2176 * 2 + 100);
  endtask

  // BACK-TO-BACK SWITCHES IN BOTH DIRECTIONS, EXACT COUNTERS ACROSS THEM, AND CHASE CASES
  // Reads in the plain periods are exact, and they follow periods in which the woken but
  // unselected FEC path decoded padded plain blocks. Lane 4 carries the reference model's
  // case file in the first delivered period, and it alone has good markers at both
  // countdowns of the switch at 7.
  task automatic test_switch_back();
    watchdog_cycles = 5000;
    load_cases();
    case_lane = 4;
    case_period = 2;
    switch_at[3] = 1'b1;
    switch_at[5] = 1'b1;
    switch_at[7] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 4) begin
        fault[lane][5] = F_SYNC;
        fault[lane][6] = (lane % 3 == 0) ? F_INDEX : F_SYNC;
      end
    end
    bring_up(1, -8);
    noise_in(0, 2, 850);
    noise_in(5, 6, 850);
    wait_all_synced(3);
    read_rotation(3'b011, 8'hEF, k0 + 3 * period_cycles + 200);
    final_counters(3'b011, 8'h10);
    check_cases_counted();
    read_rotation(3'b011, 8'hFF, k0 + 9 * period_cycles);
    wait_output(9);
    final_counters(3'b100, 8'h03);
    finish_run(2 * 136 * 6);
  endtask

  // BAD AND MISREAD MARKERS, A SWITCH DECIDED BY ONE LANE, AND ROUNDS WITHOUT A MAJORITY
  // The switch at 6 is announced by lane 1 alone, since every other lane is bad at both
  // countdowns. The switch at 10 loses its countdown 2 everywhere and meets an even split of
  // the pending mode at countdown 1, so it goes to the mode other than the line mode. Marker
  // 11 is bad everywhere and must leave the line mode alone, which the split at 12 then uses.
  // The four lanes that report first at 12 misread, so the last report is the one that
  // turns a majority for the wrong mode into a tie.
  task automatic test_marker_faults();
    int order [LANES];
    watchdog_cycles = 5300;
    initial_mode = PLAIN;
    switch_at[4] = 1'b1;
    switch_at[6] = 1'b1;
    switch_at[8] = 1'b1;
    switch_at[10] = 1'b1;
    fault[2][2] = F_SYNC;          // countdown 2 lost in one lane
    fault[1][2] = F_INDEX;         // two bad markers in a row
    fault[1][3] = F_SYNC;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 1) begin
        fault[lane][4] = (lane == 7) ? F_INDEX : (lane == 3) ? F_SYNC_MODE : F_SYNC;
        fault[lane][5] = (lane == 6) ? F_LANE : F_SYNC;
      end
    end
    fault[1][6] = F_INDEX;         // switch marker with a misread index
    fault[3][6] = F_CURRENT3;      // switch marker read with the old mode
    fault[5][6] = F_CURRENT2;
    for (int lane = 0; lane < LANES; lane++) begin
      fault[lane][8] = F_SYNC;     // switch marker bad in every lane
      fault[lane][11] = F_SYNC_MODE; // no good report
    end
    for (int lane = 0; lane < LANES; lane += 2) begin
      fault[lane][9] = F_PENDING3; // pending mode split at countdown 1
      fault[lane][10] = F_CURRENT3; // current mode split at the switch marker
    end
    lanes_by_skew(order);
    for (int i = 0; i < 4; i++) begin
      fault[order[i]][12] = F_CURRENT3;
    end
    fault[5][13] = F_CURRENT3;     // one lane misreads its mode in steady state

    // at an even split a single lane's misread copy decides, so these markers carry the
    // most garbling that a vote survives
    garble_two[9] = 1'b1;
    garble_two[10] = 1'b1;
    garble_two[12] = 1'b1;
    bring_up(1, -8);
    noise_in(4, 5, 850);
    noise_in(8, 9, 850);
    wait_all_synced(3);
    read_rotation(3'b100, 8'hFF, k0 + 8 * period_cycles + 100);
    final_counters(3'b100, 8'hFF);
    wait_output(13);
    expect_repair(8'h00, "single misreads, bad markers and even splits repair nothing");
    finish_run(2 * 136 * 10);
  endtask

  // COUNTDOWNS WITH AN EVEN SPLIT OF THE PENDING MODE, LINE MODE UNKNOWN AND THEN KNOWN
  // The lanes lock on countdown 2 of the switch at 3 with both modes split evenly, the
  // current mode misread by the four lanes that report first, so the line mode stays unknown
  // and the countdown is ignored: no command, and period 2 is not delivered. At countdown 1
  // the current mode holds, the pending mode is split again, and the switch goes to the mode
  // other than the line mode.
  task automatic test_tied_pending();
    int order [LANES];
    watchdog_cycles = 2000;
    switch_at[3] = 1'b1;
    lanes_by_skew(order);
    for (int i = 0; i < 4; i++) begin
      fault[order[i]][1] = F_CURRENT3;
      fault[order[i + 4]][1] = F_PENDING3;
      fault[order[2 * i + 1]][2] = F_PENDING3;
    end
    garble_two[1] = 1'b1;
    garble_two[2] = 1'b1;
    bring_up(1, -8);
    noise_in(0, 2, 850);
    wait_all_synced(4);
    wait_output(4);
    finish_run(2 * 136 + 60);
  endtask

  // RELOCK DURING A SWITCH, A RELOCK THAT MISREADS ITS MODE, AND A MAJORITY THAT MISREADS
  // Five lanes misreading the current mode at one marker move every lane to the wrong path
  // for a period, and the next hold command repairs them all; a clearing write of REPAIR is
  // aimed into the spread of those repair events.
  task automatic test_relock_switch();
    logic [31:0] seen;
    int          order [LANES];
    int          swap;
    int          other;
    longint      aim;
    watchdog_cycles = 5500;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    for (int lane = LANES - 1; lane > 0; lane--) begin
      other = $urandom_range(lane);
      swap = order[lane];
      order[lane] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < LANES; i++) begin
      skew_bits[order[i]] = 192 * 3 * i;
    end
    initial_mode = PLAIN;
    switch_at[7] = 1'b1;
    for (int p = 2; p <= 4; p++) begin
      fault[7][p] = F_SYNC;        // relocks at 6, and its first command selects FEC at 7
    end
    for (int p = 3; p <= 5; p++) begin
      fault[1][p] = F_SYNC;        // relock at the switch marker
      fault[4][p] = F_SYNC;
      fault[6][p] = F_SYNC;
    end
    fault[1][7] = F_CURRENT3;
    fault[4][7] = F_CURRENT3;
    fault[6][7] = F_CURRENT3;
    for (int i = 0; i < 5; i++) begin
      fault[order[i]][9] = F_CURRENT3;
    end
    bring_up(1, -8);
    noise_in(7, 10, 850);
    wait_all_synced(3);

    // a write of CONFIG with its own value during the switch at 7
    wait_marker(6, 60);
    write_config(1);
    wait_all_synced(3);
    final_counters(3'b100, 8'b1101_0011);
    expect_repair(8'h00, "relocked lanes are set by commands, not repaired");

    // every lane moved to plain at 10 and repaired at 11
    wait_marker(10, 0);
    expect_repair(8'hFF, "hold after a majority misread");
    aim = ksync(order[4], 11) + 110;
    while (cycle + 12 + 10 < aim) begin
      @(negedge clk_reg);
    end
    reg_access_now(1'b1, 16'h000C, 32'hFF, seen);
    $display("REPAIR clear raised at cycle %0d, repairs expected near cycles %0d to %0d", access_r0,
             ksync(order[0], 11) + 110, ksync(order[7], 11) + 110);
    wait_quiet();
    reg_read(16'h000C, seen);
    $display("REPAIR after the meeting write: 0x%02h", seen[7:0]);
    if (seen[31:8] != 0) begin
      fail($sformatf("REPAIR 0x%08h has bits above the lanes", seen));
    end
    for (int i = 1; i < LANES; i++) begin
      if (seen[order[i - 1]] && !seen[order[i]]) begin
        fail($sformatf("REPAIR 0x%02h: the clear kept lane %0d's repair but cleared the later one of lane %0d",
                       seen[7:0], order[i - 1], order[i]));
      end
    end
    reg_write(16'h000C, 32'hFF);
    expect_repair(8'h00, "REPAIR after a full clear");
    check_status();
    finish_run(2 * 136 * 3);
  endtask

  // SKEW NEAR 24 CYCLES, LANES LOCKING A PERIOD APART, AND A RELOCK AFTER A CHANGED SPACING
  task automatic test_skew_relock();
    int          order [LANES];
    int          swap;
    int          other;
    int          start;
    logic [31:0] seen;
    longint      moment;
    watchdog_cycles = 5000;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    for (int lane = LANES - 1; lane > 0; lane--) begin
      other = $urandom_range(lane);
      swap = order[lane];
      order[lane] = order[other];
      order[other] = swap;
    end
    start = 4 + $urandom_range(15);
    skew_bits[order[0]] = 0;
    skew_bits[order[1]] = 192 * 23;
    for (int i = 2; i < LANES; i++) begin
      do begin
        skew_bits[order[i]] = 2 * $urandom_range(96 * 23);
      end while (skew_bits[order[i]] / 192 >= start - 2 && skew_bits[order[i]] / 192 <= start + 2);
    end
    switch_at[4] = 1'b1;
    fault[order[0]][2] = F_CURRENT3;   // locks on the countdown-2 marker and misreads its mode
    bring_up(1, start);
    noise_in(0, 3, 850);
    wait_all_synced(4);
    check_status();

    // relock of every lane after a changed spacing: three bad markers each, then CONFIG back to 1
    wait_marker(5, 100);
    sb_suspend = 1'b1;
    reg_write(16'h0004, 32'd2);
    moment = access_r0 + 20;
    model_config(2, moment);
    wait_cycle(moment + 3 * 546 + 120);
    reg_read(16'h0008, seen);
    if (seen[7:0] !== 8'd0 || seen[16] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h with every lane unlocked, expected locked and deskew bits 0", seen));
    end
    write_config(1);
    open_gap(cycle + 100000);
    gap_seen = 1'b1;
    sb_suspend = 1'b0;
    final_counters(3'b100, 8'hFF);
    wait_all_synced(4);
    check_status();
    finish_run(2 * 136 * 3);
  endtask

  // RESETS OF ONE DOMAIN ALONE
  task automatic lane_reset_pulse(input int hold_cycles);
    rst_lane_n = 1'b0;
    model_lane_reset();
    // the reset needs its synchroniser, the registered stages to the lanes and the spine
    repeat (10) @(negedge clk_lane);
    for (int i = 0; i < hold_cycles; i++) begin
      @(negedge clk_lane);
      if (reg_ack !== 1'b0 && i > 30) begin
        fail("reg_ack high while the lane domain is in reset");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (rsd_valid[lane] !== 1'b0) begin
          fail($sformatf("rsd%0d_valid high while the lane domain is in reset", lane));
        end
      end
    end
  endtask

  // A lane reset sets CONFIG back to 8, so every lane reset here is released between two
  // markers and followed at once by the write of CONFIG, to avoid a hunt at the wrong spacing.
  task automatic wait_release_window();
    longint phase;
    forever begin
      @(negedge clk_reg);
      phase = (cycle - k0) % period_cycles;
      if (phase >= 30 && phase <= 90) begin
        return;
      end
    end
  endtask

  // A bad marker's loss event leaves the lane in the cycle after its slot. A reset lowered at a
  // falling edge of clk_lane is taken at the next rising edge and reaches the lanes and their
  // south channel stages through three more flops.
  function automatic longint marker_loss_cycle(input int lane, input int period);
    return slot_cycle(lane, period) + 1;
  endfunction

  // READS OVER A SHORT LANE RESET
  // Each read of CONFIG (5) meets a lane reset of four lane cycles, which starts in steps of
  // 1 ns from E1 to E1 + 6 ns, E1 being the clk_reg edge two before the one that acknowledges a
  // read without reset. A read acknowledged as soon as one without reset must return 5, read before the
  // reset; a later one is carried out again after the reset and must return 8, the reset value.
  // The lanes are idle, so a lane reset costs no relock.
  task automatic reset_read_sweep();
    localparam int TRIALS = 7;
    logic [31:0] seen;
    realtime     start;
    realtime     ack_offset;
    realtime     reset_at;
    int          latency;
    int          usual;
    int          early;
    int          late;
    reset_both();
    usual = 0;
    early = 0;
    late = 0;
    for (int trial = 0; trial <= TRIALS; trial++) begin
      reg_write(16'h0004, 32'd5);
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = 16'h0004;
      start = $realtime;
      if (trial > 0) begin
        reset_at = start + ack_offset - 20.0 + 1.0 * (trial - 1);
        fork
          begin
            #(reset_at - $realtime);
            rst_lane_n = 1'b0;
            #(4 * period_ns);
            rst_lane_n = 1'b1;
          end
        join_none
      end
      latency = 0;
      while (reg_ack !== 1'b1 && latency < 200) begin
        @(negedge clk_reg);
        latency++;
      end
      seen = reg_rdata;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_reg);
      end
      if (latency >= 200) begin
        fail($sformatf("read %0d over a lane reset not acknowledged", trial));
      end else if (trial == 0) begin
        usual = latency;
        ack_offset = 10.0 * latency - 5.0;
      end else if (latency <= usual + 1 && seen !== 32'd5) begin
        fail($sformatf("read %0d over a lane reset from E1 %.2f ns: acknowledged after %0d clk_reg cycles as without reset, data 0x%08h, expected 5",
                       trial, 1.0 * (trial - 1), latency, seen));
      end else if (latency > usual + 1 && seen !== 32'd8) begin
        fail($sformatf("read %0d over a lane reset from E1 %.2f ns: acknowledged after %0d clk_reg cycles, data 0x%08h, expected the reset value 8",
                       trial, 1.0 * (trial - 1), latency, seen));
      end
      if (trial > 0 && latency <= usual + 1) begin
        early++;
      end else if (trial > 0) begin
        late++;
      end
    end
    $display("reads over a lane reset: %0d acknowledged as without reset, %0d carried out again", early, late);
  endtask

  task automatic test_resets();
    logic [31:0] seen;
    int          waited;
    bit          early;
    longint      released;
    int          loss_period;
    watchdog_cycles = 7500;
    reset_read_sweep();
    // back to FEC during the first lane reset, so the relocked lanes start on FEC
    switch_at[3] = 1'b1;
    switch_at[5] = 1'b1;
    switch_at[10] = 1'b1;
    bring_up(1, -8);
    noise_in(0, 2, 850);
    noise_in(5, 9, 850);
    wait_all_synced(3);
    read_rotation(3'b011, 8'h03, k0 + 3 * period_cycles);

    // clk_reg domain alone, in the middle of a read, then a read in the first cycle after
    wait_marker(3, 100);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge clk_reg);
    for (int i = 0; i < 4; i++) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high while the clk_reg domain is in reset");
      end
      @(negedge clk_reg);
    end
    rst_reg_n = 1'b1;
    reg_access_now(1'b0, 16'h0000, 32'd0, seen);
    if (seen !== ID_VALUE) begin
      fail($sformatf("read in the first cycle after the clk_reg reset returns 0x%08h", seen));
    end
    reg_expect(16'h0004, 32'd1, "CONFIG kept through the clk_reg reset");

    // lane domain alone, in traffic, then a write in the first cycle after
    wait_marker(4, 0);
    wait_release_window();
    lane_reset_pulse(40);
    rst_lane_n = 1'b1;
    reg_access_now(1'b1, 16'h0004, 32'd1, seen);
    model_config(1, access_r0 + 20);
    reg_expect(16'h0004, 32'd1, "CONFIG written in the first cycle after the lane reset");
    wait_all_synced(4);
    final_counters(3'b101, 8'h03);

    // lane domain alone with the acknowledge of a read of CONFIG on its way back
    wait_marker(8, 30);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0004;
    repeat (3) @(negedge clk_reg);
    early = 1'b0;
    rst_lane_n = 1'b0;
    model_lane_reset();
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        if (i < 3 && reg_rdata === 32'd1) begin
          early = 1'b1;
        end else begin
          fail($sformatf("reg_ack high %0d clk_reg cycles into a lane reset, read data 0x%08h", i, reg_rdata));
        end
        break;
      end
    end
    @(negedge clk_lane);
    rst_lane_n = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
    if (!early && reg_rdata !== 32'd8) begin
      fail($sformatf("read across a lane reset returns 0x%08h, expected the reset value 8", reg_rdata));
    end
    $display("read across a lane reset: acknowledged %s the reset, data 0x%08h", early ? "before" : "after",
             reg_rdata);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end

    // lane domain alone while a write of CONFIG waits, reset before the request is taken
    wait_release_window();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h0004;
    reg_wdata = 32'd1;
    lane_reset_pulse(40);
    rst_lane_n = 1'b1;
    released = cycle;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 400) begin
      fail("write held over a lane reset was not acknowledged");
    end
    model_config(1, released + 36);
    reg_expect(16'h0004, 32'd1, "write held over a lane reset is carried out after it");
    wait_all_synced(5);
    check_status();
    final_counters(3'b101, 8'h0C);

    // a one-cycle lane reset over the loss event of a bad marker of lane 4, while the event is
    // in the first of its two south channel stages, so that it is lost with the reset
    loss_period = int'((cycle - k0) / period_cycles) + 1;
    fault[4][loss_period] = F_SYNC;
    wait_cycle(marker_loss_cycle(4, loss_period) - 3);
    rst_lane_n = 1'b0;
    model_lane_reset();
    @(negedge clk_lane);
    rst_lane_n = 1'b1;
    final_counters(3'b100, 8'h10);
    finish_run(2 * 136 * 4);
  endtask

  // CHASE CASES FROM THE REFERENCE MODEL
  task automatic load_cases();
    $readmemh("tests/cases/chase_cases.hex", case_words);
    if (case_words[0][511:480] !== 32'h1FEC_CA5E) begin
      fail("case file tests/cases/chase_cases.hex missing or without its header");
      finish_run(0);
    end
    if (int'(case_words[0][15:8]) != LRP_COUNT || int'(case_words[0][7:0]) != METRIC_LIMIT) begin
      fail($sformatf("case file made for LRP_COUNT %0d and limit %0d, the package has %0d and %0d",
                     case_words[0][15:8], case_words[0][7:0], LRP_COUNT, METRIC_LIMIT));
    end
    case_count = int'(case_words[0][31:16]);
  endtask

  function automatic void check_cases_counted();
    int unc_cases;
    unc_cases = 0;
    for (int i = 1; i <= case_count; i++) begin
      unc_cases += int'(case_words[i][508]);
    end
    if (unc_cases == 0 || total[K_UNC][case_lane] < unc_cases) begin
      fail("case file did not reach the uncorrectable counter");
    end
    $display("case file: %0d codewords, %0d uncorrectable, through lane %0d in period %0d", case_count,
             unc_cases, case_lane, case_period);
  endfunction

  // CONFIG 0 IN THE MIDDLE OF A BLOCK
  // The write moves a locked lane's slot to the cycle after it meets the aligner, here the
  // second cycle of block B of the pattern period, and the lane unlocks from block B + 2 on. A
  // block counts only if both cycles of its branch 2, which the aligner takes 80 cycles after
  // its branch 0, came before that, so blocks 0 to B - 39 count, and none of the blocks that the
  // moved slots cut. The slot is moved at least 96 cycles into the period, after the period's own
  // marker has left the deinterleaver's marker delay, which a nearer slot would otherwise take
  // over.
  task automatic groups_drop(input int lane);
    // the slot moves in cycle N + GROUPS_DELAY, N being the cycle at the rising edge of clk_reg
    // on which the request leaves the port
    localparam int GROUPS_DELAY = 10;
    logic [31:0] seen;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    int          period;
    int          count;
    int          block;
    int          want_corrected;
    real         edges;
    longint      restart;

    final_counters(3'b011, 8'h01 << lane);
    period = int'((cycle - k0) / period_cycles) + 1;
    pattern_lane = lane;
    pattern_period = period;

    // reg_req raised at a falling edge of clk_reg leaves the port on the second rising edge,
    // and edges close to a rising edge of clk_lane are skipped
    wait_cycle(slot_cycle(lane, period) + 70);
    forever begin
      @(negedge clk_reg);
      edges = ($realtime + 15.0) / period_ns + 0.5;
      if (edges - $floor(edges) < 0.02 || edges - $floor(edges) > 0.98) begin
        continue;
      end
      restart = longint'($floor(edges)) + GROUPS_DELAY;
      count = int'(restart - 1 - slot_cycle(lane, period));
      if (count % 2 == 0 && count >= 96) begin
        break;
      end
    end
    block = (count - 2) / 2;
    sb_suspend = 1'b1;
    reg_access_now(1'b1, 16'h0004, 32'd0, seen);
    model_config(0, access_r0 + 20);
    $display("CONFIG 0 aimed at block %0d of period %0d in lane %0d, slot moved at cycle %0d", block, period, lane,
             restart);

    // blocks 0 to B - 39, each uncorrectable and the even ones with one corrected bit
    wait_cycle(restart + 150);
    reg_read(16'h0100 + 16'(16 * lane), corrected);
    reg_read(16'h0104 + 16'(16 * lane), uncorrectable);
    want_corrected = (block - 37) / 2;
    if (uncorrectable !== 32'(block - 38) || corrected !== 32'(want_corrected)) begin
      fail($sformatf("CONFIG 0 at block %0d: CORRECTED_%0d %0d and UNCORRECTABLE_%0d %0d, expected %0d and %0d",
                     block, lane, corrected, lane, uncorrectable, want_corrected, block - 38));
    end
  endtask

  // QUICK RELOCK OVER A SWITCH TO FEC
  // Every lane unlocks right after the first data block behind the switch marker to FEC, and
  // relocks at CONFIG.groups 0 on marker blocks alone. Lane 7 carries the pattern block there,
  // whose branches 1 and 2 the aligner took while the lane was unlocked, so it carries no line
  // data and its counters must stay at zero.
  // Lane 7 must relock in the cycle in which the switch marker leaves its deinterleaver delay. A
  // cycle earlier, the relock marker replaces it there, and a cycle later, the FEC path sleeps on
  // the block's memory read. A hold command from lanes 0 to 6 reaches lane 7 in that same cycle
  // with the index that lane 7's tag carries when the marker reaches its path select.
  task automatic test_quick_relock();
    localparam int SWITCH       = 4;
    localparam int VALID_DROP   = 6;
    localparam int QUIET_START  = 4;
    localparam int ALONE_START  = 43;
    localparam int LANE7_START  = 81;
    localparam int LANE7_INDEX  = 3;
    localparam int GROUPS_DELAY = 10;
    logic [31:0] seen;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    longint      marker_in;
    longint      line_start;
    longint      restart;
    real         edges;
    watchdog_cycles = 3600;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_bits[lane] = 0;
    end
    initial_mode = PLAIN;
    switch_at[SWITCH] = 1'b1;
    pattern_lane = 7;
    pattern_period = SWITCH;
    bring_up(1, -8);
    wait_all_synced(3);
    check_status();

    // loss after the first FEC block, then marker blocks alone
    marker_in = ksync(7, SWITCH);
    line_start = longint'(SWITCH) * period_cycles;
    valid_drop = marker_in + VALID_DROP;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_from[lane] = line_start + QUIET_START;
      alone_from[lane] = line_start + ((lane == 7) ? LANE7_START : ALONE_START);
      alone_index[lane] = (lane == 7) ? LANE7_INDEX : 0;
    end

    // CONFIG 0 once the lanes have unlocked and before lanes 0 to 6 see their first marker
    wait_cycle(marker_in - 40);
    sb_suspend = 1'b1;
    forever begin
      @(negedge clk_reg);
      edges = ($realtime + 15.0) / period_ns + 0.5;
      if (edges - $floor(edges) < 0.02 || edges - $floor(edges) > 0.98) begin
        continue;
      end
      restart = longint'($floor(edges)) + GROUPS_DELAY;
      if (restart >= marker_in + 8) begin
        break;
      end
    end
    if (restart > marker_in + 40) begin
      fail($sformatf("CONFIG 0 would reach the lanes in cycle %0d, too late for the relock", restart));
    end
    reg_access_now(1'b1, 16'h0004, 32'd0, seen);
    $display("quick relock: switch marker in at cycle %0d, CONFIG 0 from cycle %0d", marker_in, restart);

    // the block cut by the loss, not counted
    wait_cycle(marker_in + 260);
    reg_read(16'h0100 + 16'(16 * 7), corrected);
    reg_read(16'h0104 + 16'(16 * 7), uncorrectable);
    if (corrected !== 32'd0 || uncorrectable !== 32'd0) begin
      fail($sformatf("quick relock: CORRECTED_7 %0d and UNCORRECTABLE_7 %0d, expected 0 and 0", corrected,
                     uncorrectable));
    end

    // groups 0: locked on marker blocks alone with nothing delivered, unlocked on the line
    groups_zero_status(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_from[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      alone_from[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    wait_cycle(cycle + 2 * period_cycles);
    groups_zero_status(8'h00);
    finish_run(2 * 136);
  endtask

  // QUICK RELOCK ON THE PLAIN PATH
  // The same loss and relock as in quick_relock, with the line on plain throughout and lane 0
  // relocking last. The hold command to FEC from the rounds of lanes 1 to 7 is applied at the
  // plain marker in flight. The pattern block behind it came partly while lane 0 was unlocked,
  // so it carries no line data and the counters must stay at zero.
  task automatic test_quick_relock_plain();
    localparam int MARKER       = 4;
    localparam int VALID_DROP   = 6;
    localparam int QUIET_START  = 4;
    localparam int ALONE_START  = 43;
    localparam int LANE0_START  = 81;
    localparam int LANE0_INDEX  = 3;
    localparam int GROUPS_DELAY = 10;
    logic [31:0] seen;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    longint      marker_in;
    longint      line_start;
    longint      restart;
    real         edges;
    watchdog_cycles = 2600;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_bits[lane] = 0;
    end
    initial_mode = PLAIN;
    pattern_lane = 0;
    pattern_period = MARKER;
    zero_lane = 0;
    zero_until = MARKER;
    bring_up(1, -8);
    wait_all_synced(3);
    check_status();

    // loss after the first block, then marker blocks alone
    marker_in = ksync(0, MARKER);
    line_start = longint'(MARKER) * period_cycles;
    valid_drop = marker_in + VALID_DROP;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_from[lane] = line_start + QUIET_START;
      alone_from[lane] = line_start + ((lane == 0) ? LANE0_START : ALONE_START);
      alone_index[lane] = (lane == 0) ? LANE0_INDEX : 0;
    end

    // CONFIG 0 once the lanes have unlocked and before lanes 1 to 7 see their first marker
    wait_cycle(marker_in - 40);
    sb_suspend = 1'b1;
    forever begin
      @(negedge clk_reg);
      edges = ($realtime + 15.0) / period_ns + 0.5;
      if (edges - $floor(edges) < 0.02 || edges - $floor(edges) > 0.98) begin
        continue;
      end
      restart = longint'($floor(edges)) + GROUPS_DELAY;
      if (restart >= marker_in + 8) begin
        break;
      end
    end
    if (restart > marker_in + 40) begin
      fail($sformatf("CONFIG 0 would reach the lanes in cycle %0d, too late for the relock", restart));
    end
    reg_access_now(1'b1, 16'h0004, 32'd0, seen);
    $display("quick relock on plain: marker in at cycle %0d, CONFIG 0 from cycle %0d", marker_in, restart);

    // the block cut by the loss, not counted
    wait_cycle(marker_in + 260);
    reg_read(16'h0100, corrected);
    reg_read(16'h0104, uncorrectable);
    if (corrected !== 32'd0 || uncorrectable !== 32'd0) begin
      fail($sformatf("quick relock on plain: CORRECTED_0 %0d and UNCORRECTABLE_0 %0d, expected 0 and 0", corrected,
                     uncorrectable));
    end
    finish_run(2 * 136);
  endtask

  // ONE CYCLE WITHOUT VALID ON AN ERROR-FREE FEC LINE
  // Every eqN_valid is low for one cycle between two markers of every lane, and the line stalls
  // over that cycle and runs on a cycle late, so every lane hunts again. The blocks whose later
  // branches the aligner took after the loss carry no line data, and no block of the line has an
  // error, so both counters of every lane must read zero after the gap.
  task automatic test_valid_drop();
    localparam int MARGIN = 8;
    localparam int SETTLE = 400;
    logic [31:0] seen;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    longint      first;
    longint      last;
    longint      drop;
    int          period;
    watchdog_cycles = 6000;
    bring_up(1, -8);
    wait_all_synced(3);
    wait_cycle(cycle + 2 * period_cycles);

    // gap at least MARGIN cycles from the marker blocks of every lane
    period = int'((cycle - k0) / period_cycles) + 1;
    first = 0;
    last = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_cycle(lane, period) + MARGIN > first) begin
        first = slot_cycle(lane, period) + MARGIN;
      end
      if (ksync(lane, period + 1) - MARGIN < last) begin
        last = ksync(lane, period + 1) - MARGIN;
      end
    end
    drop = first + $urandom_range(int'(last - first));
    valid_drop = drop;
    line_slip = drop;
    $display("valid drop: every eqN_valid low in cycle %0d, between markers %0d and %0d", drop, period,
             period + 1);
    wait_cycle(drop);
    sb_suspend = 1'b1;

    // every lane hunts again
    reg_read(16'h0008, seen);
    if (seen[7:0] !== 8'd0) begin
      fail($sformatf("STATUS 0x%08h after the valid drop, expected no lane locked", seen));
    end

    wait_cycle(drop + SETTLE);
    for (int lane = 0; lane < lane_count; lane++) begin
      reg_read(16'h0100 + 16'(16 * lane), corrected);
      reg_read(16'h0104 + 16'(16 * lane), uncorrectable);
      if (corrected !== 32'd0 || uncorrectable !== 32'd0) begin
        fail($sformatf("valid drop: CORRECTED_%0d %0d and UNCORRECTABLE_%0d %0d, expected 0 and 0", lane, corrected,
                       lane, uncorrectable));
      end
    end
    finish_run(2 * 136);
  endtask

  // EVERY SYMBOL OFFSET AT CONFIG.groups 0
  // Each lane locks on marker blocks alone and is then moved through all 96 symbol offsets, a
  // new one every STEP cycles and each in a new cycle phase. A locked lane counts exactly three
  // bad markers at each move before it hunts again, so a lane that cannot lock at some offset
  // comes up three short in its MARKER_LOSS counter.
  task automatic test_offset_sweep();
    localparam int STEP   = 24;
    localparam int MOVES  = 96;
    localparam int STRIDE = 37;
    logic [31:0] seen;
    int          first [LANES];
    watchdog_cycles = 4200;
    reset_both();
    checking = 1'b1;
    sb_suspend = 1'b1;
    groups_line = 1;
    period_cycles = 2 * (1 + 136);
    blocks_per_period = 136;
    model_lane_reset();
    write_config(0);

    // marker blocks alone from the first cycle
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = $urandom_range(95);
      skew_bits[lane] = 2 * first[lane];
      alone_from[lane] = 0;
      alone_index[lane] = $urandom_range(3);
    end
    k0 = cycle + 12;
    k_start = k0;
    far_end_on = 1'b1;
    wait_cycle(k0 + 2 * STEP);

    for (int move = 1; move <= MOVES; move++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        skew_bits[lane] = 2 * ((first[lane] + STRIDE * move) % 96) + 192 * (move % 2);
      end
      wait_cycle(cycle + STEP);
    end

    groups_zero_status(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(16'h0108 + 16'(16 * lane), seen);
      if (seen !== 32'(3 * MOVES)) begin
        fail($sformatf("offset sweep: MARKER_LOSS_%0d %0d, expected %0d, three for each of %0d moves", lane, seen,
                       3 * MOVES, MOVES));
      end
    end
    finish_run(0);
  endtask

  // Reads STATUS with CONFIG.groups at 0 and watches the outputs over the read.
  task automatic groups_zero_status(input logic [7:0] locked);
    logic [31:0] seen;
    bit          done;
    bit          output_seen;
    done = 1'b0;
    output_seen = 1'b0;
    fork
      begin
        reg_read(16'h0008, seen);
        done = 1'b1;
      end
      while (!done) begin
        @(negedge clk_lane);
        for (int lane = 0; lane < LANES; lane++) begin
          if (!output_seen && (rsd_valid[lane] !== 1'b0 || rsd_marker[lane] !== 1'b0)) begin
            fail($sformatf("rsd%0d_valid %b and rsd%0d_marker %b at CONFIG.groups 0", lane, rsd_valid[lane], lane,
                           rsd_marker[lane]));
            output_seen = 1'b1;
          end
        end
      end
    join
    if (seen[7:0] !== locked || seen[16] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h at CONFIG.groups 0, expected lanes locked 0x%02h and deskew not done", seen,
                     locked));
    end
  endtask

  // REGISTER MAP AND READS MEETING INCREMENTS
  task automatic test_registers();
    watchdog_cycles = 4200;
    reset_both();
    checking = 1'b1;
    reg_expect(16'h0000, ID_VALUE, "ID");
    reg_expect(16'h0004, 32'd8, "CONFIG after reset");
    reg_expect(16'h0008, 32'd0, "STATUS after reset");
    for (int lane = 0; lane < LANES - 1; lane++) begin
      fault[lane][2] = F_SYNC;     // lane 7 alone decides the hold commands of rounds 2 and 3
      fault[lane][3] = (lane == 2) ? F_LANE : F_SYNC;
    end
    bring_up(1, -8);
    noise_in(0, 4, 850);
    reg_write(16'h0000, 32'hFFFF_FFFF);
    reg_expect(16'h0000, ID_VALUE, "ID after a write");
    reg_write(16'h0004, 32'hFFFF_FFF1);
    reg_expect(16'h0004, 32'd1, "CONFIG keeps only groups");
    reg_write(16'h0010, 32'hFFFF_FFFF);
    reg_expect(16'h0010, 32'd0, "unlisted 0x0010");
    reg_expect(16'h010C, 32'd0, "unlisted 0x010C");
    reg_expect(16'h0180, 32'd0, "unlisted 0x0180");
    reg_expect(16'hFFFC, 32'd0, "unlisted 0xFFFC");
    reg_write(16'h0008, 32'hFFFF_FFFF);
    reg_expect(16'h0004, 32'd1, "CONFIG after writes elsewhere");
    reg_expect(16'h000C, 32'd0, "REPAIR after reset");
    reg_write(16'h000C, 32'hFFFF_FFFF);
    reg_expect(16'h000C, 32'd0, "REPAIR after clearing nothing");
    wait_all_synced(3);
    check_status();
    read_rotation(3'b011, 8'h01, k0 + 5 * period_cycles);
    final_counters(3'b011, 8'h01);
    groups_drop(1);
    finish_run(2 * 136 * 2);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "switch_back": test_switch_back();
      "marker_faults": test_marker_faults();
      "relock_switch": test_relock_switch();
      "skew_relock": test_skew_relock();
      "resets": test_resets();
      "registers": test_registers();
      "tied_pending": test_tied_pending();
      "quick_relock": test_quick_relock();
      "quick_relock_plain": test_quick_relock_plain();
      "offset_sweep": test_offset_sweep();
      "valid_drop": test_valid_drop();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  endtask

  initial begin
    int seed;
    line_code::build_columns();
    errors = 0;
    checking = 1'b0;
    sb_suspend = 1'b0;
    far_end_on = 1'b0;
    gap_ok = 1'b0;
    gap_seen = 1'b0;
    fec_drop_seen = 1'b0;
    tp_open = 1'b0;
    latency_max[0] = -1;
    latency_max[1] = -1;
    last_event_hi = 0;
    case_lane = -1;
    case_period = -1;
    pattern_lane = -1;
    pattern_period = -1;
    zero_lane = -1;
    zero_until = -1;
    valid_drop = -1;
    line_slip = 64'h7FFF_FFFF_FFFF_FFFF;
    case_count = 0;
    rst_lane_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      eq_soft[lane] = '0;
      eq_valid[lane] = 1'b0;
      sb_synced[lane] = 1'b0;
      sb_last[lane] = -1;
      data_cycles_checked[lane] = 0;
      periods_checked[lane] = 0;
      quiet_from[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      alone_from[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      alone_index[lane] = 0;
      for (int p = 0; p < NP; p++) begin
        fault[lane][p] = F_NONE;
        path_of[lane][p] = NONE;
      end
    end
    for (int p = 0; p < NP; p++) begin
      switch_at[p] = 1'b0;
      garble_two[p] = 1'b0;
      noise_rate[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // every run draws its own skews, index base and faults, from the simulator's seed
    // unless one is given
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = int'($urandom);
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    void'($urandom(seed));
    index_base = $urandom_range(3);
    initial_mode = FEC;
    random_skews(23);
    verbose = $test$plusargs("verbose");
    bench_log::name = test_name;
    $display("run %s: period %.4f ns, LRP_COUNT %0d", test_name, period_ns, LRP_COUNT);
    run_test();
  end

endmodule
