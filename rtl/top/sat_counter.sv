// Event counter that saturates at all ones and clears on read.
module sat_counter #(
  parameter int INC_W = 1,
  parameter int LOW_W = 4           // at least INC_W, and 32 - LOW_W a multiple of 7
) (
  input  logic             clk_lane,
  input  logic             rst_lane_n,
  input  logic [INC_W-1:0] increment,
  input  logic             clear,      // read in this cycle
  output logic [31:0]      count,      // the value is count + (carry << LOW_W)
  output logic             carry       // pending carry into the high part
);

  localparam int SEGMENT_W = 7;
  localparam int SEGMENTS  = (32 - LOW_W) / SEGMENT_W;

  logic [LOW_W:0]                     low_sum;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] high;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] high_next;
  logic [SEGMENTS-1:0]                full;            // segment of high is all ones
  logic [SEGMENTS-1:0]                full_next;
  logic [SEGMENTS-1:0]                almost_full;     // segment of high is all ones less one
  logic [SEGMENTS-1:0]                segment_carry;
  logic                               high_full;
  logic                               overflow;
  logic                               restart;

  // LOW PART
  // The carry out of the low part is held for a cycle and added to the high part in the
  // next one, so no path runs through the full 32-bit add.
  assign low_sum = {1'b0, count[LOW_W-1:0]} + (LOW_W+1)'(increment);

  // HIGH PART
  // Each segment of the high part keeps a registered all-ones flag, so the carry into a
  // segment is an AND of a few flops instead of a 28-bit prefix, which synthesis would
  // otherwise map as a slow chain.
  assign high = count[31:LOW_W];

  always_comb begin
    segment_carry[0] = carry;
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      segment_carry[segment] = segment_carry[segment-1] && full[segment-1];
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    assign almost_full[segment] = high[segment] == {{(SEGMENT_W-1){1'b1}}, 1'b0};
    assign high_next[segment]   = high[segment] + SEGMENT_W'(segment_carry[segment]);
    assign full_next[segment]   = segment_carry[segment] ? almost_full[segment] : full[segment];
  end

  // SATURATION
  // The high part never passes all ones with its pending carry added: a carry that would
  // take it there, or a new carry once it is there, saturates the whole count instead.
  assign high_full = (&full[SEGMENTS-1:1]) && (carry ? almost_full[0] : full[0]);
  assign overflow  = low_sum[LOW_W] && high_full;

  // CLEAR
  // A read returns the count of its own cycle, so an increment in that cycle is kept as
  // the new count.
  assign restart = clear || !rst_lane_n;

  always_ff @(posedge clk_lane) begin
    if (restart) begin
      count[31:LOW_W] <= '0;
      full            <= '0;
    end else begin
      count[31:LOW_W] <= high_next;
      full            <= full_next;
    end

    if (!rst_lane_n) begin
      count[LOW_W-1:0] <= '0;
      carry            <= 1'b0;
    end else if (clear) begin
      count[LOW_W-1:0] <= LOW_W'(increment);
      carry            <= 1'b0;
    end else if (overflow) begin
      count[LOW_W-1:0] <= '1;
      carry            <= 1'b0;
    end else begin
      count[LOW_W-1:0] <= low_sum[LOW_W-1:0];
      carry            <= low_sum[LOW_W];
    end
  end

endmodule
