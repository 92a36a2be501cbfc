// Holds the lane's output until every lane has written the same marker, then reads in step.
module deskew_fifo
  import ifec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [OUT_W-1:0] in_data,
  input  logic             in_valid,
  input  logic             in_cw_start,
  input  logic             in_marker,

  input  logic             rd_en,        // registered broadcast from the deskew controller
  output logic             marker,       // a marker entry was written while not reading

  output logic [OUT_W-1:0] out_data,
  output logic             out_valid,
  output logic             out_cw_start,
  output logic             out_marker
);

  localparam int RAMS   = 4;
  localparam int RAM_W  = 46;
  localparam int ENTRY  = RAMS * RAM_W;

  // READ ENABLE
  // The broadcast goes straight into a flop, so every lane starts to read in the same cycle.
  logic reading;
  logic read_data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      reading         <= rd_en;
      read_data_valid <= reading;
    end
  end

  // ADDRESSES
  logic                          restart;
  logic [$clog2(FIFO_DEPTH)-1:0] write_address;
  logic [$clog2(FIFO_DEPTH)-1:0] write_next;
  logic [$clog2(FIFO_DEPTH)-1:0] read_address;

  assign restart       = in_marker & ~reading;
  assign write_address = restart ? '0 : write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next   <= '0;
      read_address <= '0;
      marker       <= 1'b0;
    end else begin
      write_next   <= write_address + 1'b1;
      read_address <= reading ? read_address + 1'b1 : '0;
      marker       <= restart;
    end
  end

  // MEMORIES
  // A read meets the write address only when an entry has waited 32 cycles, which the deskew
  // window excludes.
  logic [ENTRY-1:0] write_entry;
  logic [ENTRY-1:0] read_entry;

  assign write_entry = {{(ENTRY-FIFO_W){1'b0}}, in_marker, in_cw_start, in_valid, in_data};

  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    ram_32x46 u_ram (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (write_entry[RAM_W*r +: RAM_W]),
      .read_enable   (reading),
      .read_address  (read_address),
      .read_data     (read_entry[RAM_W*r +: RAM_W])
    );
  end

  assign out_data     = read_entry[OUT_W-1:0];
  assign out_valid    = read_data_valid & read_entry[OUT_W];
  assign out_cw_start = read_data_valid & read_entry[OUT_W+1];
  assign out_marker   = read_data_valid & read_entry[OUT_W+2];

endmodule
