// Pairs the lanes' deskew marker reports inside one window and broadcasts the FIFO read enable.
module deskew_ctrl
  import ifec_pkg::*;
(
  input  logic             clk_lane,
  input  logic             rst_lane_n,
  input  logic [LANES-1:0] marker,
  input  logic [LANES-1:0] locked,
  output logic             rd_en
);

  logic             window_active;
  logic [4:0]       window_cycle;
  logic [LANES-1:0] seen;
  logic [LANES-1:0] seen_now;
  logic             window_start;
  logic             window_last;
  logic             all_seen;

  assign seen_now     = seen | marker;
  assign window_start = |marker && !window_active && !rd_en;
  assign window_last  = window_active && (window_cycle == 5'(DESKEW_WINDOW - 1));
  assign all_seen     = (&seen_now) && (&locked) && (window_active || window_start);

  // A window that closes incomplete is dropped whole, so reports of two marker
  // periods are never paired.
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      rd_en         <= 1'b0;
      window_active <= 1'b0;
      window_cycle  <= '0;
      seen          <= '0;
    end else if (rd_en) begin
      rd_en         <= &locked;
      window_active <= 1'b0;
      seen          <= '0;
    end else if (all_seen) begin
      rd_en         <= 1'b1;
      window_active <= 1'b0;
      seen          <= '0;
    end else if (window_start) begin
      window_active <= 1'b1;
      window_cycle  <= 5'd1;
      seen          <= marker;
    end else if (window_last) begin
      window_active <= 1'b0;
      seen          <= '0;
    end else if (window_active) begin
      window_cycle  <= window_cycle + 5'd1;
      seen          <= seen_now;
    end
  end

endmodule
