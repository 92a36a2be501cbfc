// Chooses the FEC or plain path at marker blocks and wakes the paths that are needed.
module path_select
  import ifec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             locked,

  // SEQUENCER COMMANDS
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_index,
  input  logic             cmd_target,
  input  logic             cmd_hold,

  // BLOCKS AT THE SELECT
  input  logic             blk_valid,
  input  logic             blk_first,
  input  logic             blk_marker,
  input  logic [1:0]       tag_index,
  input  logic [OUT_W-1:0] fec_data,
  input  logic [3:0]       fec_corrected,
  input  logic [1:0]       fec_uncorrectable,
  input  logic [OUT_W-1:0] plain_data,

  // OUTPUT
  output logic [OUT_W-1:0] out_data,
  output logic             out_valid,
  output logic             out_cw_start,
  output logic             out_marker,

  // STATUS AND GATING
  output logic             path,             // 1 plain
  output logic [3:0]       corrected,
  output logic [1:0]       uncorrectable,
  output logic             repair,
  output logic             fec_awake,
  output logic             plain_awake
);

  localparam int ENTRIES = 4;
  localparam int CYCLES  = 34;   // data cycles in which the codeword starts repeat

  // Marks the data cycles of a period that hold the first symbol of an RS codeword.
  function automatic logic [CYCLES-1:0] start_cycles();
    logic [CYCLES-1:0] mask;
    for (int c = 0; c < CYCLES; c++) begin
      mask[c] = ((OUT_SYMBOLS * c) % 68 == 0) || ((OUT_SYMBOLS * c) % 68 > 68 - OUT_SYMBOLS);
    end
    return mask;
  endfunction

  localparam logic [CYCLES-1:0] START = start_cycles();

  // COMMAND REGISTER
  // The broadcast is taken straight into flops, so it reaches every lane in the same cycle.
  logic       command;
  logic [1:0] command_index;
  logic       command_target;
  logic       command_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 1'b0;
    end else begin
      command <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_index  <= cmd_index;
    command_target <= cmd_target;
    command_hold   <= cmd_hold;
  end

  // MARKER AT THE SELECT
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_target;
  logic [ENTRIES-1:0] entry_hold;
  logic               known;
  logic               marker_start;
  logic               apply;

  assign marker_start = blk_valid & blk_marker & blk_first;
  assign apply        = marker_start & entry_valid[tag_index];

  // TABLE
  // A command is dropped while unlocked. A new command wins over clearing its entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n || !locked) begin
        entry_valid[i] <= 1'b0;
      end else if (command && command_index == i) begin
        entry_valid[i] <= 1'b1;
      end else if (apply && tag_index == i) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (command && command_index == i) begin
        entry_target[i] <= command_target;
        entry_hold[i]   <= command_hold;
      end
    end
  end

  // PATH
  // After lock the path stays unknown, and the output invalid, until a sequencer command is
  // applied. The lane's own reading of a marker is never used, so one misread field cannot send
  // a period by the wrong path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known  <= 1'b0;
      path   <= MODE_FEC;
      repair <= 1'b0;
    end else begin
      known  <= blk_valid & (known | apply);
      repair <= apply & entry_hold[tag_index] & known & (entry_target[tag_index] != path);
      if (apply) begin
        path <= entry_target[tag_index];
      end
    end
  end

  // WAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_awake   <= 1'b1;
      plain_awake <= 1'b1;
    end else begin
      fec_awake   <= ~locked | ~known | (path == MODE_FEC) | |(entry_valid & ~entry_target);
      plain_awake <= ~locked | ~known | (path == MODE_PLAIN) | |(entry_valid & entry_target);
    end
  end

  // CODEWORD STARTS
  logic [5:0] data_cycle;
  logic       data;

  assign data = blk_valid & ~blk_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_cycle <= 6'd0;
    end else if (marker_start) begin
      data_cycle <= 6'd0;
    end else if (data) begin
      data_cycle <= (data_cycle == 6'(CYCLES - 1)) ? 6'd0 : data_cycle + 6'd1;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_cw_start  <= 1'b0;
      out_marker    <= 1'b0;
      corrected     <= 4'd0;
      uncorrectable <= 2'd0;
    end else begin
      out_valid     <= data & known;
      out_cw_start  <= data & known & START[data_cycle];
      out_marker    <= marker_start;
      corrected     <= (data & known & blk_first & (path == MODE_FEC)) ? fec_corrected : 4'd0;
      uncorrectable <= (data & known & blk_first & (path == MODE_FEC)) ? fec_uncorrectable : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (path == MODE_PLAIN) begin
      out_data <= plain_data;
    end else begin
      out_data <= fec_data;
    end
  end

endmodule
