// Shift of random data through the 13 scan chains of the layout netlist

`timescale 1ns/1ps

module scan_shift_tb;

  // Every clock at 10 ns, in phase
  reg clock;
  reg [12:0] scan_in;
  wire [12:0] scan_out;

  kearsarge_rx u_dut (
    .lane_clk0   (clock),
    .lane_clk1   (clock),
    .lane_clk2   (clock),
    .lane_clk3   (clock),
    .lane_data0  (24'd0),
    .lane_data1  (24'd0),
    .lane_data2  (24'd0),
    .lane_data3  (24'd0),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .hclk        (clock),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .dec_data    (),
    .dec_valid   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain lengths and inversions from the chain list
  integer length [0:12];
  integer invert [0:12];
  integer checked [0:12];
  integer errors [0:12];
  reg [12:0] applied [0:65535];
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer seed;
  integer failures;
  integer value;
  reg expected;
  reg [8*16-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < 13; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      checked[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Each chain is filled, then 256 more bits are checked as they leave it
    cycles = longest + 256;
    seed = 1;
    clock = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random(seed);
      applied[cycle] = scan_in;
      #4;
      for (chain = 0; chain < 13; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = applied[cycle - length[chain]][chain] ^ invert[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    for (chain = 0; chain < 13; chain = chain + 1) begin
      $display("scan_chain%0d_checked %0d", chain, checked[chain]);
      $display("scan_chain%0d_errors %0d", chain, errors[chain]);
    end
    failures = 0;
    for (chain = 0; chain < 13; chain = chain + 1)
      failures = failures + errors[chain];
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
