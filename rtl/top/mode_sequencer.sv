// Collects the lanes' marker reports in rounds and broadcasts the path commands of each round.
module mode_sequencer
  import ifec_pkg::*;
(
  input  logic                  clk_lane,
  input  logic                  rst_lane_n,
  input  logic [3:0]            groups,

  // REPORTS
  input  logic [LANES-1:0]      mk_valid,
  input  logic [LANES-1:0]      mk_good,
  input  logic [LANES-1:0][1:0] mk_index,
  input  logic [LANES-1:0]      mk_mode,
  input  logic [LANES-1:0]      mk_pending,
  input  logic [LANES-1:0][1:0] mk_count,

  // BROADCAST
  output logic                  cmd_valid,
  output logic [1:0]            cmd_index,
  output logic                  cmd_target,
  output logic                  cmd_hold
);

  localparam int ROUND_CYCLES = 32;

  logic                  round_active;
  logic [4:0]            round_cycle;
  logic                  round_start;
  logic                  round_last;
  logic                  round_closed;
  logic [LANES-1:0]      reported_lane;
  logic [LANES-1:0]      good_lane;
  logic [LANES-1:0][1:0] lane_index;
  logic [LANES-1:0]      lane_mode;
  logic [LANES-1:0]      lane_pending;
  logic [LANES-1:0][1:0] lane_count;

  logic                  tally_valid;
  logic [3:0]            good_total;
  logic [3:0]            mode_total;
  logic [3:0]            pending_total;
  logic [3:0]            count2_total;
  logic [3:0]            count1_total;
  logic [1:0]            first_index;
  logic [3:0]            good_sum;
  logic [3:0]            mode_sum;
  logic [3:0]            pending_sum;
  logic [3:0]            count2_sum;
  logic [3:0]            count1_sum;
  logic [1:0]            first_good_sum;
  logic [1:0]            first_reported_sum;

  logic                  vote_valid;
  logic                  any_good;
  logic                  mode_one;
  logic                  mode_zero;
  logic                  pending_one;
  logic                  pending_zero;
  logic                  countdown2;
  logic                  countdown1;
  logic [1:0]            base_index;

  logic [5:0]            groups_triple;
  logic [12:0]           silence_limit;
  logic [12:0]           silence_count;
  logic                  silence_armed;
  logic                  silence_over;
  logic                  silence_end;

  logic                  decide;
  logic                  line_known;
  logic                  line_mode;
  logic                  line_known_next;
  logic                  line_mode_next;
  logic                  pending_known;
  logic                  pending_target;
  logic                  announce;
  logic                  switch_next;
  logic                  follow;
  logic                  remembered;
  logic [1:0]            remembered_index;
  logic                  remembered_target;
  logic [1:0]            remembered_ahead;
  logic                  in_window;
  logic                  passed;
  logic                  reissue;
  logic                  hold;

  // ROUND
  assign round_start = |mk_valid && !round_active;
  assign round_last  = round_active && (round_cycle == 5'(ROUND_CYCLES - 1));

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      round_active <= 1'b0;
      round_cycle  <= '0;
      round_closed <= 1'b0;
    end else begin
      round_active <= round_start || (round_active && !round_last);
      round_cycle  <= round_start ? 5'd1 : (round_active ? round_cycle + 5'd1 : round_cycle);
      round_closed <= round_last;
    end
  end

  // REPORTS OF THE ROUND
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk_lane) begin
      if (round_start) begin
        reported_lane[lane] <= mk_valid[lane];
        good_lane[lane]     <= mk_valid[lane] && mk_good[lane];
      end else if (mk_valid[lane]) begin
        reported_lane[lane] <= 1'b1;
        good_lane[lane]     <= mk_good[lane];
      end
    end

    always_ff @(posedge clk_lane) begin
      if (mk_valid[lane]) begin
        lane_index[lane]   <= mk_index[lane];
        lane_mode[lane]    <= mk_mode[lane];
        lane_pending[lane] <= mk_pending[lane];
        lane_count[lane]   <= mk_count[lane];
      end
    end
  end

  // TALLY
  always_comb begin
    good_sum           = '0;
    mode_sum           = '0;
    pending_sum        = '0;
    count2_sum         = '0;
    count1_sum         = '0;
    first_good_sum     = '0;
    first_reported_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      good_sum    = good_sum + 4'(good_lane[lane]);
      mode_sum    = mode_sum + 4'(good_lane[lane] && lane_mode[lane]);
      pending_sum = pending_sum + 4'(good_lane[lane] && lane_pending[lane]);
      count2_sum  = count2_sum + 4'(good_lane[lane] && (lane_count[lane] == 2'd2));
      count1_sum  = count1_sum + 4'(good_lane[lane] && (lane_count[lane] == 2'd1));
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (good_lane[lane]) begin
        first_good_sum = lane_index[lane];
      end
      if (reported_lane[lane]) begin
        first_reported_sum = lane_index[lane];
      end
    end
  end

  // A round of bad reports still takes k, from the lowest-numbered lane that reported.
  always_ff @(posedge clk_lane) begin
    good_total    <= good_sum;
    mode_total    <= mode_sum;
    pending_total <= pending_sum;
    count2_total  <= count2_sum;
    count1_total  <= count1_sum;
    first_index   <= (good_lane != '0) ? first_good_sum : first_reported_sum;
  end

  // VOTE
  // A value holds when twice its count exceeds the number of good lanes.
  always_ff @(posedge clk_lane) begin
    any_good     <= good_total != 4'd0;
    mode_one     <= {mode_total, 1'b0} > {1'b0, good_total};
    mode_zero    <= {mode_total, 1'b0} < {1'b0, good_total};
    pending_one  <= {pending_total, 1'b0} > {1'b0, good_total};
    pending_zero <= {pending_total, 1'b0} < {1'b0, good_total};
    countdown2   <= {count2_total, 1'b0} > {1'b0, good_total};
    countdown1   <= {count1_total, 1'b0} > {1'b0, good_total};
    base_index   <= first_index;
  end

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      tally_valid <= 1'b0;
      vote_valid  <= 1'b0;
    end else begin
      tally_valid <= round_closed;
      vote_valid  <= tally_valid;
    end
  end

  // SILENCE TIMER
  // One and a half periods is 3 + 408 G cycles, built as 8 x 17 x 3 G + 3 over two stages to
  // keep the adders short. At G = 0 it leaves 3 cycles, shorter than a round, so every round
  // then starts with the line mode unknown and no switch remembered.
  always_ff @(posedge clk_lane) begin
    groups_triple <= 6'(groups) + {1'b0, groups, 1'b0};
    silence_limit <= {10'({groups_triple, 4'd0}) + 10'(groups_triple), 3'd3};
  end

  // The count starts at 3 to make up for the three register stages from the count to the
  // cleared state, so a round that starts 3 + 408 G cycles after the last one finds it cleared.
  always_ff @(posedge clk_lane) begin
    if (round_start) begin
      silence_count <= 13'd3;
      silence_over  <= 1'b0;
    end else begin
      silence_over <= silence_count >= silence_limit;
      if (silence_armed && !silence_over) begin
        silence_count <= silence_count + 13'd1;
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      silence_armed <= 1'b0;
      silence_end   <= 1'b0;
    end else begin
      silence_armed <= round_start || (silence_armed && !silence_end);
      silence_end   <= silence_armed && silence_over && !round_start && !silence_end;
    end
  end

  // DECISION
  // A remembered switch for M is kept while k is M - 2 or M - 1. At k = M or M + 1 it has
  // taken place, so on a tie the line mode takes its target before it is forgotten.
  assign remembered_ahead = remembered_index - base_index;
  assign in_window        = remembered && (remembered_ahead[1] ^ remembered_ahead[0]);
  assign passed           = remembered && !(remembered_ahead[1] ^ remembered_ahead[0]);
  assign reissue          = remembered && (remembered_ahead == 2'd1);

  assign line_known_next = line_known || mode_one || mode_zero || passed;
  assign line_mode_next  = mode_one ? 1'b1 : (mode_zero ? 1'b0 : (passed ? remembered_target : line_mode));

  assign decide        = vote_valid && any_good;

  // A countdown never comes with the current mode as its pending mode, so a countdown whose
  // pending mode is tied goes to the mode other than the line mode, or is dropped while that is
  // unknown.
  assign pending_known  = pending_one || pending_zero || line_known_next;
  assign pending_target = pending_one || (!pending_zero && !line_mode_next);

  assign announce      = countdown2 && pending_known;
  assign switch_next   = countdown1 && pending_known;
  assign hold          = !announce && !switch_next && !reissue && line_known_next;

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      cmd_valid  <= 1'b0;
      cmd_target <= MODE_FEC;
      line_known <= 1'b0;
      remembered <= 1'b0;
      follow     <= 1'b0;
    end else begin
      cmd_valid <= (decide && (announce || switch_next || reissue || hold)) || follow;
      follow    <= decide && announce && line_known_next;

      if (silence_end) begin
        line_known <= 1'b0;
        remembered <= 1'b0;
      end

      if (vote_valid) begin
        line_known <= line_known_next;
        line_mode  <= line_mode_next;
        remembered <= in_window;
      end

      if (decide) begin
        if (announce) begin
          cmd_index         <= base_index + 2'd2;
          cmd_target        <= pending_target;
          cmd_hold          <= 1'b0;
          remembered        <= 1'b1;
          remembered_index  <= base_index + 2'd2;
          remembered_target <= pending_target;
        end else if (switch_next) begin
          cmd_index         <= base_index + 2'd1;
          cmd_target        <= pending_target;
          cmd_hold          <= 1'b0;
          remembered        <= 1'b1;
          remembered_index  <= base_index + 2'd1;
          remembered_target <= pending_target;
        end else if (reissue) begin
          cmd_index         <= remembered_index;
          cmd_target        <= remembered_target;
          cmd_hold          <= 1'b0;
        end else if (hold) begin
          cmd_index         <= base_index + 2'd1;
          cmd_target        <= line_mode_next;
          cmd_hold          <= 1'b1;
        end
      end

      // The switch for k + 2 is still in the command flops, so the hold for k + 1
      // that follows it takes its index from there.
      if (follow) begin
        cmd_index  <= cmd_index - 2'd1;
        cmd_target <= line_mode;
        cmd_hold   <= 1'b1;
      end
    end
  end

endmodule
