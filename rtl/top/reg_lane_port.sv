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

  sync_2ff u_request_sync (
    .clk   (clk_lane),
    .rst_n (rst_lane_n),
    .d     (request),
    .q     (request_seen)
  );

  assign sample = request_seen && !busy && !acknowledge;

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
