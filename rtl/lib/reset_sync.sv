// Brings an asynchronous active-low reset into a clock domain as a synchronous one.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The scan flops of the kit have no asynchronous reset, so both edges of the
  // reset are taken through the chain and the reset lasts while the clock runs.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
