// Register stage for one lane's status and counter events in the south channel.
module south_stage (
  input  logic       clk_lane,
  input  logic       rst_lane_n,
  input  logic       in_locked,
  input  logic       in_path,
  input  logic [3:0] in_corrected,
  input  logic [1:0] in_uncorrectable,
  input  logic       in_marker_loss,
  input  logic       in_repair,
  output logic       out_locked,
  output logic       out_path,
  output logic [3:0] out_corrected,
  output logic [1:0] out_uncorrectable,
  output logic       out_marker_loss,
  output logic       out_repair
);

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      out_locked        <= 1'b0;
      out_path          <= 1'b0;
      out_corrected     <= '0;
      out_uncorrectable <= '0;
      out_marker_loss   <= 1'b0;
      out_repair        <= 1'b0;
    end else begin
      out_locked        <= in_locked;
      out_path          <= in_path;
      out_corrected     <= in_corrected;
      out_uncorrectable <= in_uncorrectable;
      out_marker_loss   <= in_marker_loss;
      out_repair        <= in_repair;
    end
  end

endmodule
