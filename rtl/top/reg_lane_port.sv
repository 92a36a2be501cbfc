// Lane-domain half of the register port handshake.
module reg_lane_port (
  input  logic        clk_lane,
  input  logic        rst_lane_n,

  // FROM THE CLK_REG HALF
  input  logic        request,         // asynchronous
  input  logic        host_write,      // held while request is high
  input  logic [15:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        acknowledge,
  output logic        reset_note,      // from a lane reset until the clk_reg half answers it
  input  logic        note_taken,      // asynchronous

  // TO THE REGISTER FILE
  output logic        access,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        done
);

  logic request_seen;
  logic busy;
  logic withdrawn;
  logic sample;
  logic taken_seen;
  logic note_pending;

  sync_2ff u_request_sync (
    .clk   (clk_lane),
    .rst_n (rst_lane_n),
    .d     (request),
    .q     (request_seen)
  );

  // RESET NOTE
  // A lane reset clears the acknowledge, but the clk_reg half may already have taken it into its
  // synchroniser and will then load the read data two clk_reg edges later. So after a reset no
  // request is taken, and the read data is left as it is, until the clk_reg half has answered a
  // note raised after the reset: the note rises once the answer to any earlier note is seen low,
  // and falls when the answer is seen high. The answer's synchroniser is not reset with the lane
  // domain, so an answer to a note from before the reset is never taken for a new one.
  sync_2ff u_taken_sync (
    .clk   (clk_lane),
    .rst_n (1'b1),
    .d     (note_taken),
    .q     (taken_seen)
  );

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      note_pending <= 1'b1;
      reset_note   <= 1'b0;
    end else begin
      note_pending <= note_pending && !(reset_note && taken_seen);
      reset_note   <= note_pending && !taken_seen;
    end
  end

  assign sample = request_seen && !busy && !acknowledge && !note_pending;

  // HELD BUSES
  // Sampled only once the synchronised request is high. They have been stable since
  // before the request was launched, so these paths are bounded by a maximum delay
  // rather than synchronised.
  always_ff @(posedge clk_lane) begin
    if (sample) begin
      write      <= host_write;
      address    <= host_address;
      write_data <= host_write_data;
    end
  end

  // HANDSHAKE
  // An access whose request was withdrawn while it ran (clk_reg reset) is not
  // acknowledged, even if a new request is up by the time it finishes. The new
  // request is then taken afresh, so it never receives the old access's data.
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      access      <= 1'b0;
      busy        <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access      <= sample;
      busy        <= sample || (busy && !done);
      withdrawn   <= busy && !done && (withdrawn || !request_seen);
      acknowledge <= request_seen && ((done && !withdrawn) || acknowledge);
    end
  end

endmodule
