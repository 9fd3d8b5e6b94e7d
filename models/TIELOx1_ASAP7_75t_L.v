// ==========================================================================
// TIELOx1_ASAP7_75t_L.v : simulation model of the kit's tie-low cell
// ==========================================================================

// Written from the cell's function: one output, held low.

module TIELOx1_ASAP7_75t_L (
  L
);

  output L;

  assign L = 1'b0;

endmodule
