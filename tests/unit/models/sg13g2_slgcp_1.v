// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioural clock gate for unit simulation
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always_latch begin
    if (!CLK)
      open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
