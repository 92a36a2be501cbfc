// Register stage of one lane in the south channel: its reset copy, CONFIG.groups and a counter-read slot.
module row_stage #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic             clk_lane,
  input  logic             reset_in_n,          // from the centre
  output logic             reset_n,             // to this lane's partition and south channel

  // CONFIG
  input  logic [3:0]       groups_in,
  output logic [3:0]       groups,              // to this lane and the next one out

  // COUNTER READ, OUTWARD
  input  logic             outward_strobe_in,
  input  logic             outward_read_in,
  input  logic [2:0]       outward_lane_in,
  input  logic [1:0]       outward_kind_in,
  output logic             outward_strobe,
  output logic             outward_read,
  output logic [2:0]       outward_lane,
  output logic [1:0]       outward_kind,

  // COUNTER READ, INWARD
  input  logic             inward_strobe_in,
  input  logic [31:0]      inward_data_in,
  input  logic             inward_carry_in,
  output logic             inward_strobe,
  output logic [31:0]      inward_data,
  output logic             inward_carry,        // pending carry of the count in inward_data

  // COUNTERS OF THIS LANE
  input  logic [2:0][31:0] count,               // corrected, uncorrectable, marker loss
  input  logic [2:0]       carry,
  output logic [2:0]       clear
);

  logic [2:0]  select;
  logic [31:0] selected;
  logic        selected_carry;

  // RESET COPY
  // Every lane has its own copy, placed beside it, so no single flop drives the reset
  // along the whole row. The copies of all lanes have the same input, and the CONFIG and
  // outward stages of the west and east halves load the same values, so keep stops
  // synthesis from merging them into flops that serve both ends of the row.
  (* keep *)
  always_ff @(posedge clk_lane) begin
    reset_n <= reset_in_n;
  end

  // CONFIG
  (* keep *)
  always_ff @(posedge clk_lane) begin
    groups <= groups_in;
  end

  // OUTWARD
  (* keep *)
  always_ff @(posedge clk_lane) begin
    if (!reset_n) begin
      outward_strobe <= 1'b0;
      outward_read   <= 1'b0;
    end else begin
      outward_strobe <= outward_strobe_in;
      outward_read   <= outward_read_in;
    end
  end

  (* keep *)
  always_ff @(posedge clk_lane) begin
    outward_lane <= outward_lane_in;
    outward_kind <= outward_kind_in;
  end

  // COUNTER SELECT
  // Decoded as the access passes outward and held until it comes back, so the inward stage
  // is a single select. Only one access is on the row at a time.
  always_ff @(posedge clk_lane) begin
    if (outward_strobe_in) begin
      for (int kind = 0; kind < 3; kind++) begin
        select[kind] <= outward_read_in && (outward_lane_in == LANE) && (outward_kind_in == 2'(kind));
      end
    end
  end

  // INWARD
  // The selected counter is cleared in the cycle that its count joins the slot, so an
  // increment of that cycle stays in the counter. A slot carries the count of one lane
  // at most and is zero elsewhere, so the count is merged by an OR.
  assign clear = {3{inward_strobe_in}} & select;

  assign selected       = ({32{clear[0]}} & count[0]) | ({32{clear[1]}} & count[1]) | ({32{clear[2]}} & count[2]);
  assign selected_carry = |(clear & carry);

  always_ff @(posedge clk_lane) begin
    if (!reset_n) begin
      inward_strobe <= 1'b0;
    end else begin
      inward_strobe <= inward_strobe_in;
    end
  end

  always_ff @(posedge clk_lane) begin
    inward_data  <= inward_data_in | selected;
    inward_carry <= inward_carry_in | selected_carry;
  end

endmodule
