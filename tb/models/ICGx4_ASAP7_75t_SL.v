// Simulation model of the kit's x4 SLVT integrated clock gate, which gates the SRAM clocks in release 2.3, for local
// simulation outside signoff

module ICGx4_ASAP7_75t_SL (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
