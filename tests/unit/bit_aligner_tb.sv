// Unit testbench of bit_aligner and am_lock against a marker-level model of the lock rules.
module bit_aligner_tb;
  import ifec_pkg::*;

  localparam int LANE        = 5;
  localparam int LATENCY     = 3;
  localparam int MAX_CYCLES  = 8000;
  localparam int MAX_MARKERS = 24;

  logic clk;
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic              rst_n;
  logic [SOFT_W-1:0] in_soft;
  logic              in_valid;
  logic [3:0]        cfg_groups;
  logic [2:0]        cfg_lane_id;
  logic [SOFT_W-1:0] al_soft;
  logic              al_valid;
  logic              al_first;
  logic              al_marker;
  logic              al_tag_valid;
  logic [1:0]        al_tag_index;
  logic              al_tag_mode;
  logic              al_tag_good;
  logic              mk_valid;
  logic              mk_good;
  logic [1:0]        mk_index;
  logic              mk_mode;
  logic              mk_pending;
  logic [1:0]        mk_count;
  logic              locked;
  logic              marker_loss;

  bit_aligner dut (.*);

  // LINE AS SENT, ONE ALIGNED CYCLE AN ENTRY
  logic [SOFT_W-1:0] line [MAX_CYCLES];
  int                line_marker [MAX_CYCLES];   // marker number, -1 for data
  bit                line_second [MAX_CYCLES];
  int                line_cycles;
  int                first_marker_cycle;

  // MARKER PLAN AND MODEL RESULT
  bit         bad_sync [MAX_MARKERS];
  bit         bad_index [MAX_MARKERS];
  bit         bad_lane [MAX_MARKERS];
  logic [8:0] sent_field [MAX_MARKERS];
  bit         exp_report [MAX_MARKERS];
  bit         exp_good [MAX_MARKERS];
  logic [1:0] exp_index [MAX_MARKERS];
  bit         exp_locked [MAX_MARKERS];

  // OBSERVED EVENTS
  int seen_reports;
  int seen_losses;
  int seen_tags;
  int seen_data;
  int lock_rise [$];
  int lock_fall [$];
  int mismatches;
  int last_level;

  int period_now;
  int markers_now;
  bit never_locks;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic logic [SOFT_W-1:0] random_word();
    logic [SOFT_W-1:0] word;
    for (int w = 0; w < SOFT_W / 32; w++) begin
      word[32*w +: 32] = $urandom();
    end
    return word;
  endfunction

  function automatic void clear_plan();
    for (int j = 0; j < MAX_MARKERS; j++) begin
      bad_sync[j]  = 1'b0;
      bad_index[j] = 1'b0;
      bad_lane[j]  = 1'b0;
    end
  endfunction

  // Marker j starts at first_marker_cycle + j * period. Two copies of every field are garbled,
  // which the vote must absorb, and the plan adds sync, index and lane errors on top.
  function automatic void build_line(input int markers, input int period, input int lead);
    logic [1:0] index0;
    index0 = 2'($urandom());
    first_marker_cycle = lead;
    line_cycles = lead + markers * period;
    for (int k = 0; k < line_cycles; k++) begin
      line[k] = random_word();
      line_marker[k] = -1;
      line_second[k] = 1'b0;
    end
    for (int j = 0; j < markers; j++) begin
      int         k;
      int         flip;
      int         garbled;
      int         garbled_too;
      logic [8:0] field;
      logic [8:0] copy;
      k = lead + j * period;
      field = {3'(LANE), 2'(index0 + 2'(j)), 4'($urandom())};
      if (bad_lane[j]) begin
        field[8:6] = field[8:6] ^ 3'(1 + $urandom_range(0, 6));
      end
      sent_field[j] = field;
      for (int i = 0; i < 64; i++) begin
        line[k][3*i +: 3] = {2'($urandom()), SYNC_PATTERN[i]};
      end
      if (bad_sync[j]) begin
        flip = $urandom_range(0, 63);
        line[k][3*flip] = ~line[k][3*flip];
      end
      line[k+1][191:0] = '0;
      garbled = $urandom_range(0, FIELD_COPIES - 1);
      garbled_too = (garbled + $urandom_range(1, FIELD_COPIES - 1)) % FIELD_COPIES;
      for (int c = 0; c < FIELD_COPIES; c++) begin
        copy = field;
        if (c == garbled || c == garbled_too) begin
          copy = 9'($urandom());
        end else if (bad_index[j]) begin
          // the other three copies carry index bit 0 inverted and outvote the garbled two
          copy[4] = ~copy[4];
        end
        for (int b = 0; b < FIELD_BITS; b++) begin
          line[k+1][3*(9*c+b) +: 3] = {2'($urandom()), copy[b]};
        end
      end
      line_marker[k] = j;
      line_marker[k+1] = j;
      line_second[k+1] = 1'b1;
    end
  endfunction

  // Lock rules at marker level: a hunt match with the right lane, a second marker one period
  // later with the next index, then good markers keep lock and three bad ones in a row drop it.
  function automatic void run_model(input int markers);
    int         state;       // 0 hunt, 1 verify, 2 locked
    logic [1:0] counter;
    int         misses;
    logic [1:0] voted_index;
    bit         sync_ok;
    bit         lane_ok;
    state = 0;
    counter = '0;
    misses = 0;
    for (int j = 0; j < markers; j++) begin
      sync_ok = !bad_sync[j];
      lane_ok = !bad_lane[j];
      voted_index = sent_field[j][5:4] ^ {1'b0, bad_index[j]};
      exp_report[j] = 1'b0;
      exp_good[j] = 1'b0;
      exp_index[j] = 'x;
      case (state)
        0: begin
          if (sync_ok && lane_ok) begin
            state = 1;
            counter = voted_index;
          end
        end
        1: begin
          counter = counter + 2'd1;
          if (sync_ok && lane_ok && voted_index == counter) begin
            state = 2;
            misses = 0;
            exp_report[j] = 1'b1;
            exp_good[j] = 1'b1;
            exp_index[j] = counter;
          end else begin
            state = 0;
          end
        end
        default: begin
          counter = counter + 2'd1;
          exp_report[j] = 1'b1;
          exp_index[j] = counter;
          exp_good[j] = sync_ok && lane_ok && voted_index == counter;
          if (exp_good[j]) begin
            misses = 0;
          end else begin
            misses++;
            if (misses == LOCK_BAD) begin
              state = 0;
            end
          end
        end
      endcase
      if (never_locks) begin
        state = 0;
        exp_report[j] = 1'b0;
      end
      exp_locked[j] = (state == 2);
    end
  endfunction

  // Drives the line at symbol offset `offset` and compares every output cycle with the model.
  task automatic run(input int offset, input int markers, input logic [3:0] groups);
    logic [SOFT_W-1:0] older;
    logic [SOFT_W-1:0] raw;
    int                lag;
    run_model(markers);
    seen_reports = 0;
    seen_losses = 0;
    seen_tags = 0;
    seen_data = 0;
    mismatches = 0;
    lock_rise.delete();
    lock_fall.delete();
    lag = LATENCY + ((offset > 0) ? 1 : 0);
    older = random_word();
    cfg_groups = groups;
    cfg_lane_id = 3'(LANE);
    rst_n = 1'b0;
    last_level = 0;
    for (int n = 0; n < line_cycles + lag + 2; n++) begin
      @(negedge clk);
      // outputs of cycle n belong to aligned cycle n - lag
      if (n > 4 + lag && n - lag < line_cycles - 1) begin
        check_cycle(n - lag);
      end
      if (n < line_cycles) begin
        raw = (line[n] << (6 * offset)) | (older >> (SOFT_W - 6 * offset));
        if (offset == 0) begin
          raw = line[n];
        end
        older = line[n];
      end else begin
        raw = random_word();
      end
      in_soft = raw;
      in_valid = 1'b1;
      rst_n = (n >= 4);
    end
  endtask

  task automatic check_cycle(input int k);
    int  j;
    int  current;
    bit  level;
    bit  ok;
    // marker whose period holds k
    current = -1;
    for (int m = 0; m < MAX_MARKERS; m++) begin
      if (first_marker_cycle + m * period_now <= k && m < markers_now) begin
        current = m;
      end
    end
    level = (current >= 0) ? exp_locked[current] : 1'b0;
    ok = (al_valid === level) && (locked === level);
    if (level) begin
      seen_data++;
      ok &= (al_soft === line[k]);
      ok &= (al_first === (((k - first_marker_cycle) % 2) == 0));
      ok &= (al_marker === (line_marker[k] >= 0));
    end
    j = line_marker[k];
    if (j >= 0 && line_second[k] && exp_locked[j]) begin
      ok &= (al_tag_valid === 1'b1);
      ok &= (al_tag_index === exp_index[j]);
      ok &= (al_tag_mode === sent_field[j][3]);
      ok &= (al_tag_good === exp_good[j]);
    end else begin
      ok &= (al_tag_valid === 1'b0);
    end
    if (j >= 0 && !line_second[k] && exp_report[j]) begin
      ok &= (mk_valid === 1'b1);
      ok &= (mk_good === exp_good[j]);
      ok &= (mk_index === exp_index[j]);
      ok &= (mk_mode === sent_field[j][3]);
      ok &= (mk_pending === sent_field[j][2]);
      ok &= (mk_count === sent_field[j][1:0]);
      ok &= (marker_loss === !exp_good[j]);
    end else begin
      ok &= (mk_valid === 1'b0);
      ok &= (marker_loss === 1'b0);
    end
    if (al_tag_valid === 1'b1) begin
      seen_tags++;
    end
    if (mk_valid === 1'b1) begin
      seen_reports++;
    end
    if (marker_loss === 1'b1) begin
      seen_losses++;
    end
    if (locked === 1'b1 && last_level == 0) begin
      lock_rise.push_back(k);
    end
    if (locked === 1'b0 && last_level == 1) begin
      lock_fall.push_back(k);
    end
    last_level = (locked === 1'b1) ? 1 : 0;
    if (!ok) begin
      if (mismatches < 5) begin
        $display("  mismatch at aligned cycle %0d: valid %b exp %b first %b marker %b tag %b mk %b loss %b",
                 k, al_valid, level, al_first, al_marker, al_tag_valid, mk_valid, marker_loss);
      end
      mismatches++;
    end
  endtask

  function automatic int marker_start(input int j);
    return first_marker_cycle + j * period_now;
  endfunction

  task automatic scenario(input string name, input int offset, input int markers,
                          input logic [3:0] groups);
    period_now = 2 * (1 + 136 * 1);
    markers_now = markers;
    build_line(markers, period_now, 20 + $urandom_range(0, period_now));
    run(offset, markers, groups);
    check(mismatches == 0, $sformatf("%s, offset %0d: every output cycle matches the model (%0d data cycles)",
                                     name, offset, seen_data));
  endtask

  initial begin
    int offset;
    rst_n = 1'b0;
    in_soft = '0;
    in_valid = 1'b0;
    cfg_groups = 4'd1;
    cfg_lane_id = 3'(LANE);
    never_locks = 1'b0;
    offset = $urandom_range(1, 94);

    // clean line: lock on the second marker, data, flags, tags and reports
    clear_plan();
    scenario("clean line", offset, 8, 4'd1);
    check(lock_rise.size() == 1 && lock_rise[0] == marker_start(1) && lock_fall.size() == 0,
          "clean line: lock rises with the first cycle of the second marker and stays");
    check(seen_reports == 7 && seen_tags == 7 && seen_losses == 0,
          "clean line: one report and one tag for each marker from the second on");

    // one sync error while locked
    clear_plan();
    bad_sync[3] = 1'b1;
    scenario("single sync error", offset, 8, 4'd1);
    check(seen_losses == 1 && lock_fall.size() == 0 && seen_reports == 7,
          "single sync error: one marker loss, a bad report, lock kept");

    // three sync errors in a row drop lock, two good markers relock
    clear_plan();
    bad_sync[3] = 1'b1;
    bad_sync[4] = 1'b1;
    bad_sync[5] = 1'b1;
    scenario("three sync errors", offset, 10, 4'd1);
    check(seen_losses == 3 && lock_fall.size() == 1 && lock_fall[0] == marker_start(5),
          "three sync errors: three marker losses, lock falls with the third bad marker");
    check(lock_rise.size() == 2 && lock_rise[1] == marker_start(7),
          "three sync errors: relock on the second good marker after the drop");

    // two bad then one good keeps lock
    clear_plan();
    bad_sync[3] = 1'b1;
    bad_sync[4] = 1'b1;
    bad_sync[6] = 1'b1;
    bad_sync[7] = 1'b1;
    scenario("bad runs of two", offset, 10, 4'd1);
    check(seen_losses == 4 && lock_fall.size() == 0, "bad runs of two: four losses, lock kept");

    // index misread while locked
    clear_plan();
    bad_index[4] = 1'b1;
    scenario("index misread", offset, 8, 4'd1);
    check(seen_losses == 1 && lock_fall.size() == 0 && seen_reports == 7,
          "index misread: one bad marker, lock and counter kept");

    // wrong lane never locks
    clear_plan();
    for (int j = 0; j < MAX_MARKERS; j++) begin
      bad_lane[j] = 1'b1;
    end
    scenario("wrong lane", offset, 8, 4'd1);
    check(lock_rise.size() == 0 && seen_reports == 0, "wrong lane: never locks, no report");

    // one wrong lane number in hunt delays lock by one marker
    clear_plan();
    bad_lane[0] = 1'b1;
    scenario("wrong lane in hunt", offset, 6, 4'd1);
    check(lock_rise.size() == 1 && lock_rise[0] == marker_start(2),
          "wrong lane in hunt: first marker skipped, lock on the third");

    // a period of one block never locks
    clear_plan();
    never_locks = 1'b1;
    scenario("groups zero", offset, 6, 4'd0);
    never_locks = 1'b0;
    check(lock_rise.size() == 0 && seen_reports == 0, "groups zero: never locks");

    // every offset
    begin
      int bad_offsets;
      bad_offsets = 0;
      for (int o = 0; o < SYMBOLS; o++) begin
        clear_plan();
        period_now = 2 * (1 + 136 * 1);
        markers_now = 3;
        build_line(3, period_now, 20 + $urandom_range(0, period_now));
        run(o, 3, 4'd1);
        if (mismatches != 0 || lock_rise.size() != 1 || lock_rise[0] != marker_start(1)) begin
          bad_offsets++;
          $display("  offset %0d failed", o);
        end
      end
      check(bad_offsets == 0, "all 96 offsets: lock on the second marker and exact data");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish(0);
  end

endmodule
