// Unit testbench of ahb_regs for the W1C clear of STICKY against its events
`timescale 1ns / 1ps

module ahb_regs_unit_tb;

  // Clocks
  localparam real CORE_HALF = 0.47059;
  localparam real HCLK_FIRST_EDGE = 1.3;
  localparam real HCLK_HALF = 2.0;

  // AHB master timing: drive after the edge, sample just before the next one
  localparam real DRIVE_DELAY = 0.5;
  localparam real SAMPLE_DELAY = 3.25;
  localparam int WAIT_LIMIT = 64;

  localparam logic [11:0] STICKY = 12'h818;
  localparam logic [31:0] STICKY_ALL = 32'h0000_0FFB;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [2:0] WORD = 3'd2;
  localparam int MAX_PRINTED = 40;
  localparam real TIME_LIMIT_NS = 50000.0;

  // Ports
  logic hclk = 0;
  logic core_clk = 0;
  logic hresetn = 0;
  logic core_rst = 1;
  logic host_reset = 1;
  logic core_in_reset = 1;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = 0;
  logic [10:0] sticky_events = 0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] marker;
  wire [3:0] lms_enable;
  wire [3:0] lms_mu;
  wire lms_apply;
  wire access_request;
  wire access_write;
  wire [9:0] access_address;
  wire [31:0] access_write_data;

  assign hready = hreadyout;

  ahb_regs dut (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .core_in_reset     (core_in_reset),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .host_reset        (host_reset),
    .scan_en           (1'b0),
    .locked            (1'b0),
    .advance           (1'b0),
    .sticky_events     (sticky_events),
    .switch_pending    (4'd0),
    .copy_busy         (1'b0),
    .lms_pending       (1'b0),
    .lms_symbol        (32'd0),
    .marker            (marker),
    .lms_enable        (lms_enable),
    .lms_mu            (lms_mu),
    .lms_apply         (lms_apply),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (1'b0),
    .access_read_data  (32'd0)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(HCLK_FIRST_EDGE);
    forever begin
      hclk = 1;
      #(HCLK_HALF);
      hclk = 0;
      #(HCLK_HALF);
    end
  end

  // Results
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("%t  FAIL %s", $realtime, message);
  endtask

  // STICKY bit of sticky_events bit i: bit 2 of the register is reserved
  function automatic int register_bit(input int i);
    return (i < 2) ? i : i + 1;
  endfunction

  function automatic string field_name(input int i);
    case (i)
      0: return "loss_of_lock";
      1: return "overflow";
      2: return "dry";
      3, 4, 5, 6: return $sformatf("overflow_lane[%0d]", i - 3);
      default: return $sformatf("empty_lane[%0d]", i - 7);
    endcase
  endfunction

  // Core-side events, one core cycle each
  localparam int EVENT_NONE = 0;
  localparam int EVENT_NOW = 1;
  localparam int EVENT_AT_CLEAR = 2;
  localparam int EVENT_BEFORE_CLEAR = 3;

  int event_mode = EVENT_NONE;
  logic [10:0] event_mask = 0;
  int clear_strobes = 0;
  int events_driven = 0;
  logic strobe_due = 0;
  logic [10:0] sticky_at_strobe = 0;

  // White-box timing: we take the clear's cycle from the bridge's STICKY write strobe, and the cycle before it
  // from the request's arrival in the bridge.
  wire clear_strobe = dut.local_done & dut.local_sticky & dut.access_write;
  wire request_arriving = dut.request_arrived;

  always @(negedge core_clk) begin
    sticky_events <= 0;
    if (strobe_due && !clear_strobe)
      fail("the clear did not follow the request's arrival by one core cycle");
    strobe_due <= 0;
    if (clear_strobe) begin
      clear_strobes++;
      sticky_at_strobe <= dut.sticky;
    end
    case (event_mode)
      EVENT_NOW: begin
        sticky_events <= event_mask;
        events_driven++;
        event_mode <= EVENT_NONE;
      end
      EVENT_AT_CLEAR: begin
        if (clear_strobe) begin
          sticky_events <= event_mask;
          events_driven++;
          event_mode <= EVENT_NONE;
        end
      end
      EVENT_BEFORE_CLEAR: begin
        if (request_arriving) begin
          sticky_events <= event_mask;
          events_driven++;
          strobe_due <= 1;
          event_mode <= EVENT_NONE;
        end
      end
      default: ;
    endcase
  end

  task automatic pulse_event(input logic [10:0] mask);
    event_mask = mask;
    event_mode = EVENT_NOW;
    wait (event_mode == EVENT_NONE);
    repeat (2) @(posedge core_clk);
  endtask

  // AHB master, one single transfer at a time
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    logic ready;
    int waits;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = WORD;

    // Address phase
    waits = 0;
    ready = 0;
    while (!ready && waits < WAIT_LIMIT) begin
      #(SAMPLE_DELAY - DRIVE_DELAY);
      ready = hreadyout;
      @(posedge hclk);
      #(DRIVE_DELAY);
      waits++;
    end
    hsel = 0;
    htrans = IDLE;
    hwdata = write_data;

    // Data phase
    waits = 0;
    ready = 0;
    read_data = 32'hX;
    error = 1;
    while (!ready && waits < WAIT_LIMIT) begin
      #(SAMPLE_DELAY - DRIVE_DELAY);
      ready = hreadyout;
      read_data = hrdata;
      error = hresp;
      @(posedge hclk);
      if (!ready)
        #(DRIVE_DELAY);
      waits++;
    end
    if (!ready)
      fail($sformatf("transfer to 0x%03h got no answer in %0d hclk cycles", address, WAIT_LIMIT));
  endtask

  task automatic write_sticky(input logic [31:0] value, input string what);
    logic [31:0] unused;
    logic error;

    ahb_transfer(1, STICKY, value, unused, error);
    if (error !== 0)
      fail($sformatf("%s: write of 0x%03h to STICKY got ERROR", what, value));
  endtask

  task automatic check_sticky(input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic error;

    ahb_transfer(0, STICKY, 0, value, error);
    if (error !== 0)
      fail($sformatf("%s: read of STICKY got ERROR", what));
    else if (value !== expected)
      fail($sformatf("%s: STICKY reads 0x%03h, expected 0x%03h", what, value, expected));
  endtask

  // A W1C write with an event timed against its clear
  task automatic write_sticky_with_event(input logic [31:0] value, input int mode, input logic [10:0] mask,
                                         input string what);
    int strobes;
    int driven;

    strobes = clear_strobes;
    driven = events_driven;
    event_mask = mask;
    event_mode = mode;
    write_sticky(value, what);
    repeat (2) @(posedge core_clk);
    if (clear_strobes != strobes + 1)
      fail($sformatf("%s: %0d clear strobes seen for one write", what, clear_strobes - strobes));
    if (events_driven != driven + 1)
      fail($sformatf("%s: the event was not driven", what));
    event_mode = EVENT_NONE;
  endtask

  initial begin
    int i;
    logic [31:0] bit_value;
    string what;

    $timeformat(-9, 3, " ns", 12);

    // Resets, the core's seen in hclk a little later
    #40;
    @(negedge hclk);
    hresetn = 1;
    @(negedge core_clk);
    host_reset = 0;
    core_rst = 0;
    repeat (3) @(negedge hclk);
    core_in_reset = 0;
    repeat (2) @(posedge hclk);

    check_sticky(0, "after reset");

    // Every bit set and read back, reserved bits at 0, writes of 0 doing nothing
    pulse_event(11'h7FF);
    check_sticky(STICKY_ALL, "all events");
    write_sticky(0, "write of 0");
    check_sticky(STICKY_ALL, "after a write of 0");
    write_sticky(32'hFFFF_FFFF, "clear of every bit");
    check_sticky(0, "after a clear of every bit");

    for (i = 0; i < 11; i++) begin
      bit_value = 32'd1 << register_bit(i);

      // A clear without an event clears its bit alone
      what = $sformatf("%s, clear alone", field_name(i));
      pulse_event(11'h7FF);
      write_sticky(bit_value, what);
      check_sticky(STICKY_ALL & ~bit_value, what);
      write_sticky(STICKY_ALL, what);
      check_sticky(0, what);

      // An event one cycle before the clear is cleared
      what = $sformatf("%s, event one cycle before the clear", field_name(i));
      write_sticky_with_event(bit_value, EVENT_BEFORE_CLEAR, 11'd1 << i, what);
      if (sticky_at_strobe !== (11'd1 << i))
        fail($sformatf("%s: sticky 0x%03h in the clear's cycle, expected the event's bit", what, sticky_at_strobe));
      check_sticky(0, what);

      // An event in the clear's cycle keeps its bit
      what = $sformatf("%s, event in the cycle of its clear", field_name(i));
      pulse_event(11'd1 << i);
      check_sticky(bit_value, $sformatf("%s, set by its event", field_name(i)));
      write_sticky_with_event(bit_value, EVENT_AT_CLEAR, 11'd1 << i, what);
      check_sticky(bit_value, what);

      // The same, with every bit set and cleared by one write
      what = $sformatf("%s, event in the cycle of a clear of every bit", field_name(i));
      pulse_event(11'h7FF);
      write_sticky_with_event(STICKY_ALL, EVENT_AT_CLEAR, 11'd1 << i, what);
      check_sticky(bit_value, what);
      write_sticky(STICKY_ALL, what);
      check_sticky(0, what);
    end

    // An hclk reset keeps every bit, a core reset clears them
    pulse_event(11'h7FF);
    @(negedge hclk);
    hresetn = 0;
    @(negedge core_clk);
    host_reset = 1;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    @(negedge core_clk);
    host_reset = 0;
    repeat (2) @(posedge hclk);
    check_sticky(STICKY_ALL, "after an hclk reset");

    @(negedge core_clk);
    core_rst = 1;
    @(negedge hclk);
    core_in_reset = 1;
    repeat (4) @(negedge hclk);
    @(negedge core_clk);
    core_rst = 0;
    repeat (3) @(negedge hclk);
    core_in_reset = 0;
    repeat (2) @(posedge hclk);
    check_sticky(0, "after a core reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("FAIL time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $display("BENCH FAIL time-out");
    $finish(0);
  end

endmodule
