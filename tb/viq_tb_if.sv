// ==========================================================================
// viq_tb_if.sv : outputs and clock seen by the bench class
// ==========================================================================

interface viq_tb_if;

  import viq_ref_model_pkg::*;

  logic         clk;
  viq_outputs_t out;
  logic [15:0]  scan_out;

endinterface
