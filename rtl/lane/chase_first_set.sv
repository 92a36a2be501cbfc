// First LRP_COUNT set bits of a 128-bit mask, lowest position first.
module chase_first_set
  import ifec_pkg::*;
(
  input  logic                      clk,
  input  logic [CW_BITS-1:0]        mask,
  output logic [LRP_COUNT-1:0]      count,     // count[i] when more than i bits are set
  output logic [LRP_COUNT-1:0][6:0] position
);

  localparam int LEVELS         = 7;
  localparam int REGISTER_LEVEL = 6;   // one register inside, the result leaves unregistered

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int NODES   = CW_BITS >> k;
    localparam int ENTRIES = ((1 << k) < LRP_COUNT) ? (1 << k) : LRP_COUNT;

    logic [ENTRIES-1:0]      node_count [NODES];
    logic [ENTRIES-1:0][6:0] node_index [NODES];

    if (k == 0) begin : g_leaf
      for (genvar j = 0; j < NODES; j++) begin : g_position
        assign node_count[j] = mask[j];
        assign node_index[j] = 7'(j);
      end
    end else begin : g_merge
      localparam int INPUTS = ((1 << (k - 1)) < LRP_COUNT) ? (1 << (k - 1)) : LRP_COUNT;

      logic [ENTRIES-1:0]      merged_count [NODES];
      logic [ENTRIES-1:0][6:0] merged_index [NODES];

      for (genvar n = 0; n < NODES; n++) begin : g_node
        chase_first_merge #(
          .INPUTS  (INPUTS),
          .OUTPUTS (ENTRIES)
        ) u_merge (
          .a_count   (g_level[k-1].node_count[2*n]),
          .a_index   (g_level[k-1].node_index[2*n]),
          .b_count   (g_level[k-1].node_count[2*n+1]),
          .b_index   (g_level[k-1].node_index[2*n+1]),
          .out_count (merged_count[n]),
          .out_index (merged_index[n])
        );
      end

      if (k == REGISTER_LEVEL) begin : g_register
        always_ff @(posedge clk) begin
          node_count <= merged_count;
          node_index <= merged_index;
        end
      end else begin : g_through
        assign node_count = merged_count;
        assign node_index = merged_index;
      end
    end
  end

  assign count    = g_level[LEVELS].node_count[0];
  assign position = g_level[LEVELS].node_index[0];

endmodule
