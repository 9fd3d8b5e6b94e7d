// ==========================================================================
// viq_cancel.sv : reset and cancel pin registers
// ==========================================================================

module viq_cancel
  import viq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Cancel pins
  input  logic               cancel_replay_valid,
  input  logic [STAG_W-1:0]  cancel_replay_tag,
  input  logic               cancel_kill_valid,
  input  logic [MASK_W-1:0]  cancel_kill_mask,
  input  logic               cancel_resolve_valid,
  input  logic [MASK_W-1:0]  cancel_resolve_mask,
  input  logic               cancel_flush,

  // Internal reset and registered cancels
  output logic               rst,
  output logic               replay_valid,
  output logic [STAG_W-1:0]  replay_tag,
  output logic               kill_valid,
  output logic [MASK_W-1:0]  kill_mask,
  output logic               resolve_valid,
  output logic [MASK_W-1:0]  resolve_mask,
  output logic               flush
);

  // ------------------------------------------------------------------------
  // Reset pin register
  // ------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // ------------------------------------------------------------------------
  // Cancel pin registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid  <= 1'b0;
      kill_valid    <= 1'b0;
      resolve_valid <= 1'b0;
      flush         <= 1'b0;
    end else begin
      replay_valid  <= cancel_replay_valid;
      kill_valid    <= cancel_kill_valid;
      resolve_valid <= cancel_resolve_valid;
      flush         <= cancel_flush;
    end
    replay_tag   <= cancel_replay_tag;
    kill_mask    <= cancel_kill_mask;
    resolve_mask <= cancel_resolve_mask;
  end

endmodule
