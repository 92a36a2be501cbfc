// Register map of the lane domain: ID, CONFIG, STATUS, REPAIR and the start and end of counter reads.
module reg_file
  import ifec_pkg::*;
#(
  parameter int COUNTER_LOW_W = 4         // a pending counter carry enters above this many bits
) (
  input  logic                      clk_lane,
  input  logic                      rst_lane_n,

  // ACCESS FROM THE PORT
  input  logic                      access,      // one cycle, fields below held
  input  logic                      write,
  input  logic [15:0]               address,
  input  logic [31:0]               write_data,
  output logic [31:0]               read_data,   // held until the next access is done
  output logic                      done,

  // STATUS AND EVENTS
  input  logic [LANES-1:0]          lane_locked,
  input  logic [LANES-1:0]          lane_path,
  input  logic                      deskew_done,
  input  logic                      command_target,
  input  logic [LANES-1:0]          repair_event,

  // COUNTER READS ALONG THE ROW
  output logic                      request_strobe,
  output logic                      request_read,
  output logic [2:0]                request_lane,
  output logic [1:0]                request_kind,
  input  logic                      west_strobe,
  input  logic                      east_strobe,
  input  logic [31:0]               west_data,
  input  logic [31:0]               east_data,
  input  logic                      west_carry,
  input  logic                      east_carry,

  output logic [3:0]                cfg_groups
);

  logic               counter_read;
  logic               returned;
  logic [1:0]         settling;      // read data still taking a pending carry
  logic               carry_low;
  logic               carry_high;
  logic               select_id;
  logic               select_config;
  logic               select_status;
  logic               select_repair;
  logic               write_config;
  logic               write_repair;
  logic [LANES-1:0]   locked_seen;
  logic [LANES-1:0]   path_seen;
  logic [LANES-1:0]   repair_seen;
  logic [LANES-1:0]   repair;
  logic [31:0]        status_value;
  logic [31:0]        read_value;

  // DECODE
  assign counter_read = !write && (address[15:7] == ADDR_COUNTER[15:7]) && (address[3:2] != 2'd3) &&
                        (address[1:0] == 2'd0);

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      request_strobe <= 1'b0;
      request_read   <= 1'b0;
      write_config   <= 1'b0;
      write_repair   <= 1'b0;
    end else begin
      request_strobe <= access;
      request_read   <= access && counter_read;
      write_config   <= access && write && (address == ADDR_CONFIG);
      write_repair   <= access && write && (address == ADDR_REPAIR);
    end
  end

  always_ff @(posedge clk_lane) begin
    if (access) begin
      request_lane  <= address[6:4];
      request_kind  <= address[3:2];
      select_id     <= address == ADDR_ID;
      select_config <= address == ADDR_CONFIG;
      select_status <= address == ADDR_STATUS;
      select_repair <= address == ADDR_REPAIR;
    end
  end

  // LANE STATUS
  // Taken into a register here first, because the wire from an outer lane's south
  // channel takes most of a period by itself.
  always_ff @(posedge clk_lane) begin
    locked_seen <= lane_locked;
    path_seen   <= lane_path;
  end

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      repair_seen <= '0;
    end else begin
      repair_seen <= repair_event;
    end
  end

  // CONFIG AND REPAIR
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      cfg_groups <= 4'd8;
    end else if (write_config) begin
      cfg_groups <= write_data[3:0];
    end
  end

  // A repair event in the cycle of a clearing write leaves its bit set.
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      repair <= '0;
    end else if (write_repair) begin
      repair <= (repair & ~write_data[LANES-1:0]) | repair_seen;
    end else begin
      repair <= repair | repair_seen;
    end
  end

  // READ MUX
  // Every access goes out and back along both halves of the row, which are equally deep,
  // so the two slots return together. A counter read brings its count back in one of
  // them, and the other slots come back empty.
  assign returned = west_strobe && east_strobe;

  assign status_value = {14'd0, command_target, deskew_done, path_seen, locked_seen};

  always_comb begin
    read_value = west_data | east_data;
    read_value = read_value | ({32{select_id}} & ID_VALUE);
    read_value = read_value | ({32{select_config}} & {28'd0, cfg_groups});
    read_value = read_value | ({32{select_status}} & status_value);
    read_value = read_value | ({32{select_repair}} & {{32-LANES{1'b0}}, repair});
  end

  // CARRY
  // A count read with its carry still pending is loaded first and completed over the next
  // two cycles, one half of its high part in each, so no long increment sits behind the
  // merge. The acknowledge waits for it.
  localparam int SPLIT = COUNTER_LOW_W + (32 - COUNTER_LOW_W) / 2;

  always_ff @(posedge clk_lane) begin
    if (returned) begin
      read_data <= read_value;
    end else begin
      if (carry_low) begin
        read_data[SPLIT-1:COUNTER_LOW_W] <= read_data[SPLIT-1:COUNTER_LOW_W] + 1'b1;
      end
      if (carry_high) begin
        read_data[31:SPLIT] <= read_data[31:SPLIT] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      settling   <= '0;
      carry_low  <= 1'b0;
      carry_high <= 1'b0;
      done       <= 1'b0;
    end else begin
      settling   <= {settling[0], returned};
      carry_low  <= returned && (west_carry || east_carry);
      carry_high <= carry_low && (&read_data[SPLIT-1:COUNTER_LOW_W]);
      done       <= settling[1];
    end
  end

endmodule
