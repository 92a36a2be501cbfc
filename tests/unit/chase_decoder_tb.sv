// Self-checking testbench of the Chase decoder against a behavioural model.
module chase_decoder_tb;
  import ifec_pkg::*;

  localparam int RANDOM_WORDS = 40000;

  logic                 clk = 1'b0;
  logic [CW_BITS-1:0]   in_hard = '0;
  logic [2*CW_BITS-1:0] in_rel = '0;
  logic [CW_DATA-1:0]   out_data;
  logic [CORR_W-1:0]    out_corrected;
  logic                 out_uncorrectable;

  chase_decoder dut (
    .clk               (clk),
    .in_hard           (in_hard),
    .in_rel            (in_rel),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable)
  );

  always #5 clk = ~clk;

  // CODE
  function automatic logic [6:0] word_syndrome(input logic [CW_BITS-1:0] word);
    logic [6:0] result;
    result = '0;
    for (int j = 0; j < CW_BITS; j++) begin
      if (word[j]) begin
        result = result ^ column(j);
      end
    end
    return result;
  endfunction

  function automatic int position_of(input logic [6:0] value);
    for (int j = 0; j < CW_BITS; j++) begin
      if (column(j) == value) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic logic [CW_BITS-1:0] encode(input logic [CW_DATA-1:0] data);
    logic [CW_BITS-1:0] word;
    logic [6:0]         check;
    word = '0;
    word[CW_DATA-1:0] = data;
    check = word_syndrome(word);
    word[CW_DATA+:7] = check;
    word[CW_BITS-1] = ^word[CW_BITS-2:0];
    return word;
  endfunction

  function automatic int rel_at(input logic [2*CW_BITS-1:0] rel, input int position);
    return int'(rel[2*position+:2]);
  endfunction

  // REFERENCE MODEL
  typedef struct {
    logic [CW_DATA-1:0] data;
    int                 corrected;
    logic               uncorrectable;
  } result_t;

  function automatic result_t reference(input logic [CW_BITS-1:0] hard, input logic [2*CW_BITS-1:0] rel);
    int                 lrp [LRP_COUNT];
    bit                 chosen [CW_BITS];
    int                 best_metric;
    logic [CW_BITS-1:0] best_word;
    bit                 found;
    result_t            result;

    // least reliable positions, lowest index first among equals
    for (int j = 0; j < CW_BITS; j++) begin
      chosen[j] = 1'b0;
    end
    for (int i = 0; i < LRP_COUNT; i++) begin
      int pick;
      pick = -1;
      for (int j = 0; j < CW_BITS; j++) begin
        if (!chosen[j] && (pick < 0 || rel_at(rel, j) < rel_at(rel, pick))) begin
          pick = j;
        end
      end
      lrp[i] = pick;
      chosen[pick] = 1'b1;
    end

    // test patterns
    found = 1'b0;
    best_metric = 0;
    best_word = hard;
    for (int p = 0; p < PATTERNS; p++) begin
      logic [CW_BITS-1:0] word;
      logic [6:0]         syndrome;
      logic               odd;
      bit                 candidate;
      int                 metric;

      word = hard;
      for (int i = 0; i < LRP_COUNT; i++) begin
        if (p[i]) begin
          word[lrp[i]] = !word[lrp[i]];
        end
      end
      syndrome = word_syndrome(word);
      odd = ^word;
      candidate = 1'b1;
      if (odd) begin
        word[position_of(syndrome)] = !word[position_of(syndrome)];
      end else if (syndrome != 7'd0) begin
        candidate = 1'b0;
      end

      if (candidate) begin
        metric = 0;
        for (int j = 0; j < CW_BITS; j++) begin
          if (word[j] != hard[j]) begin
            metric += 2 * rel_at(rel, j) + 1;
          end
        end
        if (!found || metric < best_metric) begin
          found = 1'b1;
          best_metric = metric;
          best_word = word;
        end
      end
    end

    if (!found || best_metric > METRIC_LIMIT) begin
      result.data = hard[CW_DATA-1:0];
      result.corrected = 0;
      result.uncorrectable = 1'b1;
    end else begin
      result.data = best_word[CW_DATA-1:0];
      result.corrected = $countones(best_word ^ hard);
      result.uncorrectable = 1'b0;
    end
    return result;
  endfunction

  // STIMULUS
  logic [CW_BITS-1:0]   stimulus_hard [$];
  logic [2*CW_BITS-1:0] stimulus_rel [$];
  string                stimulus_name [$];

  task automatic add(input logic [CW_BITS-1:0] hard, input logic [2*CW_BITS-1:0] rel, input string name);
    stimulus_hard.push_back(hard);
    stimulus_rel.push_back(rel);
    stimulus_name.push_back(name);
  endtask

  function automatic logic [CW_DATA-1:0] random_data();
    logic [CW_DATA-1:0] data;
    for (int w = 0; w < CW_DATA; w += 32) begin
      data[w+:32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [2*CW_BITS-1:0] uniform_rel(input int value);
    logic [2*CW_BITS-1:0] rel;
    for (int j = 0; j < CW_BITS; j++) begin
      rel[2*j+:2] = 2'(value);
    end
    return rel;
  endfunction

  function automatic logic [2*CW_BITS-1:0] random_rel(input int percent_low);
    logic [2*CW_BITS-1:0] rel;
    for (int j = 0; j < CW_BITS; j++) begin
      rel[2*j+:2] = ($urandom_range(99) < percent_low) ? 2'($urandom_range(3)) : 2'd3;
    end
    return rel;
  endfunction

  function automatic int random_other(input int a, input int b, input int c);
    int position;
    do begin
      position = $urandom_range(CW_BITS - 1);
    end while (position == a || position == b || position == c);
    return position;
  endfunction

  task automatic add_directed();
    logic [CW_BITS-1:0]   word;
    logic [2*CW_BITS-1:0] rel;
    int                   a;
    int                   b;
    int                   c;
    int                   x;
    int                   sample [5];

    // clean codewords
    add(encode('0), uniform_rel(3), "clean zero");
    add(encode('1), uniform_rel(3), "clean ones");
    add(encode('0), uniform_rel(0), "clean zero, reliability 0");
    add(encode('1), uniform_rel(0), "clean ones, reliability 0");
    for (int n = 0; n < 8; n++) begin
      add(encode(random_data()), random_rel(30), "clean random");
      add(encode(random_data()), uniform_rel(n % 4), "clean uniform");
    end

    // single errors of each reliability, every position
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < CW_BITS; j++) begin
        word = encode(random_data());
        word[j] = !word[j];
        rel = uniform_rel(3);
        rel[2*j+:2] = 2'(r);
        add(word, rel, $sformatf("single error at %0d, reliability %0d", j, r));
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 16; n++) begin
        word = encode(random_data());
        a = $urandom_range(CW_BITS - 1);
        word[a] = !word[a];
        rel = random_rel(20);
        rel[2*a+:2] = 2'(r);
        add(word, rel, $sformatf("single error at %0d, reliability %0d, mixed", a, r));
      end
    end

    // two errors inside the least reliable positions
    for (int n = 0; n < 64; n++) begin
      word = encode(random_data());
      a = $urandom_range(CW_BITS - 1);
      b = random_other(a, a, a);
      word[a] = !word[a];
      word[b] = !word[b];
      rel = uniform_rel(3);
      rel[2*a+:2] = 2'($urandom_range(1));
      rel[2*b+:2] = 2'($urandom_range(1));
      add(word, rel, $sformatf("two errors at %0d and %0d, low reliability", a, b));
    end

    // two errors, one inside and one outside the least reliable positions
    for (int n = 0; n < 64; n++) begin
      word = encode(random_data());
      a = $urandom_range(CW_BITS - 1);
      b = random_other(a, a, a);
      word[a] = !word[a];
      word[b] = !word[b];
      rel = uniform_rel(3);
      rel[2*a+:2] = 2'd0;
      rel[2*b+:2] = 2'($urandom_range(1, 3));
      for (int d = 0; d < LRP_COUNT - 1; d++) begin
        c = random_other(a, b, b);
        rel[2*c+:2] = 2'd0;
      end
      add(word, rel, $sformatf("two errors at %0d and %0d, one inside", a, b));
    end

    // two errors outside the least reliable positions
    for (int n = 0; n < 64; n++) begin
      word = encode(random_data());
      a = $urandom_range(CW_BITS - 1);
      b = random_other(a, a, a);
      word[a] = !word[a];
      word[b] = !word[b];
      rel = uniform_rel(3);
      rel[2*a+:2] = 2'($urandom_range(1, 2));
      rel[2*b+:2] = 2'($urandom_range(1, 2));
      for (int d = 0; d < LRP_COUNT; d++) begin
        c = random_other(a, b, b);
        rel[2*c+:2] = 2'd0;
      end
      add(word, rel, $sformatf("two errors at %0d and %0d, both outside", a, b));
    end

    // three reliability-0 flips against one reliability-1 correction: the metrics
    // tie at 3 and pattern 0 must win
    for (int n = 0; n < 64; n++) begin
      word = encode(random_data());
      x = $urandom_range(CW_BITS - 1);
      a = random_other(x, x, x);
      b = random_other(x, a, a);
      c = position_of(column(x) ^ column(a) ^ column(b));
      word[x] = !word[x];
      rel = uniform_rel(3);
      rel[2*x+:2] = 2'd1;
      rel[2*a+:2] = 2'd0;
      rel[2*b+:2] = 2'd0;
      rel[2*c+:2] = 2'd0;
      add(word, rel, $sformatf("tie of three flips %0d %0d %0d with correction at %0d", a, b, c, x));
      rel[2*x+:2] = 2'd2;
      add(word, rel, $sformatf("three flips %0d %0d %0d beat correction at %0d", a, b, c, x));
    end

    // ties between single flips of equal reliability
    for (int n = 0; n < 64; n++) begin
      word = encode(random_data());
      a = $urandom_range(CW_BITS - 1);
      b = random_other(a, a, a);
      c = position_of(column(a) ^ column(b));
      word[a] = !word[a];
      word[b] = !word[b];
      rel = uniform_rel(3);
      rel[2*a+:2] = 2'd0;
      rel[2*b+:2] = 2'd0;
      rel[2*c+:2] = 2'($urandom_range(1));
      add(word, rel, $sformatf("tie of pairs at %0d %0d %0d", a, b, c));
    end

    // uncorrectable: two errors on reliability 3, everything else reliability 3
    for (int n = 0; n < 64; n++) begin
      word = encode(random_data());
      a = $urandom_range(CW_BITS - 1);
      b = random_other(a, a, a);
      word[a] = !word[a];
      word[b] = !word[b];
      add(word, uniform_rel(3), $sformatf("uncorrectable pair at %0d and %0d", a, b));
    end

    // uniform reliabilities with up to four errors
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 64; n++) begin
        word = encode(random_data());
        for (int e = 0; e < n % 5; e++) begin
          sample[e] = $urandom_range(CW_BITS - 1);
          word[sample[e]] = !word[sample[e]];
        end
        add(word, uniform_rel(r), $sformatf("%0d errors, all reliabilities %0d", n % 5, r));
      end
    end

    // errors on the lowest and highest positions
    for (int r = 0; r < 4; r++) begin
      word = encode(random_data());
      word[0] = !word[0];
      word[CW_BITS-1] = !word[CW_BITS-1];
      rel = uniform_rel(3);
      rel[1:0] = 2'(r);
      rel[2*CW_BITS-1-:2] = 2'(r);
      add(word, rel, $sformatf("errors at 0 and 127, reliability %0d", r));
    end
  endtask

  task automatic add_random();
    logic [CW_BITS-1:0]   word;
    logic [2*CW_BITS-1:0] rel;
    int                   position;
    int                   errors;
    int                   low;

    for (int n = 0; n < RANDOM_WORDS; n++) begin
      case (n % 4)
        0: begin
          // codeword, errors on unreliable bits, a few decoys
          word = encode(random_data());
          rel = uniform_rel(3);
          errors = $urandom_range(4);
          for (int e = 0; e < errors; e++) begin
            position = $urandom_range(CW_BITS - 1);
            word[position] = !word[position];
            rel[2*position+:2] = 2'($urandom_range(2));
          end
          low = $urandom_range(4);
          for (int d = 0; d < low; d++) begin
            position = $urandom_range(CW_BITS - 1);
            rel[2*position+:2] = 2'($urandom_range(2));
          end
          add(word, rel, "random sparse");
        end
        1: begin
          // codeword, errors anywhere, mixed reliabilities
          word = encode(random_data());
          rel = random_rel($urandom_range(40));
          errors = $urandom_range(3);
          for (int e = 0; e < errors; e++) begin
            position = $urandom_range(CW_BITS - 1);
            word[position] = !word[position];
          end
          add(word, rel, "random mixed");
        end
        2: begin
          // reliabilities 0 and 1 only, so most ranks tie
          word = encode(random_data());
          for (int j = 0; j < CW_BITS; j++) begin
            rel[2*j+:2] = ($urandom_range(99) < 3) ? 2'd0 : (($urandom_range(99) < 5) ? 2'd1 : 2'd3);
          end
          errors = $urandom_range(3);
          for (int e = 0; e < errors; e++) begin
            position = $urandom_range(CW_BITS - 1);
            word[position] = !word[position];
            rel[2*position+:2] = 2'($urandom_range(1));
          end
          add(word, rel, "random ties");
        end
        default: begin
          word = {$urandom, $urandom, $urandom, $urandom};
          rel = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          add(word, rel, "random any");
        end
      endcase
    end
  endtask

  // CHECK
  int passed = 0;
  int failed = 0;
  int corrected_seen [CW_BITS];

  task automatic check(input int index);
    result_t expected;
    expected = reference(stimulus_hard[index], stimulus_rel[index]);
    if (out_data === expected.data && out_corrected === CORR_W'(expected.corrected) &&
        out_uncorrectable === expected.uncorrectable) begin
      passed++;
      corrected_seen[expected.uncorrectable ? 0 : expected.corrected + 1]++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL word %0d (%s): data %s, corrected %0d expected %0d, uncorrectable %0b expected %0b",
                 index, stimulus_name[index], (out_data === expected.data) ? "match" : "differs",
                 out_corrected, expected.corrected, out_uncorrectable, expected.uncorrectable);
      end
    end
  endtask

  initial begin
    add_directed();
    add_random();

    // A new word every cycle. The word applied after edge n is checked after edge
    // n + DECODER_LATENCY.
    for (int cycle = 0; cycle < stimulus_hard.size() + DECODER_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= DECODER_LATENCY) begin
        check(cycle - DECODER_LATENCY);
      end
      if (cycle < stimulus_hard.size()) begin
        in_hard = stimulus_hard[cycle];
        in_rel  = stimulus_rel[cycle];
      end else begin
        in_hard = {$urandom, $urandom, $urandom, $urandom};
        in_rel  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end

    $display("LRP_COUNT %0d: uncorrectable %0d, corrected 0 to %0d: %0d %0d %0d %0d %0d",
             LRP_COUNT, corrected_seen[0], LRP_COUNT + 1, corrected_seen[1], corrected_seen[2],
             corrected_seen[3], corrected_seen[4], corrected_seen[5]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $stop;
    end
    $finish;
  end

endmodule
