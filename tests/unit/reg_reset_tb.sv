// Register reads of CONFIG over short and long lane resets at every phase around the acknowledge.
`timescale 1ps/1ps

module reg_reset_tb;
  import ifec_pkg::*;

  localparam int LANE_HALF   = 423;
  localparam int LANE_PERIOD = 2 * LANE_HALF;
  localparam int REG_HALF    = 5000;
  localparam int SETTLE_TIME = 100;
  localparam int ACK_LIMIT   = 150;

  // Both clocks repeat their relative phase every 4230 ns, the least common multiple of the two
  // periods, so each trial takes a slot of that length and sees the same edges as the first.
  localparam longint SLOT       = 64'd4_230_000;
  localparam longint READ_AFTER = 64'd600_000;

  // Lane edges fall on odd picoseconds and clk_reg edges and reset steps on even ones, so no
  // reset step or clk_reg edge ever meets a lane edge.
  localparam int STEP_FIRST = -120;
  localparam int STEP_LAST  = 250;
  localparam int STEP_PS    = 100;

  localparam logic [31:0] WRITTEN     = 32'd5;
  localparam logic [31:0] RESET_VALUE = 32'd8;

  int widths [] = '{1, 2, 4, 5, 13, 40};

  // CLOCKS AND PINS
  logic clk_lane = 1'b0;
  logic clk_reg  = 1'b0;
  int   reg_start = 1300;               // even, as the reset steps are
  logic rst_lane_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #(LANE_HALF) clk_lane = ~clk_lane;

  initial begin
    void'($value$plusargs("reg_start_ps=%d", reg_start));
    #(reg_start);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_HALF);
    end
  end

  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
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
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // RESULTS
  // Failures are kept by kind, and only the first few of each kind are printed.
  localparam int KINDS       = 4;
  localparam int SHOWN       = 10;
  localparam int K_BEFORE    = 0;
  localparam int K_AFTER     = 1;
  localparam int K_VALUE     = 2;
  localparam int K_HANDSHAKE = 3;

  string kind_names [KINDS] = '{"read data changed before a load edge", "read data changed after a load edge",
                                "read value", "transfer and phase"};
  int passed = 0;
  int failed = 0;
  int failed_kind [KINDS];

  task automatic check(input bit condition, input int kind, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      failed_kind[kind]++;
      if (failed_kind[kind] <= SHOWN) begin
        $display("FAIL %s (time %0t)", name, $time);
      end
    end
  endtask

  // TRIAL STATE
  bit     reading = 1'b0;
  longint take_time;
  bit     reset_at_take;
  bit     reset_seen;
  bit     decided;
  bit     cleared_by_reset;
  logic   stage1_at_clear;
  logic [31:0] expected;

  // LANE HALF AND READ DATA
  // Event controls on signals inside the design are not reliably woken in Verilator, so the
  // lane half is sampled on the falling lane edge instead. Everything sampled here changes only
  // on rising lane edges, and a change seen at a falling edge took place half a period earlier.
  longint      changes [$];
  logic [31:0] data_last;
  logic        acknowledge_last = 1'b0;
  logic        reset_low_last = 1'b0;
  logic        stage1_at_edge;

  // stage1 never changes at a rising lane edge, since the two clocks' edges never meet
  always @(posedge clk_lane) begin
    stage1_at_edge = dut.u_reg_host_port.u_acknowledge_sync.stage1;
  end

  always @(negedge clk_lane) begin
    if (dut.file_read_data !== data_last) begin
      changes.push_back($time - LANE_HALF);
    end
    if (reading && acknowledge_last === 1'b1 && dut.port_acknowledge === 1'b0 && !decided) begin
      decided = 1'b1;
      cleared_by_reset = reset_low_last;
      stage1_at_clear = stage1_at_edge;
      if (cleared_by_reset) begin
        expected = (stage1_at_clear === 1'b1 && !reset_at_take) ? WRITTEN : RESET_VALUE;
      end else begin
        expected = reset_seen ? RESET_VALUE : WRITTEN;
      end
    end
    if (reading && dut.core_reset_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    data_last = dut.file_read_data;
    acknowledge_last = dut.port_acknowledge;
    reset_low_last = dut.core_reset_n === 1'b0;
  end

  // LOADS OF reg_rdata
  // complete comes from clk_reg flops alone, so its value at the falling edge is the one that
  // the next rising edge acts on.
  longint loads [$];
  int     load_count = 0;
  logic   complete_before = 1'b0;

  always @(negedge clk_reg) begin
    complete_before = dut.u_reg_host_port.complete;
  end

  always @(posedge clk_reg) begin
    if (complete_before === 1'b1) begin
      loads.push_back($time);
      load_count++;
    end
  end

  // Read data must not change within a lane period before a load edge or 100 ps after it.
  task automatic check_loads(input string name);
    longint ahead;
    longint behind;
    foreach (loads[i]) begin
      ahead = -1;
      behind = -1;
      foreach (changes[j]) begin
        if (changes[j] > loads[i] - LANE_PERIOD && changes[j] <= loads[i]) begin
          ahead = loads[i] - changes[j];
        end else if (changes[j] > loads[i] && changes[j] <= loads[i] + SETTLE_TIME) begin
          behind = changes[j] - loads[i];
        end
      end
      check(ahead < 0, K_BEFORE, $sformatf("read data changed %0d ps before the load edge (%s)", ahead, name));
      check(behind < 0, K_AFTER, $sformatf("read data changed %0d ps after the load edge (%s)", behind, name));
    end
    loads.delete();
    changes.delete();
  endtask

  always @(posedge clk_reg) begin
    #1;
    if (reading && take_time < 0 && dut.u_reg_host_port.u_acknowledge_sync.stage1 === 1'b1) begin
      take_time = $time - 1;
      reset_at_take = dut.u_reg_host_port.u_lane_reset_sync.stage1 === 1'b0;
    end
  end

  // REGISTER HOST
  // Starts at 1 ns after a rising edge of clk_reg and returns at the same phase.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit completed);
    int waited;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    completed = 1'b0;
    waited = 0;
    while (!completed && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      #(REG_HALF / 10);
      completed = reg_ack === 1'b1;
      waited++;
    end
    value = reg_rdata;
    #(REG_HALF / 10);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      #(REG_HALF / 10);
      waited++;
    end
    completed &= reg_ack === 1'b0;
    #(REG_HALF / 10);
  endtask

  // ONE TRIAL
  // A width of 0 makes the reference read, which finds E1 as an offset from the request.
  longint first_slot;
  longint e1_offset = -1;
  int     values_written [64];
  int     values_reset [64];

  task automatic trial(input int index, input int width, input int step);
    longint      slot_start;
    longint      read_start;
    longint      reset_start;
    logic [31:0] value;
    bit          completed;
    string       name;
    string       how;

    slot_start = first_slot + longint'(index) * SLOT;
    #(slot_start - $time);
    name = $sformatf("width %0d cycles, reset at E1 %0d ps", width, step * STEP_PS);

    // CONFIG back to 5
    access(1'b1, ADDR_CONFIG, WRITTEN, value, completed);
    check(completed, K_HANDSHAKE, $sformatf("write of CONFIG completes (%s)", name));
    read_start = slot_start + READ_AFTER;
    check($time <= read_start, K_HANDSHAKE, $sformatf("write of CONFIG done in time for the read (%s)", name));
    if ($time > read_start) begin
      return;
    end
    #(read_start - $time);

    // read with the lane reset at its phase
    take_time = -1;
    reset_at_take = 1'b0;
    reset_seen = 1'b0;
    decided = 1'b0;
    expected = 'x;
    reading = 1'b1;
    reset_start = -1;
    if (width > 0) begin
      reset_start = read_start + e1_offset + longint'(step) * STEP_PS;
      fork
        begin
          #(reset_start - $time);
          rst_lane_n = 1'b0;
          #(width * LANE_PERIOD);
          rst_lane_n = 1'b1;
        end
      join_none
    end
    access(1'b0, ADDR_CONFIG, 32'd0, value, completed);
    #(SETTLE_TIME * 100);
    reading = 1'b0;
    check_loads(name);

    // checks of the trial
    check(completed, K_HANDSHAKE, $sformatf("read of CONFIG completes (%s)", name));
    check(value === WRITTEN || value === RESET_VALUE, K_VALUE, $sformatf("read returns 0x%08h, 5 or 8 (%s)", value, name));
    check(decided, K_HANDSHAKE, $sformatf("lane half's acknowledge rose and fell (%s)", name));
    if (cleared_by_reset) begin
      how = $sformatf("acknowledge cleared by the reset with stage1 at %b, reset taken with it %b", stage1_at_clear,
                      reset_at_take);
    end else if (reset_seen) begin
      how = "acknowledge fell after a read that followed the reset";
    end else begin
      how = "acknowledge fell after a read made before the reset";
    end
    check(value === expected, K_VALUE,
          $sformatf("read returns %0d, expected %0d: %s (%s)", value, expected, how, name));
    if (width == 0) begin
      e1_offset = take_time - read_start;
    end else if (take_time >= 0 && reset_start > take_time) begin
      check(take_time == read_start + e1_offset, K_HANDSHAKE,
            $sformatf("acknowledge taken %0d ps after the request, as in the reference read (%s)",
                      take_time - read_start, name));
    end
    if (value === WRITTEN) begin
      values_written[width]++;
    end else if (value === RESET_VALUE) begin
      values_reset[width]++;
    end
    check($time < slot_start + SLOT, K_HANDSHAKE, $sformatf("trial ends within its slot (%s)", name));
  endtask

  // WATCHDOG
  initial begin
    #(64'd20_000_000_000);
    $display("FAIL watchdog: sweep did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // SWEEP
  initial begin
    int index;
    logic [31:0] value;
    bit          completed;

    repeat (8) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_lane_n = 1'b1;
    repeat (8) @(posedge clk_reg);
    #(REG_HALF / 5);
    first_slot = $time;

    trial(0, 0, 0);
    check(e1_offset > 0, K_HANDSHAKE, "reference read: acknowledge taken by clk_reg");
    $display("clk_reg starts at %0d ps; E1 is %0d ps after the read request", reg_start, e1_offset);
    if (e1_offset <= 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    index = 1;
    foreach (widths[w]) begin
      for (int step = STEP_FIRST; step <= STEP_LAST; step++) begin
        trial(index, widths[w], step);
        index++;
      end
      $display("width %0d cycles: %0d reads returned 5, %0d returned 8", widths[w], values_written[widths[w]],
               values_reset[widths[w]]);
    end

    check(load_count >= 2 * index, K_HANDSHAKE,
          $sformatf("%0d loads of reg_rdata checked over %0d trials", load_count, index));
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %0d failed", kind_names[kind], failed_kind[kind]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
