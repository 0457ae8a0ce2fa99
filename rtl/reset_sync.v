// Reset synchronizer: asynchronous active-low in, synchronous active-high out

module reset_sync (
  input  clk,
  input  rst_n_async,
  input  scan_mode,
  output rst
);

  reg stage1;
  reg stage2;

  // Both assertion and release pass the two flops, because no flop in the
  // block has an asynchronous reset. The 32 ns minimum reset covers the delay.
  always @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Scan shift holds the reset inactive
  assign rst = ~stage2 & ~scan_mode;

endmodule
