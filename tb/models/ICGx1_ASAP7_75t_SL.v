// Simulation model of the kit's integrated clock gate in SLVT (the hold ECO swaps clock gates to it), for local simulation outside signoff

module ICGx1_ASAP7_75t_SL (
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
