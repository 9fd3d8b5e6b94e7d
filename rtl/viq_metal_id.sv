// ==========================================================================
// viq_metal_id.sv : revision field of the ID register from tie cells
// ==========================================================================

// Each revision bit (ID bits 15:8) has a pair of kit tie cells side by
// side, one high and one low, and its net sits on the cell that gives its
// value. Both cells of every pair are always built, so that a later
// revision moves a bit's net to the other cell of its pair in the metal
// and via layers alone. The cell that does not drive the bit is left with
// its output open.
//
// The instance names carry the ID bit: u_rev<bit>_hi and u_rev<bit>_lo.
// The keep attribute holds every cell through synthesis, the open ones
// too, and the layout flow places the sixteen in one row by these names.

module viq_metal_id
  import viq_pkg::*;
(
  output logic [7:0] revision
);

  // The half of each pair that does not drive its bit is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] tie_hi;
  logic [7:0] tie_lo;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) TIEHIx1_ASAP7_75t_L u_rev8_hi  (.H (tie_hi[0]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev8_lo  (.L (tie_lo[0]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev9_hi  (.H (tie_hi[1]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev9_lo  (.L (tie_lo[1]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev10_hi (.H (tie_hi[2]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev10_lo (.L (tie_lo[2]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev11_hi (.H (tie_hi[3]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev11_lo (.L (tie_lo[3]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev12_hi (.H (tie_hi[4]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev12_lo (.L (tie_lo[4]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev13_hi (.H (tie_hi[5]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev13_lo (.L (tie_lo[5]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev14_hi (.H (tie_hi[6]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev14_lo (.L (tie_lo[6]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_rev15_hi (.H (tie_hi[7]));
  (* keep *) TIELOx1_ASAP7_75t_L u_rev15_lo (.L (tie_lo[7]));

  // The parameter picks the cell; elaboration leaves a plain connection.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    assign revision[b] = CFG_REVISION[b] ? tie_hi[b] : tie_lo[b];
  end

endmodule
