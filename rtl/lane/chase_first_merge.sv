// Tree node that joins the first set positions of two neighbouring ranges.
module chase_first_merge #(
  parameter int INPUTS  = 1,
  parameter int OUTPUTS = 1
) (
  input  logic [INPUTS-1:0]       a_count,     // lower range, a_count[i] when it has more than i
  input  logic [INPUTS-1:0][6:0]  a_index,
  input  logic [INPUTS-1:0]       b_count,     // upper range
  input  logic [INPUTS-1:0][6:0]  b_index,
  output logic [OUTPUTS-1:0]      out_count,
  output logic [OUTPUTS-1:0][6:0] out_index
);

  // at_least_a[s] is set when the lower range has s or more
  logic [INPUTS+1:0] at_least_a;
  logic [INPUTS+1:0] at_least_b;

  assign at_least_a = {1'b0, a_count, 1'b1};
  assign at_least_b = {1'b0, b_count, 1'b1};

  // JOINED LIST
  // Entry i is the lower range's own entry i if it has one, and otherwise entry
  // i - s of the upper range, where s is the lower range's count.
  always_comb begin
    out_count = '0;
    out_index = '0;
    for (int i = 0; i < OUTPUTS; i++) begin
      for (int s = 0; s <= i + 1; s++) begin
        if (s <= INPUTS && i + 1 - s <= INPUTS) begin
          out_count[i] = out_count[i] | (at_least_a[s] & at_least_b[i+1-s]);
        end
      end

      for (int s = 0; s <= i; s++) begin
        if (s <= INPUTS && i - s < INPUTS && at_least_a[s]) begin
          out_index[i] = b_index[i-s];
        end
      end
      if (i < INPUTS && a_count[i]) begin
        out_index[i] = a_index[i];
      end
    end
  end

endmodule
