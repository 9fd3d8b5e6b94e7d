// ==========================================================================
// TIEHIx1_ASAP7_75t_L.v : simulation model of the kit's tie-high cell
// ==========================================================================

// Written from the cell's function: one output, held high.

module TIEHIx1_ASAP7_75t_L (
  H
);

  output H;

  assign H = 1'b1;

endmodule
