// Clock gate of the SRAM clocks, for gate-level runs in Verilator

// The floorplan makes each SRAM gate an ICGx8DC, which the sequential cell models
// beside the scan bench do not hold. It has ICGx1's function: the enable is
// latched while the clock is low.
module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
