// Feedforward equalizer of one lane, stages 1 to 4 of the lane pipeline. Each
// advance shifts a symbol into a delay line of FFE_TAPS + 16 samples, multiplies
// the first FFE_TAPS samples and the two Volterra operands by the active
// coefficients, reduces the products to a carry-save pair and rounds the sum to
// the 10-bit output. The active set takes the shadow set at an armed segment
// start, and the LMS update terms are subtracted from it between switches.

module lane_ffe #(
  parameter LANE     = 0,
  parameter FFE_TAPS = 8
) (
  input                            clk,
  input                            rst,
  input                            scan_en,
  input                            advance,
  input                            flush,

  input                      [5:0] sym_even,
  input                      [5:0] sym_odd,
  input                            sym_valid,
  input                            sym_first,
  input                            sym_segment,

  input                            shadow_write,
  input                      [4:0] shadow_addr,
  input                     [15:0] shadow_data,
  input                            switch_armed,
  output                           switch_now,
  output reg                       set_tag,

  input                            update_valid,
  input                      [1:0] update_lane,
  input                            update_tag,
  input  [(FFE_TAPS + 2) * 13 - 1:0] update_delta,

  output reg                       tree_valid,
  output reg                       tree_tag,
  output reg                 [9:0] sum_y,
  output reg                       sum_valid,
  output reg                       sum_first,
  output reg                       sum_tag,
  output      [FFE_TAPS * 6 - 1:0] window_x,

  input                      [3:0] coef_read_addr,
  output                    [15:0] coef_read_data
);

  localparam LINE_LENGTH = FFE_TAPS + 16;
  localparam WEIGHTS     = FFE_TAPS + 2;
  localparam SUM_BITS    = 21;

  localparam [WEIGHTS*16-1:0]   DEFAULT_WEIGHTS = {{(WEIGHTS - 2) * 16{1'b0}}, 16'h4000, 16'h0000};
  localparam [31:0]             DEFAULT_CHANNEL = {16'h0000, 16'h1000};
  localparam [WEIGHTS*16+31:0]  DEFAULT_SET     = {DEFAULT_CHANNEL, DEFAULT_WEIGHTS};
  localparam [SUM_BITS-1:0]     ROUNDING        = 21'd16;

  genvar index;
  integer position;

  // Full adder on whole vectors, for the carry-save tree
  function [SUM_BITS-1:0] save_bits;
    input [SUM_BITS-1:0] a;
    input [SUM_BITS-1:0] b;
    input [SUM_BITS-1:0] c;
    begin
      save_bits = a ^ b ^ c;
    end
  endfunction

  function [SUM_BITS-1:0] carry_bits;
    input [SUM_BITS-1:0] a;
    input [SUM_BITS-1:0] b;
    input [SUM_BITS-1:0] c;
    begin
      carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // Pipeline clock
  wire pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Active set: taps and v0, v1 in one vector (the LMS order), h0 and h1 apart
  reg  [WEIGHTS*16-1:0] active_weight;
  reg            [31:0] active_channel;
  wire [WEIGHTS*16+31:0] shadow_set;
  wire [WEIGHTS*16-1:0] adapted_weight;

  // Stage 1: delay line, position i in bits 6i+5:6i
  reg [LINE_LENGTH*6-1:0] delay_line;
  reg               [7:0] line_q0;
  reg               [7:0] line_q1;
  reg                     line_valid;
  reg                     line_first;

  wire signed [11:0] even_square;
  wire signed [11:0] even_by_previous;

  assign even_square = $signed(sym_even) * $signed(sym_even);
  assign even_by_previous = $signed(sym_even) * $signed(delay_line[5:0]);

  // The first symbol of a lock clears the older samples, so that samples
  // before s[0] read as zero in the products and in the LMS window.
  always @(posedge pipeline_clk) begin
    delay_line[11:0] <= {sym_even, sym_odd};
    if (sym_first)
      delay_line[LINE_LENGTH*6-1:12] <= {(LINE_LENGTH - 2) * 6{1'b0}};
    else
      delay_line[LINE_LENGTH*6-1:12] <= delay_line[LINE_LENGTH*6-13:0];
    line_q0 <= even_square[11:4];
    if (sym_first)
      line_q1 <= 8'd0;
    else
      line_q1 <= even_by_previous[11:4];
  end

  assign window_x = delay_line[LINE_LENGTH*6-1:96];

  // Stage 2: products, with coefficient bits 15:6 as the multiplier operand
  reg [FFE_TAPS*16-1:0] tap_product;
  reg            [16:0] volterra_product0;
  reg            [16:0] volterra_product1;
  reg                   product_valid;
  reg                   product_first;
  reg                   product_tag;

  always @(posedge pipeline_clk) begin
    for (position = 0; position < FFE_TAPS; position = position + 1)
      tap_product[position*16 +: 16] <= $signed(delay_line[position*6 +: 6]) * $signed(active_weight[position*16+6 +: 10]);
    volterra_product0 <= $signed(line_q0) * $signed(active_weight[FFE_TAPS*16+6 +: 10]);
    volterra_product1 <= $signed(line_q1) * $signed(active_weight[FFE_TAPS*16+22 +: 10]);
  end

  // Stage 3: carry-save tree, 14 operands whatever the tap count, so that
  // its depth and the stage latencies stay the same over 6 to 12 taps
  wire [SUM_BITS-1:0] operand [0:13];

  generate
    for (index = 0; index < 12; index = index + 1) begin : tap_operand
      if (index < FFE_TAPS) begin : used
        assign operand[index] = {{SUM_BITS - 16{tap_product[index*16+15]}}, tap_product[index*16 +: 16]};
      end else begin : unused
        assign operand[index] = {SUM_BITS{1'b0}};
      end
    end
  endgenerate

  assign operand[12] = {{SUM_BITS - 17{volterra_product0[16]}}, volterra_product0};
  assign operand[13] = {{SUM_BITS - 17{volterra_product1[16]}}, volterra_product1};

  // 14 to 10
  wire [SUM_BITS-1:0] level1 [0:9];

  assign level1[0] = save_bits(operand[0], operand[1], operand[2]);
  assign level1[1] = carry_bits(operand[0], operand[1], operand[2]);
  assign level1[2] = save_bits(operand[3], operand[4], operand[5]);
  assign level1[3] = carry_bits(operand[3], operand[4], operand[5]);
  assign level1[4] = save_bits(operand[6], operand[7], operand[8]);
  assign level1[5] = carry_bits(operand[6], operand[7], operand[8]);
  assign level1[6] = save_bits(operand[9], operand[10], operand[11]);
  assign level1[7] = carry_bits(operand[9], operand[10], operand[11]);
  assign level1[8] = operand[12];
  assign level1[9] = operand[13];

  // 10 to 7
  wire [SUM_BITS-1:0] level2 [0:6];

  assign level2[0] = save_bits(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_bits(level1[0], level1[1], level1[2]);
  assign level2[2] = save_bits(level1[3], level1[4], level1[5]);
  assign level2[3] = carry_bits(level1[3], level1[4], level1[5]);
  assign level2[4] = save_bits(level1[6], level1[7], level1[8]);
  assign level2[5] = carry_bits(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];

  // 7 to 5
  wire [SUM_BITS-1:0] level3 [0:4];

  assign level3[0] = save_bits(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_bits(level2[0], level2[1], level2[2]);
  assign level3[2] = save_bits(level2[3], level2[4], level2[5]);
  assign level3[3] = carry_bits(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];

  // 5 to 4
  wire [SUM_BITS-1:0] level4 [0:3];

  assign level4[0] = save_bits(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_bits(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  // 4 to 3
  wire [SUM_BITS-1:0] level5 [0:2];

  assign level5[0] = save_bits(level4[0], level4[1], level4[2]);
  assign level5[1] = carry_bits(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  // 3 to 2
  reg [SUM_BITS-1:0] tree_save;
  reg [SUM_BITS-1:0] tree_carry;
  reg                tree_first;

  always @(posedge pipeline_clk) begin
    tree_save <= save_bits(level5[0], level5[1], level5[2]);
    tree_carry <= carry_bits(level5[0], level5[1], level5[2]);
  end

  // Stage 4: final add, rounding and sat10
  wire [SUM_BITS-1:0] rounded_sum;
  wire         [15:0] scaled_sum;
  wire                sum_overflow;

  assign rounded_sum = tree_save + tree_carry + ROUNDING;
  assign scaled_sum = rounded_sum[20:5];
  assign sum_overflow = ~(&scaled_sum[15:9]) & (|scaled_sum[15:9]);

  always @(posedge pipeline_clk) begin
    if (sum_overflow)
      sum_y <= scaled_sum[15] ? 10'h200 : 10'h1ff;
    else
      sum_y <= scaled_sum[9:0];
  end

  // Valid, first and tag of stages 1 to 4
  always @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_tag <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      tree_tag <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_tag <= 1'b0;
    end else if (flush) begin
      line_valid <= 1'b0;
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (advance) begin
      line_valid <= sym_valid;
      line_first <= sym_first;
      product_valid <= line_valid;
      product_first <= line_first;
      product_tag <= set_tag;
      tree_valid <= product_valid;
      tree_first <= product_first;
      tree_tag <= product_tag;
      sum_valid <= tree_valid;
      sum_first <= tree_first;
      sum_tag <= tree_tag;
    end
  end

  // Switch to the shadow set
  assign switch_now = advance & sym_valid & sym_segment & switch_armed;

  always @(posedge clk) begin
    if (rst)
      set_tag <= 1'b0;
    else if (switch_now)
      set_tag <= ~set_tag;
  end

  // LMS update, dropped at a switch and when the term was taken under another set
  wire update_hit;
  wire weight_clk;
  wire channel_clk;

  assign update_hit = advance & update_valid & (update_lane == LANE[1:0]) & (update_tag == set_tag);

  generate
    for (index = 0; index < WEIGHTS; index = index + 1) begin : adapt
      wire signed [16:0] weight;
      wire signed [16:0] term;
      wire signed [16:0] difference;
      wire               overflow;
      wire        [15:0] limit;

      assign weight = {active_weight[index*16+15], active_weight[index*16 +: 16]};
      assign term = {{4{update_delta[index*13+12]}}, update_delta[index*13 +: 13]};
      assign difference = weight - term;
      assign overflow = difference[16] ^ difference[15];
      assign limit = difference[16] ? 16'h8000 : 16'h7fff;
      assign adapted_weight[index*16 +: 16] = overflow ? limit : difference[15:0];
    end
  endgenerate

  // The reset opens the coefficient gates, so that the synchronous reset
  // reaches the registers behind them.
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (rst | switch_now | update_hit),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always @(posedge weight_clk) begin
    if (rst)
      active_weight <= DEFAULT_WEIGHTS;
    else if (switch_now)
      active_weight <= shadow_set[WEIGHTS*16-1:0];
    else
      active_weight <= adapted_weight;
  end

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (rst | switch_now),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always @(posedge channel_clk) begin
    if (rst)
      active_channel <= DEFAULT_CHANNEL;
    else
      active_channel <= shadow_set[WEIGHTS*16 +: 32];
  end

  // Shadow set, one clock gate per coefficient
  generate
    for (index = 0; index < WEIGHTS + 2; index = index + 1) begin : shadow_slot
      localparam integer ADDRESS = (index < FFE_TAPS) ? index : index - FFE_TAPS + 12;

      wire       slot_clk;
      reg [15:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (shadow_write & (shadow_addr == ADDRESS[4:0]))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (rst)
          data <= DEFAULT_SET[index*16 +: 16];
        else
          data <= shadow_data;
      end

      assign shadow_set[index*16 +: 16] = data;
    end
  endgenerate

  // Readback of the active set, taps at or above FFE_TAPS read zero
  wire [255:0] readback;

  generate
    for (index = 0; index < 12; index = index + 1) begin : readback_tap
      if (index < FFE_TAPS) begin : stored
        assign readback[index*16 +: 16] = active_weight[index*16 +: 16];
      end else begin : absent
        assign readback[index*16 +: 16] = 16'h0000;
      end
    end
  endgenerate

  assign readback[255:192] = {active_channel, active_weight[FFE_TAPS*16 +: 32]};
  assign coef_read_data = readback[coef_read_addr*16 +: 16];

endmodule
