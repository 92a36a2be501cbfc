// One register stage of the centre's broadcasts on their way to one lane.
module bcast_stage (
  input  logic       clk_lane,
  input  logic       in_cmd_valid,
  input  logic [1:0] in_cmd_index,
  input  logic       in_cmd_target,
  input  logic       in_cmd_hold,
  input  logic       in_rd_en,
  output logic       out_cmd_valid,
  output logic [1:0] out_cmd_index,
  output logic       out_cmd_target,
  output logic       out_cmd_hold,
  output logic       out_rd_en
);

  // No reset of its own: the sequencer and deskew controller clear their broadcasts in the first
  // cycle of reset, and the lanes leave reset later than the centre, so the stage is clear by then.
  always_ff @(posedge clk_lane) begin
    out_cmd_valid  <= in_cmd_valid;
    out_cmd_index  <= in_cmd_index;
    out_cmd_target <= in_cmd_target;
    out_cmd_hold   <= in_cmd_hold;
    out_rd_en      <= in_rd_en;
  end

endmodule
