// Deskew stage of one lane. Words from the elastic buffer are split into
// symbols in a 24-symbol FIFO, whose head feeds the stage-0 SYM register on
// each advance. In search the lane pops every symbol it holds and compares the
// sliced levels of the last 16 with the marker, and after a match it holds the
// symbol that follows the marker at its head until lock.

module lane_deskew (
  input             clk,
  input             rst,
  input             scan_en,

  input             word_available,
  input      [23:0] word,
  output            read,

  input      [31:0] marker,
  input             locked,
  input             advance,
  input             flush,
  input             load_first,
  input             load_segment,
  output reg        matched,
  output            has_symbol_next,
  output            overflow,
  output            dry,

  output reg  [5:0] sym_even,
  output reg  [5:0] sym_odd,
  output reg        sym_valid,
  output reg        sym_first,
  output reg        sym_segment
);

  // FIFO state
  reg  [3:0] write_word;
  reg  [3:0] read_word;
  reg        read_half;
  reg  [4:0] count;
  wire       room;
  wire       empty;
  wire       pop;

  assign room = (count <= 5'd22);
  assign empty = (count == 5'd0);
  assign read = word_available & room;
  assign pop = advance | (~locked & ~matched & ~empty);
  assign overflow = word_available & ~room;

  // Whether the FIFO holds a symbol in the next cycle, for the advance register
  assign has_symbol_next = read | (count > 5'd1) | (~empty & ~pop);

  // Storage, twelve words of two symbols, one clock gate each
  wire [287:0] storage;

  genvar slot;
  generate
    for (slot = 0; slot < 12; slot = slot + 1) begin : word_slot
      wire       slot_clk;
      reg [23:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read & (write_word == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= word;
      end

      assign storage[slot*24 +: 24] = data;
    end
  endgenerate

  // Pointers and count
  always @(posedge clk) begin
    if (rst) begin
      write_word <= 4'd0;
    end else if (read) begin
      if (write_word == 4'd11)
        write_word <= 4'd0;
      else
        write_word <= write_word + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_word <= 4'd0;
      read_half <= 1'b0;
    end else if (pop) begin
      read_half <= ~read_half;
      if (read_half) begin
        if (read_word == 4'd11)
          read_word <= 4'd0;
        else
          read_word <= read_word + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      count <= 5'd0;
    else if (read & ~pop)
      count <= count + 5'd2;
    else if (read & pop)
      count <= count + 5'd1;
    else if (pop)
      count <= count - 5'd1;
  end

  // Head of the FIFO
  wire [23:0] head_word;
  wire [11:0] head;

  assign head_word = storage[read_word*24 +: 24];
  assign head = read_half ? head_word[23:12] : head_word[11:0];

  // Marker detector. history keeps the levels of the last 15 popped symbols,
  // and the symbol at the head completes the 16 that are compared.
  wire        history_clk;
  reg  [29:0] history;
  wire [31:0] history_next;
  wire  [1:0] head_level;

  assign head_level = {~head[5], head[4]};
  assign history_next = {head_level, history};

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always @(posedge history_clk) begin
    if (rst)
      history <= 30'd0;
    else
      history <= history_next[31:2];
  end

  // Only a search pop can match. The match is dropped on a return to search
  // and is of no use once locked.
  always @(posedge clk) begin
    if (rst | flush | locked)
      matched <= 1'b0;
    else if (pop & (history_next == marker))
      matched <= 1'b1;
  end

  // Empty cycles while locked
  reg [4:0] dry_count;

  always @(posedge clk) begin
    if (rst | ~locked | ~empty)
      dry_count <= 5'd0;
    else if (dry_count != 5'd16)
      dry_count <= dry_count + 5'd1;
  end

  assign dry = locked & empty & (dry_count == 5'd16);

  // Stage 0, SYM
  wire sym_clk;

  clock_gate u_sym_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (sym_clk)
  );

  always @(posedge sym_clk) begin
    sym_even <= head[5:0];
    sym_odd <= head[11:6];
    sym_first <= load_first;
    sym_segment <= load_segment;
  end

  always @(posedge clk) begin
    if (rst | flush)
      sym_valid <= 1'b0;
    else if (advance)
      sym_valid <= 1'b1;
  end

endmodule
