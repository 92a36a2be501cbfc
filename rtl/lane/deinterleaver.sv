// Delays each branch to undo the far end's interleaving, so that blocks leave whole.
module deinterleaver
  import ifec_pkg::*;
(
  input  logic              clk,            // lane clock, never gated
  input  logic              rst_n,
  input  logic              awake,          // memory enables of the FEC path

  input  logic [SOFT_W-1:0] al_soft,
  input  logic              al_valid,
  input  logic              al_first,
  input  logic              al_marker,
  input  logic              al_tag_valid,
  input  logic [1:0]        al_tag_index,
  input  logic              al_tag_mode,
  input  logic              al_tag_good,

  output logic [SOFT_W-1:0] dl_soft,        // memory read data
  output logic              dl_valid,
  output logic              dl_first,
  output logic              dl_marker,
  output logic [1:0]        dl_tag_index,   // held from the marker until the next one
  output logic              dl_tag_mode,
  output logic              dl_tag_good,
  output logic [6:0]        write_address   // shared with the bypass memories
);

  localparam int RAMS_PER_BRANCH = BRANCH_BITS * 3 / 64;
  localparam int BRANCH_W        = 3 * BRANCH_BITS;

  // ADDRESSES
  // Branch b is read 83 - 40b cycles after it is written, and the read data arrives one cycle
  // later, so the whole block lines up with branch 0 at 84 cycles.
  logic [6:0] read_address [BRANCHES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 7'd0;
    end else begin
      write_address <= write_address + 7'd1;
    end
  end

  for (genvar b = 0; b < BRANCHES; b++) begin : g_read_address
    localparam logic [6:0] LAG = 7'(DEINT_DEPTH + 2 - 40 * b);

    always_ff @(posedge clk) begin
      read_address[b] <= write_address - LAG;
    end
  end

  // MEMORIES
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    for (genvar r = 0; r < RAMS_PER_BRANCH; r++) begin : g_ram
      ram_128x64 u_ram (
        .clk           (clk),
        .write_enable  (awake),
        .write_address (write_address),
        .write_data    (al_soft[BRANCH_W*b + 64*r +: 64]),
        .read_enable   (awake),
        .read_address  (read_address[b]),
        .read_data     (dl_soft[BRANCH_W*b + 64*r +: 64])
      );
    end
  end

  // FLAG DELAY
  // Lock, loss of lock and marker starts each come at most once a marker period, which is longer
  // than the delay, so each is carried by a down counter rather than an 84-stage shift register.
  // A marker slot brought closer by a change of CONFIG.groups replaces the one in flight, and
  // the lane drops lock over such a change anyway.
  // A block is valid only if all three branches of both its cycles were written while the lane
  // was locked. Lock takes effect with branch 0's delay (84 cycles). Loss of lock takes effect
  // with the last branch's, one cycle early, so that a block whose second cycle's last branch
  // was written after the loss loses its first cycle too. A loss that takes effect while a lock
  // from before it is still in flight drops that lock, since every block that the lock would
  // open has a branch written after the loss. At that moment such a lock's count is below
  // LOAD - FALL_LOAD, and a lock from after the loss has a count above it.
  localparam int EVENTS = 3;
  localparam int RISE = 0;
  localparam int FALL = 1;
  localparam int MARK = 2;
  localparam logic [6:0] LOAD      = 7'(DEINT_DEPTH + 2);
  localparam logic [6:0] FALL_LOAD = LOAD - 7'(40 * (BRANCHES - 1)) - 7'd1;

  logic              valid_seen;
  logic [EVENTS-1:0] event_in;
  logic [EVENTS-1:0] event_busy;
  logic [EVENTS-1:0] event_out;
  logic [6:0]        event_count [EVENTS];
  logic              marker_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= al_valid;
    end
  end

  assign event_in[RISE] = al_valid & ~valid_seen;
  assign event_in[FALL] = ~al_valid & valid_seen;
  assign event_in[MARK] = al_valid & al_marker & al_first;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    assign event_out[e] = event_busy[e] & (event_count[e] == 7'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_busy[e] <= 1'b0;
      end else if (event_in[e]) begin
        event_busy[e] <= 1'b1;
      end else if (event_out[e] || (e == RISE && event_out[FALL] && event_count[e] < LOAD - FALL_LOAD)) begin
        event_busy[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (event_in[e]) begin
        event_count[e] <= (e == FALL) ? FALL_LOAD : LOAD;
      end else begin
        event_count[e] <= event_count[e] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid      <= 1'b0;
      dl_first      <= 1'b0;
      dl_marker     <= 1'b0;
      marker_second <= 1'b0;
    end else begin
      dl_valid      <= (event_out[RISE] | dl_valid) & ~event_out[FALL];
      dl_first      <= event_out[MARK] | ~dl_first;
      dl_marker     <= event_out[MARK] | marker_second;
      marker_second <= event_out[MARK];
    end
  end

  // TAG
  always_ff @(posedge clk) begin
    if (al_tag_valid) begin
      dl_tag_index <= al_tag_index;
      dl_tag_mode  <= al_tag_mode;
      dl_tag_good  <= al_tag_good;
    end
  end

endmodule
