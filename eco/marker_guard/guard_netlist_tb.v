// Guard netlist of one lane against the specification's rule, from every count and input
`timescale 1ns/1ps
module guard_netlist_tb;
  reg clk = 0;
  reg rst, pop, pop_term;
  wire pop_term_gated;
  wire [3:0] popped_n;
  reg [3:0] popped;
  integer cycle, errors;

  // The history gate's enable is pop | rst
  marker_guard_lane dut (
    .clk(clk), .scan_en(1'b0), .scan_in(4'b0), .rst(rst), .pop_enable(pop | rst), .pop_term(pop_term),
    .pop_term_gated(pop_term_gated), .popped_n(popped_n)
  );

  always #5 clk = ~clk;

  initial begin
    errors = 0;
    rst = 1; pop = 0; pop_term = 0;
    @(negedge clk);
    @(negedge clk);
    popped = 0;
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      rst = ($random % 97) == 0;
      pop = $random;
      pop_term = $random;
      #1;
      if (~popped_n !== popped) begin
        $display("FAIL cycle %0d: count %0d, expected %0d", cycle, ~popped_n, popped);
        errors = errors + 1;
      end
      if (pop_term_gated !== (pop_term | (popped != 4'd15))) begin
        $display("FAIL cycle %0d: pop term %b gated to %b at count %0d", cycle, pop_term, pop_term_gated, popped);
        errors = errors + 1;
      end
      @(posedge clk);
      if (rst)
        popped = 0;
      else if (pop & (popped != 4'd15))
        popped = popped + 1;
      @(negedge clk);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
