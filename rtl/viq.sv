// ==========================================================================
// viq.sv : vector issue queue top level
// ==========================================================================

module viq
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
) (
  // Clock, reset and scan
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // Connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out,

  // Dispatch link
  input  logic                    disp_l0_valid,
  input  logic [1:0]              disp_l0_bank,
  input  logic                    disp_l0_config,
  input  logic [PAYLOAD_W-1:0]    disp_l0_payload,
  input  logic                    disp_l0_scalar_is_tag,
  input  logic [SCALAR_W-1:0]     disp_l0_scalar,
  input  logic [MASK_W-1:0]       disp_l0_br_mask,
  input  logic [UOPID_W-1:0]      disp_l0_uop_id,
  input  logic [VTAG_W-1:0]       disp_l0_old_vd,
  input  logic                    disp_l1_valid,
  input  logic [1:0]              disp_l1_bank,
  input  logic                    disp_l1_config,
  input  logic [PAYLOAD_W-1:0]    disp_l1_payload,
  input  logic                    disp_l1_scalar_is_tag,
  input  logic [SCALAR_W-1:0]     disp_l1_scalar,
  input  logic [MASK_W-1:0]       disp_l1_br_mask,
  input  logic [UOPID_W-1:0]      disp_l1_uop_id,
  input  logic [VTAG_W-1:0]       disp_l1_old_vd,
  output logic                    disp_ready,

  // Scalar writeback
  input  logic                    wb_p0_valid,
  input  logic [STAG_W-1:0]       wb_p0_tag,
  input  logic [SCALAR_W-1:0]     wb_p0_value,
  input  logic                    wb_p1_valid,
  input  logic [STAG_W-1:0]       wb_p1_tag,
  input  logic [SCALAR_W-1:0]     wb_p1_value,
  input  logic                    wb_p2_valid,
  input  logic [STAG_W-1:0]       wb_p2_tag,
  input  logic [SCALAR_W-1:0]     wb_p2_value,
  input  logic                    wb_p3_valid,
  input  logic [STAG_W-1:0]       wb_p3_tag,
  input  logic [SCALAR_W-1:0]     wb_p3_value,

  // Cancel
  input  logic                    cancel_replay_valid,
  input  logic [STAG_W-1:0]       cancel_replay_tag,
  input  logic                    cancel_kill_valid,
  input  logic [MASK_W-1:0]       cancel_kill_mask,
  input  logic                    cancel_resolve_valid,
  input  logic [MASK_W-1:0]       cancel_resolve_mask,
  input  logic                    cancel_flush,

  // Commit status
  output logic                    cmt_l0_valid,
  output logic                    cmt_l0_kind,
  output logic                    cmt_l0_exc,
  output logic [63:0]             cmt_l0_word,
  output logic                    cmt_l1_valid,
  output logic                    cmt_l1_kind,
  output logic                    cmt_l1_exc,
  output logic [63:0]             cmt_l1_word,

  // Issue ports
  output logic                    iss_b0_valid,
  output logic [PAYLOAD_W-1:0]    iss_b0_payload,
  output logic [SCALAR_W-1:0]     iss_b0_scalar,
  output logic [CQ_IDX_W-1:0]     iss_b0_cq_idx,
  output logic [MASK_W-1:0]       iss_b0_br_mask,
  output logic                    iss_b1_valid,
  output logic [PAYLOAD_W-1:0]    iss_b1_payload,
  output logic [SCALAR_W-1:0]     iss_b1_scalar,
  output logic [CQ_IDX_W-1:0]     iss_b1_cq_idx,
  output logic [MASK_W-1:0]       iss_b1_br_mask,
  output logic                    iss_b2_valid,
  output logic [PAYLOAD_W-1:0]    iss_b2_payload,
  output logic [SCALAR_W-1:0]     iss_b2_scalar,
  output logic [CQ_IDX_W-1:0]     iss_b2_cq_idx,
  output logic [MASK_W-1:0]       iss_b2_br_mask,
  output logic                    iss_b3_valid,
  output logic [PAYLOAD_W-1:0]    iss_b3_payload,
  output logic [SCALAR_W-1:0]     iss_b3_scalar,
  output logic [CQ_IDX_W-1:0]     iss_b3_cq_idx,
  output logic [MASK_W-1:0]       iss_b3_br_mask,

  // Vector completion
  input  logic                    vc_c0_valid,
  input  logic                    vc_c0_writes_vd,
  input  logic [VTAG_W-1:0]       vc_c0_vd,
  input  logic [CQ_IDX_W-1:0]     vc_c0_cq_idx,
  input  logic                    vc_c0_exc,
  input  logic                    vc_c1_valid,
  input  logic                    vc_c1_writes_vd,
  input  logic [VTAG_W-1:0]       vc_c1_vd,
  input  logic [CQ_IDX_W-1:0]     vc_c1_cq_idx,
  input  logic                    vc_c1_exc,
  input  logic                    vc_c2_valid,
  input  logic                    vc_c2_writes_vd,
  input  logic [VTAG_W-1:0]       vc_c2_vd,
  input  logic [CQ_IDX_W-1:0]     vc_c2_cq_idx,
  input  logic                    vc_c2_exc
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int SLOT_W  = $clog2(DEPTH);

  // ------------------------------------------------------------------------
  // Internal signals
  // ------------------------------------------------------------------------

  logic                                  rst;
  logic                                  replay_valid;
  logic [STAG_W-1:0]                     replay_tag;
  logic                                  kill_valid;
  logic [MASK_W-1:0]                     kill_mask;
  logic                                  resolve_valid;
  logic [MASK_W-1:0]                     resolve_mask;
  logic                                  flush;

  logic [NUM_VC-1:0]                     vc_q_valid;
  logic [NUM_VC-1:0]                     vc_q_writes_vd;
  logic [NUM_VC-1:0][VTAG_W-1:0]         vc_q_vd;
  logic [NUM_VC-1:0][CQ_IDX_W-1:0]       vc_q_cq_idx;
  logic [NUM_VC-1:0]                     vc_q_exc;

  logic [DEPTH-1:0]                      slot_free_vec;
  logic [DEPTH-1:0]                      capture_vec;
  logic [DEPTH-1:0]                      replay_vec;
  logic [1:0]                            slot_alloc_valid;
  logic [1:0][SLOT_W-1:0]                slot_alloc_slot;
  logic [1:0]                            slot_alloc_is_tag;
  logic [1:0][SCALAR_W-1:0]              slot_alloc_scalar;
  logic [1:0][MASK_W-1:0]                slot_alloc_mask;
  logic [1:0]                            slot_alloc_held;

  logic [NUM_BANKS-1:0]                  bank_alloc_valid;
  logic [NUM_BANKS-1:0][PAYLOAD_W-1:0]   bank_alloc_payload;
  logic [NUM_BANKS-1:0][2:0]             bank_alloc_src_ready;
  logic [NUM_BANKS-1:0]                  bank_alloc_held;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]      bank_alloc_slot;
  logic [NUM_BANKS-1:0][MASK_W-1:0]      bank_alloc_mask;
  logic [NUM_BANKS-1:0][CQ_IDX_W-1:0]    bank_alloc_cq_idx;
  logic [NUM_BANKS-1:0]                  grant_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]      grant_slot;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]      read_slot;
  logic [NUM_BANKS-1:0][SCALAR_W-1:0]    read_value;
  logic [NUM_BANKS-1:0]                  issue_enable;

  logic [1:0]                            cq_alloc_valid;
  logic [1:0]                            cq_alloc_kind;
  logic [1:0]                            cq_alloc_done;
  logic [1:0]                            cq_alloc_exc;
  logic [1:0][MASK_W-1:0]                cq_alloc_mask;
  logic [1:0][63:0]                      cq_alloc_word;
  logic [CQ_IDX_W-1:0]                   cq_tail;
  logic [CQ_IDX_W:0]                     cq_free_count;

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Held low until the chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Reset and cancel
  // ------------------------------------------------------------------------

  viq_cancel u_cancel (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cancel_replay_valid  (cancel_replay_valid),
    .cancel_replay_tag    (cancel_replay_tag),
    .cancel_kill_valid    (cancel_kill_valid),
    .cancel_kill_mask     (cancel_kill_mask),
    .cancel_resolve_valid (cancel_resolve_valid),
    .cancel_resolve_mask  (cancel_resolve_mask),
    .cancel_flush         (cancel_flush),
    .rst                  (rst),
    .replay_valid         (replay_valid),
    .replay_tag           (replay_tag),
    .kill_valid           (kill_valid),
    .kill_mask            (kill_mask),
    .resolve_valid        (resolve_valid),
    .resolve_mask         (resolve_mask),
    .flush                (flush)
  );

  // ------------------------------------------------------------------------
  // Vector completion pin registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      vc_q_valid <= '0;
    end else begin
      vc_q_valid <= {vc_c2_valid, vc_c1_valid, vc_c0_valid};
    end
    vc_q_writes_vd <= {vc_c2_writes_vd, vc_c1_writes_vd, vc_c0_writes_vd};
    vc_q_vd        <= {vc_c2_vd, vc_c1_vd, vc_c0_vd};
    vc_q_cq_idx    <= {vc_c2_cq_idx, vc_c1_cq_idx, vc_c0_cq_idx};
    vc_q_exc       <= {vc_c2_exc, vc_c1_exc, vc_c0_exc};
  end

  // ------------------------------------------------------------------------
  // Dispatch and allocation
  // ------------------------------------------------------------------------

  viq_dispatch #(
    .DEPTH (DEPTH)
  ) u_dispatch (
    .clk                  (clk),
    .rst                  (rst),
    .rst_n                (rst_n),
    .disp_valid           ({disp_l1_valid, disp_l0_valid}),
    .disp_bank            ({disp_l1_bank, disp_l0_bank}),
    .disp_config          ({disp_l1_config, disp_l0_config}),
    .disp_payload         ({disp_l1_payload, disp_l0_payload}),
    .disp_scalar_is_tag   ({disp_l1_scalar_is_tag, disp_l0_scalar_is_tag}),
    .disp_scalar          ({disp_l1_scalar, disp_l0_scalar}),
    .disp_br_mask         ({disp_l1_br_mask, disp_l0_br_mask}),
    .disp_uop_id          ({disp_l1_uop_id, disp_l0_uop_id}),
    .disp_old_vd          ({disp_l1_old_vd, disp_l0_old_vd}),
    .disp_ready           (disp_ready),
    .kill_valid           (kill_valid),
    .kill_mask            (kill_mask),
    .resolve_valid        (resolve_valid),
    .resolve_mask         (resolve_mask),
    .flush                (flush),
    .vc_q_valid           (vc_q_valid),
    .vc_q_writes_vd       (vc_q_writes_vd),
    .vc_q_vd              (vc_q_vd),
    .slot_free_vec        (slot_free_vec),
    .cq_free_count        (cq_free_count),
    .cq_tail              (cq_tail),
    .slot_alloc_valid     (slot_alloc_valid),
    .slot_alloc_slot      (slot_alloc_slot),
    .slot_alloc_is_tag    (slot_alloc_is_tag),
    .slot_alloc_scalar    (slot_alloc_scalar),
    .slot_alloc_mask      (slot_alloc_mask),
    .slot_alloc_held      (slot_alloc_held),
    .bank_alloc_valid     (bank_alloc_valid),
    .bank_alloc_payload   (bank_alloc_payload),
    .bank_alloc_src_ready (bank_alloc_src_ready),
    .bank_alloc_held      (bank_alloc_held),
    .bank_alloc_slot      (bank_alloc_slot),
    .bank_alloc_mask      (bank_alloc_mask),
    .bank_alloc_cq_idx    (bank_alloc_cq_idx),
    .cq_alloc_valid       (cq_alloc_valid),
    .cq_alloc_kind        (cq_alloc_kind),
    .cq_alloc_done        (cq_alloc_done),
    .cq_alloc_exc         (cq_alloc_exc),
    .cq_alloc_mask        (cq_alloc_mask),
    .cq_alloc_word        (cq_alloc_word),
    .issue_enable         (issue_enable)
  );

  // ------------------------------------------------------------------------
  // Scalar operand table
  // ------------------------------------------------------------------------

  viq_scalar_table #(
    .DEPTH (DEPTH)
  ) u_scalar_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wb_valid      ({wb_p3_valid, wb_p2_valid, wb_p1_valid, wb_p0_valid}),
    .wb_tag        ({wb_p3_tag, wb_p2_tag, wb_p1_tag, wb_p0_tag}),
    .wb_value      ({wb_p3_value, wb_p2_value, wb_p1_value, wb_p0_value}),
    .replay_valid  (replay_valid),
    .replay_tag    (replay_tag),
    .kill_valid    (kill_valid),
    .kill_mask     (kill_mask),
    .resolve_valid (resolve_valid),
    .resolve_mask  (resolve_mask),
    .flush         (flush),
    .alloc_valid   (slot_alloc_valid),
    .alloc_slot    (slot_alloc_slot),
    .alloc_is_tag  (slot_alloc_is_tag),
    .alloc_scalar  (slot_alloc_scalar),
    .alloc_mask    (slot_alloc_mask),
    .alloc_held    (slot_alloc_held),
    .free_vec      (slot_free_vec),
    .capture_vec   (capture_vec),
    .replay_vec    (replay_vec),
    .grant_valid   (grant_valid),
    .grant_slot    (grant_slot),
    .read_slot     (read_slot),
    .read_value    (read_value)
  );

  // ------------------------------------------------------------------------
  // Issue banks
  // ------------------------------------------------------------------------

  viq_issue_bank #(
    .DEPTH (DEPTH),
    .BANK  (0)
  ) u_bank0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (bank_alloc_valid[0]),
    .alloc_payload   (bank_alloc_payload[0]),
    .alloc_src_ready (bank_alloc_src_ready[0]),
    .alloc_held      (bank_alloc_held[0]),
    .alloc_slot      (bank_alloc_slot[0]),
    .alloc_mask      (bank_alloc_mask[0]),
    .alloc_cq_idx    (bank_alloc_cq_idx[0]),
    .vc_q_valid      (vc_q_valid),
    .vc_q_writes_vd  (vc_q_writes_vd),
    .vc_q_vd         (vc_q_vd),
    .capture_vec     (capture_vec),
    .replay_vec      (replay_vec),
    .grant_valid     (grant_valid[0]),
    .grant_slot      (grant_slot[0]),
    .read_slot       (read_slot[0]),
    .read_value      (read_value[0]),
    .replay_valid    (replay_valid),
    .kill_valid      (kill_valid),
    .kill_mask       (kill_mask),
    .resolve_valid   (resolve_valid),
    .resolve_mask    (resolve_mask),
    .flush           (flush),
    .issue_enable    (issue_enable[0]),
    .iss_valid       (iss_b0_valid),
    .iss_payload     (iss_b0_payload),
    .iss_scalar      (iss_b0_scalar),
    .iss_cq_idx      (iss_b0_cq_idx),
    .iss_br_mask     (iss_b0_br_mask)
  );

  viq_issue_bank #(
    .DEPTH (DEPTH),
    .BANK  (1)
  ) u_bank1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (bank_alloc_valid[1]),
    .alloc_payload   (bank_alloc_payload[1]),
    .alloc_src_ready (bank_alloc_src_ready[1]),
    .alloc_held      (bank_alloc_held[1]),
    .alloc_slot      (bank_alloc_slot[1]),
    .alloc_mask      (bank_alloc_mask[1]),
    .alloc_cq_idx    (bank_alloc_cq_idx[1]),
    .vc_q_valid      (vc_q_valid),
    .vc_q_writes_vd  (vc_q_writes_vd),
    .vc_q_vd         (vc_q_vd),
    .capture_vec     (capture_vec),
    .replay_vec      (replay_vec),
    .grant_valid     (grant_valid[1]),
    .grant_slot      (grant_slot[1]),
    .read_slot       (read_slot[1]),
    .read_value      (read_value[1]),
    .replay_valid    (replay_valid),
    .kill_valid      (kill_valid),
    .kill_mask       (kill_mask),
    .resolve_valid   (resolve_valid),
    .resolve_mask    (resolve_mask),
    .flush           (flush),
    .issue_enable    (issue_enable[1]),
    .iss_valid       (iss_b1_valid),
    .iss_payload     (iss_b1_payload),
    .iss_scalar      (iss_b1_scalar),
    .iss_cq_idx      (iss_b1_cq_idx),
    .iss_br_mask     (iss_b1_br_mask)
  );

  viq_issue_bank #(
    .DEPTH (DEPTH),
    .BANK  (2)
  ) u_bank2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (bank_alloc_valid[2]),
    .alloc_payload   (bank_alloc_payload[2]),
    .alloc_src_ready (bank_alloc_src_ready[2]),
    .alloc_held      (bank_alloc_held[2]),
    .alloc_slot      (bank_alloc_slot[2]),
    .alloc_mask      (bank_alloc_mask[2]),
    .alloc_cq_idx    (bank_alloc_cq_idx[2]),
    .vc_q_valid      (vc_q_valid),
    .vc_q_writes_vd  (vc_q_writes_vd),
    .vc_q_vd         (vc_q_vd),
    .capture_vec     (capture_vec),
    .replay_vec      (replay_vec),
    .grant_valid     (grant_valid[2]),
    .grant_slot      (grant_slot[2]),
    .read_slot       (read_slot[2]),
    .read_value      (read_value[2]),
    .replay_valid    (replay_valid),
    .kill_valid      (kill_valid),
    .kill_mask       (kill_mask),
    .resolve_valid   (resolve_valid),
    .resolve_mask    (resolve_mask),
    .flush           (flush),
    .issue_enable    (issue_enable[2]),
    .iss_valid       (iss_b2_valid),
    .iss_payload     (iss_b2_payload),
    .iss_scalar      (iss_b2_scalar),
    .iss_cq_idx      (iss_b2_cq_idx),
    .iss_br_mask     (iss_b2_br_mask)
  );

  viq_issue_bank #(
    .DEPTH (DEPTH),
    .BANK  (3)
  ) u_bank3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (bank_alloc_valid[3]),
    .alloc_payload   (bank_alloc_payload[3]),
    .alloc_src_ready (bank_alloc_src_ready[3]),
    .alloc_held      (bank_alloc_held[3]),
    .alloc_slot      (bank_alloc_slot[3]),
    .alloc_mask      (bank_alloc_mask[3]),
    .alloc_cq_idx    (bank_alloc_cq_idx[3]),
    .vc_q_valid      (vc_q_valid),
    .vc_q_writes_vd  (vc_q_writes_vd),
    .vc_q_vd         (vc_q_vd),
    .capture_vec     (capture_vec),
    .replay_vec      (replay_vec),
    .grant_valid     (grant_valid[3]),
    .grant_slot      (grant_slot[3]),
    .read_slot       (read_slot[3]),
    .read_value      (read_value[3]),
    .replay_valid    (replay_valid),
    .kill_valid      (kill_valid),
    .kill_mask       (kill_mask),
    .resolve_valid   (resolve_valid),
    .resolve_mask    (resolve_mask),
    .flush           (flush),
    .issue_enable    (issue_enable[3]),
    .iss_valid       (iss_b3_valid),
    .iss_payload     (iss_b3_payload),
    .iss_scalar      (iss_b3_scalar),
    .iss_cq_idx      (iss_b3_cq_idx),
    .iss_br_mask     (iss_b3_br_mask)
  );

  // ------------------------------------------------------------------------
  // Commit queue
  // ------------------------------------------------------------------------

  viq_commit_queue u_commit_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .alloc_valid   (cq_alloc_valid),
    .alloc_kind    (cq_alloc_kind),
    .alloc_done    (cq_alloc_done),
    .alloc_exc     (cq_alloc_exc),
    .alloc_mask    (cq_alloc_mask),
    .alloc_word    (cq_alloc_word),
    .tail          (cq_tail),
    .free_count    (cq_free_count),
    .vc_q_valid    (vc_q_valid),
    .vc_q_cq_idx   (vc_q_cq_idx),
    .vc_q_exc      (vc_q_exc),
    .kill_valid    (kill_valid),
    .kill_mask     (kill_mask),
    .resolve_valid (resolve_valid),
    .resolve_mask  (resolve_mask),
    .flush         (flush),
    .cmt_l0_valid  (cmt_l0_valid),
    .cmt_l0_kind   (cmt_l0_kind),
    .cmt_l0_exc    (cmt_l0_exc),
    .cmt_l0_word   (cmt_l0_word),
    .cmt_l1_valid  (cmt_l1_valid),
    .cmt_l1_kind   (cmt_l1_kind),
    .cmt_l1_exc    (cmt_l1_exc),
    .cmt_l1_word   (cmt_l1_word)
  );

endmodule
