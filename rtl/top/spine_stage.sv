// One register stage of a lane's output bus on its way east along the spine.
module spine_stage
  import ifec_pkg::*;
(
  input  logic             clk_lane,
  input  logic [OUT_W-1:0] in_data,
  input  logic             in_valid,
  input  logic             in_cw_start,
  input  logic             in_marker,
  output logic [OUT_W-1:0] out_data,
  output logic             out_valid,
  output logic             out_cw_start,
  output logic             out_marker
);

  // The flags have no reset of their own. They follow the partition's output register,
  // which is reset, so they clear two cycles after it, and no reset has to run out to
  // stages that lie up to a millimetre east of their lane.
  always_ff @(posedge clk_lane) begin
    out_data     <= in_data;
    out_valid    <= in_valid;
    out_cw_start <= in_cw_start;
    out_marker   <= in_marker;
  end

endmodule
