// Smoke test of ifec_top: register port, resets, sequencer, deskew, spine and scan stitching.
`timescale 1ps/1ps

module ifec_top_smoke_tb;
  import ifec_pkg::*;

  localparam int REG_HALF  = 5000;

  // CLOCKS AND PINS
  logic clk_lane = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_lane_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  int lane_half = 423;

  always #(lane_half) clk_lane = ~clk_lane;

  initial begin
    #1300;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  logic [LANES-1:0][OUT_W-1:0] rsd_data;
  logic [LANES-1:0]            rsd_valid;
  logic [LANES-1:0]            rsd_cw_start;
  logic [LANES-1:0]            rsd_marker;

  ifec_top dut (
    .clk_lane (clk_lane), .clk_reg (clk_reg), .rst_lane_n (rst_lane_n), .rst_reg_n (rst_reg_n),
    .eq0_soft ('0), .eq0_valid (1'b0), .eq1_soft ('0), .eq1_valid (1'b0),
    .eq2_soft ('0), .eq2_valid (1'b0), .eq3_soft ('0), .eq3_valid (1'b0),
    .eq4_soft ('0), .eq4_valid (1'b0), .eq5_soft ('0), .eq5_valid (1'b0),
    .eq6_soft ('0), .eq6_valid (1'b0), .eq7_soft ('0), .eq7_valid (1'b0),
    .rsd0_data (rsd_data[0]), .rsd0_valid (rsd_valid[0]), .rsd0_cw_start (rsd_cw_start[0]), .rsd0_marker (rsd_marker[0]),
    .rsd1_data (rsd_data[1]), .rsd1_valid (rsd_valid[1]), .rsd1_cw_start (rsd_cw_start[1]), .rsd1_marker (rsd_marker[1]),
    .rsd2_data (rsd_data[2]), .rsd2_valid (rsd_valid[2]), .rsd2_cw_start (rsd_cw_start[2]), .rsd2_marker (rsd_marker[2]),
    .rsd3_data (rsd_data[3]), .rsd3_valid (rsd_valid[3]), .rsd3_cw_start (rsd_cw_start[3]), .rsd3_marker (rsd_marker[3]),
    .rsd4_data (rsd_data[4]), .rsd4_valid (rsd_valid[4]), .rsd4_cw_start (rsd_cw_start[4]), .rsd4_marker (rsd_marker[4]),
    .rsd5_data (rsd_data[5]), .rsd5_valid (rsd_valid[5]), .rsd5_cw_start (rsd_cw_start[5]), .rsd5_marker (rsd_marker[5]),
    .rsd6_data (rsd_data[6]), .rsd6_valid (rsd_valid[6]), .rsd6_cw_start (rsd_cw_start[6]), .rsd6_marker (rsd_marker[6]),
    .rsd7_data (rsd_data[7]), .rsd7_valid (rsd_valid[7]), .rsd7_cw_start (rsd_cw_start[7]), .rsd7_marker (rsd_marker[7]),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  // LANE OUTPUTS DRIVEN BY THE TEST
  // Every lane output is forced, so the test runs the same with the real lane or an empty one.
  logic [LANES-1:0]                  f_mk_valid = '0;
  logic [LANES-1:0]                  f_mk_good = '0;
  logic [LANES-1:0][1:0]             f_mk_index = '0;
  logic [LANES-1:0]                  f_mk_mode = '0;
  logic [LANES-1:0]                  f_mk_pending = '0;
  logic [LANES-1:0][1:0]             f_mk_count = '0;
  logic [LANES-1:0]                  f_dsk_locked = '0;
  logic [LANES-1:0]                  f_dsk_marker = '0;
  logic [LANES-1:0]                  f_sts_locked = '0;
  logic [LANES-1:0]                  f_sts_path = '0;
  logic [LANES-1:0][3:0]             f_sts_corrected = '0;
  logic [LANES-1:0][1:0]             f_sts_uncorrectable = '0;
  logic [LANES-1:0]                  f_sts_marker_loss = '0;
  logic [LANES-1:0]                  f_sts_repair = '0;
  logic [LANES-1:0][OUT_W-1:0]       f_rsd_data = '0;
  logic [LANES-1:0]                  f_rsd_valid = '0;
  logic [LANES-1:0]                  f_rsd_cw_start = '0;
  logic [LANES-1:0]                  f_rsd_marker = '0;
  logic [LANES-1:0][LANE_CHAINS-1:0] f_scan_out = '0;

`define FORCE_LANE(N) \
    force dut.u_lane``N``.seq_mk_valid      = f_mk_valid[N]; \
    force dut.u_lane``N``.seq_mk_good       = f_mk_good[N]; \
    force dut.u_lane``N``.seq_mk_index      = f_mk_index[N]; \
    force dut.u_lane``N``.seq_mk_mode       = f_mk_mode[N]; \
    force dut.u_lane``N``.seq_mk_pending    = f_mk_pending[N]; \
    force dut.u_lane``N``.seq_mk_count      = f_mk_count[N]; \
    force dut.u_lane``N``.dsk_locked        = f_dsk_locked[N]; \
    force dut.u_lane``N``.dsk_marker        = f_dsk_marker[N]; \
    force dut.u_lane``N``.sts_locked        = f_sts_locked[N]; \
    force dut.u_lane``N``.sts_path          = f_sts_path[N]; \
    force dut.u_lane``N``.sts_corrected     = f_sts_corrected[N]; \
    force dut.u_lane``N``.sts_uncorrectable = f_sts_uncorrectable[N]; \
    force dut.u_lane``N``.sts_marker_loss   = f_sts_marker_loss[N]; \
    force dut.u_lane``N``.sts_repair        = f_sts_repair[N]; \
    force dut.u_lane``N``.rsd_data          = f_rsd_data[N]; \
    force dut.u_lane``N``.rsd_valid         = f_rsd_valid[N]; \
    force dut.u_lane``N``.rsd_cw_start      = f_rsd_cw_start[N]; \
    force dut.u_lane``N``.rsd_marker        = f_rsd_marker[N]; \
    force dut.u_lane``N``.scan_out          = f_scan_out[N];

  initial begin
    `FORCE_LANE(0)
    `FORCE_LANE(1)
    `FORCE_LANE(2)
    `FORCE_LANE(3)
    `FORCE_LANE(4)
    `FORCE_LANE(5)
    `FORCE_LANE(6)
    `FORCE_LANE(7)
  end

  // LANE INPUTS SEEN BY THE TEST
  logic [LANES-1:0]      p_cmd_valid;
  logic [LANES-1:0][1:0] p_cmd_index;
  logic [LANES-1:0]      p_cmd_target;
  logic [LANES-1:0]      p_cmd_hold;
  logic [LANES-1:0]      p_rd_en;
  logic [LANES-1:0][3:0] p_groups;
  logic [LANES-1:0][2:0] p_lane_id;
  logic [LANES-1:0][LANE_CHAINS-1:0] p_scan_in;
  logic [LANES-1:0]      p_reset;

`define PEEK_LANE(N) \
  assign p_cmd_valid[N]  = dut.u_lane``N``.seq_cmd_valid; \
  assign p_cmd_index[N]  = dut.u_lane``N``.seq_cmd_index; \
  assign p_cmd_target[N] = dut.u_lane``N``.seq_cmd_target; \
  assign p_cmd_hold[N]   = dut.u_lane``N``.seq_cmd_hold; \
  assign p_rd_en[N]      = dut.u_lane``N``.dsk_rd_en; \
  assign p_groups[N]     = dut.u_lane``N``.cfg_groups; \
  assign p_lane_id[N]    = dut.u_lane``N``.cfg_lane_id; \
  assign p_scan_in[N]    = dut.u_lane``N``.scan_in; \
  assign p_reset[N]      = dut.u_lane``N``.rst_lane_n;

  `PEEK_LANE(0)
  `PEEK_LANE(1)
  `PEEK_LANE(2)
  `PEEK_LANE(3)
  `PEEK_LANE(4)
  `PEEK_LANE(5)
  `PEEK_LANE(6)
  `PEEK_LANE(7)

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (time %0t)", name, $time);
    end
  endtask

  // CYCLE COUNT AND COMMAND MONITOR
  int unsigned cycle = 0;
  int          commands = 0;
  logic [1:0]  last_index;
  logic        last_target;
  logic        last_hold;
  int unsigned last_cycle;
  logic [1:0]  previous_index;
  logic        previous_target;
  logic        previous_hold;
  int unsigned previous_cycle;
  int          split_broadcasts = 0;
  int          rd_en_rise_cycle = -1;
  int          rd_en_rises = 0;
  logic        rd_en_previous = 1'b0;

  always @(posedge clk_lane) begin
    cycle <= cycle + 1;
    if (p_cmd_valid != '0) begin
      if ((p_cmd_valid != '1) || (p_cmd_index != {LANES{p_cmd_index[0]}}) ||
          (p_cmd_target != {LANES{p_cmd_target[0]}}) || (p_cmd_hold != {LANES{p_cmd_hold[0]}})) begin
        split_broadcasts++;
      end
      commands        <= commands + 1;
      last_index      <= p_cmd_index[0];
      last_target     <= p_cmd_target[0];
      last_hold       <= p_cmd_hold[0];
      last_cycle      <= cycle;
      previous_index  <= last_index;
      previous_target <= last_target;
      previous_hold   <= last_hold;
      previous_cycle  <= last_cycle;
    end
    if ((p_rd_en != '0) && (p_rd_en != '1)) begin
      split_broadcasts++;
    end
    if (p_rd_en[0] && !rd_en_previous) begin
      rd_en_rise_cycle <= cycle;
      rd_en_rises <= rd_en_rises + 1;
    end
    rd_en_previous <= p_rd_en[0];
  end

  // LANE RESET COPIES
  logic core_previous;
  int   reset_mismatches = 0;
  int   reset_low_cycles = 0;

  always @(negedge clk_lane) begin
    if (p_reset != {LANES{core_previous}}) begin
      reset_mismatches++;
    end
    if (core_previous === 1'b0) begin
      reset_low_cycles++;
    end
    core_previous <= dut.core_reset_n;
  end

  // READ DATA AHEAD OF THE ACKNOWLEDGE
  // The clk_reg side loads file_read_data without a synchroniser once it sees the acknowledge,
  // so the data must have settled at least a cycle before the acknowledge rises.
  logic        acknowledge_previous = 1'b0;
  logic [31:0] read_data_previous;
  int          late_read_data = 0;

  always @(negedge clk_lane) begin
    if (dut.port_acknowledge && !acknowledge_previous && (dut.file_read_data !== read_data_previous)) begin
      late_read_data++;
    end
    acknowledge_previous <= dut.port_acknowledge;
    read_data_previous   <= dut.file_read_data;
  end

  // REGISTER HOST
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit acknowledged);
    int waited;
    @(posedge clk_reg);
    #1000;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    acknowledged = 1'b0;
    waited = 0;
    while (!acknowledged && waited < 100) begin
      @(posedge clk_reg);
      #500;
      acknowledged = reg_ack;
      waited++;
    end
    read_value = reg_rdata;
    #500;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 100) begin
      @(posedge clk_reg);
      #500;
      waited++;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit acknowledged;
    reg_access(1'b0, address, 32'd0, value, acknowledged);
    check(acknowledged, $sformatf("read of 0x%04h acknowledged", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    bit acknowledged;
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused, acknowledged);
    check(acknowledged, $sformatf("write of 0x%04h acknowledged", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge clk_lane);
    #100;
  endtask

  // Waits for the lane side to take the request, then returns just after that edge.
  task automatic wait_for_sample();
    int waited = 0;
    while (!(dut.u_reg_lane_port.request_seen && !dut.u_reg_lane_port.busy &&
             !dut.u_reg_lane_port.acknowledge) && waited < 200) begin
      @(posedge clk_lane);
      #100;
      waited++;
    end
    check(waited < 200, "lane side saw the request");
  endtask

  function automatic logic [15:0] counter_address(input int lane, input int kind);
    return ADDR_COUNTER + 16'(16 * lane + 4 * kind);
  endfunction

  // COUNTER PRESET
  // A count is forced together with the all-ones flags of its high part, which are kept in
  // 7-bit segments from bit 4 up.
  function automatic logic [3:0] full_segments(input logic [31:0] value);
    for (int segment = 0; segment < 4; segment++) begin
      full_segments[segment] = &value[4 + 7 * segment +: 7];
    end
  endfunction

`define PRESET_COUNTER(COUNTER, VALUE) \
    force dut.u_counter_bank.COUNTER.count = VALUE; \
    force dut.u_counter_bank.COUNTER.full  = full_segments(VALUE); \
    lane_cycles(1); \
    release dut.u_counter_bank.COUNTER.count; \
    release dut.u_counter_bank.COUNTER.full;

  // SEQUENCER ROUND
  logic [LANES-1:0]      r_report;
  logic [LANES-1:0]      r_good;
  logic [LANES-1:0][1:0] r_index;
  logic [LANES-1:0]      r_mode;
  logic [LANES-1:0]      r_pending;
  logic [LANES-1:0][1:0] r_count;
  int                    r_skew [LANES];

  task automatic round_setup(input logic [1:0] index, input logic mode, input logic pending, input logic [1:0] count);
    r_report  = '1;
    r_good    = '1;
    r_index   = {LANES{index}};
    r_mode    = {LANES{mode}};
    r_pending = {LANES{pending}};
    r_count   = {LANES{count}};
    for (int lane = 0; lane < LANES; lane++) begin
      r_skew[lane] = (lane * 3) % 8;
    end
  endtask

  int round_started;

  task automatic send_round();
    round_started = cycle;
    for (int offset = 0; offset < 40; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        f_mk_valid[lane]   = r_report[lane] && (r_skew[lane] == offset);
        f_mk_good[lane]    = r_good[lane];
        f_mk_index[lane]   = r_index[lane];
        f_mk_mode[lane]    = r_mode[lane];
        f_mk_pending[lane] = r_pending[lane];
        f_mk_count[lane]   = r_count[lane];
      end
      lane_cycles(1);
    end
    f_mk_valid = '0;
    lane_cycles(40);
  endtask

  // Starts the next round a given number of cycles after the start of the last one.
  task automatic send_round_after(input int gap);
    while (cycle < round_started + gap) begin
      lane_cycles(1);
    end
    send_round();
  endtask

  task automatic expect_command(input int earlier, input logic [1:0] index, input logic target,
                                input logic hold, input string name);
    check(commands == earlier + 1, $sformatf("%s: one command (saw %0d)", name, commands - earlier));
    check(last_index == index && last_target == target && last_hold == hold,
          $sformatf("%s: index %0d target %0d hold %0d, expected %0d %0d %0d", name,
                    last_index, last_target, last_hold, index, target, hold));
  endtask

  // A countdown-2 round: the switch, then the hold for k + 1 in the next cycle.
  task automatic expect_pair(input int earlier, input logic [1:0] index, input logic target,
                             input logic line_mode, input string name);
    check(commands == earlier + 2, $sformatf("%s: two commands (saw %0d)", name, commands - earlier));
    check(previous_index == index && previous_target == target && previous_hold == 1'b0,
          $sformatf("%s: switch index %0d target %0d hold %0d, expected %0d %0d 0", name,
                    previous_index, previous_target, previous_hold, index, target));
    check(last_index == index - 2'd1 && last_target == line_mode && last_hold == 1'b1,
          $sformatf("%s: then index %0d target %0d hold %0d, expected %0d %0d 1", name,
                    last_index, last_target, last_hold, index - 2'd1, line_mode));
    check(last_cycle == previous_cycle + 1,
          $sformatf("%s: hold %0d cycles after the switch", name, last_cycle - previous_cycle));
  endtask

  // DESKEW ROUND
  int d_skew [LANES];
  int latest_marker_cycle;

  task automatic send_deskew_markers();
    int last = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (d_skew[lane] > last) last = d_skew[lane];
    end
    for (int offset = 0; offset <= last; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        f_dsk_marker[lane] = (d_skew[lane] == offset);
      end
      if (offset == last) latest_marker_cycle = cycle;
      lane_cycles(1);
    end
    f_dsk_marker = '0;
    lane_cycles(10);
  endtask

  // Pending carry at a read: the carry out of the low part arrives in the cycle before the
  // read, so the read must add it, and an increment in the read's own cycle stays.
  task automatic read_with_pending_carry();
    logic [31:0] value;
    bit          acknowledged;
    `PRESET_COUNTER(g_lane[0].u_corrected, 32'h0FFF_FFFF)
    fork
      begin
        reg_access(1'b0, counter_address(0, 0), 32'd0, value, acknowledged);
      end
      begin
        // Lane 3 is passed one cycle before lane 2 on the way out.
        @(posedge dut.u_row_lane3.outward_read);
        #100;
        f_sts_corrected[0] = 4'd1;
        lane_cycles(1);
        f_sts_corrected[0] = 4'd9;
        lane_cycles(1);
        f_sts_corrected[0] = 4'd0;
      end
      begin
        @(posedge dut.u_counter_bank.g_lane[0].u_corrected.clear);
        #100;
        check(dut.u_counter_bank.g_lane[0].u_corrected.carry == 1'b1 &&
              dut.u_counter_bank.g_lane[0].u_corrected.count == 32'h0FFF_FFF0 &&
              dut.u_counter_bank.g_lane[0].u_corrected.increment == 4'd9,
              "read meets an increment while a carry is pending");
      end
    join
    check(acknowledged && value == 32'h1000_0000,
          $sformatf("CORRECTED_0 read with a pending carry: 0x%08h", value));
    expect_read(counter_address(0, 0), 32'd9, "CORRECTED_0 kept the increment beside the pending carry");
  endtask

  // Saturation with a pending carry: a carry out of the low part while the high part is
  // one below all ones and its own carry is still pending.
  task automatic saturate_with_pending_carry();
    `PRESET_COUNTER(g_lane[1].u_corrected, 32'hFFFF_FFEF)
    f_sts_corrected[1] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd0;
    lane_cycles(1);
    check(dut.u_counter_bank.g_lane[1].u_corrected.carry == 1'b1 &&
          dut.u_counter_bank.count[3] == 32'hFFFF_FFEB, "carry pending one below the limit");
    lane_cycles(1);
    check(dut.u_counter_bank.g_lane[1].u_corrected.carry == 1'b0 &&
          dut.u_counter_bank.count[3] == 32'hFFFF_FFFF, "saturates on a carry behind a pending carry");
    lane_cycles(3);
    expect_read(counter_address(1, 0), 32'hFFFF_FFFF, "CORRECTED_1 saturated behind a pending carry");
    `PRESET_COUNTER(g_lane[1].u_corrected, 32'hFFFF_FFEF)
    f_sts_corrected[1] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd3;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd0;
    lane_cycles(4);
    expect_read(counter_address(1, 0), 32'hFFFF_FFFE, "CORRECTED_1 one below the limit behind a pending carry");
  endtask

  // Accesses other than counter reads clear nothing, even straight after a counter read.
  task automatic access_after_counter_read();
    expect_read(counter_address(4, 1), 32'd0, "UNCORRECTABLE_4 before other accesses");
    f_sts_uncorrectable[4] = 2'd2;
    lane_cycles(1);
    f_sts_uncorrectable[4] = 2'd0;
    lane_cycles(4);
    expect_read(ADDR_ID, ID_VALUE, "ID read after a counter read");
    reg_write(counter_address(4, 1), 32'hFFFF_FFFF);
    expect_read(counter_address(4, 1), 32'd2, "UNCORRECTABLE_4 kept through other accesses");
  endtask

  // A carry into a segment of the high part whose all-ones flag the counter set itself.
  task automatic carry_across_segments();
    `PRESET_COUNTER(g_lane[2].u_corrected, 32'h0000_07EF)
    f_sts_corrected[2] = 4'd1;
    lane_cycles(1);
    f_sts_corrected[2] = 4'd0;
    lane_cycles(4);
    check(dut.u_counter_bank.g_lane[2].u_corrected.full == 4'b0001, "segment flag set by the count");
    f_sts_corrected[2] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[2] = 4'd4;
    lane_cycles(1);
    f_sts_corrected[2] = 4'd0;
    lane_cycles(4);
    expect_read(counter_address(2, 0), 32'h0000_0800, "CORRECTED_2 carries across a segment");
  endtask

  // COUNTERS
  // These checks run in a process of their own, started from the test sequence, because the
  // C++ that Verilator 5.046 writes for a fork in a very long initial block does not compile.
  event counters_start;
  event counters_done;

  initial begin
    logic [31:0] value;
    bit          acknowledged;
    @(counters_start);
    f_sts_corrected[2] = 4'd5;
    lane_cycles(1);
    f_sts_corrected[2] = 4'd0;
    lane_cycles(1);
    f_sts_corrected[2] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[2] = 4'd0;
    f_sts_uncorrectable[5] = 2'd3;
    lane_cycles(2);
    f_sts_uncorrectable[5] = 2'd0;
    f_sts_marker_loss[7] = 1'b1;
    lane_cycles(3);
    f_sts_marker_loss[7] = 1'b0;
    lane_cycles(5);
    expect_read(counter_address(2, 0), 32'd17, "CORRECTED_2");
    expect_read(counter_address(2, 0), 32'd0, "CORRECTED_2 cleared by the read");
    expect_read(counter_address(5, 1), 32'd6, "UNCORRECTABLE_5");
    expect_read(counter_address(7, 2), 32'd3, "MARKER_LOSS_7");
    expect_read(counter_address(7, 1), 32'd0, "UNCORRECTABLE_7 untouched");

    // Increment in the cycle of the read: the read returns the old count and the
    // counter keeps the increment.
    f_sts_marker_loss[0] = 1'b1;
    lane_cycles(2);
    f_sts_marker_loss[0] = 1'b0;
    fork
      begin
        reg_access(1'b0, counter_address(0, 2), 32'd0, value, acknowledged);
      end
      begin
        // The read clears lane 0 two cycles after it passes lane 2 on its way out, which is
        // when an event raised now reaches the counter through the two south stages.
        @(posedge dut.u_row_lane2.outward_read);
        #100;
        f_sts_marker_loss[0] = 1'b1;
        f_sts_corrected[0] = 4'd9;
        lane_cycles(1);
        f_sts_marker_loss[0] = 1'b0;
        f_sts_corrected[0] = 4'd0;
      end
      begin
        @(posedge dut.u_counter_bank.g_lane[0].u_marker_loss.clear);
        #100;
        check(dut.u_counter_bank.g_lane[0].u_marker_loss.increment == 1'b1,
              "increment reaches the counter in the cycle of its read");
      end
    join
    check(acknowledged && value == 32'd2, $sformatf("MARKER_LOSS_0 read with a same-cycle increment: %0d", value));
    expect_read(counter_address(0, 2), 32'd1, "MARKER_LOSS_0 kept the same-cycle increment");
    expect_read(counter_address(0, 0), 32'd9, "CORRECTED_0 event beside the read");

    // Saturation and carry into the high part
    `PRESET_COUNTER(g_lane[1].u_corrected, 32'hFFFF_FFF0)
    f_sts_corrected[1] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd0;
    lane_cycles(4);
    check(dut.u_counter_bank.count[3] == 32'hFFFF_FFFC, "counter adds below the limit");
    f_sts_corrected[1] = 4'd12;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd3;
    lane_cycles(1);
    f_sts_corrected[1] = 4'd0;
    lane_cycles(4);
    expect_read(counter_address(1, 0), 32'hFFFF_FFFF, "CORRECTED_1 saturates");
    expect_read(counter_address(1, 0), 32'h0, "CORRECTED_1 cleared after saturation");
    `PRESET_COUNTER(g_lane[3].u_marker_loss, 32'h0FFF_FFFF)
    f_sts_marker_loss[3] = 1'b1;
    lane_cycles(1);
    f_sts_marker_loss[3] = 1'b0;
    lane_cycles(4);
    expect_read(counter_address(3, 2), 32'h1000_0000, "MARKER_LOSS_3 carries into the high part");

    read_with_pending_carry();
    saturate_with_pending_carry();
    carry_across_segments();
    access_after_counter_read();
    -> counters_done;
  end

  // TEST SEQUENCE
  logic [31:0] value;
  int          earlier;
  int          silence;
  bit          acknowledged;
  bit          ack_in_lane_reset;
  bit          ack_in_reg_reset;

  initial begin
    // RESET
    lane_cycles(5);
    check(reg_ack === 1'b0, "reg_ack low in reset");
    check(rsd_valid === '0, "rsd_valid low in reset");
    rst_lane_n = 1'b1;
    rst_reg_n  = 1'b1;
    lane_cycles(10);

    // TIE-OFFS
    for (int lane = 0; lane < LANES; lane++) begin
      check(p_lane_id[lane] == 3'(lane), $sformatf("lane %0d id", lane));
    end

    // ID, CONFIG, UNLISTED
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONFIG, 32'h8, "CONFIG reset value");
    check(p_groups == {LANES{4'd8}}, "cfg_groups reset value at every lane");
    reg_write(ADDR_CONFIG, 32'hFFFF_FFF5);
    expect_read(ADDR_CONFIG, 32'h5, "CONFIG written, other bits read 0");
    check(p_groups == {LANES{4'd5}}, "cfg_groups written at every lane");
    f_sts_corrected[0] = 4'd3;
    lane_cycles(1);
    f_sts_corrected[0] = 4'd0;
    lane_cycles(4);
    expect_read(16'h0010, 32'h0, "unlisted 0x0010");
    expect_read(16'h010C, 32'h0, "unlisted 0x010C");
    expect_read(16'h0101, 32'h0, "unlisted 0x0101");
    expect_read(counter_address(0, 0), 32'd3, "CORRECTED_0 untouched by a read of 0x0101");
    reg_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");

    // COUNTERS
    -> counters_start;
    @(counters_done);

    // STATUS AND REPAIR
    f_sts_locked = 8'hA5;
    f_sts_path   = 8'h3C;
    lane_cycles(4);
    expect_read(ADDR_STATUS, 32'h0000_3CA5, "STATUS lock and path");
    f_sts_repair[4] = 1'b1;
    f_sts_repair[1] = 1'b1;
    lane_cycles(1);
    f_sts_repair = '0;
    lane_cycles(4);
    expect_read(ADDR_REPAIR, 32'h12, "REPAIR set by events");
    reg_write(ADDR_REPAIR, 32'h2);
    expect_read(ADDR_REPAIR, 32'h10, "REPAIR bit 1 cleared by a write of one");
    fork
      begin
        reg_access(1'b1, ADDR_REPAIR, 32'h10, value, acknowledged);
      end
      begin
        // The clearing write is decoded three cycles after the request's first synchroniser
        // stage rises, and an event raised then takes three stages to reach the register.
        @(posedge dut.u_reg_lane_port.u_request_sync.stage1);
        #100;
        f_sts_repair[4] = 1'b1;
        lane_cycles(1);
        f_sts_repair[4] = 1'b0;
      end
      begin
        @(posedge dut.u_reg_file.write_repair);
        #100;
        check(dut.u_reg_file.repair_seen[4] == 1'b1, "repair event in the cycle of the clearing write");
      end
    join
    expect_read(ADDR_REPAIR, 32'h10, "REPAIR set wins over a same-cycle clear");
    reg_write(ADDR_REPAIR, 32'hFF);
    expect_read(ADDR_REPAIR, 32'h0, "REPAIR cleared");

    // SPINE
    for (int lane = 0; lane < LANES; lane++) begin
      f_rsd_data[lane] = {OUT_W/8{8'(lane * 17 + 3)}};
    end
    f_rsd_valid    = 8'b1010_0101;
    f_rsd_cw_start = 8'b0110_0110;
    f_rsd_marker   = 8'b1000_0001;
    lane_cycles(1);
    check(rsd_valid == '0, "spine: nothing after one cycle");
    lane_cycles(1);
    check(rsd_valid == 8'b1010_0101 && rsd_cw_start == 8'b0110_0110 && rsd_marker == 8'b1000_0001,
          "spine: flags after two cycles");
    for (int lane = 0; lane < LANES; lane++) begin
      check(rsd_data[lane] == f_rsd_data[lane], $sformatf("spine: lane %0d data after two cycles", lane));
    end
    f_rsd_valid = '0;
    f_rsd_cw_start = '0;
    f_rsd_marker = '0;

    // SCAN
    scan_in = 20'hF_A5C3;
    for (int lane = 0; lane < LANES; lane++) begin
      f_scan_out[lane] = 16'(lane * 16'h1111 + 16'h0F0F);
    end
    #100;
    check(p_scan_in[0] == 16'hA5C3, "scan: chains enter lane 0");
    for (int lane = 1; lane < LANES; lane++) begin
      check(p_scan_in[lane] == f_scan_out[lane-1], $sformatf("scan: lane %0d follows lane %0d", lane, lane - 1));
    end
    check(scan_out == {4'h0, f_scan_out[7]}, "scan: chains leave lane 7, top chains tied low");
    scan_in = '0;

    // SEQUENCER
    // The line mode is unknown after reset, so nothing is held until a current mode holds.
    lane_cycles(50);
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    r_report = 8'b0000_1111;
    r_mode   = 8'b0000_0101;
    send_round();
    check(commands == earlier, $sformatf("line mode unknown after reset: a tie issues no hold (%0d commands)",
                                         commands - earlier));
    round_setup(2'd3, MODE_PLAIN, MODE_PLAIN, 2'd0);
    r_good = '0;
    send_round();
    check(commands == earlier, "line mode unknown after reset: bad reports of one mode issue nothing");
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd2);
    r_report  = 8'b0000_1111;
    r_mode    = 8'b0000_1010;
    r_pending = 8'b0000_0011;
    send_round();
    check(commands == earlier, "line mode unknown after reset: a countdown with a tied pending mode is dropped");
    round_setup(2'd3, MODE_FEC, MODE_PLAIN, 2'd2);
    r_report = 8'b0000_1111;
    r_mode   = 8'b0000_1010;
    send_round();
    expect_command(earlier, 2'd1, MODE_PLAIN, 1'b0, "line mode unknown: countdown 2 sends the switch without a hold");
    expect_read(ADDR_STATUS, 32'h0002_3CA5, "STATUS after the switch to plain");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd2, MODE_FEC, 1'b1, "steady round: FEC holds, hold");

    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd0, MODE_PLAIN, MODE_FEC, "countdown 2: switch at k+2, hold at k+1");

    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_PLAIN, 2'd1);
    r_count[0] = 2'd0;
    r_count[5] = 2'd0;
    send_round();
    expect_command(earlier, 2'd0, MODE_PLAIN, 1'b0, "countdown 1: switch at k+1");

    earlier = commands;
    round_setup(2'd0, MODE_PLAIN, MODE_PLAIN, 2'd0);
    send_round();
    expect_command(earlier, 2'd1, MODE_PLAIN, 1'b1, "switch marker: hold with the new line mode");

    earlier = commands;
    round_setup(2'd1, MODE_PLAIN, MODE_FEC, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_FEC, MODE_PLAIN, "second switch announced");
    earlier = commands;
    round_setup(2'd2, MODE_PLAIN, MODE_FEC, 2'd0);
    r_good[0] = 1'b0;
    r_good[3] = 1'b0;
    send_round();
    expect_command(earlier, 2'd3, MODE_FEC, 1'b0, "countdown 1 lost: remembered switch issued again");
    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd0, MODE_FEC, 1'b1, "own marker: remembered switch forgotten");
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd1, MODE_FEC, 1'b1, "no stale switch after the marker");

    // Bad lanes abstain, and k comes from the lowest-numbered good lane.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    r_good    = 8'b0100_1010;
    r_index[0] = 2'd3;
    r_index[1] = 2'd2;
    r_mode    = 8'b0100_1010;
    send_round();
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b1, "bad lanes abstain, k from lane 1");

    // A tie leaves the line mode unchanged.
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0011;
    send_round();
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b1, "tie keeps the line mode");

    // Lanes that do not report abstain too.
    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    r_report = 8'b1110_0000;
    send_round();
    expect_command(earlier, 2'd0, MODE_FEC, 1'b1, "three reporting lanes decide");

    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0010_0100;
    r_mode = 8'b0010_0000;
    send_round();
    expect_command(earlier, 2'd1, MODE_FEC, 1'b1, "tie of two keeps the line mode");

    earlier = commands;
    round_setup(2'd0, MODE_PLAIN, MODE_PLAIN, 2'd2);
    r_good = '0;
    send_round();
    check(commands == earlier, "no good lane: no command");

    // Reports more than 32 cycles apart fall into two rounds.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      r_skew[lane] = (lane < 4) ? 0 : 32;
    end
    send_round();
    check(commands == earlier + 2, $sformatf("reports 32 cycles apart make two rounds (%0d)", commands - earlier));
    earlier = commands;
    for (int lane = 0; lane < LANES; lane++) begin
      r_skew[lane] = (lane < 4) ? 0 : 31;
    end
    send_round();
    check(commands == earlier + 1, "reports 31 cycles apart share a round");

    // On a tie at a remembered switch's own marker the line mode takes the switch's target.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_PLAIN, 2'd1);
    send_round();
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b0, "switch at 3, countdown 1");
    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0011;
    send_round();
    expect_command(earlier, 2'd0, MODE_PLAIN, 1'b1, "tie at the switch marker: line mode takes its target");
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0011;
    send_round();
    expect_command(earlier, 2'd1, MODE_PLAIN, 1'b1, "tie after the switch marker keeps the new line mode");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd2, MODE_FEC, 1'b1, "line mode back to FEC");

    // With no round at the switch marker, a tie one marker later takes the switch's target.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced, its round to be missed");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_PLAIN, 2'd1);
    send_round();
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b0, "switch at 3, countdown 1, before the missed round");
    lane_cycles(80);
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0110;
    send_round();
    expect_command(earlier, 2'd1, MODE_PLAIN, 1'b1, "tie one marker after the switch: line mode takes its target");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd2, MODE_FEC, 1'b1, "line mode back to FEC after the missed round");

    // A round of bad reports takes k from the lowest-numbered reporting lane and moves the
    // switch window. Here k is one below the switch, which is kept.
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd0, MODE_PLAIN, MODE_FEC, "switch at 0 announced");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd1);
    r_report   = 8'b1111_1110;
    r_good     = '0;
    r_index[1] = 2'd3;
    send_round();
    check(commands == earlier, "round with no good report: no command");
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd0, MODE_PLAIN, 1'b0, "bad round with k one below the switch keeps it, issued again");
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd1, MODE_FEC, 1'b1, "line mode FEC after the switch marker");

    // Here the bad round's k is the switch's own marker, so the switch is forgotten and, with
    // no good lane, the line mode takes its target.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced before a bad round");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    r_report   = 8'b1111_1110;
    r_good     = '0;
    r_index[1] = 2'd3;
    send_round();
    check(commands == earlier, "bad round at the switch marker: no command");
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    r_report = 8'b0000_1111;
    r_mode   = 8'b0000_0011;
    send_round();
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b1, "bad round at the switch marker: switch forgotten, line mode its target");
    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd0, MODE_FEC, 1'b1, "line mode back to FEC after the bad round");

    // A round whose k is neither two nor one below the switch forgets it.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced again");
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd1, MODE_FEC, 1'b1, "k three below the switch: hold");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd3, MODE_FEC, 1'b1, "switch forgotten when k is three below it");

    // A round whose k is two below the switch keeps it.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced a third time");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd2, MODE_FEC, 1'b1, "k two below the switch: hold");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b0, "switch kept when k is two below it, issued again");
    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd0, MODE_FEC, 1'b1, "own marker with FEC holding: hold to FEC");

    // A countdown whose pending mode is tied switches to the mode other than the line mode.
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd1);
    r_pending = 8'b0101_0101;
    send_round();
    expect_command(earlier, 2'd2, MODE_PLAIN, 1'b0, "countdown 1 with a tied pending mode: switch away from FEC");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd3, MODE_FEC, 1'b1, "FEC holds at the tied switch's marker");
    earlier = commands;
    round_setup(2'd3, MODE_PLAIN, MODE_PLAIN, 2'd2);
    r_pending = 8'b1010_1010;
    send_round();
    expect_pair(earlier, 2'd1, MODE_FEC, MODE_PLAIN, "countdown 2 with a tied pending mode: switch away from plain");
    earlier = commands;
    round_setup(2'd0, MODE_PLAIN, MODE_FEC, 2'd1);
    send_round();
    expect_command(earlier, 2'd1, MODE_FEC, 1'b0, "switch to FEC, countdown 1");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd2, MODE_FEC, 1'b1, "FEC holds after the switch back");

    // SEQUENCER SILENCE
    // One and a half periods is 3 + 408 G cycles from a round's start to the next. A round
    // one cycle sooner still finds the switch and the line mode.
    silence = 3 + 408 * int'(dut.cfg_groups);
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced before a pause");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0101;
    send_round_after(silence - 1);
    expect_command(earlier, 2'd3, MODE_PLAIN, 1'b0, "pause one cycle short of the limit: switch kept, issued again");
    earlier = commands;
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd0, MODE_FEC, 1'b1, "FEC holds at the switch marker");
    earlier = commands;
    round_setup(2'd0, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0101;
    send_round_after(silence - 1);
    expect_command(earlier, 2'd1, MODE_FEC, 1'b1, "pause one cycle short of the limit: tie keeps the line mode");
    earlier = commands;
    round_setup(2'd1, MODE_FEC, MODE_PLAIN, 2'd2);
    send_round();
    expect_pair(earlier, 2'd3, MODE_PLAIN, MODE_FEC, "switch at 3 announced before a long pause");
    earlier = commands;
    round_setup(2'd2, MODE_FEC, MODE_FEC, 2'd0);
    r_good = 8'b0000_1111;
    r_mode = 8'b0000_0101;
    send_round_after(silence);
    check(commands == earlier, $sformatf("pause of one and a half periods: switch and line mode forgotten, tie issues nothing (%0d commands)",
                                         commands - earlier));
    round_setup(2'd3, MODE_FEC, MODE_FEC, 2'd0);
    send_round();
    expect_command(earlier, 2'd0, MODE_FEC, 1'b1, "after the pause: FEC holds, hold");
    check(split_broadcasts == 0, "every command reaches all lanes in the same cycle");
    expect_read(ADDR_STATUS, 32'h0000_3CA5, "STATUS after a command to FEC");

    // DESKEW
    f_dsk_locked = 8'b1111_1011;
    for (int lane = 0; lane < LANES; lane++) begin
      d_skew[lane] = 0;
    end
    send_deskew_markers();
    check(rd_en_rises == 0, "deskew: no dsk_rd_en while a lane is unlocked");
    lane_cycles(30);
    f_dsk_locked = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      d_skew[lane] = (lane == 6) ? 24 : lane;
    end
    send_deskew_markers();
    check(p_rd_en == '0, "deskew: a report 24 cycles late is not paired");
    lane_cycles(40);
    check(p_rd_en == '0, "deskew: the late report alone opens nothing");
    for (int lane = 0; lane < LANES; lane++) begin
      d_skew[lane] = (lane == 6) ? 23 : 7 - lane;
    end
    send_deskew_markers();
    check(p_rd_en == '1, "deskew: reports within 24 cycles raise dsk_rd_en");
    check(rd_en_rise_cycle == latest_marker_cycle + 2,
          $sformatf("deskew: dsk_rd_en two cycles after the latest marker (%0d)", rd_en_rise_cycle - latest_marker_cycle));
    expect_read(ADDR_STATUS, 32'h0001_3CA5, "STATUS deskew done");
    f_dsk_locked[3] = 1'b0;
    lane_cycles(3);
    check(p_rd_en == '0, "deskew: a lane losing lock clears dsk_rd_en");
    f_dsk_locked[3] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      d_skew[lane] = 0;
    end
    send_deskew_markers();
    check(p_rd_en == '1, "deskew: retried at the next marker");
    earlier = commands;
    round_setup(2'd1, MODE_PLAIN, MODE_PLAIN, 2'd0);
    send_round();
    expect_read(ADDR_STATUS, 32'h0003_3CA5, "STATUS with a command to plain");
    check(split_broadcasts == 0, "dsk_rd_en reaches all lanes in the same cycle");

    // LANE RESET DURING A READ
    reg_write(ADDR_CONFIG, 32'h3);
    f_sts_marker_loss[6] = 1'b1;
    lane_cycles(1);
    f_sts_marker_loss[6] = 1'b0;
    ack_in_lane_reset = 1'b0;
    fork
      begin
        reg_access(1'b0, ADDR_CONFIG, 32'd0, value, acknowledged);
      end
      begin
        wait_for_sample();
        rst_lane_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        repeat (4) begin
          @(posedge clk_reg);
          #500;
          if (reg_ack) ack_in_lane_reset = 1'b1;
        end
        rst_lane_n = 1'b1;
      end
    join
    check(!ack_in_lane_reset, "lane reset during a read: reg_ack low while the lane domain is in reset");
    check(acknowledged && value == 32'h8, $sformatf("lane reset during a read: read carried out against the reset state (0x%08h)", value));
    check(p_rd_en == '0, "lane reset clears deskew");
    expect_read(counter_address(6, 2), 32'd0, "lane reset clears the counters");

    // LANE RESET DURING A WRITE, THEN A REQUEST IN THE FIRST CYCLE AFTER IT
    ack_in_lane_reset = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDR_CONFIG, 32'h6, value, acknowledged);
      end
      begin
        wait_for_sample();
        lane_cycles(6);
        check(p_groups[3] == 4'd6 && p_groups[4] == 4'd6 && p_groups[0] == 4'd8 && p_groups[7] == 4'd8,
              "CONFIG reaches the inner lanes first");
        lane_cycles(1);
        check(p_groups == {LANES{4'd6}}, "CONFIG reaches every lane four cycles after the register");
        rst_lane_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        repeat (3) begin
          @(posedge clk_reg);
          #500;
          if (reg_ack) ack_in_lane_reset = 1'b1;
        end
        rst_lane_n = 1'b1;
      end
    join
    check(!ack_in_lane_reset, "lane reset during a write: reg_ack low while the lane domain is in reset");
    check(acknowledged, "lane reset during a write: acknowledged after the reset");
    expect_read(ADDR_CONFIG, 32'h6, "held write carried out after the lane reset");
    rst_lane_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_lane_n = 1'b1;
    expect_read(ADDR_CONFIG, 32'h8, "request in the first cycle after a lane reset");

    // LANE RESET WHILE REG_ACK IS HIGH AND THE REQUEST IS STILL HELD
    reg_write(ADDR_CONFIG, 32'h7);
    ack_in_lane_reset = 1'b0;
    reg_addr = ADDR_CONFIG;
    reg_we   = 1'b0;
    @(posedge clk_reg);
    #1000;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    repeat (40) begin
      @(posedge clk_reg);
      #500;
      if (reg_ack && !acknowledged) begin
        acknowledged = 1'b1;
        value = reg_rdata;
      end
    end
    check(acknowledged && value == 32'h7, "held request: first acknowledge with the written value");
    rst_lane_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    repeat (4) begin
      @(posedge clk_reg);
      #500;
      if (reg_ack) ack_in_lane_reset = 1'b1;
    end
    rst_lane_n = 1'b1;
    check(!ack_in_lane_reset, "held request: reg_ack drops while the lane domain is in reset");
    acknowledged = 1'b0;
    repeat (40) begin
      @(posedge clk_reg);
      #500;
      if (reg_ack && !acknowledged) begin
        acknowledged = 1'b1;
        value = reg_rdata;
      end
    end
    check(acknowledged && value == 32'h8, $sformatf("held request: carried out again after the reset (0x%08h)", value));
    #500;
    reg_req = 1'b0;
    repeat (20) @(posedge clk_reg);
    #500;
    check(!reg_ack, "held request: reg_ack falls after the request");

    // REGISTER RESET DURING A WRITE, THEN A REQUEST IN THE FIRST CYCLE AFTER IT
    ack_in_reg_reset = 1'b0;
    reg_addr  = ADDR_CONFIG;
    reg_we    = 1'b1;
    reg_wdata = 32'h2;
    @(posedge clk_reg);
    #1000;
    reg_req = 1'b1;
    wait_for_sample();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) begin
      @(posedge clk_reg);
      #500;
      if (reg_ack) ack_in_reg_reset = 1'b1;
    end
    rst_reg_n = 1'b1;
    check(!ack_in_reg_reset, "register reset: reg_ack low");
    check(!dut.u_reg_host_port.request, "register reset: request cleared");
    expect_read(ADDR_CONFIG, 32'h2, "write already seen by the lane domain is kept");

    // REGISTER RESET DURING A READ
    ack_in_reg_reset = 1'b0;
    reg_addr = ADDR_ID;
    reg_we   = 1'b0;
    @(posedge clk_reg);
    #1000;
    reg_req = 1'b1;
    repeat (2) @(posedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) begin
      @(posedge clk_reg);
      #500;
      if (reg_ack) ack_in_reg_reset = 1'b1;
    end
    rst_reg_n = 1'b1;
    check(!ack_in_reg_reset, "register reset during a read: reg_ack low");
    expect_read(counter_address(2, 2), 32'd0, "request in the first cycle after a register reset");
    expect_read(ADDR_ID, ID_VALUE, "ID after both resets");

    // SLOW LANE CLOCK
    // With clk_lane slower than clk_reg, the acknowledge of one transfer is still high when
    // the host asks again, so only the handshake rules keep the transfers apart.
    lane_half = 12_500;
    lane_cycles(4);
    reg_write(ADDR_CONFIG, 32'h9);
    expect_read(ADDR_CONFIG, 32'h9, "slow lane clock: back-to-back write and read");
    expect_read(ADDR_ID, ID_VALUE, "slow lane clock: next read");
    reg_write(ADDR_CONFIG, 32'h4);
    expect_read(ADDR_CONFIG, 32'h4, "slow lane clock: second write and read");
    ack_in_reg_reset = 1'b0;
    reg_addr  = ADDR_CONFIG;
    reg_we    = 1'b1;
    reg_wdata = 32'hA;
    @(posedge clk_reg);
    #1000;
    reg_req = 1'b1;
    wait_for_sample();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) begin
      @(posedge clk_reg);
      #500;
      if (reg_ack) ack_in_reg_reset = 1'b1;
    end
    rst_reg_n = 1'b1;
    check(!ack_in_reg_reset, "slow lane clock: register reset, reg_ack low");
    expect_read(ADDR_ID, ID_VALUE, "slow lane clock: read in the first cycle after a register reset");
    expect_read(ADDR_CONFIG, 32'hA, "slow lane clock: write seen before the register reset is kept");
    lane_half = 423;
    lane_cycles(4);

    check(reset_mismatches == 0 && reset_low_cycles > 0,
          $sformatf("every partition takes the lane reset one cycle after the centre (%0d mismatches, %0d cycles low)",
                    reset_mismatches, reset_low_cycles));

    check(late_read_data == 0,
          $sformatf("read data settled a cycle before every acknowledge (%0d late)", late_read_data));

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #2_000_000_000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
