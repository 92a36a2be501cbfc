// Register-clock half of the register port: port registers and the four-phase handshake.
module reg_host_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TO AND FROM THE LANE DOMAIN
  output logic        request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        acknowledge,      // asynchronous
  input  logic        lane_reset_n,     // asynchronous
  input  logic        reset_note,       // asynchronous, raised by the lane half after its reset
  output logic        note_taken,       // answer to reset_note
  input  logic [31:0] lane_read_data    // held while acknowledge is high
);

  logic request_in;
  logic acknowledge_seen;
  logic lane_ready;
  logic note_seen;
  logic launch;
  logic complete;

  // PORT REGISTERS
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    host_write      <= reg_we;
    host_address    <= reg_addr;
    host_write_data <= reg_wdata;
  end

  // SYNCHRONISERS
  sync_2ff u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Both synchronisers clear in a clk_reg reset, so lane_ready also holds back a
  // launch until the acknowledge has been sampled afresh.
  sync_2ff u_lane_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (lane_reset_n),
    .q     (lane_ready)
  );

  // RESET NOTE
  // The lane half takes no request after its reset until this answer to its note is seen, so
  // the read data cannot change under a completion on an acknowledge taken before the reset.
  // Once the note is seen, an acknowledge seen before it is stale, so no completion is made
  // until the note and its answer are both low again; by then the acknowledge synchroniser
  // holds only samples taken after the reset.
  sync_2ff u_note_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (reset_note),
    .q     (note_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      note_taken <= 1'b0;
    end else begin
      note_taken <= note_seen;
    end
  end

  // HANDSHAKE
  assign launch   = request_in && !request && !reg_ack && !acknowledge_seen && lane_ready;
  assign complete = request && acknowledge_seen && lane_ready && !note_seen && !note_taken;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= launch || (request && !complete);
      reg_ack <= lane_ready && (complete || (reg_ack && request_in));
    end
  end

  always_ff @(posedge clk_reg) begin
    if (complete) begin
      reg_rdata <= lane_read_data;
    end
  end

endmodule
