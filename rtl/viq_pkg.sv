// ==========================================================================
// viq_pkg.sv : common field positions and sizes
// ==========================================================================

package viq_pkg;

  // Sizes
  localparam int PAYLOAD_W = 92;
  localparam int SCALAR_W  = 64;
  localparam int STAG_W    = 8;
  localparam int VTAG_W    = 7;
  localparam int MASK_W    = 6;
  localparam int UOPID_W   = 16;
  localparam int CQ_DEPTH  = 128;
  localparam int CQ_IDX_W  = 7;
  localparam int NUM_BANKS = 4;
  localparam int NUM_WB    = 4;
  localparam int NUM_VC    = 3;

  // Payload fields
  localparam int OPC_LSB   = 0;
  localparam int OPC_MSB   = 14;
  localparam int VTYPE_LSB = 15;
  localparam int VL_LSB    = 23;
  localparam int VD_LSB    = 32;
  localparam int VS1_LSB   = 39;
  localparam int VS2_LSB   = 46;
  localparam int VS3_LSB   = 53;
  localparam int IMM_LSB   = 60;

  // Opcode bits read by the block
  localparam int OPC_WRITES_VD = 14;
  localparam int OPC_USES_VS1  = 13;
  localparam int OPC_USES_VS2  = 12;
  localparam int OPC_USES_VS3  = 11;
  localparam int OPC_CFG_WRITE = 0;

  // Configuration registers
  localparam logic [7:0]  CFG_ADDR_ID   = 8'h00;
  localparam logic [7:0]  CFG_ADDR_CTRL = 8'h01;
  localparam logic [63:0] CFG_ID_BASE   = 64'h5649_5131_0000_0000;
  localparam logic [7:0]  CFG_REVISION  = 8'h01;
  localparam logic [3:0]  CTRL_RESET    = 4'hf;

endpackage
