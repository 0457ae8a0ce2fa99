// Four-state check that no control output of kearsarge_rx is unknown once its reset has acted
`timescale 1ns / 1ps

module fourstate_tb;

  localparam [31:0] MARKER_RESET = 32'hD86C_2793;
  localparam FRAME = 256;

  reg core_clk = 0;
  reg hclk = 0;
  reg [3:0] lane_clk = 0;
  reg core_rst_n = 0;
  reg hresetn = 0;
  reg [3:0] lane_rst_n = 0;
  reg hsel = 0;
  reg [11:0] haddr = 0;
  reg [1:0] htrans = 0;
  reg hwrite = 0;
  reg [2:0] hsize = 3'd2;
  reg [31:0] hwdata = 0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [7:0] dec_data;
  wire dec_valid;
  wire [12:0] scan_out;
  reg [23:0] lane_data [0:3];

  integer failures = 0;
  integer decisions = 0;
  reg hclk_checked = 0;
  reg core_checked = 0;

  kearsarge_rx dut (
    .lane_clk0 (lane_clk[0]),
    .lane_clk1 (lane_clk[1]),
    .lane_clk2 (lane_clk[2]),
    .lane_clk3 (lane_clk[3]),
    .lane_data0 (lane_data[0]),
    .lane_data1 (lane_data[1]),
    .lane_data2 (lane_data[2]),
    .lane_data3 (lane_data[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hwdata (hwdata),
    .hready (hreadyout),
    .hrdata (hrdata),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .dec_data (dec_data),
    .dec_valid (dec_valid),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (13'd0),
    .scan_out (scan_out)
  );

  // Clocks at their specified periods
  always begin
    #0.470 core_clk = 1;
    #0.471 core_clk = 0;
  end

  always begin
    #2.0 hclk = 1;
    #2.0 hclk = 0;
  end

  // Lanes: clean PAM4 from one LFSR each, the reset marker every frame, skews of 0 to 3 symbols
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_driver
      reg [22:0] lfsr;
      integer symbol;
      integer index;
      reg [1:0] level;
      reg [5:0] sample [0:1];

      initial begin
        lfsr = 23'h5A5A5 + lane * 23'h1111;
        symbol = -lane;
        lane_data[lane] = 0;
        #(0.37 * lane);
        forever begin
          #0.9998 lane_clk[lane] = 1;
          #0.3;
          for (index = 0; index < 2; index = index + 1) begin
            if (symbol >= 0 && symbol % FRAME < 16) begin
              level = MARKER_RESET[2 * (symbol % FRAME) +: 2];
            end else begin
              level = {lfsr[22] ^ lfsr[17], lfsr[21] ^ lfsr[16]};
              lfsr = {lfsr[20:0], level};
            end
            sample[index] = {~level[1], level[0], 4'b1000};
            symbol = symbol + 1;
          end
          lane_data[lane] = {sample[1], sample[1], sample[0], sample[0]};
          #0.6998 lane_clk[lane] = 0;
        end
      end
    end
  endgenerate

  // Control outputs: known in every cycle once the reset has acted
  always @(negedge hclk) begin
    if (hclk_checked && (hreadyout !== 1'b0 && hreadyout !== 1'b1 || hresp !== 1'b0 && hresp !== 1'b1)) begin
      failures = failures + 1;
      if (failures <= 20)
        $display("%0t ps: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1 || dec_valid === 1'b1 && ^dec_data === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("%0t ps: dec_valid %b dec_data %b", $time, dec_valid, dec_data);
      end
      if (dec_valid === 1'b1)
        decisions = decisions + 1;
    end
  end

  // AHB master, one transfer at a time
  // A transfer still waiting after 200 cycles fails, since an unknown handshake state can also hang the slave
  task transfer(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(posedge hclk);
      #0.5;
      hsel = 1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      @(posedge hclk);
      #0.5;
      hsel = 0;
      htrans = 2'b00;
      hwdata = data;
      #3.0;
      waits = 0;
      while (hreadyout !== 1'b1 && waits < 200) begin
        #4.0;
        waits = waits + 1;
      end
      if (waits == 200) begin
        $display("%0t ps: transfer to %h never ended, hreadyout %b", $time, address, hreadyout);
        $display("FOURSTATE FAIL: the AHB slave hangs");
        $fatal(1, "transfer never ended");
      end
    end
  endtask

  // The default set into profile 1 of every lane: tap 1 at 1.0, h0 at 0x1000
  task write_default_profile;
    integer row;
    begin
      for (row = 0; row < 256; row = row + 1) begin
        if (row % 64 >= 4 && row % 64 < 8) begin
          transfer(1, row * 8, row % 4 == 0 ? 32'h4000_0000 : 32'h0);
          transfer(1, row * 8 + 4, row % 4 == 3 ? 32'h0000_1000 : 32'h0);
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    #50000;
    $display("FOURSTATE FAIL: the run did not finish");
    $fatal(1, "watchdog");
  end

  initial begin
    // Every reset low from time 0; outputs are judged once it has acted
    #20;
    hclk_checked = 1;
    core_checked = 1;
    #80;
    @(posedge hclk);
    #0.5 hresetn = 1;
    #10 core_rst_n = 1;
    lane_rst_n = 4'hF;

    transfer(1, 12'h808, 32'h2);
    transfer(1, 12'h800, 32'h0000_0400);
    transfer(0, 12'h804, 0);
    write_default_profile;
    transfer(1, 12'h80C, 0);
    transfer(1, 12'h810, 32'h1F);
    transfer(0, 12'h900, 0);
    #1500;

    // Each reset in traffic
    lane_rst_n[2] = 0;
    #40 lane_rst_n[2] = 1;
    #1200;
    @(posedge hclk);
    #0.5 hresetn = 0;
    #40;
    @(posedge hclk);
    #0.5 hresetn = 1;
    transfer(0, 12'h814, 0);
    core_rst_n = 0;
    #40 core_rst_n = 1;
    transfer(0, 12'h808, 0);
    #100;
    transfer(1, 12'h80C, 0);
    transfer(1, 12'h810, 32'h1F);
    #1500;

    if (decisions == 0) begin
      $display("no decision came out, so dec_data was never judged");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("%0d decision groups with known data", decisions);
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control outputs", failures);
      $fatal(1, "control outputs unknown after reset");
    end
  end

endmodule
