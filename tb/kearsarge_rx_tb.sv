// Kearsarge-RX top-level testbench, checked against the reference model's cases in tests/cases/<test>/

`timescale 1ns / 1ps

module kearsarge_rx_tb;

  localparam real PI = 3.141592653589793;
  localparam int MAX_WORDS = 4608;
  localparam int MAX_GROUPS = 8192;
  localparam int MAX_ROWS = 64;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] DEFAULT_MARKER = 32'hD86C_2793;
  localparam logic [31:0] DEFAULT_CONFIG = 32'h0000_0400;

  // Lead of a timed command, in symbols, over SYMBOL_COUNT. Stage 9 holds symbol count - 10, so an apply sent
  // 22 symbols ahead of a boundary lands mid-segment. Stage 1 holds count - 2, so a load sent 56 symbols ahead
  // lands 6 symbols into the segment before it and has about 58 advances to copy the set.
  localparam int APPLY_LEAD = 22;
  localparam int LOAD_LEAD = 56;

  // Register map
  localparam logic [11:0] CONFIG = 12'h800;
  localparam logic [11:0] MARKER = 12'h804;
  localparam logic [11:0] HSTATUS = 12'h808;
  localparam logic [11:0] APPLY = 12'h80C;
  localparam logic [11:0] LOAD = 12'h810;
  localparam logic [11:0] STATUS = 12'h814;
  localparam logic [11:0] STICKY = 12'h818;
  localparam logic [11:0] SYMBOL_COUNT = 12'h81C;
  localparam logic [11:0] LMS_SYMBOL = 12'h820;
  localparam logic [11:0] SWITCH_SYMBOL = 12'h830;
  localparam logic [11:0] COEF = 12'h900;

  // Slots of params.hex, in the order that model/make_cases.py writes them
  localparam int LOCKS = 3;
  localparam int SLOT_MARKER = 0;
  localparam int SLOT_LOCKS = 1;
  localparam int SLOT_START_CONFIG = 2;
  localparam int SLOT_SRAM_ROWS = 3;
  localparam int SLOT_START_LOADS = 4;
  localparam int SLOT_DECISIONS = 5;
  localparam int SLOT_TAPS = SLOT_DECISIONS + LOCKS;
  localparam int SLOT_WORDS = SLOT_TAPS + 1;
  localparam int SLOT_START_LOAD = SLOT_WORDS + 4 * LOCKS;
  localparam int SLOT_MID_LOADS = SLOT_START_LOAD + 4;
  localparam int SLOT_MID_LOAD = SLOT_MID_LOADS + 1;
  localparam int SLOT_FREEZE_CONFIG = SLOT_MID_LOAD + 6;
  localparam int SLOT_FREEZE_SYMBOL = SLOT_FREEZE_CONFIG + 1;
  localparam int SLOT_COEFFICIENTS = SLOT_FREEZE_SYMBOL + 1;

  // Ports
  logic [3:0] lane_clk = '0;
  logic [23:0] lane_data [4];
  logic [3:0] lane_rst_n = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [7:0] dec_data;
  wire dec_valid;
  wire [12:0] scan_out;

  kearsarge_rx dut (
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_data0(lane_data[0]),
    .lane_data1(lane_data[1]),
    .lane_data2(lane_data[2]),
    .lane_data3(lane_data[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // Case data
  string test;
  string folder;
  logic [31:0] params [40];
  logic [23:0] words [LOCKS][4][MAX_WORDS];
  logic [7:0] expected [LOCKS][MAX_GROUPS];
  logic [31:0] coefficients [64];
  logic [79:0] sram_image [MAX_ROWS];
  int word_count [LOCKS][4];
  int decision_count [LOCKS];
  logic [23:0] word_buffer [MAX_WORDS];
  logic [7:0] group_buffer [MAX_GROUPS];

  task automatic load_case();
    folder = {"tests/cases/", test};
    $readmemh({folder, "/params.hex"}, params);
    for (int lock = 0; lock < params[SLOT_LOCKS]; lock++) begin
      for (int k = 0; k < 4; k++) begin
        word_count[lock][k] = params[SLOT_WORDS + 4 * lock + k];
        $readmemh($sformatf("%s/lane%0d_%0d.hex", folder, k, lock), word_buffer, 0, word_count[lock][k] - 1);
        for (int i = 0; i < word_count[lock][k]; i++)
          words[lock][k][i] = word_buffer[i];
      end
      decision_count[lock] = params[SLOT_DECISIONS + lock];
      $readmemh($sformatf("%s/decisions%0d.hex", folder, lock), group_buffer, 0, decision_count[lock] - 1);
      for (int i = 0; i < decision_count[lock]; i++)
        expected[lock][i] = group_buffer[i];
    end
    if (params[SLOT_SRAM_ROWS] > 0)
      $readmemh({folder, "/sram.hex"}, sram_image, 0, params[SLOT_SRAM_ROWS] - 1);
    if (params[SLOT_COEFFICIENTS] != 0)
      $readmemh({folder, "/coefficients.hex"}, coefficients);
  endtask

  // Errors and the verdict. epoch is the lock whose groups are expected (-1 for none), checked counts its
  // groups, and stream_done is set once all of them have been checked.
  int errors = 0;
  int epoch = -1;
  int checked = 0;
  int groups_seen = 0;
  bit watch_hold = 1'b0;
  bit stream_done = 1'b0;
  logic [7:0] held_data = '0;

  function automatic void report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("test %s: %0d decision groups seen, %0d checked in lock %0d", test, groups_seen, checked, epoch);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  initial begin
    wait (errors >= ERROR_LIMIT);
    finish_run();
  end

  // Core and AHB clocks
  real core_period = 0.94118;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period > 0.9 && period < 1.0)
      core_period = period;
    #0.21;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #2.0 hclk = ~hclk;
  end

  // Lane clocks and words: each lane has its own period, phase and sinusoidal wander, and all four skip the
  // edges that fall in a pause. A word changes on the falling edge, so it is stable around the rising one.
  real lane_period [4] = '{2.0, 2.0, 2.0, 2.0};
  real lane_phase [4] = '{0.13, 0.71, 1.37, 1.92};
  real wander_amplitude [4] = '{0.0, 0.0, 0.0, 0.0};
  real wander_period [4] = '{1700.0, 2300.0, 1100.0, 2900.0};
  real pause_from = 0.0;
  real pause_to = 0.0;
  int lane_lock [4] = '{-1, -1, -1, -1};
  int lane_index [4] = '{0, 0, 0, 0};

  function automatic logic [23:0] next_word(input int k);
    int lock;
    lock = lane_lock[k];
    if (lock < 0)
      return 24'h0;
    if (lane_index[k] >= word_count[lock][k]) begin
      if (!stream_done)
        report($sformatf("lane %0d ran out of words of lock %0d", k, lock));
      lane_lock[k] = -1;
      return 24'h0;
    end
    lane_index[k]++;
    return words[lock][k][lane_index[k] - 1];
  endfunction

  task automatic drive_lane(input int k);
    real ideal;
    real edge_time;
    ideal = lane_phase[k];
    lane_data[k] = 24'h0;
    forever begin
      ideal += lane_period[k];
      edge_time = ideal + wander_amplitude[k] * $sin(2.0 * PI * ideal / wander_period[k]);
      if (edge_time >= pause_from && edge_time < pause_to)
        continue;
      if (edge_time < $realtime + 0.05)
        edge_time = $realtime + 0.05;
      #(edge_time - $realtime);
      lane_clk[k] = 1'b1;
      #(lane_period[k] / 2.0);
      lane_clk[k] = 1'b0;
      lane_data[k] = next_word(k);
    end
  endtask

  initial drive_lane(0);
  initial drive_lane(1);
  initial drive_lane(2);
  initial drive_lane(3);

  task automatic start_streams(input int lock);
    for (int k = 0; k < 4; k++) begin
      lane_index[k] = 0;
      lane_lock[k] = lock;
    end
  endtask

  // The outputs are judged only once the first core reset has acted: its two synchronizer stages and the output
  // register take three core cycles, and the reset is held for at least eight. Before that a netlist may start
  // from any state.
  int reset_cycles = 0;
  logic reset_acted = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n && reset_cycles < 8)
      reset_cycles++;
    if (reset_cycles >= 8)
      reset_acted = 1'b1;
  end

  // Decision checker: every valid group is compared in order with the expected groups of the current lock,
  // whose first group is symbol 0. dec_data must hold while dec_valid is low.
  always @(negedge core_clk) begin
    if (!reset_acted) begin
      // Not yet judged
    end else if (dec_valid) begin
      groups_seen++;
      if (epoch < 0) begin
        report($sformatf("decision group %02x while no lock is expected", dec_data));
      end else if (checked < decision_count[epoch]) begin
        if (dec_data != expected[epoch][checked])
          report($sformatf("lock %0d symbol %0d: dec_data %02x, expected %02x", epoch, checked, dec_data,
                           expected[epoch][checked]));
      end else if (!stream_done) begin
        report($sformatf("decision group beyond the %0d expected in lock %0d", decision_count[epoch], epoch));
      end
      checked++;
    end else if (watch_hold && dec_data != held_data) begin
      report($sformatf("dec_data changed from %02x to %02x while dec_valid was low", held_data, dec_data));
    end
    held_data = dec_data;
  end

  function automatic void start_epoch(input int lock);
    epoch = lock;
    checked = 0;
    stream_done = 1'b0;
  endfunction

  task automatic wait_groups(input int count);
    wait (checked >= count);
    @(posedge hclk);
  endtask

  // Every expected group of the lock has been checked. The lanes send more words than that, so the groups
  // that follow are not compared.
  task automatic wait_all();
    wait (checked >= decision_count[epoch]);
    stream_done = 1'b1;
    @(posedge hclk);
  endtask

  task automatic idle(input real time_ns);
    #(time_ns);
    @(posedge hclk);
  endtask

  // AHB-Lite master. Each task starts just after a rising edge of hclk and returns just after the edge that
  // completes the transfer. Inputs change 0.5 ns after the edge, since the simulator runs a non-blocking
  // assignment in an initial block as a blocking one.
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                     output logic [31:0] read_data, output logic error);
    int waits;
    #0.5;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);

    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    waits = 0;
    @(negedge hclk);
    while (!hreadyout) begin
      waits++;
      if (waits > 200) begin
        report($sformatf("AHB transfer to %03x never completed", address));
        break;
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    error = hresp;
    @(posedge hclk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    ahb(1'b1, address, value, unused, error);
    if (error)
      report($sformatf("write of %08x to %03x got ERROR", value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb(1'b0, address, 32'h0, value, error);
    if (error)
      report($sformatf("read of %03x got ERROR", address));
  endtask

  task automatic expect_error(input logic [11:0] address, input string what);
    logic [31:0] unused;
    logic error;
    ahb(1'b0, address, 32'h0, unused, error);
    if (!error)
      report($sformatf("%s: read of %03x did not get ERROR", what, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != value)
      report($sformatf("%s: %03x reads %08x under mask %08x, expected %08x", what, address, data & mask, mask,
                       value));
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input real timeout_ns, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_register(address, data);
      if ((data & mask) == value)
        break;
      if ($realtime > limit) begin
        report($sformatf("%s: %03x still reads %08x after %0.0f ns", what, address, data, timeout_ns));
        break;
      end
    end
  endtask

  // A command timed against the symbol stream. The read of SYMBOL_COUNT and the write travel the same request
  // path, so the write reaches the core about (write start - read start) / symbol time after the count was taken.
  task automatic timed_write(input logic [11:0] address, input logic [31:0] value, input int target,
                             input string what);
    logic [31:0] count;
    realtime start;
    forever begin
      start = $realtime;
      read_register(SYMBOL_COUNT, count);
      if (int'(count) > target - 12) begin
        report($sformatf("%s: SYMBOL_COUNT %0d already past the target %0d", what, count, target));
        break;
      end
      if (int'(count) >= target - 300)
        break;
      idle(40.0);
    end
    while ($realtime - start < real'(target - int'(count)) * lane_period[0] / 2.0 - 2.0)
      @(posedge hclk);
    write_register(address, value);
  endtask

  // Configuration as firmware does it: marker and LMS settings applied, kernel sets stored and loaded
  task automatic write_sram();
    for (int i = 0; i < params[SLOT_SRAM_ROWS]; i++) begin
      write_register({1'b0, sram_image[i][71:64], 3'b000}, sram_image[i][31:0]);
      write_register({1'b0, sram_image[i][71:64], 3'b100}, sram_image[i][63:32]);
    end
  endtask

  task automatic configure(input bit store);
    logic [3:0] lanes;
    if (store)
      write_sram();
    if (params[SLOT_MARKER] != DEFAULT_MARKER)
      write_register(MARKER, params[SLOT_MARKER]);
    write_register(CONFIG, params[SLOT_START_CONFIG]);
    write_register(APPLY, 32'h1);
    lanes = '0;
    for (int i = 0; i < params[SLOT_START_LOADS]; i++) begin
      write_register(LOAD, params[SLOT_START_LOAD + i]);
      lanes |= params[SLOT_START_LOAD + i][3:0];
    end
    poll_register(STATUS, 32'h100, 32'h0, 2000.0, "copy engine idle");
    expect_register(STATUS, 32'hF1, {24'h0, lanes, 4'h0}, "switches armed before lock");
  endtask

  task automatic check_coefficients(input string when);
    logic [31:0] value;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 16; i++) begin
        read_register(COEF + 12'(64 * k + 4 * i), value);
        if (value != coefficients[16 * k + i])
          report($sformatf("%s: lane %0d coefficient %0d reads %08x, expected %08x", when, k, i, value,
                           coefficients[16 * k + i]));
      end
  endtask

  task automatic freeze_lms();
    write_register(CONFIG, params[SLOT_FREEZE_CONFIG]);
    timed_write(APPLY, 32'h1, params[SLOT_FREEZE_SYMBOL] - APPLY_LEAD, "LMS freeze");
    poll_register(STATUS, 32'h200, 32'h0, 400.0, "LMS settings taken");
    expect_register(LMS_SYMBOL, 32'hFFFF_FFFF, params[SLOT_FREEZE_SYMBOL], "LMS_SYMBOL of the freeze");
  endtask

  task automatic reset_all();
    #40.0;
    lane_rst_n = 4'hF;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    #20.3;
    core_rst_n = 1'b1;
    @(posedge hclk);
    poll_register(HSTATUS, 32'h1, 32'h0, 200.0, "core out of reset");
    expect_register(HSTATUS, 32'h3, 32'h2, "HSTATUS after power-up");
    write_register(HSTATUS, 32'h2);
    expect_register(HSTATUS, 32'h3, 32'h0, "HSTATUS after clearing core_reset_seen");
    expect_register(STATUS, 32'h3F1, 32'h0, "STATUS after reset");
    expect_error(12'h824, "unmapped address");
    watch_hold = 1'b1;
  endtask

  // Tests

  task automatic test_workload();
    int first;
    int throughput;
    realtime window_start;
    start_epoch(0);
    start_streams(0);
    wait_groups(1);
    expect_register(STATUS, 32'h1, 32'h1, "locked");
    expect_register(LMS_SYMBOL, 32'hFFFF_FFFF, 32'h0, "LMS_SYMBOL of the apply before lock");
    for (int k = 0; k < 4; k++)
      expect_register(SWITCH_SYMBOL + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "SWITCH_SYMBOL of the load before lock");
    wait_groups(300);

    first = groups_seen;
    window_start = $realtime;
    #4000.0;
    throughput = int'($floor(real'((groups_seen - first) * 8) * 1000.0 / ($realtime - window_start)));
    @(posedge hclk);
    $display("FIGURE throughput_mbps %0d", throughput);
    if (throughput < 7990)
      report($sformatf("throughput %0d Mb/s is below 7990", throughput));

    freeze_lms();
    check_coefficients("after the LMS freeze");
    wait_all();
    expect_register(STICKY, 32'hF, 32'h0, "STICKY at the end");
  endtask

  task automatic test_steady();
    start_epoch(0);
    start_streams(0);
    wait_all();
    expect_register(LMS_SYMBOL, 32'hFFFF_FFFF, 32'h0, "LMS_SYMBOL of the apply before lock");
    expect_register(STICKY, 32'hF, 32'h0, "STICKY at the end");
    expect_register(STATUS, 32'h1, 32'h1, "locked at the end");
  endtask

  // The link has left the lock before: the lanes restart their streams with the next lock's words, and its
  // first valid group must be symbol 0. The run ends after the last lock, else after 600 groups.
  task automatic relock(input int lock, input string why, input logic [3:0] sticky, input bit readback);
    logic [31:0] data;
    start_epoch(lock);
    if (sticky != 0) begin
      read_register(STICKY, data);
      $display("%s: STICKY %x", why, data[3:0]);
      if ((data & {28'h0, sticky}) == 0 || !data[0])
        report($sformatf("%s: STICKY reads %08x", why, data));
      write_register(STICKY, 32'hF);
    end
    start_streams(lock);
    if (readback) begin
      wait_groups(1);
      check_coefficients({"after the ", why});
    end
    if (lock + 1 < params[SLOT_LOCKS]) begin
      wait_groups(600);
    end else begin
      wait_all();
      expect_register(STICKY, 32'hF, 32'h0, "STICKY after the relock");
      expect_register(STATUS, 32'h1, 32'h1, "locked after the relock");
    end
  endtask

  // One lane at another frequency: lane 1 at +2% overflows its own buffers, and lane 2 at -2% lets the
  // others overflow theirs.
  task automatic test_lane_offset();
    start_epoch(0);
    start_streams(0);
    wait_groups(600);
    lane_period[1] = 2.0 / 1.02;
    poll_register(STICKY, 32'h1, 32'h1, 3000.0, "loss of lock with lane 1 at +2%");
    lane_period[1] = 2.0;
    relock(1, "lane 1 at +2%", 4'b0110, 1'b0);

    lane_period[2] = 2.0 / 0.98;
    poll_register(STICKY, 32'h1, 32'h1, 3000.0, "loss of lock with lane 2 at -2%");
    lane_period[2] = 2.0;
    relock(2, "lane 2 at -2%", 4'b0110, 1'b0);
  endtask

  task automatic test_pause();
    start_epoch(0);
    start_streams(0);
    wait_groups(600);
    pause_from = $realtime + 5.0;
    pause_to = pause_from + 12.0;
    idle(200.0);
    expect_register(STICKY, 32'hF, 32'h0, "STICKY after a 12 ns pause");
    expect_register(STATUS, 32'h1, 32'h1, "locked after a 12 ns pause");
    wait_groups(1300);

    pause_from = $realtime + 5.0;
    pause_to = pause_from + 48.0;
    #25.0;
    start_epoch(-1);
    #(pause_to - $realtime);
    @(posedge hclk);
    relock(1, "48 ns pause", 4'b1000, 1'b0);
  endtask

  // Kernel sets loaded mid-traffic, each timed just after a segment start so that it switches at the next
  // one. With hclk_reset, hresetn is asserted alone while the first copy runs.
  task automatic test_switch(input bit hclk_reset);
    int lane;
    int symbol;
    logic [31:0] count_before;
    logic [31:0] data;
    start_epoch(0);
    start_streams(0);
    wait_groups(100);
    read_register(SYMBOL_COUNT, count_before);
    for (int i = 0; i < params[SLOT_MID_LOADS]; i++) begin
      symbol = params[SLOT_MID_LOAD + 3 * i + 1];
      lane = params[SLOT_MID_LOAD + 3 * i + 2];
      timed_write(LOAD, params[SLOT_MID_LOAD + 3 * i], symbol - LOAD_LEAD, "LOAD");

      if (hclk_reset && i == 0) begin
        #0.5;
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        read_register(SYMBOL_COUNT, data);
        if (data <= count_before)
          report($sformatf("first read after hresetn: SYMBOL_COUNT %0d, was %0d before", data, count_before));
        expect_register(CONFIG, 32'hFFFF_FFFF, DEFAULT_CONFIG, "CONFIG after hresetn");
        expect_register(MARKER, 32'hFFFF_FFFF, DEFAULT_MARKER, "MARKER after hresetn");
      end

      poll_register(STATUS, 32'h1 << (4 + lane), 32'h0, 1000.0, "switch done");
      expect_register(SWITCH_SYMBOL + 12'(4 * lane), 32'hFFFF_FFFF, symbol, "SWITCH_SYMBOL");
    end
    freeze_lms();
    check_coefficients("after the switches and the LMS freeze");
    wait_all();
    expect_register(STICKY, 32'hF, 32'h0, "STICKY at the end");
  endtask

  task automatic test_lane_reset();
    start_epoch(0);
    start_streams(0);
    wait_groups(600);
    #0.37;
    lane_rst_n[2] = 1'b0;
    #32.0;
    lane_rst_n[2] = 1'b1;
    @(posedge hclk);
    relock(1, "lane 2 reset", 4'b0000, 1'b1);
  endtask

  // A core reset alone, or every reset together, for the minimum 32 ns in mid-traffic. Firmware then sees
  // core_reset_seen, applies the configuration and loads the kernel sets again.
  task automatic test_reset(input bit together);
    start_epoch(0);
    start_streams(0);
    wait_groups(600);
    if (together) begin
      #0.5;
      core_rst_n = 1'b0;
      lane_rst_n = 4'h0;
      hresetn = 1'b0;
      watch_hold = 1'b0;
      #5.0;
      start_epoch(-1);
      repeat (7) @(posedge hclk);
      #0.5;
      core_rst_n = 1'b1;
      lane_rst_n = 4'hF;
      hresetn = 1'b1;
      expect_register(CONFIG, 32'hFFFF_FFFF, DEFAULT_CONFIG, "first read after hresetn");
      expect_register(MARKER, 32'hFFFF_FFFF, DEFAULT_MARKER, "MARKER after hresetn");
    end else begin
      #0.29;
      core_rst_n = 1'b0;
      watch_hold = 1'b0;
      #5.0;
      start_epoch(-1);
      #27.0;
      core_rst_n = 1'b1;
    end
    #10.0;
    if (dec_data != 8'h0 || dec_valid)
      report($sformatf("dec_data %02x, dec_valid %b after the core reset", dec_data, dec_valid));
    watch_hold = 1'b1;
    @(posedge hclk);

    poll_register(HSTATUS, 32'h1, 32'h0, 200.0, "core out of reset");
    expect_register(SYMBOL_COUNT, 32'hFFFF_FFFF, 32'h0, "first read after the core reset");
    if (!together)
      expect_register(HSTATUS, 32'h3, 32'h2, "HSTATUS after the core reset");
    write_register(HSTATUS, 32'h2);
    expect_register(STICKY, 32'hF, 32'h0, "STICKY after the core reset");
    expect_register(STATUS, 32'h3F1, 32'h0, "STATUS after the core reset");
    expect_register(COEF + 12'h004, 32'hFFFF_FFFF, 32'h4000, "lane 0 tap 1 after the core reset");
    expect_register(COEF + 12'h038, 32'hFFFF_FFFF, 32'h1000, "lane 0 h0 after the core reset");
    expect_register(COEF + 12'h0C0, 32'hFFFF_FFFF, 32'h0, "lane 3 tap 0 after the core reset");

    configure(1'b0);
    relock(1, together ? "reset of every domain" : "core reset", 4'b0000, 1'b1);
  endtask

  // Lane clocks per test: phases, wander and frequency
  task automatic set_lanes(input real period, input real wander);
    for (int k = 0; k < 4; k++) begin
      lane_period[k] = period;
      wander_amplitude[k] = wander;
    end
  endtask

  initial begin
    real limit;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_case();
    limit = 9000.0;
    case (test)
      "workload": begin
        set_lanes(2.0, 0.1);
        limit = 14000.0;
      end
      "ppm_fast": begin
        set_lanes(1.9996, 0.6);
        lane_phase = '{1.61, 0.42, 1.05, 0.17};
      end
      "ppm_slow": begin
        set_lanes(2.0004, 0.6);
        lane_phase = '{0.88, 1.49, 0.02, 1.21};
        wander_period = '{1300.0, 3100.0, 2100.0, 900.0};
      end
      default: set_lanes(2.0, 0.2);
    endcase

    fork
      begin
        #(limit);
        report($sformatf("watchdog: test %s still running at %0.0f ns", test, limit));
        finish_run();
      end
    join_none

    reset_all();
    configure(1'b1);
    case (test)
      "workload": test_workload();
      "ppm_fast", "ppm_slow", "spread": test_steady();
      "lane_offset": test_lane_offset();
      "switch": test_switch(1'b0);
      "hreset": test_switch(1'b1);
      "pause": test_pause();
      "lane_reset": test_lane_reset();
      "core_reset": test_reset(1'b0);
      "all_reset": test_reset(1'b1);
      default: report($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
