// Register stage for one lane's marker reports and deskew status on their way to the centre of the spine.
module east_stage (
  input  logic       clk_lane,
  input  logic       rst_lane_n,
  input  logic       in_mk_valid,
  input  logic       in_mk_good,
  input  logic [1:0] in_mk_index,
  input  logic       in_mk_mode,
  input  logic       in_mk_pending,
  input  logic [1:0] in_mk_count,
  input  logic       in_dsk_locked,
  input  logic       in_dsk_marker,
  output logic       out_mk_valid,
  output logic       out_mk_good,
  output logic [1:0] out_mk_index,
  output logic       out_mk_mode,
  output logic       out_mk_pending,
  output logic [1:0] out_mk_count,
  output logic       out_dsk_locked,
  output logic       out_dsk_marker
);

  // REPORT FIELDS
  always_ff @(posedge clk_lane) begin
    out_mk_good    <= in_mk_good;
    out_mk_index   <= in_mk_index;
    out_mk_mode    <= in_mk_mode;
    out_mk_pending <= in_mk_pending;
    out_mk_count   <= in_mk_count;
  end

  // STROBES AND LOCK
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      out_mk_valid   <= 1'b0;
      out_dsk_locked <= 1'b0;
      out_dsk_marker <= 1'b0;
    end else begin
      out_mk_valid   <= in_mk_valid;
      out_dsk_locked <= in_dsk_locked;
      out_dsk_marker <= in_dsk_marker;
    end
  end

endmodule
