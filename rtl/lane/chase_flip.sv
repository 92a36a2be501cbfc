// Flip vector of the data positions from the columns of the changed positions.
module chase_flip
  import ifec_pkg::*;
#(
  parameter int SOURCES = 1
) (
  input  logic [SOURCES-1:0][6:0] flip_column,   // zero selects position 127, which is no data bit
  output logic [CW_DATA-1:0]      flip
);

  // PREDECODE
  logic [SOURCES-1:0][7:0]  upper;
  logic [SOURCES-1:0][15:0] lower;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign upper[s] = 8'b1 << flip_column[s][6:4];
    assign lower[s] = 16'b1 << flip_column[s][3:0];
  end

  // DATA POSITIONS
  for (genvar j = 0; j < CW_DATA; j++) begin : g_position
    localparam logic [6:0] COLUMN = column(j);

    logic [SOURCES-1:0] hit;

    for (genvar s = 0; s < SOURCES; s++) begin : g_hit
      assign hit[s] = upper[s][COLUMN[6:4]] & lower[s][COLUMN[3:0]];
    end

    assign flip[j] = |hit;
  end

endmodule
