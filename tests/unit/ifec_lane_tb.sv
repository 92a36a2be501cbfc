// Smoke test of one lane: lock, FEC output, a switch to plain, a repair and the deskew handshake.
module ifec_lane_tb;
  import ifec_pkg::*;

  localparam int GROUPS      = 1;
  localparam int BLOCKS      = 136 * GROUPS;          // data blocks a period
  localparam int PERIOD      = 2 * (1 + BLOCKS);      // cycles a period
  localparam int LANE        = 3;
  localparam int FAR_START   = 150;                   // the lane joins the line inside period 0
  localparam int SWITCH      = 6;                     // first plain period
  localparam int REPAIR      = 8;                     // marker of the wrong hold command
  localparam int ERROR_FIRST = 3;                     // periods with single errors in FEC mode
  localparam int ERROR_LAST  = 5;
  localparam int LOOP        = 4;                     // deskew control loop of the testbench
  localparam int RUN         = 8 * PERIOD + 100;     // ends before marker 9 reaches the select
  localparam int MAX_FAR     = RUN + FAR_START + 8;
  localparam int MAX_BLOCKS  = (MAX_FAR / PERIOD + 1) * BLOCKS;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic                   rst_lane_n;
  logic [SOFT_W-1:0]      rx_soft;
  logic                   rx_valid;
  logic [OUT_W-1:0]       rsd_data;
  logic                   rsd_valid;
  logic                   rsd_cw_start;
  logic                   rsd_marker;
  logic                   seq_mk_valid;
  logic                   seq_mk_good;
  logic [1:0]             seq_mk_index;
  logic                   seq_mk_mode;
  logic                   seq_mk_pending;
  logic [1:0]             seq_mk_count;
  logic                   seq_cmd_valid;
  logic [1:0]             seq_cmd_index;
  logic                   seq_cmd_target;
  logic                   seq_cmd_hold;
  logic                   dsk_locked;
  logic                   dsk_marker;
  logic                   dsk_rd_en;
  logic [3:0]             cfg_groups;
  logic [2:0]             cfg_lane_id;
  logic                   sts_locked;
  logic                   sts_path;
  logic [3:0]             sts_corrected;
  logic [1:0]             sts_uncorrectable;
  logic                   sts_marker_loss;
  logic                   sts_repair;
  logic                   scan_en;
  logic                   test_mode;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;

  ifec_lane dut (
    .clk_lane (clk),
    .*
  );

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

  // FAR END
  logic [359:0]       sent [MAX_BLOCKS];
  logic [3*384-1:0]   block_soft;
  logic [SOFT_W-1:0]  far [MAX_FAR];
  int                 injected = 0;

  function automatic logic mode_of(input int period);
    return (period >= SWITCH) ? MODE_PLAIN : MODE_FEC;
  endfunction

  function automatic logic [8:0] field_of(input int period);
    logic [1:0] countdown;
    logic       pending;
    countdown = (period == SWITCH - 2) ? 2'd2 : (period == SWITCH - 1) ? 2'd1 : 2'd0;
    pending   = (countdown != 0) ? MODE_PLAIN : mode_of(period);
    return {3'(LANE), 2'(period % 4), mode_of(period), pending, countdown};
  endfunction

  function automatic void put_soft(input int bit_index, input logic sign, input logic [1:0] rel);
    block_soft[3*bit_index +: 3] = {rel, sign};
  endfunction

  // Builds the 384 soft bits of data block k and records its 360 data bits.
  function automatic void make_block(input int k, input int period);
    logic [119:0] data;
    logic [6:0]   syndrome;
    logic [127:0] word;
    int           error_cw;
    int           error_pos;
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 120; j++) begin
        data[j] = 1'($urandom);
      end
      sent[k][120*c +: 120] = data;
      syndrome = '0;
      for (int j = 0; j < 120; j++) begin
        if (data[j]) begin
          syndrome ^= column(j);
        end
      end
      word = {1'b0, syndrome, data};
      word[127] = ^word[126:0];
      if (mode_of(period) == MODE_PLAIN) begin
        word[127:120] = '0;
      end
      for (int j = 0; j < 128; j++) begin
        if (mode_of(period) == MODE_PLAIN && j >= 120) begin
          put_soft(128*c + j, 1'b0, 2'd0);
        end else begin
          put_soft(128*c + j, word[j], 2'd3);
        end
      end
    end
    // One weak wrong bit in one codeword of every fifth block
    if (mode_of(period) == MODE_FEC && period >= ERROR_FIRST && period <= ERROR_LAST && k % 5 == 0) begin
      error_cw  = k % 3;
      error_pos = 128 * error_cw + (k * 7) % 128;
      block_soft[3*error_pos]       = ~block_soft[3*error_pos];
      block_soft[3*error_pos+1 +: 2] = 2'd0;
      injected++;
    end
  endfunction

  function automatic logic [SOFT_W-1:0] far_word(input int n);
    logic [SOFT_W-1:0] word;
    int period;
    int position;
    logic [8:0] field;
    period   = n / PERIOD;
    position = n % PERIOD;
    word     = '0;
    if (position == 0) begin
      for (int i = 0; i < 64; i++) begin
        word[3*i +: 3] = {2'd3, SYNC_PATTERN[i]};
      end
    end else if (position == 1) begin
      field = field_of(period);
      for (int k = 0; k < FIELD_COPIES; k++) begin
        for (int b = 0; b < FIELD_BITS; b++) begin
          word[3*(9*k+b) +: 3] = {2'd3, field[b]};
        end
      end
    end else begin
      if ((position - 2) % 2 == 0) begin
        make_block(period * BLOCKS + (position - 2) / 2, period);
        word = block_soft[SOFT_W-1:0];
      end else begin
        word = block_soft[2*SOFT_W-1:SOFT_W];
      end
    end
    return word;
  endfunction

  // LINE
  // Branch b is delayed 40b cycles by the far end, and the lane sees the line shifted by an
  // even number of bits (a whole number of symbols).
  int                offset;
  int                cycle = 0;
  int                first_bit_cycle [MAX_BLOCKS];
  logic [SOFT_W-1:0] line_now;
  logic [SOFT_W-1:0] line_last;

  function automatic logic [SOFT_W-1:0] line_word(input int n);
    logic [SOFT_W-1:0] word;
    word = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      if (n - 40 * b >= FAR_START) begin
        word[3*BRANCH_BITS*b +: 3*BRANCH_BITS] = far[n - 40*b][3*BRANCH_BITS*b +: 3*BRANCH_BITS];
      end
    end
    return word;
  endfunction

  // SEQUENCER AND DESKEW CONTROLLER
  int         command_at [$];
  logic [3:0] command_word [$];             // {hold, target, index}
  int         remembered = -1;              // index of a remembered switch
  logic       remembered_target;
  int         markers_at_fifo = 0;
  int         rd_en_at = -1;
  bit         repair_sent = 0;

  // OBSERVATION
  int         next_block = -1;
  int         half = 0;
  logic [OUT_W-1:0] word0;
  int         data_cycle = 0;
  int         blocks_checked = 0;
  int         blocks_bad = 0;
  int         plain_blocks = 0;
  int         fec_blocks = 0;
  int         cw_start_bad = 0;
  int         markers_out = 0;
  int         marker_spacing_bad = 0;
  int         blocks_since_marker = 0;
  int         corrected_sum = 0;
  int         uncorrectable_sum = 0;
  int         repairs = 0;
  int         path_rises = 0;
  int         path_falls = 0;
  logic       path_last = 1'b0;
  int         dsk_pulses = 0;
  int         dsk_pulses_reading = 0;
  int         dsk_last_pulse = -1;
  int         dsk_spacing_bad = 0;
  int         valid_before_rd_en = 0;
  int         lock_cycle = -1;
  int         select_markers = 0;         // marker blocks at the path select since lock
  int         valid_in_lock_period = 0;
  int         asleep_while_unset = 0;
  int         unset_cycles = 0;
  int         write_cycle = -1;
  int         read_cycle = -1;
  int         latency_fec = -1;
  int         latency_plain = -1;
  int         latency_fec_last = -1;
  bit         first_out_marker = 0;
  bit         saw_output = 0;
  bit         checking = 1;

  initial begin
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 2 * ($urandom % SYMBOLS);
    end
    $display("symbol offset %0d bits", offset);
    rst_lane_n     = 1'b0;
    rx_soft        = '0;
    rx_valid       = 1'b0;
    seq_cmd_valid  = 1'b0;
    seq_cmd_index  = '0;
    seq_cmd_target = 1'b0;
    seq_cmd_hold   = 1'b0;
    dsk_rd_en      = 1'b0;
    cfg_groups     = 4'(GROUPS);
    cfg_lane_id    = 3'(LANE);
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    line_last      = '0;
    repeat (8) @(posedge clk);
    rst_lane_n <= 1'b1;
  end

  // Cycle c is the clock period after the c-th rising edge; inputs driven at an edge are on
  // the ports during that cycle, and outputs sampled at an edge are those of the cycle before.
  always @(posedge clk) begin
    int n;
    int p;
    int q;
    cycle++;

    // Line into the lane, from cycle 10 on
    if (cycle >= 10) begin
      n = cycle - 10 + FAR_START;
      far[n]    = far_word(n);
      line_now  = line_word(n);
      rx_soft  <= (offset == 0) ? line_now
                : ((line_now << (3 * offset)) | (line_last >> (SOFT_W - 3 * offset)));
      rx_valid <= 1'b1;
      line_last = line_now;
      p = n / PERIOD;
      q = n % PERIOD;
      if (q >= 2 && q % 2 == 0) begin
        first_bit_cycle[p * BLOCKS + (q - 2) / 2] = cycle;
      end
    end

    // Sequencer rounds, 40 cycles after a good report
    if (seq_mk_valid && seq_mk_good) begin
      logic [3:0] word;
      logic [3:0] hold_word;
      bit         hold_next;
      logic [1:0] next1;
      logic [1:0] next2;
      next1 = seq_mk_index + 2'd1;
      next2 = seq_mk_index + 2'd2;
      hold_next = 0;
      if (remembered >= 0 && remembered != int'(next1) && remembered != int'(next2)) begin
        remembered = -1;
      end
      if (seq_mk_count == 2'd2) begin
        word = {1'b0, seq_mk_pending, next2};
        remembered = int'(next2);
        remembered_target = seq_mk_pending;
        hold_word = {1'b1, seq_mk_mode, next1};
        hold_next = 1;
      end else if (seq_mk_count == 2'd1) begin
        word = {1'b0, seq_mk_pending, next1};
        remembered = int'(next1);
        remembered_target = seq_mk_pending;
      end else if (remembered == int'(next1)) begin
        word = {1'b0, remembered_target, next1};
      end else begin
        word = {1'b1, seq_mk_mode, next1};
      end
      // A wrong hold command after the switch, to see the lane repair its path
      if (sts_path == MODE_PLAIN && seq_mk_index == 2'((REPAIR - 1) % 4)) begin
        word = {1'b1, MODE_FEC, next1};
        repair_sent = 1;
      end
      command_at.push_back(cycle + 40);
      command_word.push_back(word);
      // The countdown-2 round also holds k + 1 in the next cycle
      if (hold_next) begin
        command_at.push_back(cycle + 41);
        command_word.push_back(hold_word);
      end
    end
    seq_cmd_valid <= 1'b0;
    if (command_at.size() > 0 && command_at[0] == cycle) begin
      void'(command_at.pop_front());
      {seq_cmd_hold, seq_cmd_target, seq_cmd_index} <= command_word.pop_front();
      seq_cmd_valid <= 1'b1;
    end

    // Deskew controller: read at the second marker report
    if (dsk_marker) begin
      if (dsk_rd_en) begin
        dsk_pulses_reading++;
      end
      if (dsk_last_pulse >= 0 && cycle - dsk_last_pulse != PERIOD) begin
        dsk_spacing_bad++;
      end
      dsk_last_pulse = cycle;
      dsk_pulses++;
      if (dsk_pulses == 2) begin
        rd_en_at = cycle - 1 + LOOP;
      end
    end
    if (cycle == rd_en_at) begin
      dsk_rd_en <= 1'b1;
    end

    // Lock
    if (sts_locked && lock_cycle < 0) begin
      lock_cycle = cycle;
    end

    // Path select after lock: the lock period is not delivered, and both paths run until a
    // command sets the path
    if (lock_cycle >= 0) begin
      if (dut.sel_marker) begin
        select_markers++;
      end
      if (dut.sel_valid && select_markers < 2) begin
        valid_in_lock_period++;
      end
      if (sts_locked && !dut.u_path_select.known) begin
        unset_cycles++;
        if (!dut.fec_awake || !dut.plain_awake) begin
          asleep_while_unset++;
        end
      end
    end

    // FIFO occupancy of the marker entry that is read first
    if (dut.u_deskew_fifo.restart && !dsk_rd_en) begin
      write_cycle = cycle;
    end
    if (dut.u_deskew_fifo.reading && read_cycle < 0) begin
      read_cycle = cycle;
    end

    // Status
    // Padded plain blocks decoded after the repair count too, so counting stops there
    repairs += int'(sts_repair);
    if (repairs == 0) begin
      corrected_sum     += int'(sts_corrected);
      uncorrectable_sum += int'(sts_uncorrectable);
    end
    if (sts_path && !path_last && checking) begin
      path_rises++;
    end
    if (!sts_path && path_last && lock_cycle >= 0) begin
      path_falls++;
    end
    path_last = sts_path;

    // Output
    if (!dsk_rd_en && rsd_valid) begin
      valid_before_rd_en++;
    end
    if (rsd_marker) begin
      if (!saw_output) begin
        first_out_marker = 1;
      end
      if (markers_out > 0 && checking && blocks_since_marker != BLOCKS) begin
        marker_spacing_bad++;
      end
      markers_out++;
      blocks_since_marker = 0;
      data_cycle = 0;
      half = 0;
    end
    if (rsd_marker || rsd_valid) begin
      saw_output = 1;
    end
    if (rsd_valid && checking) begin
      if (start_check(data_cycle) != rsd_cw_start) begin
        cw_start_bad++;
      end
      data_cycle++;
      if (half == 0) begin
        word0 = rsd_data;
        half  = 1;
      end else begin
        half = 0;
        if (next_block < 0) begin
          for (int k = 0; k < MAX_BLOCKS; k += BLOCKS) begin
            if (sent[k] == {rsd_data, word0}) begin
              next_block = k;
            end
          end
          if (next_block < 0) begin
            next_block = 0;
          end
        end
        if (sent[next_block] != {rsd_data, word0}) begin
          blocks_bad++;
          if (blocks_bad < 4) begin
            $display("block %0d differs at cycle %0d", next_block, cycle);
          end
        end
        if (next_block / BLOCKS >= SWITCH) begin
          plain_blocks++;
        end else begin
          fec_blocks++;
        end
        // Word 0 left in the cycle before this sample's cycle
        if (next_block % BLOCKS == 0 && next_block / BLOCKS == ERROR_FIRST + 1) begin
          latency_fec = cycle - 2 - first_bit_cycle[next_block];
        end
        if (next_block % BLOCKS == BLOCKS - 1 && next_block / BLOCKS == SWITCH - 1) begin
          latency_fec_last = cycle - 2 - first_bit_cycle[next_block];
        end
        if (next_block % BLOCKS == 0 && next_block / BLOCKS == SWITCH) begin
          latency_plain = cycle - 2 - first_bit_cycle[next_block];
        end
        blocks_checked++;
        blocks_since_marker++;
        next_block++;
        if (next_block == REPAIR * BLOCKS) begin
          checking = 0;
        end
      end
    end
  end

  function automatic logic start_check(input int c);
    int first_symbol;
    first_symbol = OUT_SYMBOLS * (c % 34);
    return (first_symbol % 68 == 0) || (first_symbol % 68 > 68 - OUT_SYMBOLS);
  endfunction

  // RESULTS
  initial begin
    int occupancy;
    wait (rst_lane_n);
    repeat (RUN) @(posedge clk);
    occupancy = read_cycle - write_cycle - 1;
    $display("lock at cycle %0d, deskew read at cycle %0d, FIFO occupancy %0d cycles",
             lock_cycle, read_cycle, occupancy);
    $display("latency rx to rsd, from the block's first bit: FEC %0d, FEC last before switch %0d, plain %0d cycles",
             latency_fec, latency_fec_last, latency_plain);
    $display("latency without FIFO occupancy: FEC %0d, plain %0d cycles",
             latency_fec - occupancy, latency_plain - occupancy);
    $display("blocks checked %0d (FEC %0d, plain %0d), bad %0d, injected errors %0d, corrected %0d",
             blocks_checked, fec_blocks, plain_blocks, blocks_bad, injected, corrected_sum);

    check(lock_cycle > 0 && lock_cycle < 3 * PERIOD + FAR_START, "lane locks within three periods");
    check(select_markers >= 2 && valid_in_lock_period == 0, "period in which the lane locks is not delivered");
    check(unset_cycles > PERIOD && asleep_while_unset == 0, "both paths awake until a command sets the path");
    check(dsk_locked == sts_locked, "dsk_locked follows the lock");
    check(dsk_pulses >= 2 && dsk_spacing_bad == 0, "dsk_marker pulses once a period before deskew");
    check(dsk_pulses_reading == 0, "dsk_marker stays low while reading");
    check(valid_before_rd_en == 0, "rsd_valid low while dsk_rd_en is low");
    check(first_out_marker, "first entry read is the marker entry");
    check(occupancy == LOOP + 1, "marker entry read one cycle after the broadcast arrives");
    check(blocks_bad == 0, "every output block equals the block sent");
    check(fec_blocks >= 2 * BLOCKS, "FEC periods output in order");
    check(plain_blocks >= 2 * BLOCKS - 1, "plain periods output in order after the switch");
    check(marker_spacing_bad == 0 && markers_out >= 4, "marker blocks between whole periods");
    check(cw_start_bad == 0, "rsd_cw_start on the codeword rule");
    check(injected > 0 && corrected_sum == injected, "sts_corrected counts every weak error");
    check(uncorrectable_sum == 0, "no uncorrectable codeword");
    check(path_rises == 1, "path switches to plain once");
    check(latency_fec == latency_plain && latency_fec_last == latency_fec, "same latency in both modes");
    check(repair_sent && repairs == 1 && path_falls == 1, "wrong hold command repairs the path");
    check(scan_out == '0, "scan_out tied low");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane smoke test failed");
    end
    $finish;
  end

endmodule
