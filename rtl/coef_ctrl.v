// The coefficient controller owns the 256x64 kernel-set SRAM and copies kernel sets into the lanes. AHB window
// writes are read-modify-writes of the whole row in two consecutive cycles, so either half can be written alone.
// A load copies one profile into the shadow set of each selected lane in lane order, one 16-bit word a cycle,
// then the 16 MLSE references computed from h0 and h1, and only then arms that lane's switch. The copy engine
// wins the SRAM port, and an AHB access waits until the engine leaves it free for two cycles.

module coef_ctrl (
  input             clk,
  input             rst,

  // core side of the AHB bridge
  input             access_request,
  input             access_write,
  input      [9:0]  access_address,
  input      [31:0] access_write_data,
  output            access_done,
  output     [31:0] access_read_data,
  output     [3:0]  switch_pending,
  output            copy_busy,

  // lanes
  input      [31:0] stage0_symbol,
  input      [3:0]  switch_now,
  input      [3:0]  references_pending,
  output reg [3:0]  shadow_write,
  output reg [4:0]  shadow_addr,
  output reg [15:0] shadow_data,
  output reg [3:0]  switch_armed,
  output     [3:0]  coef_read_addr,
  input      [63:0] coef_read_data
);

  localparam [2:0] COPY_IDLE   = 3'd0;
  localparam [2:0] COPY_CANCEL = 3'd1;
  localparam [2:0] COPY_WAIT   = 3'd3;
  localparam [2:0] COPY_RUN    = 3'd4;
  localparam [2:0] COPY_DRAIN  = 3'd5;
  localparam [2:0] COPY_ARM    = 3'd6;

  reg  [2:0]   copy_state;
  reg  [3:0]   load_lanes;
  reg  [3:0]   load_profile;
  reg  [4:0]   copy_step;
  reg          pipe_valid;
  reg  [4:0]   pipe_step;
  reg  [15:0]  h0;
  reg  [17:0]  h0_times3;
  reg  [15:0]  h1;
  reg  [17:0]  h1_times3;
  reg          host_second;
  reg  [127:0] switch_symbols;
  wire [63:0]  ram_read_data;

  // The bridge passes only the window, LOAD, SWITCH_SYMBOL and COEF, so a few address bits tell them apart
  wire window_access = ~access_address[9];
  wire coef_access = access_address[9] & access_address[6];
  wire load_access = access_address[9] & ~access_address[6] & ~access_address[3];

  // Lane being copied, the lowest one still selected
  wire [3:0] lane_select = load_lanes & (~load_lanes + 4'd1);
  wire [1:0] copy_lane = {lane_select[3] | lane_select[2], lane_select[3] | lane_select[1]};

  assign copy_busy = |load_lanes;
  assign switch_pending = load_lanes | switch_armed;

  // SRAM arbitration
  wire copy_reading = (copy_state == COPY_RUN) & ~copy_step[4];
  wire copy_start = (copy_state == COPY_WAIT) & ~|(references_pending & lane_select);
  wire host_grant = access_request & window_access & ~host_second & ~copy_reading & ~copy_start;

  always @(posedge clk) begin
    if (rst)
      host_second <= 1'b0;
    else
      host_second <= host_grant;
  end

  // SRAM port
  wire        ram_enable = copy_reading | host_grant | (host_second & access_write);
  wire        ram_write = host_second & access_write;
  wire [7:0]  ram_addr = copy_reading ? {copy_lane, load_profile, copy_step[3:2]} : access_address[8:1];
  wire [63:0] ram_write_data = access_address[0] ? {access_write_data, ram_read_data[31:0]}
                                                 : {ram_read_data[63:32], access_write_data};

  coef_ram u_coef_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Answers to the bridge; LOAD waits while an earlier load is being copied
  wire load_accept = access_request & load_access & ~copy_busy;
  wire [15:0] lane_coefficient = coef_read_data[16 * access_address[5:4] +: 16];

  assign access_done = host_second | (access_request & ~window_access & (~load_access | ~copy_busy));
  assign access_read_data = window_access ? (access_address[0] ? ram_read_data[63:32] : ram_read_data[31:0])
                          : coef_access ? {{16{lane_coefficient[15]}}, lane_coefficient}
                          : switch_symbols[32 * access_address[1:0] +: 32];
  assign coef_read_addr = access_address[3:0];

  // Copy engine
  always @(posedge clk) begin
    if (rst) begin
      copy_state <= COPY_IDLE;
      load_lanes <= 4'd0;
    end else begin
      if (load_accept)
        load_lanes <= access_write_data[3:0];
      else if (copy_state == COPY_ARM)
        load_lanes <= load_lanes & ~lane_select;
      case (copy_state)
        COPY_IDLE: begin
          if (copy_busy)
            copy_state <= COPY_CANCEL;
        end
        // A switch that fires in the cancel cycle still takes place, and the lane raises references_pending
        // in the next cycle, where the wait below sees it
        COPY_CANCEL: begin
          copy_state <= COPY_WAIT;
        end
        COPY_WAIT: begin
          if (copy_start)
            copy_state <= COPY_RUN;
        end
        COPY_RUN: begin
          if (copy_step == 5'd31)
            copy_state <= COPY_DRAIN;
        end
        COPY_DRAIN: begin
          copy_state <= COPY_ARM;
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (load_accept)
      load_profile <= access_write_data[7:4];
  end

  // Steps 0 to 15 read the four rows, a row for four steps, and steps 16 to 31 are the references
  always @(posedge clk) begin
    copy_step <= (copy_state == COPY_RUN) ? copy_step + 5'd1 : 5'd0;
    pipe_step <= copy_step;
    if (rst)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= copy_state == COPY_RUN;
  end

  // Switch control
  always @(posedge clk) begin
    if (rst)
      switch_armed <= 4'd0;
    else
      switch_armed <= (switch_armed & ~switch_now & ~({4{copy_state == COPY_CANCEL}} & lane_select))
                    | ({4{copy_state == COPY_ARM}} & lane_select);
  end

  // h0 and h1 from row word 3
  wire [15:0] row_h0 = ram_read_data[47:32];
  wire [15:0] row_h1 = ram_read_data[63:48];

  always @(posedge clk) begin
    if (pipe_valid & (pipe_step == 5'd15)) begin
      h0 <= row_h0;
      h0_times3 <= {{2{row_h0[15]}}, row_h0} + {row_h0[15], row_h0, 1'b0};
      h1 <= row_h1;
      h1_times3 <= {{2{row_h1[15]}}, row_h1} + {row_h1[15], row_h1, 1'b0};
    end
  end

  // Reference r(i,j) at shadow address 16 + 4i + j, with A(j) = 2j - 3 taking the values -3, -1, 1 and 3
  wire column_triple = pipe_step[1] ~^ pipe_step[0];
  wire column_negative = ~pipe_step[1];
  wire row_triple = pipe_step[3] ~^ pipe_step[2];
  wire row_negative = ~pipe_step[3];

  wire [18:0] column_magnitude = column_triple ? {h0_times3[17], h0_times3} : {{3{h0[15]}}, h0};
  wire [18:0] row_magnitude = row_triple ? {h1_times3[17], h1_times3} : {{3{h1[15]}}, h1};

  // A negative term is the inverse plus one, and the two ones join the rounding constant
  wire [18:0] reference_sum = (column_magnitude ^ {19{column_negative}})
                            + (row_magnitude ^ {19{row_negative}})
                            + 19'd32 + {18'd0, column_negative} + {18'd0, row_negative};

  wire reference_overflow = (|reference_sum[18:15]) & ~(&reference_sum[18:15]);
  wire [9:0] reference = reference_overflow ? {reference_sum[18], {9{~reference_sum[18]}}} : reference_sum[15:6];

  // Shadow write bus
  wire [15:0] row_coefficient = ram_read_data[16 * pipe_step[1:0] +: 16];

  always @(posedge clk) begin
    if (rst)
      shadow_write <= 4'd0;
    else
      shadow_write <= {4{pipe_valid}} & lane_select;
    shadow_addr <= pipe_step;
    shadow_data <= pipe_step[4] ? {{6{reference[9]}}, reference} : row_coefficient;
  end

  // Switch symbols
  integer lane;

  always @(posedge clk) begin
    if (rst) begin
      switch_symbols <= 128'd0;
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (switch_now[lane])
          switch_symbols[32 * lane +: 32] <= stage0_symbol;
      end
    end
  end

endmodule
