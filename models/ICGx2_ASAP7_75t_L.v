// ==========================================================================
// ICGx2_ASAP7_75t_L.v : behavioural model of the integrated clock gate
// ==========================================================================

module ICGx2_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // Transparent while CLK is low. The latch is the cell's function.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
