// ==========================================================================
// viq_ref_model.sv : cycle reference model of viq at its ports
// ==========================================================================

package viq_ref_model_pkg;

  import viq_pkg::*;

  localparam int DEPTH = 24;

  // --------------------------------------------------------------------------
  // Port bundles
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                 valid;
    logic [1:0]           bank;
    logic                 cfg;
    logic [PAYLOAD_W-1:0] payload;
    logic                 scalar_is_tag;
    logic [SCALAR_W-1:0]  scalar;
    logic [MASK_W-1:0]    br_mask;
    logic [UOPID_W-1:0]   uop_id;
    logic [VTAG_W-1:0]    old_vd;
  } disp_lane_t;

  typedef struct packed {
    logic                valid;
    logic [STAG_W-1:0]   tag;
    logic [SCALAR_W-1:0] value;
  } wb_port_t;

  typedef struct packed {
    logic              replay_valid;
    logic [STAG_W-1:0] replay_tag;
    logic              kill_valid;
    logic [MASK_W-1:0] kill_mask;
    logic              resolve_valid;
    logic [MASK_W-1:0] resolve_mask;
    logic              flush;
  } cancel_t;

  typedef struct packed {
    logic                valid;
    logic                writes_vd;
    logic [VTAG_W-1:0]   vd;
    logic [CQ_IDX_W-1:0] cq_idx;
    logic                exc;
  } vc_bus_t;

  typedef struct packed {
    logic                 valid;
    logic [PAYLOAD_W-1:0] payload;
    logic [SCALAR_W-1:0]  scalar;
    logic [CQ_IDX_W-1:0]  cq_idx;
    logic [MASK_W-1:0]    br_mask;
  } iss_port_t;

  typedef struct packed {
    logic        valid;
    logic        kind;
    logic        exc;
    logic [63:0] word;
  } cmt_lane_t;

  typedef struct packed {
    logic                           rst_n;
    disp_lane_t [1:0]               disp;
    wb_port_t   [NUM_WB-1:0]        wb;
    cancel_t                        cancel;
    vc_bus_t    [NUM_VC-1:0]        vc;
  } viq_inputs_t;

  typedef struct packed {
    logic                        disp_ready;
    cmt_lane_t [1:0]             cmt;
    iss_port_t [NUM_BANKS-1:0]   iss;
  } viq_outputs_t;

  // --------------------------------------------------------------------------
  // Payload fields
  // --------------------------------------------------------------------------

  function automatic logic writes_vd(logic [PAYLOAD_W-1:0] payload);
    return payload[OPC_WRITES_VD];
  endfunction

  function automatic logic [VTAG_W-1:0] vd_of(logic [PAYLOAD_W-1:0] payload);
    return payload[VD_LSB +: VTAG_W];
  endfunction

  function automatic logic uses_src(logic [PAYLOAD_W-1:0] payload, int i);
    return payload[OPC_USES_VS1 - i];
  endfunction

  function automatic logic [VTAG_W-1:0] src_of(logic [PAYLOAD_W-1:0] payload, int i);
    return payload[VS1_LSB + VTAG_W * i +: VTAG_W];
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [1:0]           bank;
    logic [PAYLOAD_W-1:0] payload;
    logic [CQ_IDX_W-1:0]  cq_idx;
    logic [MASK_W-1:0]    mask;
    bit   [2:0]           src_ready;
    bit                   has_tag;
    bit   [STAG_W-1:0]    tag;
    bit                   captured;
    bit   [SCALAR_W-1:0]  value;
    bit                   granted;
  } entry_t;

  class viq_ref_model;

    // Pin registers and the previous cycle's writebacks
    bit                  rst_known;
    bit                  rst_q;
    viq_inputs_t         pin;
    wb_port_t [NUM_WB-1:0] prev_wb;
    bit                  prev_replay_valid;
    bit [STAG_W-1:0]     prev_replay_tag;

    // Bank entries and slots, oldest first
    entry_t              entries[$];

    // Grant to issue register, one set a bank
    iss_port_t           stage1[NUM_BANKS];
    iss_port_t           stage2[NUM_BANKS];

    // Commit queue
    bit                  cq_valid[CQ_DEPTH];
    bit                  cq_done [CQ_DEPTH];
    bit                  cq_exc  [CQ_DEPTH];
    bit                  cq_kind [CQ_DEPTH];
    bit [63:0]           cq_word [CQ_DEPTH];
    bit [MASK_W-1:0]     cq_mask [CQ_DEPTH];
    int                  cq_head;
    int                  cq_tail;
    int                  cq_count;
    bit                  cq_stop;

    bit [127:0]          busy;
    bit [3:0]            ctrl;
    bit                  ready_q;
    viq_outputs_t        out;

    // Seen by the testbench
    bit                  cleared;
    int                  tag_refs[256];
    bit                  alloc_valid[2];
    int                  alloc_idx[2];
    int                  alloc_uop[2];
    int                  grants;
    string               protocol_note;

    // Issue stages of grants that a stalled link released from a disabled bank
    bit                  released1[NUM_BANKS];
    bit                  released2[NUM_BANKS];
    bit                  released_out[NUM_BANKS];

    function new();
      rst_known = 0;
      rst_q = 0;
      clear_all();
    endfunction

    function void clear_all();
      pin = '0;
      prev_wb = '0;
      prev_replay_valid = 0;
      prev_replay_tag = '0;
      entries.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        stage1[b] = '0;
        stage2[b] = '0;
        released1[b] = 0;
        released2[b] = 0;
        released_out[b] = 0;
      end
      for (int i = 0; i < CQ_DEPTH; i++) begin
        cq_valid[i] = 0;
        cq_done[i] = 0;
        cq_exc[i] = 0;
        cq_kind[i] = 0;
        cq_word[i] = '0;
        cq_mask[i] = '0;
      end
      cq_head = 0;
      cq_tail = 0;
      cq_count = 0;
      cq_stop = 0;
      busy = '0;
      ctrl = CTRL_RESET;
      ready_q = 0;
      out = '0;
      for (int t = 0; t < 256; t++) tag_refs[t] = 0;
      alloc_valid[0] = 0;
      alloc_valid[1] = 0;
    endfunction

    function int free_slots();
      int used = 0;
      foreach (entries[i]) if (!entries[i].granted) used++;
      return DEPTH - used;
    endfunction

    function int free_entries(int b);
      int used = 0;
      foreach (entries[i]) if (entries[i].bank == b) used++;
      return DEPTH - used;
    endfunction

    // Value of disp_ready for the next cycle, from the state before the edge
    function bit ready_preview();
      int a = 0;
      int n = 0;
      int ab[NUM_BANKS];
      bit ok;
      for (int b = 0; b < NUM_BANKS; b++) ab[b] = 0;
      if (!rst_q) return 0;
      for (int l = 0; l < 2; l++) begin
        if (pin.disp[l].valid) begin
          n++;
          if (!pin.disp[l].cfg) begin
            a++;
            ab[pin.disp[l].bank]++;
          end
        end
      end
      ok = (free_slots() - a - 2 * int'(out.disp_ready)) >= 2;
      for (int b = 0; b < NUM_BANKS; b++)
        if ((free_entries(b) - ab[b] - int'(out.disp_ready)) < 1) ok = 0;
      if ((CQ_DEPTH - cq_count - n - 2 * int'(out.disp_ready)) < 2) ok = 0;
      return ok;
    endfunction

    function bit [63:0] read_register(bit [7:0] address);
      if (address == CFG_ADDR_ID) return 64'h5649_5131_0000_0100 + 64'(DEPTH);
      if (address == CFG_ADDR_CTRL) return {60'b0, ctrl};
      return '0;
    endfunction

    function bit vc_wakes(bit [VTAG_W-1:0] tag);
      for (int j = 0; j < NUM_VC; j++)
        if (pin.vc[j].valid && pin.vc[j].writes_vd && pin.vc[j].vd == tag) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // One rising edge: pin registers hold the previous link cycle
    // ------------------------------------------------------------------------

    function void step(viq_inputs_t in);
      bit [MASK_W-1:0]    kill;
      bit [MASK_W-1:0]    resolve;
      bit                 flush;
      bit                 replay;
      bit [STAG_W-1:0]    replay_tag;
      bit                 ready_next;
      viq_outputs_t       next;
      iss_port_t          grant[NUM_BANKS];
      int                 granted_at[NUM_BANKS];
      bit [127:0]         busy_set;
      bit [127:0]         busy_clear;
      entry_t             kept[$];
      int                 retired;
      int                 oldest_killed;
      int                 idx;
      bit                 stalled;
      bit                 released_next[NUM_BANKS];

      // The reset pin register holds no known value before the first edge,
      // so that edge is not judged
      if (!rst_known) begin
        clear_all();
        cleared = 0;
        rst_known = 1;
        rst_q = in.rst_n;
        return;
      end

      // Internal reset clears everything, pin registers included
      if (!rst_q) begin
        clear_all();
        cleared = 1;
        rst_q = in.rst_n;
        return;
      end
      cleared = 0;
      protocol_note = "";

      kill       = pin.cancel.kill_valid ? pin.cancel.kill_mask : '0;
      resolve    = pin.cancel.resolve_valid ? pin.cancel.resolve_mask : '0;
      flush      = pin.cancel.flush;
      replay     = pin.cancel.replay_valid;
      replay_tag = pin.cancel.replay_tag;
      next       = '0;

      // Dispatch credit. disp_ready falls at the edge that samples rst_n low,
      // so no transfer is taken while the logic behind the port is in reset.
      ready_next = ready_preview() && in.rst_n === 1'b1;
      next.disp_ready = ready_next;

      // Retire from the head, only entries with no open branch
      retired = 0;
      if (!flush && !cq_stop) begin
        for (int l = 0; l < 2; l++) begin
          idx = (cq_head + l) % CQ_DEPTH;
          if (l != retired) break;
          if (cq_count <= l) break;
          if (!cq_done[idx] || cq_mask[idx] != 0) break;
          next.cmt[l].valid = 1;
          next.cmt[l].kind  = cq_kind[idx];
          next.cmt[l].exc   = cq_exc[idx];
          next.cmt[l].word  = cq_word[idx];
          retired++;
          if (cq_exc[idx]) begin
            cq_stop = 1;
            break;
          end
        end
      end
      for (int l = 0; l < retired; l++) begin
        cq_valid[cq_head] = 0;
        cq_head = (cq_head + 1) % CQ_DEPTH;
        cq_count--;
      end

      // Issue stages
      for (int b = 0; b < NUM_BANKS; b++) begin
        next.iss[b] = '0;
        if (stage2[b].valid && !flush && (stage2[b].br_mask & kill) == 0) begin
          next.iss[b] = stage2[b];
          next.iss[b].br_mask = stage2[b].br_mask & ~resolve;
        end
        if (stage1[b].valid && !flush && (stage1[b].br_mask & kill) == 0) begin
          stage2[b] = stage1[b];
          stage2[b].br_mask = stage1[b].br_mask & ~resolve;
        end else begin
          stage2[b] = '0;
        end
        released_next[b] = next.iss[b].valid && released2[b];
        released2[b] = stage2[b].valid && released1[b];
        grant[b] = '0;
        granted_at[b] = -1;
      end

      // Select, oldest ready entry of each bank. A disabled bank selects
      // too once disp_ready has been low for two cycles in a row.
      stalled = !out.disp_ready && !ready_q;
      foreach (entries[i]) begin
        automatic entry_t e = entries[i];
        automatic bit ok = 1;
        if (e.granted || granted_at[e.bank] >= 0) continue;
        if (flush || (e.mask & kill) != 0) continue;
        if (!ctrl[e.bank] && !stalled) continue;
        for (int s = 0; s < 3; s++)
          if (!e.src_ready[s] && !vc_wakes(src_of(e.payload, s))) ok = 0;
        if (!e.captured) ok = 0;
        if (e.has_tag && replay && e.tag == replay_tag) ok = 0;
        if (ok) granted_at[e.bank] = i;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (granted_at[b] >= 0) begin
          automatic entry_t e = entries[granted_at[b]];
          grant[b].valid   = 1;
          grant[b].payload = e.payload;
          grant[b].scalar  = e.value;
          grant[b].cq_idx  = e.cq_idx;
          grant[b].br_mask = e.mask & ~resolve;
          grants++;
        end
        stage1[b] = grant[b];
        released1[b] = grant[b].valid && !ctrl[b];
      end

      // Entries: free, kill, wake, capture, resolve
      busy_clear = '0;
      busy_set = '0;
      for (int j = 0; j < NUM_VC; j++)
        if (pin.vc[j].valid && pin.vc[j].writes_vd) busy_clear[pin.vc[j].vd] = 1;
      foreach (entries[i]) begin
        automatic entry_t e = entries[i];
        if (e.granted) continue;
        if (flush || (e.mask & kill) != 0) begin
          if (e.has_tag) tag_refs[e.tag]--;
          continue;
        end
        if (granted_at[e.bank] == i) begin
          e.granted = 1;
          if (e.has_tag) tag_refs[e.tag]--;
        end else begin
          for (int s = 0; s < 3; s++)
            if (vc_wakes(src_of(e.payload, s))) e.src_ready[s] = 1;
          if (e.has_tag) begin
            if (replay && e.tag == replay_tag) begin
              e.captured = 0;
            end else if (!e.captured) begin
              for (int p = 0; p < NUM_WB; p++) begin
                if (pin.wb[p].valid && pin.wb[p].tag == e.tag) begin
                  e.captured = 1;
                  e.value = pin.wb[p].value;
                  break;
                end
              end
            end
          end
        end
        e.mask &= ~resolve;
        kept.push_back(e);
      end
      entries = kept;

      // Commit queue: kill or flush, then completions, then resolve
      if (flush) begin
        for (int i = 0; i < CQ_DEPTH; i++) cq_valid[i] = 0;
        cq_tail = cq_head;
        cq_count = 0;
        cq_stop = 0;
      end else if (kill != 0) begin
        oldest_killed = -1;
        for (int k = 0; k < cq_count; k++) begin
          idx = (cq_head + k) % CQ_DEPTH;
          if ((cq_mask[idx] & kill) != 0) begin
            if (oldest_killed < 0) oldest_killed = k;
          end else if (oldest_killed >= 0) begin
            protocol_note = $sformatf("commit-queue entry %0d survives a kill of an older entry", idx);
          end
        end
        if (oldest_killed >= 0) begin
          for (int k = oldest_killed; k < cq_count; k++) cq_valid[(cq_head + k) % CQ_DEPTH] = 0;
          cq_count = oldest_killed;
          cq_tail = (cq_head + oldest_killed) % CQ_DEPTH;
        end
      end
      for (int j = 0; j < NUM_VC; j++) begin
        if (pin.vc[j].valid && cq_valid[pin.vc[j].cq_idx]) begin
          cq_done[pin.vc[j].cq_idx] = 1;
          if (pin.vc[j].exc) cq_exc[pin.vc[j].cq_idx] = 1;
        end
      end
      for (int k = 0; k < cq_count; k++) begin
        idx = (cq_head + k) % CQ_DEPTH;
        cq_mask[idx] &= ~resolve;
      end

      // Allocation of the dispatch pin registers
      for (int l = 0; l < 2; l++) begin
        automatic disp_lane_t d = pin.disp[l];
        alloc_valid[l] = 0;
        if (!d.valid) continue;
        if (flush || (d.br_mask & kill) != 0) continue;
        if (l == 1 && !d.cfg && pin.disp[0].valid && !pin.disp[0].cfg && pin.disp[0].bank == d.bank) continue;
        idx = cq_tail;
        alloc_valid[l] = 1;
        alloc_idx[l] = idx;
        alloc_uop[l] = d.uop_id;
        cq_valid[idx] = 1;
        cq_tail = (cq_tail + 1) % CQ_DEPTH;
        cq_count++;
        if (d.cfg) begin
          cq_done[idx] = 1;
          cq_kind[idx] = 1;
          cq_mask[idx] = '0;
          cq_exc[idx]  = 0;
          cq_word[idx] = '0;
          if (d.br_mask != 0) begin
            cq_exc[idx] = 1;
          end else if (d.payload[OPC_CFG_WRITE]) begin
            if (d.payload[IMM_LSB +: 8] == CFG_ADDR_CTRL) ctrl = d.scalar[3:0];
          end else begin
            cq_word[idx] = read_register(d.payload[IMM_LSB +: 8]);
          end
        end else begin
          automatic entry_t e;
          cq_done[idx] = 0;
          cq_exc[idx]  = 0;
          cq_kind[idx] = 0;
          cq_word[idx] = {41'b0, d.old_vd, d.uop_id};
          cq_mask[idx] = d.br_mask & ~resolve;
          e.bank    = d.bank;
          e.payload = d.payload;
          e.cq_idx  = idx;
          e.mask    = d.br_mask & ~resolve;
          e.granted = 0;
          for (int s = 0; s < 3; s++) begin
            automatic bit [VTAG_W-1:0] tag = src_of(d.payload, s);
            e.src_ready[s] = !uses_src(d.payload, s) || !busy[tag] || vc_wakes(tag);
            if (l == 1 && uses_src(d.payload, s) && pin.disp[0].valid && !pin.disp[0].cfg &&
                writes_vd(pin.disp[0].payload) && vd_of(pin.disp[0].payload) == tag)
              e.src_ready[s] = 0;
          end
          e.has_tag  = d.scalar_is_tag;
          e.tag      = d.scalar[STAG_W-1:0];
          e.captured = !d.scalar_is_tag;
          e.value    = d.scalar;
          if (e.has_tag) begin
            tag_refs[e.tag]++;
            e.value = '0;
            if (!(replay && replay_tag == e.tag)) begin
              for (int p = 0; p < NUM_WB; p++) begin
                if (pin.wb[p].valid && pin.wb[p].tag == e.tag) begin
                  e.captured = 1;
                  e.value = pin.wb[p].value;
                  break;
                end
              end
              if (!e.captured && !(prev_replay_valid && prev_replay_tag == e.tag)) begin
                for (int p = 0; p < NUM_WB; p++) begin
                  if (prev_wb[p].valid && prev_wb[p].tag == e.tag) begin
                    e.captured = 1;
                    e.value = prev_wb[p].value;
                    break;
                  end
                end
              end
            end
          end
          if (writes_vd(d.payload)) busy_set[vd_of(d.payload)] = 1;
          entries.push_back(e);
        end
      end

      // Vector busy table, where a set beats a clear
      if (flush) busy = '0;
      else busy = (busy & ~busy_clear) | busy_set;

      // Pin registers take this cycle's link
      prev_wb           = pin.wb;
      prev_replay_valid = pin.cancel.replay_valid;
      prev_replay_tag   = pin.cancel.replay_tag;
      pin               = in;
      pin.disp[0].valid = in.disp[0].valid && out.disp_ready;
      pin.disp[1].valid = in.disp[1].valid && out.disp_ready;
      ready_q           = out.disp_ready;
      out               = next;
      released_out      = released_next;
      rst_q             = in.rst_n;
    endfunction

  endclass

endpackage
