// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate with scan enable, zero delay
// ----------------------------------------------------------------------------

// The Liberty view holds this cell as a statetable, which read_liberty does
// not import, so its function is written here: the enable is latched while
// CLK is low and the gated clock is CLK while the latch holds 1.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
