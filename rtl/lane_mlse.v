// Four-state MLSE of one lane, pipeline stages 5 to 9.
// We score each FFE output against the 16 reference levels and register the
// pairwise differences of the scores one stage before the recursion, so that
// each compare of the one-cycle add-compare-select is the sign of one
// three-operand sum. The best state and the LMS error follow in their own
// stages.

module lane_mlse (
  input             clk,
  input             rst,
  input             scan_en,
  input             advance,
  input             flush,
  input      [9:0]  sum_y,
  input             sum_valid,
  input             sum_first,
  input             sum_tag,
  input             tree_valid,
  input             tree_tag,
  input             set_tag,
  input             shadow_write,
  input      [4:0]  shadow_addr,
  input      [15:0] shadow_data,
  output            references_pending,
  output reg        survivor_valid,
  output reg        survivor_first,
  output reg [7:0]  survivor,
  output reg        best_valid,
  output reg [1:0]  best_state,
  output reg        error_valid,
  output reg        error_first,
  output reg        error_tag,
  output reg [5:0]  error
);

  // Default references, r(i,j) = 64 * (2j - 3), entry 4i + j
  localparam [39:0]  DEFAULT_ROW = {10'h0C0, 10'h040, 10'h3C0, 10'h340};
  localparam [159:0] DEFAULT_REFERENCES = {4{DEFAULT_ROW}};

  genvar entry;
  genvar state;

  // i beats k (i < k) when (sm(i) - sm(k)) + (bm(i,j) - bm(k,j)) is negative
  // modulo 1024. One carry-save level folds the three operands, so only one
  // carry chain sets the sign.
  function lower_wins;
    input [9:0] metric_low;
    input [9:0] metric_high;
    input [8:0] difference;
    reg   [9:0] operand;
    reg   [9:0] partial_sum;
    reg   [8:0] partial_carry;
    reg   [9:0] total;
    begin
      operand = {difference[8], difference};
      partial_sum = metric_low ^ ~metric_high ^ operand;
      partial_carry = (metric_low[8:0] & ~metric_high[8:0]) | (metric_low[8:0] & operand[8:0]) | (~metric_high[8:0] & operand[8:0]);
      total = partial_sum + {partial_carry, 1'b1};
      lower_wins = total[9];
    end
  endfunction

  // One carry-save level of three rows, carry in the upper half
  function [27:0] carry_save;
    input [13:0] first;
    input [13:0] second;
    input [13:0] third;
    reg   [12:0] majority;
    begin
      majority = (first[12:0] & second[12:0]) | (first[12:0] & third[12:0]) | (second[12:0] & third[12:0]);
      carry_save = {majority, 1'b0, first ^ second ^ third};
    end
  endfunction

  // Pipeline clock
  wire pipeline_clk;

  clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Reference switch
  reg reference_tag;

  wire reference_switch = flush ? (set_tag ^ reference_tag) : (advance & tree_valid & (tree_tag ^ reference_tag));

  always @(posedge clk) begin
    if (rst)
      reference_tag <= 1'b0;
    else if (reference_switch)
      reference_tag <= ~reference_tag;
  end

  assign references_pending = reference_tag ^ set_tag;

  wire active_clk;

  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (rst | reference_switch),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // References and branch metrics
  wire [159:0] active_references;
  wire [127:0] branch_metrics;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : reference
      wire       shadow_clk;
      reg  [9:0] shadow;
      reg  [9:0] active;

      clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (rst | (shadow_write & (shadow_addr == 16 + entry))),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      always @(posedge shadow_clk) begin
        if (rst)
          shadow <= DEFAULT_REFERENCES[10*entry +: 10];
        else
          shadow <= shadow_data[9:0];
      end

      // The active set needs no reset of its own. It follows the shadow set
      // in every cycle of the reset, which lasts far longer than two cycles.
      always @(posedge active_clk) begin
        active <= shadow;
      end

      assign active_references[10*entry +: 10] = active;

      // Magnitude m of the branch error, from both differences so that no
      // incrementer follows the sign
      wire [10:0] error_up = {sum_y[9], sum_y} - {active[9], active};
      wire [10:0] error_down = {active[9], active} - {sum_y[9], sum_y};
      wire [6:0]  m = error_up[10] ? error_down[6:0] : error_up[6:0];
      wire        saturate = (error_up[10:7] != 4'd0) & (error_down[10:7] != 4'd0);

      // Folded square of the magnitude in four rows
      wire [13:0] row0 = {1'b0, m[6], m[4] & m[6], m[4] & m[5], 1'b0, m[4], m[0] & m[6], m[0] & m[5], m[0] & m[4], m[0] & m[3], m[0] & m[2], m[0] & m[1], 1'b0, m[0]};
      wire [13:0] row1 = {1'b0, m[5] & m[6], 1'b0, m[5], 1'b0, m[1] & m[6], m[1] & m[5], m[1] & m[4], m[1] & m[3], m[1] & m[2], 1'b0, m[1], 2'b00};
      wire [13:0] row2 = {4'd0, m[2] & m[6], m[2] & m[5], m[2] & m[4], m[2] & m[3], 1'b0, m[2], 4'd0};
      wire [13:0] row3 = {3'd0, m[3] & m[6], m[3] & m[5], m[3] & m[4], 1'b0, m[3], 6'd0};

      wire [27:0] level1 = carry_save(row0, row1, row2);
      wire [27:0] level2 = carry_save(level1[13:0], level1[27:14], row3);
      wire [6:0]  low = {1'b0, level2[5:0]} + {1'b0, level2[19:14]};

      // Stage 5 keeps each metric as a carry-save pair above bit 6 and the
      // carry out of bits 5:0. The subtract, the square and its final add
      // would not fit in one stage.
      reg [7:0] metric_sum;
      reg [7:0] metric_carry;
      reg       metric_low_carry;
      reg       metric_saturate;

      always @(posedge pipeline_clk) begin
        metric_sum <= level2[13:6];
        metric_carry <= level2[27:20];
        metric_low_carry <= low[6];
        metric_saturate <= saturate;
      end

      wire [7:0] metric_total = metric_sum + metric_carry + {7'd0, metric_low_carry};

      assign branch_metrics[8*entry +: 8] = metric_saturate ? 8'd255 : metric_total;
    end
  endgenerate

  // Stage flags
  reg branch_valid;
  reg branch_first;
  reg difference_valid;
  reg difference_first;
  reg best_first;

  always @(posedge clk) begin
    if (rst | flush) begin
      branch_valid <= 1'b0;
      branch_first <= 1'b0;
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      survivor_valid <= 1'b0;
      survivor_first <= 1'b0;
      best_valid <= 1'b0;
      best_first <= 1'b0;
      error_valid <= 1'b0;
      error_first <= 1'b0;
    end else if (advance) begin
      branch_valid <= sum_valid;
      branch_first <= sum_first;
      difference_valid <= branch_valid;
      difference_first <= branch_first;
      survivor_valid <= difference_valid;
      survivor_first <= difference_first;
      best_valid <= survivor_valid;
      best_first <= survivor_first;
      error_valid <= best_valid;
      error_first <= best_first;
    end
  end

  // Sample and tag
  reg [9:0] branch_y;
  reg [9:0] difference_y;
  reg [9:0] survivor_y;
  reg [9:0] best_y;
  reg       branch_tag;
  reg       difference_tag;
  reg       survivor_tag;
  reg       best_tag;

  always @(posedge pipeline_clk) begin
    branch_y <= sum_y;
    difference_y <= branch_y;
    survivor_y <= difference_y;
    best_y <= survivor_y;
    branch_tag <= sum_tag;
    difference_tag <= branch_tag;
    survivor_tag <= difference_tag;
    best_tag <= survivor_tag;
    error_tag <= best_tag;
  end

  // Differences and add-compare-select, one block per next state
  reg  [39:0] state_metric;
  wire [39:0] next_metric;
  wire [7:0]  next_pointer;

  generate
    for (state = 0; state < 4; state = state + 1) begin : next_state
      wire [7:0] branch0 = branch_metrics[8*state +: 8];
      wire [7:0] branch1 = branch_metrics[8*(4 + state) +: 8];
      wire [7:0] branch2 = branch_metrics[8*(8 + state) +: 8];
      wire [7:0] branch3 = branch_metrics[8*(12 + state) +: 8];

      reg [7:0] metric0;
      reg [7:0] metric1;
      reg [7:0] metric2;
      reg [7:0] metric3;
      reg [8:0] difference01;
      reg [8:0] difference02;
      reg [8:0] difference03;
      reg [8:0] difference12;
      reg [8:0] difference13;
      reg [8:0] difference23;

      always @(posedge pipeline_clk) begin
        metric0 <= branch0;
        metric1 <= branch1;
        metric2 <= branch2;
        metric3 <= branch3;
        difference01 <= {1'b0, branch0} - {1'b0, branch1};
        difference02 <= {1'b0, branch0} - {1'b0, branch2};
        difference03 <= {1'b0, branch0} - {1'b0, branch3};
        difference12 <= {1'b0, branch1} - {1'b0, branch2};
        difference13 <= {1'b0, branch1} - {1'b0, branch3};
        difference23 <= {1'b0, branch2} - {1'b0, branch3};
      end

      // Compares
      wire win01 = lower_wins(state_metric[9:0], state_metric[19:10], difference01);
      wire win02 = lower_wins(state_metric[9:0], state_metric[29:20], difference02);
      wire win03 = lower_wins(state_metric[9:0], state_metric[39:30], difference03);
      wire win12 = lower_wins(state_metric[19:10], state_metric[29:20], difference12);
      wire win13 = lower_wins(state_metric[19:10], state_metric[39:30], difference13);
      wire win23 = lower_wins(state_metric[29:20], state_metric[39:30], difference23);

      // Candidates
      wire [9:0] candidate0 = state_metric[9:0] + {2'b00, metric0};
      wire [9:0] candidate1 = state_metric[19:10] + {2'b00, metric1};
      wire [9:0] candidate2 = state_metric[29:20] + {2'b00, metric2};
      wire [9:0] candidate3 = state_metric[39:30] + {2'b00, metric3};

      // One-hot select. While the first symbol of a lock waits in stage 5,
      // every select is held low, so the metrics it meets in stage 7 are zero
      // and the loop needs no extra mux.
      wire select0 = ~branch_first & win01 & win02 & win03;
      wire select1 = ~branch_first & ~win01 & win12 & win13;
      wire select2 = ~branch_first & ~win02 & ~win12 & win23;
      wire select3 = ~branch_first & ~win03 & ~win13 & ~win23;

      assign next_metric[10*state +: 10] = ({10{select0}} & candidate0) | ({10{select1}} & candidate1) | ({10{select2}} & candidate2) | ({10{select3}} & candidate3);
      assign next_pointer[2*state +: 2] = {select2 | select3, select1 | select3};
    end
  endgenerate

  always @(posedge pipeline_clk) begin
    state_metric <= next_metric;
    survivor <= next_pointer;
  end

  // Best state and its predecessor
  wire [9:0] gap01 = state_metric[9:0] - state_metric[19:10];
  wire [9:0] gap02 = state_metric[9:0] - state_metric[29:20];
  wire [9:0] gap03 = state_metric[9:0] - state_metric[39:30];
  wire [9:0] gap12 = state_metric[19:10] - state_metric[29:20];
  wire [9:0] gap13 = state_metric[19:10] - state_metric[39:30];
  wire [9:0] gap23 = state_metric[29:20] - state_metric[39:30];

  wire best1 = ~gap01[9] & gap12[9] & gap13[9];
  wire best2 = ~gap02[9] & ~gap12[9] & gap23[9];
  wire best3 = ~gap03[9] & ~gap13[9] & ~gap23[9];

  wire [1:0] best_next = {best2 | best3, best1 | best3};

  reg [1:0] best_predecessor;

  always @(posedge pipeline_clk) begin
    best_state <= best_next;
    best_predecessor <= survivor[2*best_next +: 2];
  end

  // LMS error against r(p,b). It takes the references active now, so the
  // four symbols ahead of a set switch meet the new set here. Their set tag
  // is the old one, so the LMS engine drops their terms.
  wire [9:0]  expected = active_references[10*{best_predecessor, best_state} +: 10];
  wire [10:0] error_full = {best_y[9], best_y} - {expected[9], expected};
  wire [8:0]  error_shifted = error_full[10:2];
  wire        error_inside = (error_shifted[8:5] == {4{error_shifted[5]}});

  always @(posedge pipeline_clk) begin
    if (error_inside)
      error <= error_shifted[5:0];
    else
      error <= {error_shifted[8], {5{~error_shifted[8]}}};
  end

endmodule
