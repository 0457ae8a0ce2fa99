// Shared LMS engine, stages E1 and E2. It numbers the valid symbols at stage 9,
// serves lane n mod 4, and captures that lane's error and sample window in E1,
// then forms the FFE_TAPS + 2 update terms in E2. The enable mask and step
// size change only at a segment start after an apply, and the datapath clock
// stops while no lane is enabled and no apply is waiting.

module lms_engine #(
  parameter FFE_TAPS = 8
) (
  input                                clk,
  input                                rst,
  input                                scan_en,
  input                                advance,
  input                                flush,

  input                          [3:0] error_valid,
  input                          [3:0] error_first,
  input                          [3:0] error_tag,
  input                         [23:0] error,
  input      [4 * FFE_TAPS * 6 - 1:0] window_x,

  input                          [3:0] lms_enable,
  input                          [3:0] lms_mu,
  input                                lms_apply,

  output reg                           update_valid,
  output reg                     [1:0] update_lane,
  output reg                           update_tag,
  output [(FFE_TAPS + 2) * 13 - 1:0]   update_delta,

  output reg                           lms_pending,
  output reg                    [31:0] lms_symbol
);

  localparam WINDOW_BITS = FFE_TAPS * 6;
  localparam TERMS       = FFE_TAPS + 2;

  genvar index;

  // Number of the symbol in stage 9, set by the advance that loads it, so that
  // the lane select of E1 comes from a register. A flush clears every stage,
  // so the symbol after an invalid one is symbol 0 and each later one takes
  // the next number. All lanes carry the same symbol there, so lane 0's flags
  // stand for the four.
  reg  [31:0] symbol;
  wire  [1:0] lane;

  assign lane = symbol[1:0];

  always @(posedge clk) begin
    if (rst)
      symbol <= 32'd0;
    else if (advance) begin
      if (~error_valid[0])
        symbol <= 32'd0;
      else if (error_first[0])
        symbol <= 32'd1;
      else
        symbol <= symbol + 32'd1;
    end
  end

  // One-hot copy of the served lane, which selects the window without a
  // decoder in front of the E1 multipliers
  reg [3:0] served;

  always @(posedge clk) begin
    if (rst)
      served <= 4'b0001;
    else if (advance) begin
      if (~error_valid[0])
        served <= 4'b0001;
      else if (error_first[0])
        served <= 4'b0010;
      else
        served <= {served[2:0], served[3]};
    end
  end

  // Segment boundary. An apply counts for a symbol only if it was pending
  // before the advance that loaded the symbol into stage 9.
  reg        pending_at_load;
  reg  [3:0] lane_enable;
  reg  [3:0] step;
  wire       take;
  wire [3:0] symbol_enable;

  assign take = advance & pending_at_load & error_valid[0] & (symbol[5:0] == 6'd0);
  assign symbol_enable = take ? lms_enable : lane_enable;

  always @(posedge clk) begin
    if (rst) begin
      lms_pending <= 1'b0;
      pending_at_load <= 1'b0;
    end else begin
      if (lms_apply)
        lms_pending <= 1'b1;
      else if (take)
        lms_pending <= 1'b0;
      if (advance)
        pending_at_load <= lms_pending & ~take;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      lane_enable <= 4'd0;
      lms_symbol <= 32'd0;
    end else if (take) begin
      lane_enable <= lms_enable;
      lms_symbol <= symbol;
    end
  end

  // The step size needs no reset: no term is valid before the first take
  always @(posedge clk) begin
    if (take)
      step <= lms_mu;
  end

  // E1: error, window and Volterra operands of the served lane
  wire [WINDOW_BITS-1:0] served_window;
  wire             [5:0] served_error;
  wire signed     [11:0] window_square;
  wire signed     [11:0] window_cross;
  wire                   capture_clk;

  assign served_window = ({WINDOW_BITS{served[0]}} & window_x[0 +: WINDOW_BITS])
                       | ({WINDOW_BITS{served[1]}} & window_x[WINDOW_BITS +: WINDOW_BITS])
                       | ({WINDOW_BITS{served[2]}} & window_x[2*WINDOW_BITS +: WINDOW_BITS])
                       | ({WINDOW_BITS{served[3]}} & window_x[3*WINDOW_BITS +: WINDOW_BITS]);

  assign served_error = ({6{served[0]}} & error[5:0])
                      | ({6{served[1]}} & error[11:6])
                      | ({6{served[2]}} & error[17:12])
                      | ({6{served[3]}} & error[23:18]);

  // Window position 16 is x[0] of the served symbol, so x[1] and x[2] are
  // window samples 1 and 2.
  assign window_square = $signed(served_window[11:6]) * $signed(served_window[11:6]);
  assign window_cross = $signed(served_window[11:6]) * $signed(served_window[17:12]);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (advance & ((|lane_enable) | lms_pending)),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  reg [WINDOW_BITS-1:0] capture_window;
  reg             [5:0] capture_error;
  reg             [7:0] capture_q0;
  reg             [7:0] capture_q1;
  reg                   capture_valid;
  reg             [1:0] capture_lane;
  reg                   capture_tag;

  always @(posedge capture_clk) begin
    capture_window <= served_window;
    capture_error <= served_error;
    capture_q0 <= window_square[11:4];
    capture_q1 <= window_cross[11:4];
  end

  always @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_lane <= 2'd0;
      capture_tag <= 1'b0;
    end else if (flush) begin
      capture_valid <= 1'b0;
    end else if (advance) begin
      capture_valid <= error_valid[lane] & symbol_enable[lane];
      capture_lane <= lane;
      capture_tag <= error_tag[lane];
    end
  end

  // E2: update terms (e6 * x) >>> mu and (e6 * q) >>> mu
  wire term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (advance & capture_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  generate
    for (index = 0; index < TERMS; index = index + 1) begin : term_slot
      wire signed [11:0] product;
      reg         [11:0] term;

      if (index < FFE_TAPS) begin : tap
        assign product = $signed(capture_error) * $signed(capture_window[index*6 +: 6]);
      end else if (index == FFE_TAPS) begin : volterra0
        assign product = $signed(capture_error) * $signed(capture_q0);
      end else begin : volterra1
        assign product = $signed(capture_error) * $signed(capture_q1);
      end

      always @(posedge term_clk) begin
        term <= product >>> step;
      end

      assign update_delta[index*13 +: 13] = {term[11], term};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_lane <= 2'd0;
      update_tag <= 1'b0;
    end else if (flush) begin
      update_valid <= 1'b0;
    end else if (advance) begin
      update_valid <= capture_valid;
      update_lane <= capture_lane;
      update_tag <= capture_tag;
    end
  end

endmodule
