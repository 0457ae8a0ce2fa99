// Search and lock of the four lanes. The block locks once every lane has
// matched the marker, and from then on advance pops one symbol from every lane
// in each cycle in which all four FIFOs hold one. advance is a register
// computed a cycle ahead from the lanes' next-cycle state, so that it can drive
// clock gates, and it is kept in one copy per lane and one for the shared units.

module deskew_ctrl (
  input             clk,
  input             rst,
  input             scan_en,

  input       [3:0] lane_rst,
  input       [3:0] matched,
  input       [3:0] has_symbol_next,
  input       [3:0] overflow,
  input       [3:0] dry,

  output reg        locked,
  output reg  [3:0] advance_lane,
  output reg        advance_shared,
  output reg        flush,
  output reg        load_first,
  output            load_segment,
  output reg [31:0] stage0_symbol,
  output reg  [2:0] sticky_set
);

  // Lane resets, each seen once at its rising edge
  reg  [3:0] lane_rst_previous;
  wire       lane_rst_rise;
  wire       lane_in_rst;

  always @(posedge clk) begin
    if (rst)
      lane_rst_previous <= 4'd0;
    else
      lane_rst_previous <= lane_rst;
  end

  assign lane_rst_rise = |(lane_rst & ~lane_rst_previous);
  assign lane_in_rst = |lane_rst;

  // Search: a matched lane that runs out of room restarts every lane
  wire restart;
  wire lock_start;

  assign restart = ~locked & |(matched & overflow);
  assign lock_start = ~locked & (&matched) & ~restart & ~lane_in_rst & ~flush;

  // Loss of lock
  wire lose_overflow;
  wire lose_dry;
  wire lose_lock;
  wire locked_next;

  assign lose_overflow = locked & |overflow;
  assign lose_dry = locked & |dry;
  assign lose_lock = lose_overflow | lose_dry;
  assign locked_next = lock_start | (locked & ~lose_lock & ~lane_in_rst);

  always @(posedge clk) begin
    if (rst)
      locked <= 1'b0;
    else
      locked <= locked_next;
  end

  always @(posedge clk) begin
    if (rst)
      sticky_set <= 3'd0;
    else
      sticky_set <= {lose_dry, lose_overflow, lose_lock};
  end

  // Flush on a loss of lock, a restart and the start of a lane reset
  always @(posedge clk) begin
    if (rst)
      flush <= 1'b0;
    else
      flush <= lose_lock | restart | lane_rst_rise;
  end

  // Advance, one register per consumer group. Each copy is kept, so that
  // synthesis does not merge them and each can be placed beside its lane.
  wire advance_next;

  assign advance_next = locked_next & (&has_symbol_next);

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : advance_copy
      (* keep *)
      always @(posedge clk) begin
        if (rst)
          advance_lane[lane] <= 1'b0;
        else
          advance_lane[lane] <= advance_next;
      end
    end
  endgenerate

  (* keep *)
  always @(posedge clk) begin
    if (rst)
      advance_shared <= 1'b0;
    else
      advance_shared <= advance_next;
  end

  // Symbol numbers. load_first marks symbol 0, which the first advance of a
  // lock loads into stage 0.
  always @(posedge clk) begin
    if (rst)
      load_first <= 1'b1;
    else if (lock_start)
      load_first <= 1'b1;
    else if (advance_shared)
      load_first <= 1'b0;
  end

  wire symbol_clk;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (advance_shared | rst),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always @(posedge symbol_clk) begin
    if (rst | load_first)
      stage0_symbol <= 32'd0;
    else
      stage0_symbol <= stage0_symbol + 32'd1;
  end

  assign load_segment = load_first | (stage0_symbol[5:0] == 6'd63);

endmodule
