// the kit ships Verilog models of the _R cells only

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
