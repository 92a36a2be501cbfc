// Least reliable positions of a codeword as columns, two stages.
module chase_lrp_search
  import ifec_pkg::*;
(
  input  logic                      clk,
  input  logic [2*CW_BITS-1:0]      in_rel,
  output logic [LRP_COUNT-1:0][6:0] lrp_column,   // least reliable first
  output logic [LRP_COUNT-1:0]      lrp_present,
  output logic [LRP_COUNT-1:0]      lrp_rel       // reliability 0 or 1
);

  // Only reliabilities 0 and 1 are searched. A pattern that flips a position of
  // reliability 2 or 3 never decides the result: its metric is above the limit, or
  // a lower pattern reaches the same word with the same metric by correcting that
  // position instead. Such positions are left out and their patterns dropped.

  // COLUMN TABLE
  typedef logic [CW_BITS-1:0][6:0] column_table_t;

  function automatic column_table_t column_table();
    column_table_t table_value;
    for (int position = 0; position < CW_BITS; position++) begin
      table_value[position] = column(position);
    end
    return table_value;
  endfunction

  localparam column_table_t COLUMN_TABLE = column_table();

  // RELIABILITY CLASSES
  logic [CW_BITS-1:0] zero_mask;
  logic [CW_BITS-1:0] one_mask;

  for (genvar j = 0; j < CW_BITS; j++) begin : g_mask
    assign zero_mask[j] = (in_rel[2*j+:2] == 2'd0);
    assign one_mask[j]  = (in_rel[2*j+:2] == 2'd1);
  end

  logic [LRP_COUNT-1:0]      zero_count;
  logic [LRP_COUNT-1:0][6:0] zero_position;
  logic [LRP_COUNT-1:0]      one_count;
  logic [LRP_COUNT-1:0][6:0] one_position;

  chase_first_set u_zero (
    .clk      (clk),
    .mask     (zero_mask),
    .count    (zero_count),
    .position (zero_position)
  );

  chase_first_set u_one (
    .clk      (clk),
    .mask     (one_mask),
    .count    (one_count),
    .position (one_position)
  );

  // JOIN
  // The positions of reliability 1 follow those of reliability 0, so entry i comes
  // from the second list at i - s when exactly s positions have reliability 0.
  logic [LRP_COUNT:0]        zero_exactly;
  logic [LRP_COUNT-1:0][6:0] position;
  logic [LRP_COUNT-1:0]      present;

  for (genvar s = 0; s <= LRP_COUNT; s++) begin : g_exactly
    if (s == 0) begin : g_none
      assign zero_exactly[s] = !zero_count[0];
    end else if (s == LRP_COUNT) begin : g_full
      assign zero_exactly[s] = zero_count[s-1];
    end else begin : g_some
      assign zero_exactly[s] = zero_count[s-1] & !zero_count[s];
    end
  end

  always_comb begin
    for (int i = 0; i < LRP_COUNT; i++) begin
      position[i] = {7{zero_count[i]}} & zero_position[i];
      present[i]  = zero_count[i];
      for (int s = 0; s <= i; s++) begin
        position[i] = position[i] | ({7{zero_exactly[s]}} & one_position[i-s]);
        present[i]  = present[i] | (zero_exactly[s] & one_count[i-s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LRP_COUNT; i++) begin
      lrp_column[i] <= COLUMN_TABLE[position[i]];
    end
    lrp_present <= present;
    lrp_rel     <= ~zero_count;
  end

endmodule
