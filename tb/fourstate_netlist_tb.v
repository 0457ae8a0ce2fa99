// Four-state bench around the layout netlist, with a drawn state for the flops that have no reset
`timescale 1ns / 1ps

module fourstate_netlist_tb;

  fourstate_tb bench ();

  // State of the flops without reset
  // Each flop without a reset that is still x when the bench starts to judge takes a drawn value, because gate-level
  // logic keeps an x that reconvergent paths cancel (symbol_count in lane_traceback). A second run takes the inverse
  // values, and the two runs must give the same control outputs.
  reg [31:0] draw_state;
  reg inverse = 1'b0;
  integer drawn = 0;

  task draw(inout value);
    begin
      draw_state = draw_state * 32'd1664525 + 32'd1013904223;
      if (value === 1'bx) begin
        value = draw_state[31] ^ inverse;
        drawn = drawn + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("draw_seed=%d", draw_state)) begin
      $display("FOURSTATE FAIL: no draw seed");
      $fatal(1, "no draw seed");
    end
    if ($test$plusargs("draw_inverse"))
      inverse = 1'b1;
    wait (bench.core_checked);
`include "flops_without_reset.vh"
    $display("%0t ps: %0d flops without reset drawn from x", $time, drawn);
  end

  // Control outputs in the cycles that the bench judges
  reg [63:0] core_trace = 64'd0;
  reg [63:0] hclk_trace = 64'd0;

  always @(negedge bench.core_clk) begin
    if (bench.core_checked)
      core_trace = (core_trace ^ {bench.dec_valid, bench.dec_valid ? bench.dec_data : 8'd0}) * 64'd1099511628211;
  end

  always @(negedge bench.hclk) begin
    if (bench.hclk_checked)
      hclk_trace = (hclk_trace ^ {bench.hreadyout, bench.hresp}) * 64'd1099511628211;
  end

  final begin
    $display("control_trace core %h hclk %h", core_trace, hclk_trace);
  end

endmodule
