// ==========================================================================
// viq_dispatch.sv : dispatch pin registers, allocation and configuration
// ==========================================================================

module viq_dispatch
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      rst_n,

  // Dispatch pins, lane 0 in index 0
  input  logic [1:0]                                disp_valid,
  input  logic [1:0][1:0]                           disp_bank,
  input  logic [1:0]                                disp_config,
  input  logic [1:0][PAYLOAD_W-1:0]                 disp_payload,
  input  logic [1:0]                                disp_scalar_is_tag,
  input  logic [1:0][SCALAR_W-1:0]                  disp_scalar,
  input  logic [1:0][MASK_W-1:0]                    disp_br_mask,
  input  logic [1:0][UOPID_W-1:0]                   disp_uop_id,
  input  logic [1:0][VTAG_W-1:0]                    disp_old_vd,
  output logic                                      disp_ready,

  // Cancel
  input  logic                                      kill_valid,
  input  logic [MASK_W-1:0]                         kill_mask,
  input  logic                                      resolve_valid,
  input  logic [MASK_W-1:0]                         resolve_mask,
  input  logic                                      flush,

  // Vector completion pin registers
  input  logic [NUM_VC-1:0]                         vc_q_valid,
  input  logic [NUM_VC-1:0]                         vc_q_writes_vd,
  input  logic [NUM_VC-1:0][VTAG_W-1:0]             vc_q_vd,

  // Free resources
  input  logic [DEPTH-1:0]                          slot_free_vec,
  input  logic [CQ_IDX_W:0]                         cq_free_count,
  input  logic [CQ_IDX_W-1:0]                       cq_tail,

  // Scalar operand table allocation
  output logic [1:0]                                slot_alloc_valid,
  output logic [1:0][$clog2(DEPTH)-1:0]             slot_alloc_slot,
  output logic [1:0]                                slot_alloc_is_tag,
  output logic [1:0][SCALAR_W-1:0]                  slot_alloc_scalar,
  output logic [1:0][MASK_W-1:0]                    slot_alloc_mask,
  input  logic [1:0]                                slot_alloc_held,

  // Bank allocation
  output logic [NUM_BANKS-1:0]                      bank_alloc_valid,
  output logic [NUM_BANKS-1:0][PAYLOAD_W-1:0]       bank_alloc_payload,
  output logic [NUM_BANKS-1:0][2:0]                 bank_alloc_src_ready,
  output logic [NUM_BANKS-1:0]                      bank_alloc_held,
  output logic [NUM_BANKS-1:0][$clog2(DEPTH)-1:0]   bank_alloc_slot,
  output logic [NUM_BANKS-1:0][MASK_W-1:0]          bank_alloc_mask,
  output logic [NUM_BANKS-1:0][CQ_IDX_W-1:0]        bank_alloc_cq_idx,

  // Commit-queue allocation, compacted
  output logic [1:0]                                cq_alloc_valid,
  output logic [1:0]                                cq_alloc_kind,
  output logic [1:0]                                cq_alloc_done,
  output logic [1:0]                                cq_alloc_exc,
  output logic [1:0][MASK_W-1:0]                    cq_alloc_mask,
  output logic [1:0][63:0]                          cq_alloc_word,

  // Control register
  output logic [NUM_BANKS-1:0]                      issue_enable
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int SLOT_W   = $clog2(DEPTH);
  localparam int COUNT_W  = $clog2(DEPTH + 1);
  localparam int NUM_SRC  = 3;
  localparam int BUSY_N   = 1 << VTAG_W;
  localparam int CREDIT_W = CQ_IDX_W + 2;

  // The revision field (ID bits 15:8) comes from the metal ID cells
  localparam logic [63:0] ID_FIXED = CFG_ID_BASE | 64'(DEPTH);

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  logic [1:0]                            valid_q;
  logic                                  accepted_q;
  logic [1:0][1:0]                       bank_q;
  logic [1:0]                            config_q;
  logic [1:0][PAYLOAD_W-1:0]             payload_q;
  logic [1:0]                            is_tag_q;
  logic [1:0][SCALAR_W-1:0]              scalar_q;
  logic [1:0][MASK_W-1:0]                mask_q;
  logic [1:0][UOPID_W-1:0]               uop_id_q;
  logic [1:0][VTAG_W-1:0]                old_vd_q;

  // The link valid is registered alone and qualified after the register
  // by the ready of the same cycle, so no gate stands at the pin.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= disp_ready;
    end
    valid_q   <= disp_valid;
    bank_q    <= disp_bank;
    config_q  <= disp_config;
    payload_q <= disp_payload;
    is_tag_q  <= disp_scalar_is_tag;
    scalar_q  <= disp_scalar;
    mask_q    <= disp_br_mask;
    uop_id_q  <= disp_uop_id;
    old_vd_q  <= disp_old_vd;
  end

  // ------------------------------------------------------------------------
  // Lane state
  // ------------------------------------------------------------------------

  logic [1:0]                            live;
  logic [1:0]                            uop;
  logic [1:0]                            removed;
  logic [1:0]                            take;
  logic [1:0]                            uop_take;
  logic [1:0]                            config_take;
  logic                                  discard;
  logic [1:0][MASK_W-1:0]                mask_resolved;
  logic [1:0]                            writes_vd;
  logic [1:0][VTAG_W-1:0]                vd;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      live[l]      = valid_q[l] & accepted_q;
      uop[l]       = live[l] & ~config_q[l];
      removed[l]   = flush | (kill_valid & (|(mask_q[l] & kill_mask)));
      writes_vd[l] = payload_q[l][OPC_WRITES_VD];
      vd[l]        = payload_q[l][VD_LSB +: VTAG_W];
      if (resolve_valid) begin
        mask_resolved[l] = mask_q[l] & ~resolve_mask;
      end else begin
        mask_resolved[l] = mask_q[l];
      end
    end
  end

  // Two micro-ops for one bank break the link rules. Lane 1 is dropped
  // and takes nothing, so the bank never sees two writes.
  assign discard = uop[0] & uop[1] & (bank_q[0] == bank_q[1]);

  assign take[0] = live[0] & ~removed[0];
  assign take[1] = live[1] & ~removed[1] & ~discard;

  assign uop_take    = take & ~config_q;
  assign config_take = take & config_q;

  // ------------------------------------------------------------------------
  // Credit check
  // ------------------------------------------------------------------------

  logic [COUNT_W-1:0]                    slots_free;
  logic [2:0]                            uop_count;
  logic [2:0]                            lane_count;
  logic [2:0]                            ready_twice;
  logic                                  slots_ok;
  logic                                  cq_ok;

  always_comb begin
    slots_free = '0;
    for (int i = 0; i < DEPTH; i++) begin
      slots_free = slots_free + COUNT_W'(slot_free_vec[i]);
    end
  end

  assign uop_count   = 3'(uop[0]) + 3'(uop[1]);
  assign lane_count  = 3'(live[0]) + 3'(live[1]);
  assign ready_twice = {1'b0, disp_ready, 1'b0};

  // Each test is written as free >= need to stay unsigned. Removed and
  // discarded lanes still count, as the credit rule of the link asks. The
  // slot term also bounds every bank to DEPTH - 1 entries in use, which is
  // the bank's row count, so a bank has no term of its own.
  assign slots_ok = CREDIT_W'(slots_free) >= CREDIT_W'(uop_count) + CREDIT_W'(ready_twice) + CREDIT_W'(2);
  assign cq_ok    = CREDIT_W'(cq_free_count) >= CREDIT_W'(lane_count) + CREDIT_W'(ready_twice) + CREDIT_W'(2);

  // The reset pin clears the credit at the edge that samples it low, one
  // edge ahead of the internal reset, so no lane is taken in that cycle.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= slots_ok & cq_ok;
    end
  end

  // ------------------------------------------------------------------------
  // Slot pick
  // ------------------------------------------------------------------------

  logic [SLOT_W-1:0]                     slot_first;
  logic [SLOT_W-1:0]                     slot_second;
  logic                                  found_first;
  logic                                  found_second;

  // The two lowest free slots. The credit check keeps at least two free
  // whenever a lane allocates.
  always_comb begin
    slot_first   = '0;
    slot_second  = '0;
    found_first  = 1'b0;
    found_second = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_free_vec[i]) begin
        if (!found_first) begin
          slot_first  = SLOT_W'(i);
          found_first = 1'b1;
        end else if (!found_second) begin
          slot_second  = SLOT_W'(i);
          found_second = 1'b1;
        end
      end
    end
  end

  assign slot_alloc_slot[0] = slot_first;
  assign slot_alloc_slot[1] = uop[0] ? slot_second : slot_first;

  assign slot_alloc_valid  = uop_take;
  assign slot_alloc_is_tag = is_tag_q;
  assign slot_alloc_scalar = scalar_q;
  assign slot_alloc_mask   = mask_resolved;

  // ------------------------------------------------------------------------
  // Vector busy table
  // ------------------------------------------------------------------------

  logic [BUSY_N-1:0]                     busy_q;
  logic [BUSY_N-1:0]                     busy_set;
  logic [BUSY_N-1:0]                     busy_clear;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    for (int c = 0; c < NUM_VC; c++) begin
      if (vc_q_valid[c] && vc_q_writes_vd[c]) begin
        busy_clear[vc_q_vd[c]] = 1'b1;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (uop_take[l] && writes_vd[l]) begin
        busy_set[vd[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~busy_clear) | busy_set;
    end
  end

  // ------------------------------------------------------------------------
  // Initial source ready
  // ------------------------------------------------------------------------

  logic [1:0][NUM_SRC-1:0]               src_ready;
  logic [VTAG_W-1:0]                     src_tag;
  logic                                  src_used;
  logic                                  src_woken;
  logic                                  src_behind_lane0;

  // A source of lane 1 that names the destination of lane 0 waits for
  // lane 0's completion, even when a completion of that tag is on the
  // bus, because that completion belongs to an older writer.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < NUM_SRC; k++) begin
        src_tag   = payload_q[l][VS1_LSB + k * VTAG_W +: VTAG_W];
        src_used  = payload_q[l][OPC_USES_VS1 - k];
        src_woken = 1'b0;
        for (int c = 0; c < NUM_VC; c++) begin
          if (vc_q_valid[c] && vc_q_writes_vd[c] && (vc_q_vd[c] == src_tag)) begin
            src_woken = 1'b1;
          end
        end
        if (l == 1) begin
          src_behind_lane0 = uop[0] & writes_vd[0] & (vd[0] == src_tag);
        end else begin
          src_behind_lane0 = 1'b0;
        end
        src_ready[l][k] = ~src_used | ((~busy_q[src_tag] | src_woken) & ~src_behind_lane0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Commit-queue index
  // ------------------------------------------------------------------------

  logic [1:0][CQ_IDX_W-1:0]              cq_idx;

  assign cq_idx[0] = cq_tail;
  assign cq_idx[1] = cq_tail + CQ_IDX_W'(take[0]);

  // ------------------------------------------------------------------------
  // Bank steering
  // ------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                  lane0_names;
  logic [NUM_BANKS-1:0]                  lane1_names;

  // A bank takes lane 0's fields when lane 0 is a micro-op for it. Only
  // the valid waits for the kill compare, not the field select.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lane0_names[b] = uop[0] & (bank_q[0] == 2'(b));
      lane1_names[b] = uop[1] & (bank_q[1] == 2'(b));

      bank_alloc_valid[b] = (lane0_names[b] & uop_take[0]) | (lane1_names[b] & uop_take[1]);

      if (lane0_names[b]) begin
        bank_alloc_payload[b]   = payload_q[0];
        bank_alloc_src_ready[b] = src_ready[0];
        bank_alloc_held[b]      = slot_alloc_held[0];
        bank_alloc_slot[b]      = slot_alloc_slot[0];
        bank_alloc_mask[b]      = mask_resolved[0];
        bank_alloc_cq_idx[b]    = cq_idx[0];
      end else begin
        bank_alloc_payload[b]   = payload_q[1];
        bank_alloc_src_ready[b] = src_ready[1];
        bank_alloc_held[b]      = slot_alloc_held[1];
        bank_alloc_slot[b]      = slot_alloc_slot[1];
        bank_alloc_mask[b]      = mask_resolved[1];
        bank_alloc_cq_idx[b]    = cq_idx[1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                  ctrl_q;
  logic [NUM_BANKS-1:0]                  ctrl_after_lane0;
  logic [NUM_BANKS-1:0]                  ctrl_next;
  logic [1:0]                            config_applied;
  logic [1:0]                            config_write;
  logic [1:0]                            ctrl_write;
  logic [1:0][7:0]                       config_addr;
  logic [1:0][63:0]                      config_read;
  logic [7:0]                            id_revision;
  logic [63:0]                           id_value;

  viq_metal_id u_metal_id (
    .revision (id_revision)
  );

  assign id_value = ID_FIXED | {48'b0, id_revision, 8'b0};

  // A packet with a branch mask is never applied, whatever was resolved
  // at this edge, and retires with an exception.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      config_applied[l] = config_take[l] & (mask_q[l] == '0);
      config_write[l]   = payload_q[l][OPC_CFG_WRITE];
      config_addr[l]    = payload_q[l][IMM_LSB +: 8];
      ctrl_write[l]     = config_applied[l] & config_write[l] & (config_addr[l] == CFG_ADDR_CTRL);
    end
  end

  assign ctrl_after_lane0 = ctrl_write[0] ? scalar_q[0][NUM_BANKS-1:0] : ctrl_q;
  assign ctrl_next        = ctrl_write[1] ? scalar_q[1][NUM_BANKS-1:0] : ctrl_after_lane0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= CTRL_RESET;
    end else begin
      ctrl_q <= ctrl_next;
    end
  end

  // A disabled bank still selects once disp_ready has been low for two
  // cycles in a row, so that micro-ops waiting on it can never hold the
  // link, and the enabling write, closed. A single low cycle is credit
  // pacing and releases nothing.
  logic                                  stalled;

  assign stalled      = ~disp_ready & ~accepted_q;
  assign issue_enable = ctrl_q | {NUM_BANKS{stalled}};

  // Lane 1 reads after lane 0's write
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      config_read[l] = '0;
      if (config_addr[l] == CFG_ADDR_ID) begin
        config_read[l] = id_value;
      end else if (config_addr[l] == CFG_ADDR_CTRL) begin
        if (l == 0) begin
          config_read[l] = 64'(ctrl_q);
        end else begin
          config_read[l] = 64'(ctrl_after_lane0);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Commit-queue entries
  // ------------------------------------------------------------------------

  logic [1:0]                            entry_exc;
  logic [1:0][MASK_W-1:0]                entry_mask;
  logic [1:0][63:0]                      entry_word;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      entry_exc[l] = config_q[l] & (mask_q[l] != '0);
      if (config_q[l]) begin
        entry_mask[l] = '0;
      end else begin
        entry_mask[l] = mask_resolved[l];
      end
      if (!config_q[l]) begin
        entry_word[l] = {41'b0, old_vd_q[l], uop_id_q[l]};
      end else if (config_applied[l] && !config_write[l]) begin
        entry_word[l] = config_read[l];
      end else begin
        entry_word[l] = '0;
      end
    end
  end

  // Lane 1 moves down to the first position when lane 0 takes no entry.
  always_comb begin
    cq_alloc_valid[0] = take[0] | take[1];
    cq_alloc_valid[1] = take[0] & take[1];
    if (take[0]) begin
      cq_alloc_kind[0] = config_q[0];
      cq_alloc_done[0] = config_q[0];
      cq_alloc_exc[0]  = entry_exc[0];
      cq_alloc_mask[0] = entry_mask[0];
      cq_alloc_word[0] = entry_word[0];
    end else begin
      cq_alloc_kind[0] = config_q[1];
      cq_alloc_done[0] = config_q[1];
      cq_alloc_exc[0]  = entry_exc[1];
      cq_alloc_mask[0] = entry_mask[1];
      cq_alloc_word[0] = entry_word[1];
    end
    cq_alloc_kind[1] = config_q[1];
    cq_alloc_done[1] = config_q[1];
    cq_alloc_exc[1]  = entry_exc[1];
    cq_alloc_mask[1] = entry_mask[1];
    cq_alloc_word[1] = entry_word[1];
  end

endmodule
