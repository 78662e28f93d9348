// ----------------------------------------------------------------------------
// flop_map.v  Flop mapping to scan or plain kit cells
// ----------------------------------------------------------------------------

// Scan input stays open until the chains are stitched; the enable is
// joined to the scan_en port after mapping.
module \$_DFF_PN0_ (input D, input C, input R, output Q);
`ifdef SCAN
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .CLK(C), .RESET_B(R), .SCD(), .SCE(), .Q(Q));
`else
  sg13g2_dfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .CLK(C), .RESET_B(R), .Q(Q));
`endif
endmodule
