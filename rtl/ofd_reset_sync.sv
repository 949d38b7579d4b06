// Reset synchronizer: asynchronous active-low port in, synchronous active-high reset out
module ofd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The port is sampled as data: ASAP7 has no scan flop with an asynchronous
  // reset, so both assertion and release take two edges of clk.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
