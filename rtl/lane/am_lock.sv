// Marker lock state machine, period and index counters, and marker reports of one lane.
module am_lock
  import ifec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  found,        // pattern at some offset of this cycle's window
  input  logic                  sync_ok,      // pattern at the loaded offset, output stage
  input  logic [FIELD_BITS-1:0] field,        // voted field of the cycle behind it
  input  logic [3:0]            cfg_groups,
  input  logic [2:0]            cfg_lane_id,
  output logic                  hunting,
  output logic                  al_valid,
  output logic                  al_first,
  output logic                  al_marker,
  output logic                  al_tag_valid,
  output logic [1:0]            al_tag_index,
  output logic                  al_tag_mode,
  output logic                  al_tag_good,
  output logic                  mk_valid,
  output logic                  mk_good,
  output logic [1:0]            mk_index,
  output logic                  mk_mode,
  output logic                  mk_pending,
  output logic [1:0]            mk_count,
  output logic                  locked,
  output logic                  marker_loss
);

  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    VERIFY,
    LOCK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [11:0] count;                 // cycles into the marker period
  logic [11:0] count_next;
  logic [11:0] count_last;
  logic [1:0]  index;                 // the lane's own marker index
  logic [1:0]  index_next;
  logic [1:0]  misses;
  logic [1:0]  misses_next;

  // PERIOD
  always_ff @(posedge clk) begin
    count_last <= 12'd1 + 12'(cfg_groups) * 12'd272;
  end

  // JUDGEMENT
  // Count 0 is the slot: the marker's first cycle is in the shifter's output stage and its
  // second cycle, which carries the field, in the middle stage.
  logic       slot;
  logic [1:0] index_step;
  logic       lane_ok;
  logic       good;
  logic       report;
  logic       locked_next;

  assign slot       = (count == 12'd0);
  assign index_step = index + 2'd1;
  assign lane_ok    = (field[8:6] == cfg_lane_id);
  assign good       = sync_ok & lane_ok & (field[5:4] == index_step);

  // STATE
  always_comb begin
    state_next  = state;
    count_next  = (count >= count_last) ? 12'd0 : count + 12'd1;
    index_next  = index;
    misses_next = misses;
    report      = 1'b0;
    case (state)
      HUNT: begin
        // Found in the window of the marker's first cycle, two cycles before its slot
        if (found) begin
          state_next = CHECK;
          count_next = count_last;
        end
      end
      CHECK: begin
        if (slot) begin
          state_next = lane_ok ? VERIFY : HUNT;
          index_next = field[5:4];
        end
      end
      VERIFY: begin
        if (slot) begin
          state_next  = good ? LOCK : HUNT;
          index_next  = index_step;
          misses_next = 2'd0;
          report      = good;
        end
      end
      default: begin
        if (slot) begin
          index_next = index_step;
          report     = 1'b1;
          if (good) begin
            misses_next = 2'd0;
          end else if (misses == 2'(LOCK_BAD - 1)) begin
            state_next = HUNT;
          end else begin
            misses_next = misses + 2'd1;
          end
        end
      end
    endcase
    if (!in_valid) begin
      state_next = HUNT;
    end
  end

  assign locked_next = (state_next == LOCK);
  assign hunting     = (state == HUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      count <= 12'd0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
    index  <= index_next;
    misses <= misses_next;
  end

  // OUTPUT FLAGS
  // Registered with the cycle in the output stage, so they leave with it from al_soft.
  logic       tag_valid_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid        <= 1'b0;
      al_first        <= 1'b0;
      al_marker       <= 1'b0;
      tag_valid_early <= 1'b0;
      al_tag_valid    <= 1'b0;
      mk_valid        <= 1'b0;
      marker_loss     <= 1'b0;
    end else begin
      al_valid        <= locked_next;
      al_first        <= locked_next & ~count[0];
      al_marker       <= locked_next & (count[11:1] == 11'd0);
      tag_valid_early <= locked_next & slot;
      al_tag_valid    <= tag_valid_early;
      mk_valid        <= report;
      marker_loss     <= report & ~good;
    end
  end

  // The counter has stepped by the time the report and the tag leave, and holds until the next slot.
  assign locked       = al_valid;
  assign mk_index     = index;
  assign al_tag_index = index;

  // REPORT AND TAG
  always_ff @(posedge clk) begin
    mk_good     <= good;
    mk_mode     <= field[3];
    mk_pending  <= field[2];
    mk_count    <= field[1:0];
    al_tag_mode <= mk_mode;
    al_tag_good <= mk_good;
  end

endmodule
