// Reliability of the position whose column equals a syndrome, one register inside.
module chase_cost_lookup (
  input  logic         clk,
  input  logic [255:0] rel_by_column,   // reliability of the position with column v in [2v+1:2v]
  input  logic [6:0]   syndrome,
  output logic [1:0]   rel
);

  // FIRST STAGE
  logic [15:0]     lower;
  logic [7:0][1:0] group_rel;

  assign lower = 16'b1 << syndrome[3:0];

  always_comb begin
    group_rel = '0;
    for (int g = 0; g < 8; g++) begin
      for (int v = 0; v < 16; v++) begin
        group_rel[g] = group_rel[g] | ({2{lower[v]}} & rel_by_column[2*(16*g+v)+:2]);
      end
    end
  end

  logic [7:0][1:0] group_rel_q;
  logic [2:0]      upper_q;

  always_ff @(posedge clk) begin
    group_rel_q <= group_rel;
    upper_q     <= syndrome[6:4];
  end

  // SECOND STAGE
  // The result leaves unregistered, so the metric compare shares this stage.
  logic [7:0] upper;

  assign upper = 8'b1 << upper_q;

  always_comb begin
    rel = '0;
    for (int g = 0; g < 8; g++) begin
      rel = rel | ({2{upper[g]}} & group_rel_q[g]);
    end
  end

endmodule
