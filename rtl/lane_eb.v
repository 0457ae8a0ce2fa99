// Elastic buffer of one lane: eight 24-bit words, written on every lane clock
// edge and read in core_clk. Each side keeps a binary pointer for addressing and
// a Gray copy that is the launch flop of its synchronizer into the other side.
// The core reads a word only under the synchronized write pointer, so a word is
// stable for at least two core cycles before it is read.

module lane_eb (
  input         lane_clk,
  input         write_rst,
  input  [23:0] lane_data,

  input         core_clk,
  input         read_rst,
  input         read,
  output        word_available,
  output [23:0] word,

  input         scan_en
);

  // Write side, lane clock
  reg  [3:0]   write_binary;
  reg  [3:0]   write_gray;
  wire [3:0]   read_gray_lane;
  wire [3:0]   write_binary_next;
  wire         write_full;
  wire         write_enable;
  wire [191:0] storage;

  assign write_binary_next = write_binary + 4'd1;
  assign write_full = (write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]});
  assign write_enable = ~write_full & ~write_rst;

  always @(posedge lane_clk) begin
    if (write_rst) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  // Storage words, one clock gate each
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : word_slot
      wire       slot_clk;
      reg [23:0] data;

      clock_gate u_gate (
        .clk         (lane_clk),
        .enable      (write_enable & (write_binary[2:0] == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= lane_data;
      end

      assign storage[slot*24 +: 24] = data;
    end
  endgenerate

  // Pointer crossings. Each synchronizer is cleared by the reset of the side
  // that reads it, so a side leaves reset with a clean view of the other.
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  wire [3:0] write_gray_core;

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk (lane_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  // Read side, core clock
  wire [3:0] read_binary_next;

  assign read_binary_next = read_binary + 4'd1;

  always @(posedge core_clk) begin
    if (read_rst) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
    end
  end

  assign word_available = (read_gray != write_gray_core);
  assign word = storage[read_binary[2:0]*24 +: 24];

endmodule
