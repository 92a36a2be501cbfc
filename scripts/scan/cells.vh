// Shift models of the kit's flops, clock gates, buffers, inverters and tie cells.
`ifndef SCAN_CELLS_VH
`define SCAN_CELLS_VH

`define SCAN_FLOP(name) \
module name (input logic CLK, input logic D, input logic SE, input logic SI, output logic QN); \
  logic state; \
  always_ff @(posedge CLK) state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

`define PLAIN_FLOP(name) \
module name (input logic CLK, input logic D, output logic QN); \
  logic state; \
  always_ff @(posedge CLK) state <= D; \
  assign QN = ~state; \
endmodule

// The enable is latched while the clock is low.
`define CLOCK_GATE(name) \
module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
  logic open; \
  always_latch if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define BUFFER(name) \
module name (input logic A, output logic Y); \
  assign Y = A; \
endmodule

`define INVERTER(name) \
module name (input logic A, output logic Y); \
  assign Y = ~A; \
endmodule

`define TIE(name, pin, value) \
module name (output logic pin); \
  assign pin = value; \
endmodule

`define PHYSICAL(name) \
module name; \
endmodule

`endif
