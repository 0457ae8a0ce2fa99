// Unit testbench of the SRAM wrappers tb_bank and coef_ram with their macro clock gates, release 2.3
`timescale 1ns / 1ps

module sram_gate_unit_tb;

  localparam int FILL_CYCLES = 256;
  localparam int RANDOM_CYCLES = 4000;
  localparam int MAX_PRINTED = 20;
  localparam real HALF_PERIOD_NS = 0.5;
  localparam real CHECK_NS = 0.05;
  localparam real JUNK_NS = 0.07;
  localparam real END_NS = 0.97;
  localparam real TIME_LIMIT_NS = 10000.0;

  // Clock. The generator records each edge's time and cycle before it moves clk, so a monitor that wakes on the
  // macro clock in the same time step already sees them.
  logic clk = 0;
  int cycle = 0;
  realtime rise_time = 0;
  realtime fall_time = 0;

  always begin
    #(HALF_PERIOD_NS);
    rise_time = $realtime;
    cycle++;
    clk = 1;
    #(HALF_PERIOD_NS);
    fall_time = $realtime;
    clk = 0;
  end

  // Ports, index 0 for tb_bank and 1 for coef_ram
  logic [1:0] test_enable;
  logic [1:0] enable;
  logic [1:0] write;
  logic [1:0][7:0] addr;
  logic [1:0][63:0] write_data;
  wire [31:0] bank_read_data;
  wire [63:0] coef_read_data;

  tb_bank bank (
    .clk         (clk),
    .test_enable (test_enable[0]),
    .enable      (enable[0]),
    .write       (write[0]),
    .addr        (addr[0]),
    .write_data  (write_data[0][31:0]),
    .read_data   (bank_read_data)
  );

  coef_ram coef (
    .clk         (clk),
    .test_enable (test_enable[1]),
    .enable      (enable[1]),
    .write       (write[1]),
    .addr        (addr[1]),
    .write_data  (write_data[1]),
    .read_data   (coef_read_data)
  );

  wire [1:0][63:0] read_data;
  assign read_data[0] = {32'd0, bank_read_data};
  assign read_data[1] = coef_read_data;

  // Macro pins
  wire [1:0] macro_clk;
  wire [1:0] macro_ce;
  wire [1:0] macro_we;
  wire [1:0][7:0] macro_addr;
  wire [1:0][63:0] macro_write_data;
  wire [1:0][63:0] macro_read_data;

  assign macro_clk[0] = bank.u_ram.clk;
  assign macro_ce[0] = bank.u_ram.ce_in;
  assign macro_we[0] = bank.u_ram.we_in;
  assign macro_addr[0] = bank.u_ram.addr_in;
  assign macro_write_data[0] = {32'd0, bank.u_ram.wd_in};
  assign macro_read_data[0] = {32'd0, bank.u_ram.rd_out};

  assign macro_clk[1] = coef.u_ram.clk;
  assign macro_ce[1] = coef.u_ram.ce_in;
  assign macro_we[1] = coef.u_ram.we_in;
  assign macro_addr[1] = coef.u_ram.addr_in;
  assign macro_write_data[1] = coef.u_ram.wd_in;
  assign macro_read_data[1] = coef.u_ram.rd_out;

  function automatic string wrapper_name(input int w);
    return w == 0 ? "tb_bank" : "coef_ram";
  endfunction

  function automatic logic [63:0] data_mask(input int w);
    return w == 0 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // Results
  int errors = 0;

  task automatic fail(input int w, input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("%t  FAIL %s, cycle %0d: %s", $realtime, wrapper_name(w), cycle, message);
    if (errors == MAX_PRINTED)
      $display("%t  further failures are counted, not printed", $realtime);
  endtask

  // Random numbers
  int unsigned random_state = 32'h2F6B_91C3;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int one_in);
    return (next_random() % one_in) == 0;
  endfunction

  function automatic logic [63:0] random_word(input int w);
    return {next_random(), next_random()} & data_mask(w);
  endfunction

  // Reference: a word read on an enabled cycle is the stored one, the old one on a write
  logic [63:0] model [2][256];
  logic known [2][256];

  // What each edge sampled
  logic [1:0] edge_enable;
  logic [1:0] edge_test_enable;
  logic [1:0] pulse_expected;
  logic [1:0] read_pending;
  logic [1:0] read_known;
  logic [1:0][7:0] read_addr;
  logic [1:0][63:0] read_expected;

  // Counts
  int expected_pulses [2] = '{0, 0};
  int observed_pulses [2] = '{0, 0};
  int enabled_cycles [2] = '{0, 0};
  int scan_only_cycles [2] = '{0, 0};
  int idle_cycles [2] = '{0, 0};
  int reads_checked [2] = '{0, 0};
  int high_phase_changes [2] = '{0, 0};

  task automatic sample_edge();
    for (int w = 0; w < 2; w++) begin
      edge_enable[w] = enable[w];
      edge_test_enable[w] = test_enable[w];
      pulse_expected[w] = enable[w] | test_enable[w];
      if (pulse_expected[w])
        expected_pulses[w]++;
      if (enable[w])
        enabled_cycles[w]++;
      else if (test_enable[w])
        scan_only_cycles[w]++;
      else
        idle_cycles[w]++;

      read_pending[w] = enable[w];
      read_addr[w] = addr[w];
      if (enable[w]) begin
        read_known[w] = known[w][addr[w]];
        read_expected[w] = model[w][addr[w]];
        if (write[w]) begin
          model[w][addr[w]] = write_data[w];
          known[w][addr[w]] = 1'b1;
        end
      end
    end
  endtask

  // Macro clock pulses. A pulse must rise on a rising clock edge and fall on the next falling one.
  int rise_cycle [2] = '{0, 0};
  realtime last_rise [2];

  task automatic macro_rise(input int w);
    observed_pulses[w]++;
    if (macro_clk[w] !== 1'b1)
      fail(w, $sformatf("macro clock rises to %b", macro_clk[w]));
    else if ($realtime != rise_time)
      fail(w, $sformatf("macro clock rises %0.3f ns after the rising clock edge", $realtime - rise_time));
    if (rise_cycle[w] == cycle)
      fail(w, "second macro clock pulse in one cycle");
    rise_cycle[w] = cycle;
    last_rise[w] = $realtime;
  endtask

  task automatic macro_fall(input int w);
    if (cycle > 0 && $realtime != fall_time)
      fail(w, $sformatf("macro clock pulse is %0.3f ns wide, not ending on the falling clock edge",
                        $realtime - last_rise[w]));
  endtask

  always @(posedge macro_clk[0]) macro_rise(0);
  always @(negedge macro_clk[0]) macro_fall(0);
  always @(posedge macro_clk[1]) macro_rise(1);
  always @(negedge macro_clk[1]) macro_fall(1);

  // Cycle checks
  task automatic check_high_phase();
    for (int w = 0; w < 2; w++)
      if (macro_clk[w] !== pulse_expected[w])
        fail(w, $sformatf("macro clock is %b in the high phase, expected %b (enable %b, test_enable %b at the edge)",
                          macro_clk[w], pulse_expected[w], edge_enable[w], edge_test_enable[w]));
  endtask

  task automatic check_low_phase();
    for (int w = 0; w < 2; w++)
      if (macro_clk[w] !== 1'b0)
        fail(w, $sformatf("macro clock is %b in the low phase", macro_clk[w]));
  endtask

  task automatic check_cycle_end();
    for (int w = 0; w < 2; w++) begin
      if (read_pending[w] && read_known[w]) begin
        reads_checked[w]++;
        if (read_data[w] !== read_expected[w])
          fail(w, $sformatf("read of address %h returns %h, expected %h", read_addr[w], read_data[w],
                            read_expected[w]));
      end
      if (macro_read_data[w] !== read_data[w])
        fail(w, $sformatf("read_data %h, macro rd_out %h", read_data[w], macro_read_data[w]));
      if (macro_ce[w] !== enable[w])
        fail(w, $sformatf("macro ce_in %b, enable %b", macro_ce[w], enable[w]));
      if (macro_we[w] !== write[w])
        fail(w, $sformatf("macro we_in %b, write %b", macro_we[w], write[w]));
      if (macro_addr[w] !== addr[w])
        fail(w, $sformatf("macro addr_in %h, addr %h", macro_addr[w], addr[w]));
      if (macro_write_data[w] !== write_data[w])
        fail(w, $sformatf("macro wd_in %h, write_data %h", macro_write_data[w], write_data[w]));
    end
  endtask

  // Inputs for the next edge. They arrive at a random time in the cycle, in the high phase as from a flop or in
  // the low phase, and on some cycles random values come first, early in the high phase.
  logic [1:0] next_test_enable;
  logic [1:0] next_enable;
  logic [1:0] next_write;
  logic [1:0][7:0] next_addr;
  logic [1:0][63:0] next_write_data;
  logic [1:0] junk;
  realtime drive_delay [2];

  task automatic plan_timing(input int w);
    drive_delay[w] = (100 + next_random() % 850) / 1000.0;
    junk[w] = chance(4);
    if (junk[w] || (drive_delay[w] < HALF_PERIOD_NS
                    && (next_enable[w] != enable[w] || next_test_enable[w] != test_enable[w])))
      high_phase_changes[w]++;
  endtask

  task automatic plan_fill(input int index);
    for (int w = 0; w < 2; w++) begin
      next_test_enable[w] = 1'b0;
      next_enable[w] = 1'b1;
      next_write[w] = 1'b1;
      next_addr[w] = 8'(index);
      next_write_data[w] = random_word(w);
      plan_timing(w);
    end
  endtask

  task automatic plan_random();
    for (int w = 0; w < 2; w++) begin
      next_test_enable[w] = chance(4);
      next_enable[w] = chance(2);
      next_write[w] = chance(2);
      next_addr[w] = 8'(next_random());
      next_write_data[w] = random_word(w);
      plan_timing(w);
    end
  endtask

  task automatic apply(input int w);
    test_enable[w] = next_test_enable[w];
    enable[w] = next_enable[w];
    write[w] = next_write[w];
    addr[w] = next_addr[w];
    write_data[w] = next_write_data[w];
  endtask

  task automatic apply_junk(input int w);
    test_enable[w] = chance(2);
    enable[w] = chance(2);
    write[w] = chance(2);
    addr[w] = 8'(next_random());
  endtask

  task automatic finish_bench();
    for (int w = 0; w < 2; w++) begin
      $display("  %s cycles: %0d enabled, %0d scan only, %0d idle, %0d with inputs moving while clk is high, %0d reads checked",
               wrapper_name(w), enabled_cycles[w], scan_only_cycles[w], idle_cycles[w], high_phase_changes[w],
               reads_checked[w]);
      $display("  %s pulses: %0d expected, %0d observed", wrapper_name(w), expected_pulses[w],
               observed_pulses[w]);
    end
    // The count failures print past the limit, as the verdict rests on them
    for (int w = 0; w < 2; w++)
      if (observed_pulses[w] != expected_pulses[w]) begin
        errors++;
        $display("%t  FAIL %s: %0d macro clock pulses observed, %0d expected", $realtime, wrapper_name(w),
                 observed_pulses[w], expected_pulses[w]);
      end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int w = 0; w < 2; w++)
      for (int a = 0; a < 256; a++)
        known[w][a] = 1'b0;

    // The inputs start unknown and take their first values with clk low, because the gate's latch only follows
    // a change of its inputs.
    #(CHECK_NS);
    plan_fill(0);
    apply(0);
    apply(1);

    for (int i = 0; i < FILL_CYCLES + RANDOM_CYCLES; i++) begin
      @(posedge clk);
      sample_edge();
      if (i + 1 < FILL_CYCLES)
        plan_fill(i + 1);
      else
        plan_random();
      fork
        begin
          #(CHECK_NS);
          check_high_phase();
        end
        begin
          #(HALF_PERIOD_NS + CHECK_NS);
          check_low_phase();
        end
        begin
          #(END_NS);
          check_cycle_end();
        end
        begin
          if (junk[0]) begin
            #(JUNK_NS);
            apply_junk(0);
            #(drive_delay[0] - JUNK_NS);
          end else begin
            #(drive_delay[0]);
          end
          apply(0);
        end
        begin
          if (junk[1]) begin
            #(JUNK_NS);
            apply_junk(1);
            #(drive_delay[1] - JUNK_NS);
          end else begin
            #(drive_delay[1]);
          end
          apply(1);
        end
      join
    end

    finish_bench();
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("%t  FAIL time limit of %0.0f ns reached", $realtime, TIME_LIMIT_NS);
    $display("BENCH FAIL time-out");
    $finish(0);
  end

endmodule
