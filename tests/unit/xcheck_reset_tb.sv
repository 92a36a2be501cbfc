// Four-state reset check of ifec_top: no control output is unknown once both resets have acted.
`timescale 1ps/1ps

module xcheck_reset_tb;
  import ifec_pkg::*;

  localparam int HOLD_REG_CYCLES = 6;   // both resets held this long
  localparam int RUN_REG_CYCLES  = 20;  // checked this long after release

  logic clk_lane = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_lane_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #423 clk_lane = ~clk_lane;

  initial begin
    #1300;
    forever #5000 clk_reg = ~clk_reg;
  end

  logic [LANES-1:0] rsd_valid;
  logic [LANES-1:0] rsd_cw_start;
  logic [LANES-1:0] rsd_marker;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [TOP_CHAINS-1:0] scan_out;
  logic [OUT_W-1:0] rsd_data [LANES];

  ifec_top dut (
    .clk_lane (clk_lane), .clk_reg (clk_reg), .rst_lane_n (rst_lane_n), .rst_reg_n (rst_reg_n),
    .eq0_soft ({SOFT_W{1'b0}}), .eq0_valid (1'b0), .eq1_soft ({SOFT_W{1'b0}}), .eq1_valid (1'b0),
    .eq2_soft ({SOFT_W{1'b0}}), .eq2_valid (1'b0), .eq3_soft ({SOFT_W{1'b0}}), .eq3_valid (1'b0),
    .eq4_soft ({SOFT_W{1'b0}}), .eq4_valid (1'b0), .eq5_soft ({SOFT_W{1'b0}}), .eq5_valid (1'b0),
    .eq6_soft ({SOFT_W{1'b0}}), .eq6_valid (1'b0), .eq7_soft ({SOFT_W{1'b0}}), .eq7_valid (1'b0),
    .rsd0_data (rsd_data[0]), .rsd0_valid (rsd_valid[0]), .rsd0_cw_start (rsd_cw_start[0]), .rsd0_marker (rsd_marker[0]),
    .rsd1_data (rsd_data[1]), .rsd1_valid (rsd_valid[1]), .rsd1_cw_start (rsd_cw_start[1]), .rsd1_marker (rsd_marker[1]),
    .rsd2_data (rsd_data[2]), .rsd2_valid (rsd_valid[2]), .rsd2_cw_start (rsd_cw_start[2]), .rsd2_marker (rsd_marker[2]),
    .rsd3_data (rsd_data[3]), .rsd3_valid (rsd_valid[3]), .rsd3_cw_start (rsd_cw_start[3]), .rsd3_marker (rsd_marker[3]),
    .rsd4_data (rsd_data[4]), .rsd4_valid (rsd_valid[4]), .rsd4_cw_start (rsd_cw_start[4]), .rsd4_marker (rsd_marker[4]),
    .rsd5_data (rsd_data[5]), .rsd5_valid (rsd_valid[5]), .rsd5_cw_start (rsd_cw_start[5]), .rsd5_marker (rsd_marker[5]),
    .rsd6_data (rsd_data[6]), .rsd6_valid (rsd_valid[6]), .rsd6_cw_start (rsd_cw_start[6]), .rsd6_marker (rsd_marker[6]),
    .rsd7_data (rsd_data[7]), .rsd7_valid (rsd_valid[7]), .rsd7_cw_start (rsd_cw_start[7]), .rsd7_marker (rsd_marker[7]),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (16'h0000), .reg_wdata (32'h0000_0000),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ({TOP_CHAINS{1'b0}}), .scan_out (scan_out)
  );

  // CHECK
  int unknown = 0;
  int samples = 0;

  task automatic sample(input string phase);
    logic [3*LANES:0] control;
    control = {rsd_valid, rsd_cw_start, rsd_marker, reg_ack};
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("UNKNOWN %s at %0t ps: rsd_valid %b rsd_cw_start %b rsd_marker %b reg_ack %b",
                 phase, $time, rsd_valid, rsd_cw_start, rsd_marker, reg_ack);
      end
    end
  endtask

  // A define can leave one reset high, to show that the check catches it.
  initial begin
`ifdef SKIP_LANE_RESET
    rst_lane_n = 1'b1;
`endif
`ifdef SKIP_REG_RESET
    rst_reg_n = 1'b1;
`endif
    repeat (HOLD_REG_CYCLES) @(posedge clk_reg);
    #2000;
    sample("at the end of reset");
    rst_lane_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (RUN_REG_CYCLES * 12) begin
      @(posedge clk_lane);
      #200;
      sample("after reset");
    end
    if (unknown == 0) begin
      $display("XCHECK PASS: %0d samples of %0d control outputs, none unknown", samples, 3 * LANES + 1);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknown, samples);
    end
    $finish;
  end

endmodule
