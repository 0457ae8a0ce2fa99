// Survivor memory and traceback of one lane.
// Survivor pointers are packed four symbols to a word and written to two
// banks, with 64-symbol segments alternating between them. When segment k is
// written, a job traces back from its best end state through segment k to
// converge and then through segment k-1, whose states go into one half of a
// reversal buffer. That half drains forward, one decision per advance, from
// the start of the next job.

module lane_traceback (
  input            clk,
  input            rst,
  input            scan_en,
  input            advance,
  input            flush,
  input            survivor_valid,
  input            survivor_first,
  input      [7:0] survivor,
  input            best_valid,
  input      [1:0] best_state,
  output reg       decision_valid,
  output reg [1:0] decision
);

  genvar group;

  // Pointer of state in one symbol's survivor byte
  function [1:0] follow;
    input [7:0] pointers;
    input [1:0] state;
    begin
      follow = pointers[2*state +: 2];
    end
  endfunction

  // Symbol numbering
  reg  [10:0] symbol_count;

  wire        consume = advance & survivor_valid;
  wire [10:0] symbol_number = survivor_first ? 11'd0 : symbol_count;
  wire        word_end = consume & (symbol_number[1:0] == 2'd3);
  wire        segment_end = consume & (symbol_number[5:0] == 6'd63);

  always @(posedge clk) begin
    if (consume)
      symbol_count <= symbol_number + 11'd1;
  end

  // Survivor packing
  wire packing_clk;

  clock_gate u_gate_packing (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (packing_clk)
  );

  reg [23:0] packed_pointers;

  always @(posedge packing_clk) begin
    packed_pointers <= {survivor, packed_pointers[23:8]};
  end

  wire [31:0] write_data = {survivor, packed_pointers};
  wire        write_bank = symbol_number[6];
  wire [7:0]  write_addr = {symbol_number[10:7], symbol_number[5:2]};

  // Job control. A job starts the cycle after the segment's last write and
  // takes 35 cycles plus one for each read that a write blocks, against at
  // least 64 cycles until the next one.
  reg       job_pending;
  reg       job_active;
  reg [4:0] job_segment;
  reg [5:0] read_count;
  reg [4:0] process_count;
  reg       word_valid;

  wire job_start = job_pending & best_valid;
  wire job_done = word_valid & (process_count == 5'd31);

  always @(posedge clk) begin
    if (rst | flush) begin
      job_pending <= 1'b0;
      job_active <= 1'b0;
    end else begin
      if (segment_end)
        job_pending <= 1'b1;
      else if (job_start)
        job_pending <= 1'b0;
      if (job_start)
        job_active <= 1'b1;
      else if (job_done)
        job_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (segment_end)
      job_segment <= symbol_number[10:6];
  end

  // Reads, segment k then segment k-1, last word first
  wire       read_phase = read_count[4];
  wire [4:0] read_segment = job_segment - {4'd0, read_phase};
  wire       read_bank = read_segment[0];
  wire [7:0] read_addr = {read_segment[4:1], ~read_count[3:0]};
  wire       reading = job_active & ~read_count[5];

  // A survivor write to the same bank wins, and the read waits a cycle
  wire read_enable = reading & ~(word_end & (write_bank == read_bank));

  always @(posedge clk) begin
    if (job_start)
      read_count <= 6'd0;
    else if (read_enable)
      read_count <= read_count + 6'd1;
  end

  // Banks
  wire        bank0_write = word_end & ~write_bank;
  wire        bank1_write = word_end & write_bank;
  wire        bank0_read = read_enable & ~read_bank;
  wire        bank1_read = read_enable & read_bank;
  wire [7:0]  bank0_addr = bank0_write ? write_addr : read_addr;
  wire [7:0]  bank1_addr = bank1_write ? write_addr : read_addr;
  wire [31:0] bank0_data;
  wire [31:0] bank1_data;

  tb_bank u_bank0 (
    .clk        (clk),
    .enable     (bank0_write | bank0_read),
    .write      (bank0_write),
    .addr       (bank0_addr),
    .write_data (write_data),
    .read_data  (bank0_data)
  );

  tb_bank u_bank1 (
    .clk        (clk),
    .enable     (bank1_write | bank1_read),
    .write      (bank1_write),
    .addr       (bank1_addr),
    .write_data (write_data),
    .read_data  (bank1_data)
  );

  // Read word register
  reg read_delayed;
  reg read_bank_delayed;

  always @(posedge clk) begin
    if (rst | flush) begin
      read_delayed <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_delayed <= read_enable;
      word_valid <= read_delayed;
    end
  end

  always @(posedge clk) begin
    read_bank_delayed <= read_bank;
  end

  wire word_clk;

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (read_delayed),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  reg [31:0] word;

  always @(posedge word_clk) begin
    if (read_bank_delayed)
      word <= bank1_data;
    else
      word <= bank0_data;
  end

  // Four pointer steps per word. The state entering word w is that of
  // symbol 4w+3, and the first three steps give symbols 4w+2 to 4w, so these
  // four are the word's decisions. The fourth step enters word w-1.
  reg [1:0] trace_state;

  wire [1:0] trace1 = follow(word[31:24], trace_state);
  wire [1:0] trace2 = follow(word[23:16], trace1);
  wire [1:0] trace3 = follow(word[15:8], trace2);
  wire [1:0] trace4 = follow(word[7:0], trace3);

  always @(posedge clk) begin
    if (job_start)
      trace_state <= best_state;
    else if (word_valid)
      trace_state <= trace4;
  end

  always @(posedge clk) begin
    if (job_start)
      process_count <= 5'd0;
    else if (word_valid)
      process_count <= process_count + 5'd1;
  end

  // Reversal buffer, half (k-1) mod 2 for segment k-1, four decisions a group
  wire       deciding = word_valid & process_count[4];
  wire [4:0] decide_group = {~job_segment[0], ~process_count[3:0]};
  wire [7:0] decide_data = {trace_state, trace1, trace2, trace3};

  wire [255:0] reversal;

  generate
    for (group = 0; group < 32; group = group + 1) begin : reversal_group
      wire      group_clk;
      reg [7:0] decisions;

      clock_gate u_gate_group (
        .clk         (clk),
        .enable      (deciding & (decide_group == group)),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        decisions <= decide_data;
      end

      assign reversal[8*group +: 8] = decisions;
    end
  endgenerate

  // Drain. While segment k+1 passes stage 7, the half of segment k-2 drains,
  // so nothing leaves until three segments of this lock have been written.
  reg [1:0] segments_done;

  wire       drain = consume & (segments_done == 2'd3);
  wire [6:0] drain_entry = {~symbol_number[6], symbol_number[5:0]};

  always @(posedge clk) begin
    if (rst | flush)
      segments_done <= 2'd0;
    else if (segment_end & (segments_done != 2'd3))
      segments_done <= segments_done + 2'd1;
  end

  always @(posedge clk) begin
    if (rst | flush)
      decision_valid <= 1'b0;
    else
      decision_valid <= drain;
  end

  always @(posedge clk) begin
    if (drain)
      decision <= reversal[2*drain_entry +: 2];
  end

endmodule
