// ==========================================================================
// viq_bench.sv : scalar core, vector units and tests of the testbench
// ==========================================================================

package viq_bench_pkg;

  import viq_pkg::*;
  import viq_ref_model_pkg::*;

  localparam int TAG_FREE    = 0;
  localparam int TAG_PENDING = 1;
  localparam int TAG_WRITTEN = 2;
  localparam int VTAG_FREE  = 0;
  localparam int VTAG_BUSY  = 1;
  localparam int VTAG_READY = 2;
  localparam int PRODUCERS  = 12;

  typedef struct {
    int                   id;
    bit                   cfg;
    bit [1:0]             bank;
    logic [PAYLOAD_W-1:0] payload;
    bit                   uses_tag;
    bit [STAG_W-1:0]      tag;
    bit [SCALAR_W-1:0]    value;
    bit [MASK_W-1:0]      mask;
    bit [VTAG_W-1:0]      old_vd;
    int                   resolve_delay;
  } program_uop_t;

  typedef struct {
    int              id;
    bit              cfg;
    bit [MASK_W-1:0] mask;
    bit              wvd;
    bit [VTAG_W-1:0] vd;
    bit [VTAG_W-1:0] old_vd;
    longint          sent;
  } outstanding_t;

  typedef struct {
    int              id;
    bit [CQ_IDX_W-1:0] cq_idx;
    bit              wvd;
    bit [VTAG_W-1:0] vd;
    bit [MASK_W-1:0] mask;
    longint          due;
  } vector_op_t;

  class viq_bench;

    virtual viq_tb_if vif;
    real              period_ns;
    viq_inputs_t      drv;
    viq_outputs_t     dut_out;
    logic [15:0]      scan_in;

    bit               trace;

    function new(virtual viq_tb_if vif, real period_ns);
      this.vif = vif;
      trace = $test$plusargs("trace");
      this.period_ns = period_ns;
    endfunction

    // ==========================================================================
    // Random numbers
    // ==========================================================================

    // A private generator keeps a seed's stimulus the same in every simulator.
    longint unsigned rng_state;

    function int unsigned rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int urange(int low, int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (rnd() % 100) < percent;
    endfunction

    function logic [63:0] rnd64();
      logic [31:0] high = rnd();
      logic [31:0] low = rnd();
      return {high, low};
    endfunction

    // Calls in a fixed order, since simulators may order or drop the calls
    // of a concatenation differently
    function logic [191:0] rnd192();
      logic [191:0] bits;
      for (int k = 0; k < 6; k++) bits[32 * k +: 32] = rnd();
      return bits;
    endfunction

    // ==========================================================================
    // Run state and failure
    // ==========================================================================

    viq_ref_model model;
    longint       cycle;
    string        test_name;
    bit           armed;
    bit           rst_assert;
    cancel_t      pending_cancel;
    int           issued_now;
    int           count_kill;
    int           count_resolve;
    int           count_flush;
    int           count_replay;
    int           count_config;
    int           count_tag;
    int           count_value;
    int           count_late_wb;
    bit           ignore_inputs;
    longint       last_progress;

    function void fail(string message);
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
      $finish;
    endfunction

    function void protocol_error(string message);
      fail({"stimulus breaks the interface rules: ", message});
    endfunction

    // ==========================================================================
    // Scoreboard
    // ==========================================================================

    function void compare(string port, logic [127:0] expected, logic [127:0] actual);
      if (actual !== expected) begin
        if (port.substr(0, 2) == "cmt") begin
          $display("commit queue before the edge: head %0d, %0d entries, stop %0d", model.cq_head, model.cq_count,
                   model.cq_stop);
          for (int k = 0; k < 4 && k < model.cq_count; k++) begin
            int idx = (model.cq_head + k) % CQ_DEPTH;
            $display("  index %0d done %0d exception %0d kind %0d mask %b word 'h%0h", idx, model.cq_done[idx],
                     model.cq_exc[idx], model.cq_kind[idx], model.cq_mask[idx], model.cq_word[idx]);
          end
        end
        fail($sformatf("MISMATCH port %s expected 'h%0h actual 'h%0h", port, expected, actual));
      end
    endfunction

    // A disabled bank that the design keeps closed on a stalled link shows
    // first on disp_ready, two cycles after the grant that the model made,
    // and then on the issue port. Both are named as the stall.
    function void check_release(viq_outputs_t e);
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit in_flight = model.released2[b] || model.released_out[b];
        if ((in_flight && e.disp_ready && dut_out.disp_ready !== 1'b1) ||
            (model.released_out[b] && dut_out.iss[b].valid !== 1'b1))
          fail($sformatf("STALL bank %0d disabled by CTRL and not released by two low cycles of disp_ready", b));
      end
    endfunction

    function void check_outputs();
      viq_outputs_t e;
      if (!armed) begin
        if (!model.cleared) return;
        armed = 1;
      end
      e = model.out;
      check_release(e);
      compare("disp_ready", e.disp_ready, dut_out.disp_ready);
      for (int b = 0; b < NUM_BANKS; b++) begin
        compare($sformatf("iss_b%0d_valid", b), e.iss[b].valid, dut_out.iss[b].valid);
        if (e.iss[b].valid || model.cleared) begin
          compare($sformatf("iss_b%0d_payload", b), e.iss[b].payload, dut_out.iss[b].payload);
          compare($sformatf("iss_b%0d_scalar", b), e.iss[b].scalar, dut_out.iss[b].scalar);
          compare($sformatf("iss_b%0d_cq_idx", b), e.iss[b].cq_idx, dut_out.iss[b].cq_idx);
          compare($sformatf("iss_b%0d_br_mask", b), e.iss[b].br_mask, dut_out.iss[b].br_mask);
        end
      end
      for (int l = 0; l < 2; l++) begin
        compare($sformatf("cmt_l%0d_valid", l), e.cmt[l].valid, dut_out.cmt[l].valid);
        if (e.cmt[l].valid || model.cleared) begin
          compare($sformatf("cmt_l%0d_kind", l), e.cmt[l].kind, dut_out.cmt[l].kind);
          compare($sformatf("cmt_l%0d_exc", l), e.cmt[l].exc, dut_out.cmt[l].exc);
          compare($sformatf("cmt_l%0d_word", l), e.cmt[l].word, dut_out.cmt[l].word);
        end
      end
      if (model.protocol_note != "") protocol_error(model.protocol_note);
    endfunction

    // ==========================================================================
    // Scalar core
    // ==========================================================================

    // Scalar tags
    int                tag_state[256];
    longint            tag_due[256];
    longint            tag_wb[256];
    bit [SCALAR_W-1:0] tag_value[256];
    bit                tag_replayable[256];
    int                tag_queue_refs[256];

    // Vector rename
    int                vtag_state[128];
    int                vtag_producer[128];
    int                vtag_free[$];

    // Branches, oldest first
    int                branch_order[$];
    bit [MASK_W-1:0]   active_bits;
    longint            bit_reuse_at[MASK_W];
    longint            bit_killed_at[MASK_W];

    // Program and commit order
    program_uop_t      program_q[$];
    outstanding_t      commit_order[$];
    int                next_uop_id;
    int                seen_count[int];
    bit                early_done[int];
    bit [SCALAR_W-1:0] expect_scalar[int];
    bit [63:0]         expect_word[int];
    int                retired_total;
    int                exceptions_retired;
    longint            flush_at;
    bit                allow_speculative_config;
    bit                allow_same_bank;

    // Traffic knobs
    int  k_present;
    int  k_dual;
    int  k_lane1_alone;
    int  k_branch;
    int  k_kill;
    int  k_resolve;
    int  k_flush_permille;
    int  k_config;
    int  k_ctrl_script;
    int  k_replay;
    int  k_tag;
    int  k_share;
    int  k_busy_source;
    int  k_rebroadcast;
    int  k_no_vd;
    int  k_exception_permille;
    int  k_resolve_min;
    int  k_resolve_max;
    int  k_bank_mask;
    int  k_focus;
    int  focus_bank;
    longint focus_until;
    bit  deep_mode;
    int  script_bank;
    int  last_vd;
    bit  workload_mode;
    int  workload_resolve;
    int  workload_pair;
    int  script_left;
    bit  script_active;
    bit  generating;

    function void set_default_knobs();
      k_present            = 85;
      k_dual               = 70;
      k_lane1_alone        = 10;
      k_branch             = 12;
      k_kill               = 4;
      k_resolve            = 10;
      k_flush_permille     = 3;
      k_config             = 4;
      k_ctrl_script        = 15;
      k_replay             = 8;
      k_tag                = 70;
      k_share              = 25;
      k_busy_source        = 35;
      k_rebroadcast        = 15;
      k_no_vd              = 20;
      k_exception_permille = 6;
      k_resolve_min        = 0;
      k_resolve_max        = 10;
      k_bank_mask          = 4'hf;
      k_focus              = 0;
      deep_mode            = 0;
      workload_mode        = 0;
      workload_resolve     = 0;
    endfunction

    function bit tag_final(int tag);
      return tag_state[tag] == TAG_WRITTEN && tag_wb[tag] <= cycle - 2;
    endfunction

    function void scalar_core_reset();
      for (int t = 0; t < 256; t++) begin
        tag_state[t] = TAG_FREE;
        tag_due[t] = 0;
        tag_wb[t] = -100;
        tag_value[t] = '0;
        tag_replayable[t] = 0;
        tag_queue_refs[t] = 0;
      end
      vtag_free.delete();
      for (int v = 0; v < 128; v++) begin
        vtag_producer[v] = -1;
        vtag_state[v] = (v < 64) ? VTAG_READY : VTAG_FREE;
        if (v >= 64) vtag_free.push_back(v);
      end
      branch_order.delete();
      active_bits = '0;
      for (int b = 0; b < MASK_W; b++) begin
        bit_reuse_at[b] = 0;
        bit_killed_at[b] = -100;
      end
      program_q.delete();
      commit_order.delete();
      flush_at = -1;
      script_left = 0;
      script_active = 0;
    endfunction

    function int new_scalar_tag();
      int start = urange(0, 255);
      for (int k = 0; k < 256; k++) begin
        int t = (start + k) % 256;
        if (tag_state[t] == TAG_FREE) return t;
      end
      return -1;
    endfunction

    function void reclaim_tags();
      for (int t = 0; t < 256; t++)
        if (tag_state[t] == TAG_WRITTEN && tag_wb[t] <= cycle - 4 && tag_queue_refs[t] == 0 &&
            model.tag_refs[t] == 0)
          tag_state[t] = TAG_FREE;
    endfunction

    function int pick_vtag(int state);
      int count = 0;
      int pick;
      for (int v = 0; v < 128; v++) if (vtag_state[v] == state) count++;
      if (count == 0) return -1;
      pick = urange(0, count - 1);
      for (int v = 0; v < 128; v++) begin
        if (vtag_state[v] == state) begin
          if (pick == 0) return v;
          pick--;
        end
      end
      return -1;
    endfunction

    function void recycle_vtags();
      while (vtag_free.size() < 16) begin
        int v = pick_vtag(VTAG_READY);
        if (v < 0) break;
        vtag_state[v] = VTAG_FREE;
        vtag_free.push_back(v);
      end
    endfunction

    // A killed producer's vector tag goes to the front of the free list, so
    // that the next destination reuses it at once.
    function void release_killed(outstanding_t o);
      if (o.wvd && vtag_producer[o.vd] == o.id && vtag_state[o.vd] != VTAG_FREE) begin
        vtag_state[o.vd] = VTAG_FREE;
        vtag_producer[o.vd] = -1;
        vtag_free.push_front(o.vd);
      end
    endfunction

    function int take_uop_id();
      int id = next_uop_id;
      next_uop_id = (next_uop_id % 65535) + 1;
      return id;
    endfunction

    // Payload builders
    function logic [PAYLOAD_W-1:0] make_payload(int id, bit wvd, int vd, int s1, int s2, int s3);
      logic [PAYLOAD_W-1:0] p;
      p = rnd192();
      p[OPC_WRITES_VD] = wvd;
      p[OPC_USES_VS1]  = (s1 >= 0);
      p[OPC_USES_VS2]  = (s2 >= 0);
      p[OPC_USES_VS3]  = (s3 >= 0);
      if (vd >= 0) p[VD_LSB  +: VTAG_W] = vd;
      if (s1 >= 0) p[VS1_LSB +: VTAG_W] = s1;
      if (s2 >= 0) p[VS2_LSB +: VTAG_W] = s2;
      if (s3 >= 0) p[VS3_LSB +: VTAG_W] = s3;
      p[PAYLOAD_W-1 -: 16] = id[15:0];
      return p;
    endfunction

    function disp_lane_t make_uop(int bank, int vd = -1, int s1 = -1, int s2 = -1, int s3 = -1,
                                            bit is_tag = 0, logic [63:0] scalar = 0,
                                            bit [MASK_W-1:0] mask = 0);
      disp_lane_t d;
      int id = take_uop_id();
      d.valid         = 1;
      d.bank          = bank;
      d.cfg           = 0;
      d.payload       = make_payload(id, vd >= 0, vd, s1, s2, s3);
      d.scalar_is_tag = is_tag;
      d.scalar        = scalar;
      d.br_mask       = mask;
      d.uop_id        = id;
      d.old_vd        = rnd();
      return d;
    endfunction

    function disp_lane_t make_config(bit write, bit [7:0] address, logic [63:0] data,
                                               bit [MASK_W-1:0] mask = 0, int bank = 0);
      disp_lane_t d;
      int id = take_uop_id();
      d.valid         = 1;
      d.bank          = bank;
      d.cfg           = 1;
      d.payload       = rnd192();
      d.payload[OPC_CFG_WRITE] = write;
      d.payload[IMM_LSB +: 8]  = address;
      d.payload[PAYLOAD_W-1 -: 16] = id[15:0];
      d.scalar_is_tag = rnd();
      d.scalar        = data;
      d.br_mask       = mask;
      d.uop_id        = id;
      d.old_vd        = rnd();
      return d;
    endfunction

    function int payload_id(logic [PAYLOAD_W-1:0] p);
      return int'(p[PAYLOAD_W-1 -: 16]);
    endfunction

    // --------------------------------------------------------------------------
    // Generated program
    // --------------------------------------------------------------------------

    function int free_branch_bit();
      int start = urange(0, MASK_W - 1);
      for (int k = 0; k < MASK_W; k++) begin
        int b = (start + k) % MASK_W;
        if (!active_bits[b] && bit_reuse_at[b] <= cycle) return b;
      end
      return -1;
    endfunction

    function program_uop_t config_entry(bit write, bit [7:0] address, logic [63:0] data);
      program_uop_t u;
      disp_lane_t d = make_config(write, address, data);
      u.id = d.uop_id;
      u.cfg = 1;
      u.bank = rnd();
      u.payload = d.payload;
      u.uses_tag = 0;
      u.tag = '0;
      u.value = data;
      u.mask = '0;
      u.old_vd = d.old_vd;
      u.resolve_delay = 0;
      return u;
    endfunction

    function program_uop_t random_config();
      int kind = urange(0, 99);
      if (kind < 25) return config_entry(0, CFG_ADDR_ID, rnd64());
      if (kind < 50) return config_entry(0, CFG_ADDR_CTRL, rnd64());
      if (kind < 65) return config_entry(1, CFG_ADDR_CTRL, 64'hf);
      if (kind < 80) return config_entry(0, 8'(urange(2, 255)), rnd64());
      if (kind < 90) return config_entry(1, 8'(urange(2, 255)), rnd64());
      return config_entry(1, CFG_ADDR_ID, rnd64());
    endfunction

    function int pick_bank(int avoid);
      int b;
      if (focus_bank != avoid && k_bank_mask[focus_bank] && chance(k_focus)) return focus_bank;
      for (int k = 0; k < 16; k++) begin
        b = urange(0, 3);
        if (b != avoid && k_bank_mask[b]) return b;
      end
      for (b = 0; b < 4; b++) if (b != avoid && k_bank_mask[b]) return b;
      return (avoid + 1) % 4;
    endfunction

    function program_uop_t random_uop(int bank, bit no_vd = 0);
      program_uop_t u;
      int vd = -1;
      int src[3];
      bit wvd;
      u.id = take_uop_id();
      u.cfg = 0;
      u.bank = bank;
      wvd = workload_mode || (!chance(k_no_vd) && !no_vd);
      if (wvd && vtag_free.size() > 0) vd = vtag_free.pop_front();
      else wvd = 0;
      for (int s = 0; s < 3; s++) begin
        int v = -1;
        if (workload_mode || chance(60)) begin
          // Deep traffic hangs many consumers on the newest producer
          if (deep_mode && !no_vd && last_vd >= 0 && vtag_state[last_vd] == VTAG_BUSY && chance(60)) v = last_vd;
          if (v < 0 && !workload_mode && !no_vd && chance(k_busy_source)) v = pick_vtag(VTAG_BUSY);
          if (v < 0) v = pick_vtag(VTAG_READY);
        end
        src[s] = v;
      end
      u.payload = make_payload(u.id, wvd, wvd ? vd : -1, src[0], src[1], src[2]);
      // Unused fields and a missing destination often name busy tags
      if (!workload_mode) begin
        for (int s = 0; s < 3; s++) begin
          if (src[s] < 0 && chance(50)) begin
            int v = pick_vtag(VTAG_BUSY);
            if (v >= 0) u.payload[VS1_LSB + VTAG_W * s +: VTAG_W] = v;
          end
        end
        if (!wvd && chance(50)) begin
          int v = pick_vtag(chance(50) ? VTAG_BUSY : VTAG_READY);
          if (v >= 0) u.payload[VD_LSB +: VTAG_W] = v;
        end
      end
      if (wvd) begin
        vtag_state[vd] = VTAG_BUSY;
        vtag_producer[vd] = u.id;
        last_vd = vd;
      end
      u.uses_tag = 0;
      u.tag = '0;
      u.value = rnd64();
      u.resolve_delay = 0;
      if (workload_mode) begin
        u.uses_tag = 1;
        u.resolve_delay = workload_resolve > 0 ? workload_resolve : urange(1, 8);
      end else if (chance(k_tag)) begin
        int t = -1;
        if (chance(k_share)) begin
          int start = urange(0, 255);
          for (int k = 0; k < 256 && t < 0; k++) begin
            int c = (start + k) % 256;
            if (tag_state[c] == TAG_PENDING) t = c;
          end
        end
        if (t < 0) begin
          t = new_scalar_tag();
          if (t >= 0) begin
            tag_state[t] = TAG_PENDING;
            tag_due[t] = cycle + urange(k_resolve_min, k_resolve_max);
          end
        end
        if (t >= 0) begin
          u.uses_tag = 1;
          u.tag = t;
          tag_queue_refs[t]++;
        end
      end
      u.mask = active_bits;
      u.old_vd = rnd();
      return u;
    endfunction

    // Undo a generated micro-op that never reached the link
    function void drop_program_uop(program_uop_t u);
      if (u.uses_tag && !workload_mode) tag_queue_refs[u.tag]--;
      if (!u.cfg && u.payload[OPC_WRITES_VD]) begin
        automatic bit [VTAG_W-1:0] vd = u.payload[VD_LSB +: VTAG_W];
        if (vtag_producer[vd] == u.id) begin
          vtag_state[vd] = VTAG_FREE;
          vtag_producer[vd] = -1;
          vtag_free.push_front(vd);
        end
      end
    endfunction

    function void generate_program();
      while (program_q.size() < 6) begin
        if (workload_mode) begin
          int first = (workload_pair % 2) ? 2 : 0;
          program_q.push_back(random_uop(first));
          program_q.push_back(random_uop(first + 1));
          workload_pair++;
          continue;
        end
        if (k_focus > 0 && cycle >= focus_until) begin
          focus_bank = urange(0, 3);
          focus_until = cycle + urange(100, 300);
        end
        if (!script_active && chance(k_branch)) begin
          int b = free_branch_bit();
          if (b >= 0) begin
            branch_order.push_back(b);
            active_bits[b] = 1;
            bit_killed_at[b] = -100;
          end
        end
        if (script_active) begin
          if (script_left == 0) begin
            program_q.push_back(config_entry(1, CFG_ADDR_CTRL, 64'hf));
            script_active = 0;
          end else begin
            script_left--;
            if (deep_mode) program_q.push_back(random_uop(script_bank, 1));
            else program_q.push_back(random_uop(pick_bank(-1)));
          end
        end else if (active_bits == 0 && chance(k_config)) begin
          // A deep sequence starts only from a nearly empty block, as it did
          // in release 1.2. Seeds 18, 24 and 30 still fill every slot but
          // one behind the disabled bank, which the stalled link releases.
          if (chance(k_ctrl_script) && (!deep_mode || model.free_slots() >= 23)) begin
            int off = deep_mode ? focus_bank : urange(0, 3);
            program_q.push_back(config_entry(1, CFG_ADDR_CTRL, 64'(4'hf & ~(4'b1 << off))));
            script_active = 1;
            script_bank = off;
            script_left = deep_mode ? urange(12, 21) : urange(1, 5);
          end else begin
            program_q.push_back(random_config());
          end
        end else begin
          program_q.push_back(random_uop(pick_bank(-1)));
        end
      end
    endfunction

    function disp_lane_t lane_from_program(program_uop_t u, bit transfer);
      disp_lane_t d;
      d.valid   = 1;
      d.bank    = u.bank;
      d.cfg     = u.cfg;
      d.payload = u.payload;
      d.br_mask = u.mask;
      d.uop_id  = u.id;
      d.old_vd  = u.old_vd;
      d.scalar_is_tag = 0;
      d.scalar  = u.value;
      if (u.cfg) begin
        d.scalar_is_tag = rnd();
      end else if (u.uses_tag) begin
        if (!tag_final(u.tag)) begin
          d.scalar_is_tag = 1;
          d.scalar = {rnd64() >> 8, u.tag};
          if (workload_mode) d.scalar = 64'(u.tag);
        end else begin
          d.scalar = tag_value[u.tag];
        end
      end
      return d;
    endfunction

    // Workload tags are taken at transfer, at most four writebacks a cycle
    longint           schedule_cycle[32];
    int               schedule_count[32];
    int               schedule_tags[32][4];

    function int workload_tag(int delay);
      longint due = cycle + delay;
      int slot = int'(due % 32);
      int t;
      if (schedule_cycle[slot] != due) begin
        schedule_cycle[slot] = due;
        schedule_count[slot] = 0;
      end
      if (schedule_count[slot] >= 4) return schedule_tags[slot][urange(0, 3)];
      t = new_scalar_tag();
      if (t < 0) return schedule_tags[slot][0];
      tag_state[t] = TAG_PENDING;
      tag_due[t] = due;
      schedule_tags[slot][schedule_count[slot]] = t;
      schedule_count[slot]++;
      return t;
    endfunction

    function void present_program(bit flush_now);
      int lanes[2];
      int count;
      bit ready = dut_out.disp_ready === 1'b1;
      lanes[0] = -1;
      lanes[1] = -1;
      if (program_q.size() == 0 || !chance(k_present)) return;
      if (flush_now && program_q[0].cfg) return;
      count = 1;
      if (program_q.size() > 1 && program_q[1].bank != program_q[0].bank && chance(k_dual) &&
          !(flush_now && program_q[1].cfg))
        count = 2;
      if (count == 2) begin
        lanes[0] = 0;
        lanes[1] = 1;
      end else if (chance(k_lane1_alone)) begin
        lanes[1] = 0;
      end else begin
        lanes[0] = 0;
      end
      if (ready && workload_mode) begin
        for (int i = 0; i < count; i++) begin
          program_q[i].tag = workload_tag(program_q[i].resolve_delay);
          program_q[i].uses_tag = 1;
        end
      end
      for (int l = 0; l < 2; l++)
        if (lanes[l] >= 0) drv.disp[l] = lane_from_program(program_q[lanes[l]], ready);
      if (ready) begin
        for (int i = 0; i < count; i++) begin
          if (program_q[0].uses_tag && !workload_mode) tag_queue_refs[program_q[0].tag]--;
          void'(program_q.pop_front());
        end
      end
    endfunction

    function void generate_writebacks();
      int due[$];
      int ports[4];
      int used = 0;
      for (int t = 0; t < 256; t++)
        if (tag_state[t] == TAG_PENDING && tag_due[t] <= cycle) due.push_back(t);
      due.sort() with (tag_due[item]);
      for (int p = 0; p < 4; p++) ports[p] = p;
      if (!workload_mode) begin
        for (int p = 3; p > 0; p--) begin
          int q = urange(0, p);
          int keep = ports[p];
          ports[p] = ports[q];
          ports[q] = keep;
        end
      end
      foreach (due[i]) begin
        if (used >= 4) break;
        drv.wb[ports[used]].valid = 1;
        drv.wb[ports[used]].tag   = due[i];
        drv.wb[ports[used]].value = rnd64();
        tag_replayable[due[i]] = 1;
        used++;
      end
      // Repeats of written tags keep the comparators busy and change nothing
      for (int p = used; p < 4; p++) begin
        int cand[$];
        for (int t = 0; t < 256; t++) begin
          if (tag_state[t] != TAG_WRITTEN) continue;
          if (workload_mode ? model.tag_refs[t] > 0 : (tag_final(t) && tag_queue_refs[t] + model.tag_refs[t] > 0))
            cand.push_back(t);
        end
        if (cand.size() == 0 || !(workload_mode || chance(k_rebroadcast))) break;
        begin
          int t = cand[urange(0, cand.size() - 1)];
          drv.wb[ports[p]].valid = 1;
          drv.wb[ports[p]].tag   = t;
          drv.wb[ports[p]].value = tag_value[t];
          tag_replayable[t] = 0;
        end
      end
    endfunction

    function void generate_replay();
      int cand[$];
      if (!chance(k_replay)) return;
      for (int p = 0; p < 4; p++)
        if (drv.wb[p].valid && tag_replayable[drv.wb[p].tag] && tag_state[drv.wb[p].tag] == TAG_PENDING)
          cand.push_back(drv.wb[p].tag);
      for (int t = 0; t < 256; t++)
        if (tag_state[t] == TAG_WRITTEN && tag_replayable[t] && tag_wb[t] == cycle - 1) cand.push_back(t);
      if (cand.size() == 0) return;
      begin
        int t = cand[urange(0, cand.size() - 1)];
        for (int p = 0; p < 4; p++)
          if (drv.wb[p].valid && drv.wb[p].tag == t && !tag_replayable[t]) return;
        drv.cancel.replay_valid = 1;
        drv.cancel.replay_tag = t;
        tag_due[t] = cycle + urange(1, 6);
      end
    endfunction

    function void scalar_core_flush();
      while (program_q.size() > 0) drop_program_uop(program_q.pop_back());
      foreach (branch_order[i]) bit_reuse_at[branch_order[i]] = cycle + 2;
      branch_order.delete();
      active_bits = '0;
      script_active = 0;
      script_left = 0;
      flush_at = -1;
      // CTRL may still hold a disabled bank from an interrupted sequence
      if (model.ctrl != 4'hf || model.pin.disp[0].cfg || model.pin.disp[1].cfg)
        program_q.push_back(config_entry(1, CFG_ADDR_CTRL, 64'hf));
    endfunction

    function void generate_cancels(bit flush_now);
      bit [MASK_W-1:0] killed;
      if (flush_now) begin
        drv.cancel.flush = 1;
        scalar_core_flush();
        return;
      end
      killed = '0;
      if (branch_order.size() > 0 && chance(k_kill)) begin
        int pos = urange(0, branch_order.size() - 1);
        for (int i = pos; i < branch_order.size(); i++) killed[branch_order[i]] = 1;
        drv.cancel.kill_valid = 1;
        drv.cancel.kill_mask = chance(50) ? killed : (6'b1 << branch_order[pos]);
        while (branch_order.size() > pos) begin
          int b = branch_order.pop_back();
          bit_reuse_at[b] = cycle + 1;
        end
        active_bits &= ~killed;
        for (int i = program_q.size() - 1; i >= 0; i--) begin
          if ((program_q[i].mask & killed) != 0) begin
            drop_program_uop(program_q[i]);
            program_q.delete(i);
          end
        end
      end
      if (branch_order.size() > 0 && chance(k_resolve)) begin
        bit [MASK_W-1:0] resolved = '0;
        int count = chance(20) ? 2 : 1;
        for (int k = 0; k < count && branch_order.size() > 0; k++) begin
          int pos = urange(0, branch_order.size() - 1);
          int b = branch_order[pos];
          resolved[b] = 1;
          branch_order.delete(pos);
          bit_reuse_at[b] = cycle + 1;
        end
        active_bits &= ~resolved;
        drv.cancel.resolve_valid = 1;
        drv.cancel.resolve_mask = resolved;
        foreach (program_q[i]) program_q[i].mask &= ~resolved;
      end
    endfunction

    // One cycle of generated traffic on every link
    function void plan_generated();
      bit flush_now;
      reclaim_tags();
      recycle_vtags();
      flush_now = (flush_at >= 0 && cycle >= flush_at) ||
                  (!workload_mode && generating && (rnd() % 1000) < k_flush_permille);
      generate_writebacks();
      generate_replay();
      if (generating) begin
        generate_program();
        present_program(flush_now);
      end
      generate_cancels(flush_now);
    endfunction

    // ==========================================================================
    // Vector units
    // ==========================================================================

    vector_op_t vu_q[$];
    int         completed_id[CQ_DEPTH];
    int         index_of[int];
    int         vu_latency_min;
    int         vu_latency_max;
    bit         vu_auto;
    bit         vu_hold[int];
    bit         vu_exception[int];
    longint     vu_cancel_cycle;

    function void vector_reset();
      vu_q.delete();
    endfunction

    // Called while drv still holds the inputs of the cycle before
    function void vector_observe();
      cancel_t last = drv.cancel;
      issued_now = 0;
      if (drv.rst_n !== 1'b1) return;
      for (int b = 0; b < NUM_BANKS; b++) begin
        iss_port_t p = dut_out.iss[b];
        vector_op_t op;
        int id;
        if (p.valid !== 1'b1) continue;
        issued_now++;
        id = payload_id(p.payload);
        if (trace) $display("%0d issue %0d bank %0d index %0d mask %b", cycle, id, b, p.cq_idx, p.br_mask);
        if (seen_count.exists(id)) seen_count[id]++;
        else seen_count[id] = 1;
        if (seen_count[id] > 1) fail($sformatf("micro-op %0d issued a second time on bank %0d", id, b));
        if (expect_scalar.exists(id) && expect_scalar[id] !== p.scalar)
          fail($sformatf("micro-op %0d issued with scalar 'h%0h, the test wrote 'h%0h", id, p.scalar,
                         expect_scalar[id]));
        // The issue register still shows micro-ops killed in the cycle before
        if (last.flush || (last.kill_valid && (p.br_mask & last.kill_mask) != 0)) continue;
        op.id     = id;
        op.cq_idx = p.cq_idx;
        op.wvd    = p.payload[OPC_WRITES_VD];
        op.vd     = p.payload[VD_LSB +: VTAG_W];
        op.mask   = p.br_mask & ~(last.resolve_valid ? last.resolve_mask : 6'b0);
        op.due    = cycle + urange(vu_latency_min, vu_latency_max);
        vu_q.push_back(op);
      end
    endfunction

    function void vector_cancel(cancel_t c);
      if (vu_cancel_cycle == cycle) return;
      vu_cancel_cycle = cycle;
      if (c.flush) begin
        vu_q.delete();
        return;
      end
      for (int i = vu_q.size() - 1; i >= 0; i--) begin
        if (c.kill_valid && (vu_q[i].mask & c.kill_mask) != 0) vu_q.delete(i);
        else if (c.resolve_valid) vu_q[i].mask &= ~c.resolve_mask;
      end
    endfunction

    function void vector_complete(vector_op_t op, int bus);
      completed_id[op.cq_idx] = op.id;
      if (trace) $display("%0d complete %0d index %0d bus %0d", cycle, op.id, op.cq_idx, bus);
      drv.vc[bus].valid     = 1;
      drv.vc[bus].writes_vd = op.wvd;
      drv.vc[bus].vd        = op.vd;
      drv.vc[bus].cq_idx    = op.cq_idx;
      drv.vc[bus].exc       = vu_exception.exists(op.id) ||
                              (!workload_mode && generating && (rnd() % 1000) < k_exception_permille);
      if (op.wvd && vtag_producer[op.vd] == op.id) vtag_state[op.vd] = VTAG_READY;
    endfunction

    function void vector_fill();
      for (int bus = 0; bus < NUM_VC; bus++) begin
        int best = -1;
        if (drv.vc[bus].valid) continue;
        foreach (vu_q[i])
          if (vu_q[i].due <= cycle && !vu_hold.exists(vu_q[i].id) && (best < 0 || vu_q[i].due < vu_q[best].due))
            best = i;
        if (best < 0) break;
        vector_complete(vu_q[best], bus);
        vu_q.delete(best);
      end
    endfunction

    // Completes a held micro-op on a free bus in this cycle
    function bit vector_release(int id);
      vu_hold.delete(id);
      foreach (vu_q[i]) begin
        if (vu_q[i].id == id) begin
          for (int bus = 0; bus < NUM_VC; bus++) begin
            if (!drv.vc[bus].valid) begin
              vector_complete(vu_q[i], bus);
              vu_q.delete(i);
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function bit vector_holds(int id);
      foreach (vu_q[i]) if (vu_q[i].id == id) return 1;
      return 0;
    endfunction

    // ==========================================================================
    // Bookkeeping of each cycle's inputs
    // ==========================================================================

    function void note_transfer(disp_lane_t d);
      outstanding_t o;
      if (trace) $display("%0d transfer %0d config %0d bank %0d mask %b", cycle, d.uop_id, d.cfg, d.bank, d.br_mask);
      o.id     = d.uop_id;
      o.cfg    = d.cfg;
      o.mask   = d.cfg ? 6'b0 : d.br_mask;
      o.wvd    = !d.cfg && d.payload[OPC_WRITES_VD];
      o.vd     = d.payload[VD_LSB +: VTAG_W];
      o.old_vd = d.old_vd;
      o.sent   = cycle;
      commit_order.push_back(o);
      if (o.wvd) begin
        vtag_state[o.vd] = VTAG_BUSY;
        vtag_producer[o.vd] = o.id;
      end
    endfunction

    // Retires shown in the cycle after a kill or flush were decided before it
    // took effect, so the commit order sees the cancel one cycle late.
    function void note_cancel(cancel_t c);
      count_kill += c.kill_valid;
      count_resolve += c.resolve_valid;
      count_flush += c.flush;
      count_replay += c.replay_valid;
      if (trace && (c.kill_valid || c.flush || c.resolve_valid))
        $display("%0d cancel kill %0d %b resolve %0d %b flush %0d", cycle, c.kill_valid, c.kill_mask,
                 c.resolve_valid, c.resolve_mask, c.flush);
      if (c.kill_valid) for (int b = 0; b < MASK_W; b++) if (c.kill_mask[b]) bit_killed_at[b] = cycle;
      pending_cancel = c;
    endfunction

    function void apply_cancel(cancel_t c);
      if (c.flush) begin
        foreach (commit_order[i]) release_killed(commit_order[i]);
        commit_order.delete();
        return;
      end
      if (c.kill_valid) begin
        outstanding_t kept[$];
        // Lanes sent in the kill cycle are allocated after the tail steps back
        while (commit_order.size() > 0 && commit_order[$].sent == cycle - 1) begin
          if ((commit_order[$].mask & c.kill_mask) != 0) release_killed(commit_order.pop_back());
          else kept.push_front(commit_order.pop_back());
        end
        while (commit_order.size() > 0 && (commit_order[$].mask & c.kill_mask) != 0)
          release_killed(commit_order.pop_back());
        foreach (commit_order[i])
          if ((commit_order[i].mask & c.kill_mask) != 0)
            protocol_error($sformatf("kill leaves a younger micro-op than %0d", commit_order[i].id));
        foreach (kept[i]) commit_order.push_back(kept[i]);
      end
      if (c.resolve_valid)
        foreach (commit_order[i]) commit_order[i].mask &= ~c.resolve_mask;
    endfunction

    function void finish_plan();
      bit ready = dut_out.disp_ready === 1'b1;
      bit complete_before_cancel = generating && !workload_mode && chance(50);
      if (ignore_inputs) return;
      if (!drv.rst_n) begin
        if (drv.disp[0].valid || drv.disp[1].valid) protocol_error("dispatch valid during reset");
        vector_reset();
        return;
      end

      // Writebacks, then replays
      for (int p = NUM_WB - 1; p >= 0; p--) begin
        if (!drv.wb[p].valid) continue;
        tag_state[drv.wb[p].tag] = TAG_WRITTEN;
        tag_wb[drv.wb[p].tag] = cycle;
        tag_value[drv.wb[p].tag] = drv.wb[p].value;
      end
      if (drv.cancel.replay_valid) begin
        int t = drv.cancel.replay_tag;
        if (!(tag_state[t] == TAG_WRITTEN && tag_wb[t] >= cycle - 1))
          protocol_error($sformatf("replay of tag %0d outside its writeback window", t));
        tag_state[t] = TAG_PENDING;
        tag_replayable[t] = 0;
      end

      // Dispatch lanes
      if (drv.disp[0].valid && drv.disp[1].valid && drv.disp[0].bank == drv.disp[1].bank &&
          !drv.disp[0].cfg && !drv.disp[1].cfg && !allow_same_bank)
        protocol_error("both lanes name one bank");
      for (int l = 0; l < 2; l++) begin
        disp_lane_t d = drv.disp[l];
        if (!d.valid || !ready) continue;
        if (d.cfg && d.br_mask != 0 && !allow_speculative_config)
          protocol_error("speculative configuration packet");
        if (!d.cfg && d.scalar_is_tag && tag_state[d.scalar[7:0]] == TAG_WRITTEN &&
            tag_wb[d.scalar[7:0]] <= cycle - 2)
          protocol_error($sformatf("tag %0d sent after its writeback", d.scalar[7:0]));
        for (int b = 0; b < MASK_W; b++)
          if (d.br_mask[b] && bit_killed_at[b] == cycle - 1)
            protocol_error($sformatf("micro-op %0d sent under a killed branch", d.uop_id));
        if (l == 1 && drv.disp[0].valid && !d.cfg && !drv.disp[0].cfg && drv.disp[0].bank == d.bank) continue;
        if (d.cfg && drv.cancel.kill_valid && (d.br_mask & drv.cancel.kill_mask) != 0) continue;
        note_transfer(d);
        if (d.cfg) count_config++;
        else if (d.scalar_is_tag) count_tag++;
        else count_value++;
        if (!d.cfg && d.scalar_is_tag && tag_state[d.scalar[7:0]] == TAG_WRITTEN && tag_wb[d.scalar[7:0]] == cycle - 1)
          count_late_wb++;
      end

      // A completion in the cycle of the kill is still allowed, so the vector
      // units pick theirs before or after this cycle's cancel
      if (vu_auto && complete_before_cancel) vector_fill();
      vector_cancel(drv.cancel);
      note_cancel(drv.cancel);
      if (vu_auto) vector_fill();
    endfunction

    function void retire_observe();
      cancel_t c = pending_cancel;
      pending_cancel = '0;
      if (drv.rst_n !== 1'b1) return;
      for (int l = 0; l < 2; l++) begin
        cmt_lane_t c = dut_out.cmt[l];
        outstanding_t o;
        if (c.valid !== 1'b1) continue;
        last_progress = cycle;
        if (commit_order.size() == 0) fail($sformatf("commit lane %0d retires with nothing outstanding", l));
        o = commit_order.pop_front();
        if (trace) $display("%0d retire %0d lane %0d exception %0d", cycle, o.id, l, c.exc);
        retired_total++;
        if (c.kind !== o.cfg) fail($sformatf("commit lane %0d kind %0d for micro-op %0d", l, c.kind, o.id));
        if (!o.cfg && c.word !== {41'b0, o.old_vd, o.id[15:0]})
          fail($sformatf("commit lane %0d word 'h%0h for micro-op %0d", l, c.word, o.id));
        if (expect_word.exists(o.id) && c.word !== expect_word[o.id])
          fail($sformatf("commit lane %0d word 'h%0h, the test expects 'h%0h", l, c.word, expect_word[o.id]));
        if (!o.cfg && !early_done.exists(o.id) && !(seen_count.exists(o.id) && seen_count[o.id] == 1))
          fail($sformatf("micro-op %0d retires without one issue (last completion of its index was for %0d)",
                         o.id, index_of.exists(o.id) ? completed_id[index_of[o.id]] : -1));
        if (c.exc === 1'b1) begin
          exceptions_retired++;
          if (generating && flush_at < 0) flush_at = cycle + urange(1, 4);
        end
      end
      apply_cancel(c);
    endfunction

    // ==========================================================================
    // Clocking
    // ==========================================================================

    // Fields behind a low valid carry noise, which the block must ignore
    function void idle_inputs();
      logic [191:0] noise;
      for (int l = 0; l < 2; l++) begin
        noise = rnd192();
        drv.disp[l] = noise;
        drv.disp[l].valid = 0;
      end
      for (int p = 0; p < NUM_WB; p++) begin
        noise = rnd192();
        drv.wb[p] = noise;
        drv.wb[p].valid = 0;
      end
      drv.cancel = rnd();
      drv.cancel.replay_valid = 0;
      drv.cancel.kill_valid = 0;
      drv.cancel.resolve_valid = 0;
      drv.cancel.flush = 0;
      for (int j = 0; j < NUM_VC; j++) begin
        drv.vc[j] = rnd();
        drv.vc[j].valid = 0;
      end
      drv.rst_n = !rst_assert;
      scan_in = rnd();
    endfunction

    task tick();
      finish_plan();
      @(posedge vif.clk);
      model.step(drv);
      for (int l = 0; l < 2; l++) if (model.alloc_valid[l]) index_of[model.alloc_uop[l]] = model.alloc_idx[l];
      cycle++;
      @(negedge vif.clk);
      dut_out = vif.out;
      check_outputs();
      vector_observe();
      retire_observe();
      if (issued_now > 0) last_progress = cycle;
      idle_inputs();
    endtask

    task idle(int cycles);
      repeat (cycles) tick();
    endtask

    function string state_summary();
      return $sformatf("model entries %0d, commit queue %0d (stop %0d), vector units %0d, outstanding %0d, program %0d",
                       model.entries.size(), model.cq_count, model.cq_stop, vu_q.size(), commit_order.size(),
                       program_q.size());
    endfunction

    function bit model_empty();
      return model.entries.size() == 0 && model.cq_count == 0 && vu_q.size() == 0 &&
             commit_order.size() == 0;
    endfunction

    // Quiet the links and wait until every micro-op has left
    task drain(int limit);
      longint start = cycle;
      generating = 0;
      while (!model_empty()) begin
        if (cycle - start > limit) fail($sformatf("not drained after %0d cycles: %s", limit, state_summary()));
        if (model.cq_stop && flush_at < 0) flush_at = cycle + 1;
        if (flush_at >= 0 && cycle >= flush_at) begin
          drv.cancel.flush = 1;
          scalar_core_flush();
          program_q.delete();
        end else if (branch_order.size() > 0) begin
          drv.cancel.resolve_valid = 1;
          drv.cancel.resolve_mask = active_bits;
          foreach (program_q[i]) program_q[i].mask = '0;
          branch_order.delete();
          active_bits = '0;
        end else if (workload_mode && program_q.size() > 0) begin
          while (program_q.size() > 0) drop_program_uop(program_q.pop_front());
        end else if (program_q.size() > 0 && dut_out.disp_ready === 1'b1) begin
          drv.disp[0] = lane_from_program(program_q.pop_front(), 1);
        end
        generate_writebacks();
        tick();
      end
    endtask

    function void link_noise(bit with_dispatch);
      for (int p = 0; p < NUM_WB; p++) drv.wb[p] = rnd192();
      drv.cancel = rnd();
      for (int j = 0; j < NUM_VC; j++) drv.vc[j] = rnd();
      if (with_dispatch) begin
        drv.disp[0] = rnd192();
        drv.disp[1] = rnd192();
      end
    endfunction

    // Reset of the block, the scalar core and the vector units together. The
    // cycle that ends at the first high sample is still ignored by the block.
    task reset_block(int cycles, bit noise);
      rst_assert = 1;
      generating = 0;
      vector_reset();
      scalar_core_reset();
      repeat (cycles) begin
        drv.rst_n = 0;
        if (noise) link_noise(0);
        tick();
        if (armed) expect_condition(dut_out.disp_ready !== 1'b1, "disp_ready high while the block is in reset");
      end
      rst_assert = 0;
      drv.rst_n = 1;
      if (noise) link_noise(1);
      ignore_inputs = 1;
      tick();
      ignore_inputs = 0;
      vector_reset();
      scalar_core_reset();
    endtask

    // Presents lanes and waits for the transfer
    task send(disp_lane_t lane0, disp_lane_t lane1 = '0);
      while (dut_out.disp_ready !== 1'b1) begin
        if (cycle - last_progress > 2000) fail("dispatch link never ready");
        tick();
      end
      drv.disp[0] = lane0;
      drv.disp[1] = lane1;
      tick();
    endtask

    task wait_until_issued(int id, int limit = 200);
      longint start = cycle;
      while (!seen_count.exists(id)) begin
        if (cycle - start > limit) fail($sformatf("micro-op %0d never issued", id));
        tick();
      end
    endtask

    task wait_idle(int limit = 400);
      longint start = cycle;
      while (!model_empty()) begin
        if (cycle - start > limit) fail($sformatf("block not idle after %0d cycles: %s", limit, state_summary()));
        tick();
      end
    endtask

    function void wb_drive(int port, int tag, logic [63:0] value);
      drv.wb[port].valid = 1;
      drv.wb[port].tag   = tag;
      drv.wb[port].value = value;
    endfunction

    function void expect_condition(bit condition, string message);
      if (!condition) fail({"directed check: ", message});
    endfunction

    function int fresh_vtag();
      int v;
      recycle_vtags();
      v = vtag_free.pop_front();
      return v;
    endfunction

    function int ready_vtag();
      return pick_vtag(VTAG_READY);
    endfunction

    function void vector_forget(int id);
      for (int i = vu_q.size() - 1; i >= 0; i--) if (vu_q[i].id == id) vu_q.delete(i);
      vu_hold.delete(id);
    endfunction

    function int vector_index(int id);
      foreach (vu_q[i]) if (vu_q[i].id == id) return vu_q[i].cq_idx;
      return -1;
    endfunction

    function int entry_index(int id);
      foreach (model.entries[i]) if (payload_id(model.entries[i].payload) == id) return model.entries[i].cq_idx;
      return -1;
    endfunction

    function void complete_index(int bus, int index, bit wvd = 0, int vd = 0, bit exc = 0);
      drv.vc[bus].valid     = 1;
      drv.vc[bus].writes_vd = wvd;
      drv.vc[bus].vd        = vd;
      drv.vc[bus].cq_idx    = index;
      drv.vc[bus].exc       = exc;
    endfunction

    task wait_ready();
      while (dut_out.disp_ready !== 1'b1) begin
        if (cycle - last_progress > 2000) fail("dispatch link never ready");
        tick();
      end
    endtask

    task wait_held(int id, int limit = 100);
      longint start = cycle;
      while (!vector_holds(id)) begin
        if (cycle - start > limit) fail($sformatf("micro-op %0d never reached the vector unit", id));
        tick();
      end
    endtask

    // ==========================================================================
    // Sustained workload
    // ==========================================================================

    // A slot holds the tag, or a transfer now or a cycle ago will hold it
    function bit slot_waits_for(int tag);
      if (model.tag_refs[tag] > 0) return 1;
      for (int l = 0; l < 2; l++) begin
        if (model.pin.disp[l].valid && model.pin.disp[l].scalar_is_tag && model.pin.disp[l].scalar[7:0] == tag)
          return 1;
        if (drv.disp[l].valid && dut_out.disp_ready && drv.disp[l].scalar_is_tag && drv.disp[l].scalar[7:0] == tag)
          return 1;
      end
      return 0;
    endfunction

    task test_workload(int resolve, string figure);
      longint window_start;
      longint window_end;
      int     issued = 0;
      int     matched = 0;
      set_default_knobs();
      workload_mode    = 1;
      workload_resolve = resolve;
      k_present        = 100;
      k_dual           = 100;
      k_lane1_alone    = 0;
      k_replay         = 0;
      vu_latency_min   = 3;
      vu_latency_max   = 3;
      reset_block(4, 0);
      generating   = 1;
      window_start = cycle + 100;
      window_end   = window_start + 3000;
      while (cycle < window_end) begin
        plan_generated();
        if (cycle >= window_start)
          for (int p = 0; p < NUM_WB; p++)
            if (drv.wb[p].valid && slot_waits_for(drv.wb[p].tag)) matched++;
        tick();
        if (cycle > window_start) issued += issued_now;
      end
      $display("FIGURE %s %0d", figure, issued * 1000 / (window_end - window_start));
      $display("FIGURE writeback_match_pct %0d", matched * 100 / (NUM_WB * (window_end - window_start)));
      $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
      $display("FIGURE window_end_ns %0d", longint'(real'(window_end) * period_ns));
      drain(500);
    endtask

    // ==========================================================================
    // Random traffic
    // ==========================================================================

    task run_traffic(int cycles);
      generating = 1;
      repeat (cycles) begin
        plan_generated();
        tick();
        if (cycle - last_progress > 400 && !model_empty())
          fail("no issue and no retire for 400 cycles");
      end
    endtask

    // Each seed also picks a traffic profile
    task test_random(int seed);
      set_default_knobs();
      vu_latency_min = 0;
      vu_latency_max = 12;
      case (seed % 3)
        2: begin
          k_kill               = 10;
          k_flush_permille     = 8;
          k_replay             = 20;
          k_busy_source        = 60;
          k_exception_permille = 12;
        end
        0: begin
          k_present      = 60;
          k_dual         = 40;
          k_lane1_alone  = 30;
          k_config       = 10;
          k_ctrl_script  = 40;
          k_resolve_max  = 20;
          vu_latency_max = 24;
        end
        default: ;
      endcase
      reset_block(3, 1);
      run_traffic(6000);
      drain(2000);
      $display("random: %0d retired, %0d exceptions, %0d kills, %0d resolves, %0d flushes, %0d replays",
               retired_total, exceptions_retired, count_kill, count_resolve, count_flush, count_replay);
      $display("random: %0d configuration, %0d tag, %0d value transfers, %0d tags written the cycle before",
               count_config, count_tag, count_value, count_late_wb);
      expect_condition(retired_total > 1000, "random traffic retired too little");
    endtask

    // Deep banks: one bank takes most traffic, consumers pile up behind slow
    // producers, and a disabled bank fills before it is enabled again
    task test_deep(int seed);
      int deepest = 0;
      int deep_cycles = 0;
      set_default_knobs();
      deep_mode      = 1;
      k_focus        = 75;
      focus_until    = 0;
      last_vd        = -1;
      k_busy_source  = 70;
      k_no_vd        = 10;
      k_config       = 6;
      k_ctrl_script  = 50;
      k_kill         = 3 + 4 * (seed % 2);
      k_branch       = 20;
      k_resolve      = 15;
      k_replay       = 20;
      k_share        = 40;
      k_resolve_max  = 16;
      vu_latency_min = 8;
      vu_latency_max = 40;
      reset_block(3, 1);
      generating = 1;
      repeat (8000) begin
        plan_generated();
        tick();
        if (cycle - last_progress > 400 && !model_empty()) fail("no issue and no retire for 400 cycles");
        for (int b = 0; b < NUM_BANKS; b++) begin
          int used = DEPTH - model.free_entries(b);
          if (used > deepest) deepest = used;
          if (used >= DEPTH - 4) deep_cycles++;
        end
      end
      drain(3000);
      $display("deep: deepest bank %0d entries, %0d bank-cycles within 4 of full", deepest, deep_cycles);
      $display("deep: %0d retired, %0d exceptions, %0d kills, %0d flushes, %0d replays, %0d configuration",
               retired_total, exceptions_retired, count_kill, count_flush, count_replay, count_config);
      expect_condition(retired_total > 200, "deep traffic retired too little");
    endtask

    // ==========================================================================
    // Reset
    // ==========================================================================

    task test_reset();
      int tag;
      logic [63:0] value;
      disp_lane_t a;
      set_default_knobs();
      vu_latency_min = 1;
      vu_latency_max = 8;

      // Reset alone, with noise on every link
      reset_block(12, 1);
      idle(6);

      // One-cycle reset of the idle block while disp_ready is high
      expect_condition(dut_out.disp_ready === 1'b1, "idle block not ready");
      reset_block(1, 1);
      idle(6);

      // Traffic with bank 3 idle, then reset in mid-traffic
      k_bank_mask = 4'b0111;
      run_traffic(300);
      expect_condition(!model_empty(), "traffic had drained before the reset");
      reset_block(3, 1);

      // First cycle after reset: writeback, completion and resolve are taken
      tag = 8'h5a;
      value = rnd64();
      wb_drive(1, tag, value);
      complete_index(0, 0, 1, 7'h11, 0);
      drv.cancel.resolve_valid = 1;
      drv.cancel.resolve_mask = 6'h3f;
      tick();

      // First transfer, to the bank that was idle, names the tag written a cycle before
      expect_condition(dut_out.disp_ready === 1'b1, "disp_ready low in the cycle after E1 + 1");
      a = make_uop(3, fresh_vtag(), -1, -1, -1, 1, 64'(tag));
      expect_scalar[a.uop_id] = value;
      send(a, make_uop(0, -1, -1, -1, -1, 0, rnd64()));
      wait_until_issued(a.uop_id, 20);

      // Short reset pulse in mid-traffic with every bank busy
      k_bank_mask = 4'hf;
      run_traffic(400);
      reset_block(1, 1);
      run_traffic(400);
      drain(1500);
    endtask

    // ==========================================================================
    // Directed cases A: last micro-ops, writeback timing, age order
    // ==========================================================================

    task test_directed_a();
      disp_lane_t a;
      disp_lane_t b;
      int tag;
      int producer;
      int index;
      logic [63:0] value;
      set_default_knobs();
      vu_latency_min = 2;
      vu_latency_max = 2;
      reset_block(3, 0);

      // Configuration reads on an empty queue, first one in the first allowed cycle
      a = make_config(0, CFG_ADDR_ID, rnd64());
      expect_word[a.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
      send(a);
      wait_idle();
      a = make_config(0, CFG_ADDR_CTRL, rnd64(), 0, 0);
      b = make_config(0, CFG_ADDR_ID, rnd64(), 0, 1);
      expect_word[a.uop_id] = 64'hf;
      expect_word[b.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
      send(a, b);
      wait_idle();

      // Micro-op retired right after allocation: issue and completion in one cycle
      vu_latency_min = 0;
      vu_latency_max = 0;
      send(make_uop(2, -1, -1, -1, -1, 0, rnd64()));
      wait_idle();

      // Micro-op retired right after allocation: completion before issue
      tag = 8'h21;
      a = make_uop(1, -1, -1, -1, -1, 1, 64'(tag));
      early_done[a.uop_id] = 1;
      vu_hold[a.uop_id] = 1;
      send(a);
      index = model.cq_tail;
      complete_index(0, index);
      idle(4);
      expect_condition(model.cq_count == 0, "early-completed micro-op did not retire");
      value = rnd64();
      expect_scalar[a.uop_id] = value;
      wb_drive(2, tag, value);
      wait_until_issued(a.uop_id, 20);
      wait_held(a.uop_id);
      vector_forget(a.uop_id);
      wait_idle();
      vu_latency_min = 2;
      vu_latency_max = 2;

      // Last micro-op of a bank, last two of a bank, last of two banks at once
      send(make_uop(2, fresh_vtag()));
      wait_idle();
      send(make_uop(3, fresh_vtag()));
      send(make_uop(3, fresh_vtag()));
      wait_idle();
      send(make_uop(0, fresh_vtag()), make_uop(1, fresh_vtag()));
      idle(1);
      send(make_uop(1), make_uop(0));
      wait_idle();
      idle(30);
      send(make_uop(0, -1, -1, -1, -1, 0, rnd64()));
      wait_idle();

      // Writeback one cycle before the transfer
      tag = 8'h30;
      value = rnd64();
      wait_ready();
      wb_drive(0, tag, value);
      tick();
      a = make_uop(0, -1, -1, -1, -1, 1, 64'(tag));
      expect_scalar[a.uop_id] = value;
      send(a);

      // Writeback in the transfer cycle, on the last port
      tag = 8'h31;
      value = rnd64();
      wait_ready();
      wb_drive(3, tag, value);
      a = make_uop(1, -1, -1, -1, -1, 1, 64'(tag));
      expect_scalar[a.uop_id] = value;
      send(a);

      // Writeback after the transfer
      tag = 8'h32;
      value = rnd64();
      a = make_uop(2, -1, -1, -1, -1, 1, 64'(tag));
      expect_scalar[a.uop_id] = value;
      send(a);
      idle(3);
      wb_drive(1, tag, value);
      wait_idle();

      // Writebacks during a dispatch stall: bank 0 fills behind a held producer
      producer = fresh_vtag();
      a = make_uop(1, producer, -1, -1, -1, 0, rnd64());
      vu_hold[a.uop_id] = 1;
      send(a);
      wait_held(a.uop_id);
      begin
        int quiet = 0;
        while (quiet < 3) begin
          if (dut_out.disp_ready === 1'b1) begin
            drv.disp[0] = make_uop(0, -1, producer, -1, -1, 0, rnd64());
            quiet = 0;
          end else begin
            quiet++;
          end
          tick();
        end
      end
      begin
        int late_tag = 8'h40;
        int early_tag = 8'h41;
        logic [63:0] late_value = rnd64();
        logic [63:0] early_value = rnd64();
        disp_lane_t late_uop = make_uop(2, -1, -1, -1, -1, 1, 64'(late_tag));
        disp_lane_t early_uop = make_uop(3, -1, -1, -1, -1, 1, 64'(early_tag));
        bit late_written = 0;
        int stall = 0;
        expect_scalar[late_uop.uop_id] = late_value;
        expect_scalar[early_uop.uop_id] = early_value;
        while (dut_out.disp_ready !== 1'b1) begin
          drv.disp[0] = late_uop;
          drv.disp[1] = early_uop;
          if (tag_final(early_tag)) begin
            drv.disp[1].scalar_is_tag = 0;
            drv.disp[1].scalar = early_value;
          end
          if (stall == 2) wb_drive(1, early_tag, early_value);
          if (stall == 6) expect_condition(vector_release(a.uop_id), "held producer not released");
          if (!late_written && model.ready_preview()) begin
            wb_drive(0, late_tag, late_value);
            late_written = 1;
          end
          stall++;
          if (stall > 200) fail("stall never ended");
          tick();
        end
        expect_condition(late_written, "stall ended before the late writeback");
        drv.disp[0] = late_uop;
        drv.disp[1] = early_uop;
        drv.disp[1].scalar_is_tag = 0;
        drv.disp[1].scalar = early_value;
        tick();
      end
      wait_idle();

      // Age order and a lone deep entry in every bank
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        full_age_rounds(bank, 30);
        lone_deep_entry(bank);
      end
    endtask

    // ==========================================================================
    // Directed cases B: allocation edge, configuration, branch masks
    // ==========================================================================

    task test_directed_b();
      disp_lane_t a;
      disp_lane_t b;
      disp_lane_t c;
      int tag;
      int vtag;
      int producer;
      logic [63:0] value;
      set_default_knobs();
      vu_latency_min = 2;
      vu_latency_max = 2;
      reset_block(3, 0);

      // Kill at the allocation edge, and reuse of the stepped-back index
      a = make_uop(0, fresh_vtag(), -1, -1, -1, 1, 64'h61, 6'b000001);
      send(a);
      idle(2);
      wait_ready();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000001;
      send(make_uop(1, fresh_vtag(), -1, -1, -1, 0, rnd64(), 6'b000001),
           make_uop(2, -1, -1, -1, -1, 0, rnd64(), 6'b000001));
      a = make_uop(0, -1, -1, -1, -1, 0, rnd64());
      send(a);
      wait_ready();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000010;
      send(make_uop(3, -1, -1, -1, -1, 0, rnd64()), make_uop(1, -1, -1, -1, -1, 0, rnd64(), 6'b000010));
      wait_idle();

      // Kill of stored entries with surviving lanes at the allocation edge:
      // the tail steps back and the surviving lanes take the freed indices
      a = make_uop(0, -1, -1, -1, -1, 0, rnd64());
      b = make_uop(1, -1, -1, -1, -1, 1, 64'h64, 6'b000100);
      send(a, b);
      idle(2);
      wait_ready();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000100;
      c = make_config(0, CFG_ADDR_ID, rnd64());
      expect_word[c.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
      send(make_uop(2, -1, -1, -1, -1, 0, rnd64()), c);
      wait_idle();
      a = make_uop(3, -1, -1, -1, -1, 0, rnd64(), 6'b001000);
      b = make_uop(0, -1, -1, -1, -1, 0, rnd64(), 6'b001000);
      send(a, b);
      idle(2);
      wait_ready();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b001000;
      c = make_uop(1, -1, -1, -1, -1, 0, rnd64());
      send('0, c);
      wait_idle();

      // Resolve at the allocation edge, and kill with resolve of one bit
      wait_ready();
      drv.cancel.resolve_valid = 1;
      drv.cancel.resolve_mask = 6'b000010;
      send(make_uop(3, -1, -1, -1, -1, 0, rnd64(), 6'b000010), make_uop(0, -1, -1, -1, -1, 0, rnd64(), 6'b000110));
      idle(3);
      drv.cancel.resolve_valid = 1;
      drv.cancel.resolve_mask = 6'b000100;
      tick();
      a = make_uop(1, -1, -1, -1, -1, 1, 64'h62, 6'b001000);
      send(a);
      idle(2);
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b001000;
      drv.cancel.resolve_valid = 1;
      drv.cancel.resolve_mask = 6'b001000;
      tick();
      wait_idle();

      // Replay at the allocation edge of a writeback one cycle before
      tag = 8'h70;
      wait_ready();
      wb_drive(0, tag, rnd64());
      tick();
      a = make_uop(2, -1, -1, -1, -1, 1, 64'(tag));
      drv.cancel.replay_valid = 1;
      drv.cancel.replay_tag = tag;
      send(a);
      idle(3);
      value = rnd64();
      expect_scalar[a.uop_id] = value;
      wb_drive(2, tag, value);
      tick();

      // Replay one cycle after a writeback captured at allocation
      tag = 8'h71;
      wait_ready();
      wb_drive(1, tag, rnd64());
      a = make_uop(3, -1, -1, -1, -1, 1, 64'(tag));
      send(a);
      drv.cancel.replay_valid = 1;
      drv.cancel.replay_tag = tag;
      tick();
      idle(3);
      value = rnd64();
      expect_scalar[a.uop_id] = value;
      wb_drive(3, tag, value);
      tick();
      wait_idle();

      // Completion at the allocation edge of a dependent, and one edge before and after
      producer = fresh_vtag();
      a = make_uop(2, producer, -1, -1, -1, 0, rnd64());
      vu_hold[a.uop_id] = 1;
      send(a);
      wait_held(a.uop_id);
      send(make_uop(1, -1, -1, producer, -1, 0, rnd64()));
      wait_ready();
      expect_condition(vector_release(a.uop_id), "held producer not released");
      b = make_uop(0, -1, producer, -1, -1, 0, rnd64());
      send(b, make_uop(3, -1, -1, -1, producer, 0, rnd64()));
      send(make_uop(0, -1, -1, -1, producer, 0, rnd64()));
      wait_idle();

      // Lane 1 reads lane 0's destination
      vtag = fresh_vtag();
      a = make_uop(0, vtag, -1, -1, -1, 0, rnd64());
      b = make_uop(1, -1, -1, vtag, -1, 0, rnd64());
      vu_latency_min = 6;
      vu_latency_max = 6;
      send(a, b);
      vtag = fresh_vtag();
      a = make_uop(2, vtag, -1, -1, -1, 0, rnd64());
      b = make_uop(3, -1, -1, -1, -1, 0, rnd64());
      b.payload[VS1_LSB +: VTAG_W] = vtag;
      b.payload[VS3_LSB +: VTAG_W] = vtag;
      send(a, b);
      a = make_uop(1, -1, -1, -1, -1, 0, rnd64());
      vtag = ready_vtag();
      a.payload[VD_LSB +: VTAG_W] = vtag;
      send(a, make_uop(0, -1, vtag, -1, -1, 0, rnd64()));
      wait_idle();
      vu_latency_min = 2;
      vu_latency_max = 2;

      // Both lanes name one bank: lane 1 is discarded and sets no busy bit
      vtag = ready_vtag();
      a = make_uop(1, -1, -1, -1, -1, 0, rnd64());
      b = make_uop(1, vtag, -1, -1, -1, 0, rnd64());
      allow_same_bank = 1;
      send(a, b);
      allow_same_bank = 0;
      c = make_uop(2, -1, vtag, -1, -1, 0, rnd64());
      send(c);
      wait_until_issued(c.uop_id, 20);
      idle(10);
      expect_condition(!seen_count.exists(b.uop_id), "discarded lane 1 issued");
      wait_idle();

      // Configuration write and read in one cycle, either order
      a = make_config(1, CFG_ADDR_CTRL, 64'hb, 0, 0);
      b = make_config(0, CFG_ADDR_CTRL, rnd64(), 0, 1);
      expect_word[a.uop_id] = 0;
      expect_word[b.uop_id] = 64'hb;
      send(a, b);
      // A disabled bank holds its micro-ops while the link is open
      c = make_uop(2, -1, -1, -1, -1, 0, rnd64());
      send(c);
      repeat (12) begin
        expect_condition(dut_out.disp_ready === 1'b1, "disp_ready low beside a disabled bank");
        tick();
      end
      expect_condition(!seen_count.exists(c.uop_id), "bank 2 issued while disabled with disp_ready high");
      a = make_config(0, CFG_ADDR_CTRL, rnd64(), 0, 2);
      b = make_config(1, CFG_ADDR_CTRL, 64'hf, 0, 3);
      expect_word[a.uop_id] = 64'hb;
      send(a, b);
      wait_until_issued(c.uop_id, 20);
      wait_idle();

      // Read-only and unmapped addresses
      a = make_config(1, CFG_ADDR_ID, rnd64(), 0, 0);
      b = make_config(0, CFG_ADDR_ID, rnd64(), 0, 1);
      expect_word[b.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
      send(a, b);
      a = make_config(1, 8'h02, 64'h0, 0, 0);
      b = make_config(0, 8'h02, rnd64(), 0, 1);
      expect_word[b.uop_id] = 0;
      send(a, b);
      a = make_config(0, 8'hff, rnd64());
      expect_word[a.uop_id] = 0;
      send(a);
      a = make_config(0, CFG_ADDR_CTRL, rnd64());
      expect_word[a.uop_id] = 64'hf;
      send(a);
      wait_idle();

      // Configuration packet with a non-empty mask: not applied, exception, stop
      allow_speculative_config = 1;
      a = make_config(1, CFG_ADDR_CTRL, 64'h0, 6'b100000);
      expect_word[a.uop_id] = 0;
      send(a);
      b = make_uop(0, -1, -1, -1, -1, 0, rnd64(), 6'b100000);
      send(b);
      wait_until_issued(b.uop_id, 40);
      idle(12);
      expect_condition(model.cq_stop && model.cq_count == 1, "retire did not stop after the exception");
      drv.cancel.flush = 1;
      tick();
      a = make_config(0, CFG_ADDR_CTRL, rnd64());
      expect_word[a.uop_id] = 64'hf;
      send(a);
      a = make_config(0, CFG_ADDR_ID, rnd64(), 6'b000001);
      expect_word[a.uop_id] = 0;
      send(a);
      idle(6);
      drv.cancel.flush = 1;
      tick();

      // The same packet killed in its allocation cycle is removed
      wait_ready();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000010;
      send(make_config(1, CFG_ADDR_CTRL, 64'h0, 6'b000010));
      a = make_config(0, CFG_ADDR_CTRL, rnd64());
      expect_word[a.uop_id] = 64'hf;
      send(a);
      wait_idle();
      expect_condition(!model.cq_stop, "killed configuration packet stopped retire");
      allow_speculative_config = 0;
      wait_idle();

      // Branch masks in full banks, speculative packets at every index
      for (int bank = 0; bank < NUM_BANKS; bank++) full_mask_rounds(bank, 4);
      late_config_exceptions();
      speculative_config_sweep();
      speculative_config_deep_sweep();
    endtask

    // ==========================================================================
    // Directed cases C: replays, double and stray completions, kill at retire
    // ==========================================================================

    task test_directed_c();
      disp_lane_t a;
      disp_lane_t b;
      disp_lane_t c;
      int tag;
      int index;
      logic [63:0] value;
      set_default_knobs();
      vu_latency_min = 2;
      vu_latency_max = 2;
      reset_block(3, 0);

      // Replay and writeback of one tag in one cycle
      tag = 8'h80;
      a = make_uop(0, -1, -1, -1, -1, 1, 64'(tag));
      send(a);
      idle(2);
      wait_ready();
      wb_drive(0, tag, rnd64());
      drv.cancel.replay_valid = 1;
      drv.cancel.replay_tag = tag;
      b = make_uop(1, -1, -1, -1, -1, 1, 64'(tag));
      send(b);
      c = make_uop(2, -1, -1, -1, -1, 1, 64'(tag));
      send(c);
      idle(2);
      value = rnd64();
      expect_scalar[a.uop_id] = value;
      expect_scalar[b.uop_id] = value;
      expect_scalar[c.uop_id] = value;
      wb_drive(1, tag, value);
      tick();
      wait_idle();

      // Replay in the cycle after the writeback masks the grant
      tag = 8'h81;
      a = make_uop(3, -1, -1, -1, -1, 1, 64'(tag));
      send(a);
      idle(2);
      wb_drive(2, tag, rnd64());
      tick();
      drv.cancel.replay_valid = 1;
      drv.cancel.replay_tag = tag;
      tick();
      idle(4);
      expect_condition(!seen_count.exists(a.uop_id), "replayed micro-op issued");
      value = rnd64();
      expect_scalar[a.uop_id] = value;
      wb_drive(0, tag, value);
      tick();
      wait_idle();

      // Two writeback ports with one tag, for a stored slot and at allocation
      tag = 8'h82;
      a = make_uop(0, -1, -1, -1, -1, 1, 64'(tag));
      send(a);
      idle(2);
      value = rnd64();
      expect_scalar[a.uop_id] = value;
      wb_drive(1, tag, value);
      wb_drive(3, tag, ~value);
      tick();
      tag = 8'h83;
      value = rnd64();
      wait_ready();
      wb_drive(2, tag, value);
      wb_drive(3, tag, ~value);
      a = make_uop(1, -1, -1, -1, -1, 1, 64'(tag));
      expect_scalar[a.uop_id] = value;
      send(a);
      tag = 8'h84;
      value = rnd64();
      wait_ready();
      wb_drive(0, tag, value);
      wb_drive(2, tag, ~value);
      tick();
      a = make_uop(2, -1, -1, -1, -1, 1, 64'(tag));
      expect_scalar[a.uop_id] = value;
      send(a);
      wait_idle();

      // Two completions for one index, in one cycle and in two
      a = make_uop(2, fresh_vtag(), -1, -1, -1, 0, rnd64());
      vu_hold[a.uop_id] = 1;
      send(a);
      wait_held(a.uop_id);
      index = vector_index(a.uop_id);
      expect_condition(vector_release(a.uop_id), "held micro-op not released");
      complete_index(2, index);
      tick();
      wait_idle();
      a = make_uop(3, -1, -1, -1, -1, 0, rnd64());
      b = make_uop(0, -1, -1, -1, -1, 0, rnd64());
      vu_hold[a.uop_id] = 1;
      vu_hold[b.uop_id] = 1;
      send(a, b);
      wait_held(a.uop_id);
      wait_held(b.uop_id);
      index = vector_index(b.uop_id);
      expect_condition(vector_release(b.uop_id), "held micro-op not released");
      tick();
      complete_index(1, index);
      tick();
      complete_index(0, index);
      tick();
      expect_condition(vector_release(a.uop_id), "held micro-op not released");
      tick();
      wait_idle();

      // Completion for an unallocated index, then allocation of that index
      complete_index(0, (model.cq_tail + 2) % 128, 0, 0, 1);
      tick();
      for (int k = 0; k < 3; k++) send(make_uop(k, -1, -1, -1, -1, 0, rnd64()));
      wait_idle();

      // Completion at the edge that allocates its index
      a = make_uop(1, -1, -1, -1, -1, 0, rnd64());
      wait_ready();
      expect_condition(!model.pin.disp[0].valid && !model.pin.disp[1].valid, "dispatch registers not empty");
      complete_index(1, model.cq_tail, 0, 0, 1);
      send(a);
      wait_idle();

      // Completion for a killed entry whose index is reused at once
      tag = 8'h85;
      a = make_uop(3, -1, -1, -1, -1, 1, 64'(tag), 6'b000100);
      send(a);
      idle(2);
      index = entry_index(a.uop_id);
      expect_condition(index >= 0, "micro-op under test not found");
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000100;
      tick();
      complete_index(2, index, 0, 0, 1);
      tag = 8'h86;
      b = make_uop(0, -1, -1, -1, -1, 1, 64'(tag));
      send(b);
      idle(4);
      value = rnd64();
      expect_scalar[b.uop_id] = value;
      wb_drive(0, tag, value);
      tick();
      wait_idle();

      // Kill of done entries at the edge where an older one retires, and of a done head
      a = make_uop(0, -1, -1, -1, -1, 0, rnd64());
      b = make_uop(1, -1, -1, -1, -1, 0, rnd64(), 6'b000001);
      vu_hold[a.uop_id] = 1;
      vu_hold[b.uop_id] = 1;
      send(a, b);
      wait_held(a.uop_id);
      wait_held(b.uop_id);
      expect_condition(vector_release(a.uop_id), "held micro-op not released");
      expect_condition(vector_release(b.uop_id), "held micro-op not released");
      tick();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000001;
      tick();
      wait_idle();
      a = make_uop(2, -1, -1, -1, -1, 0, rnd64(), 6'b000010);
      vu_hold[a.uop_id] = 1;
      send(a);
      wait_held(a.uop_id);
      expect_condition(vector_release(a.uop_id), "held micro-op not released");
      tick();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000010;
      tick();
      wait_idle();

      // Replays of the upper slots at every entry
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        upper_slot_replays(bank, 0);
        upper_slot_replays(bank, 7);
        upper_slot_replays(bank, 14);
        upper_slot_replays(bank, 16);
      end
    endtask

    // ==========================================================================
    // Directed cases D: reuse after kill, exception stop, reset, wakeup
    // ==========================================================================

    task test_directed_d();
      disp_lane_t a;
      disp_lane_t b;
      disp_lane_t c;
      int vtag;
      int producer;
      int killed_index;
      set_default_knobs();
      vu_latency_min = 2;
      vu_latency_max = 2;
      reset_block(3, 0);

      // Killed micro-op in the vector unit: index and destination reused at once
      vtag = fresh_vtag();
      a = make_uop(0, vtag, -1, -1, -1, 0, rnd64(), 6'b000001);
      vu_hold[a.uop_id] = 1;
      send(a);
      wait_held(a.uop_id);
      killed_index = vector_index(a.uop_id);
      wait_ready();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000001;
      tick();
      expect_condition(!vector_holds(a.uop_id), "vector unit kept a killed micro-op");
      vu_hold.delete(a.uop_id);
      b = make_uop(1, fresh_vtag(), -1, -1, -1, 0, rnd64());
      expect_condition(b.payload[VD_LSB +: VTAG_W] == vtag, "killed destination not reused");
      send(b);
      expect_condition(model.alloc_valid[0] == 0 || model.pin.disp[0].valid, "transfer lost");
      c = make_uop(2, -1, vtag, -1, -1, 0, rnd64());
      send(c);
      wait_idle();

      // Killed micro-op on the issue port in the cycle after the kill
      vtag = fresh_vtag();
      a = make_uop(3, vtag, -1, -1, -1, 0, rnd64(), 6'b000010);
      send(a);
      while (!(model.stage2[3].valid && payload_id(model.stage2[3].payload) == a.uop_id)) tick();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b000010;
      tick();
      expect_condition(seen_count.exists(a.uop_id), "killed micro-op was not on its issue port");
      b = make_uop(3, fresh_vtag(), -1, -1, -1, 0, rnd64());
      send(b, make_uop(0, -1, -1, vtag, -1, 0, rnd64()));
      wait_idle();

      // Exception, retire stops until the flush
      begin
        disp_lane_t uops[4];
        for (int k = 0; k < 4; k++) uops[k] = make_uop(k, -1, -1, -1, -1, 0, rnd64());
        vu_exception[uops[1].uop_id] = 1;
        send(uops[0], uops[1]);
        send(uops[2], uops[3]);
        idle(20);
        expect_condition(model.cq_stop && model.cq_count == 2, "retire did not stop after the exception");
        a = make_uop(1, -1, -1, -1, -1, 0, rnd64());
        b = make_uop(0, -1, -1, -1, -1, 1, 64'h90);
        send(a);
        while (!model.stage2[1].valid) tick();
        wait_ready();
        drv.cancel.flush = 1;
        send(b);
        tick();
        expect_condition(!model.cq_stop && model.cq_count == 0, "flush did not empty the queue");
        send(make_uop(2, -1, -1, -1, -1, 0, rnd64()));
        wait_idle();
      end

      // Micro-ops without a destination and unused sources naming busy tags
      producer = fresh_vtag();
      a = make_uop(0, producer, -1, -1, -1, 0, rnd64());
      vu_hold[a.uop_id] = 1;
      send(a);
      wait_held(a.uop_id);
      vtag = ready_vtag();
      b = make_uop(1, -1, -1, -1, -1, 0, rnd64());
      b.payload[VD_LSB +: VTAG_W] = vtag;
      c = make_uop(2, -1, -1, -1, -1, 0, rnd64());
      c.payload[VS1_LSB +: VTAG_W] = producer;
      c.payload[VS2_LSB +: VTAG_W] = producer;
      c.payload[VS3_LSB +: VTAG_W] = producer;
      send(b, c);
      b = make_uop(3, -1, vtag, vtag, -1, 0, rnd64());
      c = make_uop(1, -1, -1, -1, -1, 0, rnd64());
      c.payload[VD_LSB +: VTAG_W] = producer;
      send(b, c);
      wait_until_issued(b.uop_id, 20);
      wait_until_issued(c.uop_id, 20);
      b = make_uop(2, -1, -1, -1, producer, 0, rnd64());
      send(b);
      idle(8);
      expect_condition(!seen_count.exists(b.uop_id), "dependent issued before its producer completed");
      expect_condition(vector_release(a.uop_id), "held producer not released");
      tick();
      wait_idle();

      // Reset in mid-traffic, then traffic again
      vu_latency_min = 0;
      vu_latency_max = 10;
      run_traffic(250);
      reset_block(2, 1);
      run_traffic(250);
      drain(1500);

      // Wakeup of every source from every bus
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int round = 0; round < 6; round++) wakeup_round(bank, round);
    endtask

    // ==========================================================================
    // Directed cases E: one bank filled to the credit limit
    // ==========================================================================

    // Each round sends its micro-ops to one bank. Some wait on three scalar
    // tags, and ready micro-ops stream in behind them, until the tags are
    // written and the bank drains. A grant reaches the issue port three cycles
    // late, so the slot, entry and commit-queue counts of each cycle are
    // rebuilt from the ports after the last round, and the credit rule is
    // checked against disp_ready there.
    task test_directed_e();
      int          waiting_plan[8] = '{21, 22, 23, 24, 20, 18, 12, 0};
      string       lane1_names[3] = '{"idle", "configuration", "other bank"};
      int          plan_bank[$];
      int          plan_waiting[$];
      int          plan_lane1[$];
      int          tags[3];
      int          bank;
      int          waiting;
      int          lane1_mode;
      int          stage;
      int          sent;
      int          quiet;
      int          streamed;
      int          settle;
      longint      round_start;
      bit [3:0]    transfer_mask;
      int          transfer_lanes;
      disp_lane_t  lane1;

      // Record of every cycle
      bit          ready_log[$];
      bit [3:0]    transfer_log[$];
      int          lanes_log[$];
      bit [3:0]    issue_log[$];
      int          retire_log[$];
      longint      model_log[$];
      int          round_at[$];

      // Counts rebuilt from the ports
      int          alloc_slots;
      int          freed_slots;
      int          alloc_entries[NUM_BANKS];
      int          freed_entries[NUM_BANKS];
      int          alloc_cq;
      int          retired;
      int          used_slots;
      int          held_entries[NUM_BANKS];
      int          used_cq;
      int          new_uops;
      int          new_lanes;
      int          ready_now;
      bit          slot_ok;
      bit          entry_ok;
      bit          cq_ok;
      bit          rule;
      longint      counted;
      int          round;
      int          port_peak[$];
      int          bank_peak[NUM_BANKS];
      int          low_by_slots;
      int          low_by_entries;
      int          low_by_cq;
      int          low_by_entries_alone;

      set_default_knobs();
      vu_latency_min = 1;
      vu_latency_max = 3;
      reset_block(3, 0);
      idle(2);

      // Rounds: every plan on bank 0, then 22 and 23 waiting on the others
      for (int m = 0; m < 3; m++) begin
        for (int k = 0; k < 8; k++) begin
          plan_bank.push_back(0);
          plan_waiting.push_back(waiting_plan[k]);
          plan_lane1.push_back(m);
        end
      end
      for (int b = 1; b < NUM_BANKS; b++) begin
        for (int k = 1; k < 3; k++) begin
          plan_bank.push_back(b);
          plan_waiting.push_back(waiting_plan[k]);
          plan_lane1.push_back((b + k) % 3);
        end
      end

      foreach (plan_bank[r]) begin
        bank       = plan_bank[r];
        waiting    = plan_waiting[r];
        lane1_mode = plan_lane1[r];
        for (int g = 0; g < 3; g++) tags[g] = take_tag();
        stage       = 0;
        sent        = 0;
        quiet       = 0;
        streamed    = 0;
        settle      = 0;
        round_start = cycle;
        round_at.push_back(ready_log.size());

        while (stage < 4) begin
          // Ports and model in this cycle
          ready_log.push_back(dut_out.disp_ready === 1'b1);
          issue_log.push_back({dut_out.iss[3].valid === 1'b1, dut_out.iss[2].valid === 1'b1,
                               dut_out.iss[1].valid === 1'b1, dut_out.iss[0].valid === 1'b1});
          retire_log.push_back(int'(dut_out.cmt[0].valid === 1'b1) + int'(dut_out.cmt[1].valid === 1'b1));
          counted = longint'(DEPTH - model.free_slots()) << 20 | longint'(model.cq_count) << 25;
          for (int b = 0; b < NUM_BANKS; b++) counted |= longint'(used_entries(b)) << (5 * b);
          model_log.push_back(counted);

          // Stimulus
          case (stage)
            // Waiting micro-ops
            0: begin
              if (sent < waiting && dut_out.disp_ready === 1'b1) begin
                drv.disp[0] = make_uop(bank, -1, -1, -1, -1, 1, 64'(tags[sent % 3]));
                sent++;
                quiet = 0;
              end else begin
                quiet++;
              end
              if (sent == waiting || quiet > 6) stage = 1;
            end
            // Ready stream, first tag written midway
            1: begin
              if (dut_out.disp_ready === 1'b1)
                drv.disp[0] = make_uop(bank, -1, chance(50) ? ready_vtag() : -1, -1,
                                       chance(30) ? ready_vtag() : -1, 0, rnd64());
              streamed++;
              if (streamed == 20) write_back(tags[0], 0);
              if (streamed == 40) stage = 2;
            end
            // Last two tags
            2: begin
              write_back(tags[1], 1);
              write_back(tags[2], 2);
              stage = 3;
            end
            // Drain
            default: begin
              if (model_empty()) settle++;
              if (settle == 4) stage = 4;
            end
          endcase
          if (drv.disp[0].valid && lane1_mode == 1) begin
            lane1 = make_config(0, CFG_ADDR_ID, rnd64());
            expect_word[lane1.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
            drv.disp[1] = lane1;
          end else if (drv.disp[0].valid && lane1_mode == 2) begin
            drv.disp[1] = make_uop((bank + 2) % NUM_BANKS, -1, -1, -1, -1, 0, rnd64());
          end
          if (cycle - round_start > 800) fail($sformatf("round %0d not drained: %s", r, state_summary()));

          // Transfers of this cycle
          transfer_mask  = '0;
          transfer_lanes = 0;
          if (dut_out.disp_ready === 1'b1) begin
            for (int l = 0; l < 2; l++) begin
              if (!drv.disp[l].valid) continue;
              transfer_lanes++;
              if (!drv.disp[l].cfg) transfer_mask[drv.disp[l].bank] = 1;
            end
          end
          transfer_log.push_back(transfer_mask);
          lanes_log.push_back(transfer_lanes);
          tick();
        end
      end

      // Credit rule rebuilt from the ports
      alloc_slots = 0;
      alloc_cq    = 0;
      retired     = 0;
      freed_slots = $countones(issue_log[0]) + $countones(issue_log[1]);
      for (int b = 0; b < NUM_BANKS; b++) begin
        alloc_entries[b] = 0;
        freed_entries[b] = issue_log[0][b];
        bank_peak[b]     = 0;
      end
      round                = -1;
      low_by_slots         = 0;
      low_by_entries       = 0;
      low_by_cq            = 0;
      low_by_entries_alone = 0;

      for (int c = 0; c + 2 < ready_log.size(); c++) begin
        if (round + 1 < round_at.size() && c == round_at[round + 1]) begin
          round++;
          port_peak.push_back(0);
        end

        // A transfer of cycle t holds its slot, bank entry and commit-queue
        // entry from cycle t + 2. An issue in cycle i frees the slot from
        // i - 2 and the bank entry from i - 1, and a retire in cycle r frees
        // the commit-queue entry from r.
        if (c >= 2) begin
          alloc_slots += $countones(transfer_log[c - 2]);
          alloc_cq    += lanes_log[c - 2];
          for (int b = 0; b < NUM_BANKS; b++) alloc_entries[b] += transfer_log[c - 2][b];
        end
        freed_slots += $countones(issue_log[c + 2]);
        for (int b = 0; b < NUM_BANKS; b++) freed_entries[b] += issue_log[c + 1][b];
        retired += retire_log[c];
        used_slots = alloc_slots - freed_slots;
        used_cq    = alloc_cq - retired;
        counted    = longint'(used_slots) << 20 | longint'(used_cq) << 25;
        for (int b = 0; b < NUM_BANKS; b++) begin
          held_entries[b] = alloc_entries[b] - freed_entries[b];
          counted |= longint'(held_entries[b]) << (5 * b);
        end
        if (counted != model_log[c])
          fail($sformatf("directed check: record cycle %0d, counts from the ports 'h%0h, model 'h%0h", c,
                         counted, model_log[c]));
        if (held_entries[plan_bank[round]] > port_peak[round]) port_peak[round] = held_entries[plan_bank[round]];

        // Terms of the rule in this cycle, which set disp_ready in the next
        new_uops  = c >= 1 ? $countones(transfer_log[c - 1]) : 0;
        new_lanes = c >= 1 ? lanes_log[c - 1] : 0;
        ready_now = int'(ready_log[c]);
        slot_ok   = DEPTH - used_slots - new_uops - 2 * ready_now >= 2;
        cq_ok     = CQ_DEPTH - used_cq - new_lanes - 2 * ready_now >= 2;
        entry_ok  = 1;
        for (int b = 0; b < NUM_BANKS; b++)
          if (DEPTH - held_entries[b] - (c >= 1 ? int'(transfer_log[c - 1][b]) : 0) - ready_now < 1) entry_ok = 0;
        rule = slot_ok && entry_ok && cq_ok;
        if (ready_log[c + 1] != rule)
          fail($sformatf("directed check: record cycle %0d, disp_ready %0d, rule %0d (slots %0d entries %0d queue %0d)",
                         c + 1, ready_log[c + 1], rule, slot_ok, entry_ok, cq_ok));
        low_by_slots   += !slot_ok;
        low_by_entries += !entry_ok;
        low_by_cq      += !cq_ok;
        low_by_entries_alone += slot_ok && cq_ok && !entry_ok;
      end

      // Fill of each round
      foreach (port_peak[k]) begin
        bank = plan_bank[k];
        $display("directed_e: round %0d bank %0d waiting %0d lane 1 %s, most entries %0d", k, bank, plan_waiting[k],
                 lane1_names[plan_lane1[k]], port_peak[k]);
        expect_condition(port_peak[k] <= DEPTH - 1,
                         $sformatf("round %0d filled bank %0d beyond the credit limit", k, bank));
        if (plan_waiting[k] >= DEPTH - 2)
          expect_condition(port_peak[k] == DEPTH - 1,
                           $sformatf("round %0d left bank %0d at %0d entries, below the credit limit", k, bank,
                                     port_peak[k]));
        if (port_peak[k] > bank_peak[bank]) bank_peak[bank] = port_peak[k];
      end
      for (int b = 0; b < NUM_BANKS; b++)
        $display("directed_e: bank %0d most entries at once %0d of %0d", b, bank_peak[b], DEPTH);
      $display("directed_e: %0d cycles checked against the credit rule", ready_log.size() - 2);
      $display("directed_e: disp_ready low by slots %0d, entries %0d, queue %0d, entries alone %0d", low_by_slots,
               low_by_entries, low_by_cq, low_by_entries_alone);
    endtask

    // ==========================================================================
    // Directed cases F: disabled bank behind a stalled link
    // ==========================================================================

    // Each round disables one bank and queues more micro-ops than DEPTH - 2
    // ahead of the enabling write, in the bank and in consumers of its
    // results in the other banks. The slot term then holds the link low,
    // and the write transfers only after two low cycles have released the
    // bank.
    task test_directed_f();
      int own_plan[8]      = '{23, 21, 18, 26, 16, 23, 20, 24};
      int consumer_plan[8] = '{0, 2, 6, 3, 9, 4, 5, 0};
      set_default_knobs();
      vu_latency_min = 2;
      vu_latency_max = 6;
      reset_block(3, 0);
      for (int r = 0; r < 8; r++)
        stalled_link_round(r % NUM_BANKS, own_plan[r], consumer_plan[r], r / NUM_BANKS);
    endtask

    // Producers in the disabled bank write a fresh vector tag each, and each
    // consumer in another bank reads the tag of an earlier producer. With
    // dual set, two lanes go out where the banks differ, so the write can
    // share a cycle with the last micro-op.
    task stalled_link_round(int bank, int own, int consumers, bit dual);
      disp_lane_t ahead[$];
      int         vds[$];
      int         write_id;
      int         held;
      int         peak = 0;
      int         released = 0;
      int         low_run = 0;
      int         longest_low = 0;
      longint     start;
      bit         write_sent = 0;

      write_ctrl(4'hf & ~(4'b1 << bank));

      // Micro-ops ahead of the write, consumers spread among the producers
      for (int k = 0; k < own; k++) begin
        disp_lane_t d;
        if (k % 3 == 0) begin
          vds.push_back(fresh_vtag());
          d = make_uop(bank, vds[$], -1, chance(50) ? ready_vtag() : -1, -1, 0, rnd64());
        end else begin
          d = make_uop(bank, -1, chance(40) ? ready_vtag() : -1, -1, -1, 0, rnd64());
        end
        ahead.push_back(d);
        if (consumers > 0 && k * consumers / own != (k + 1) * consumers / own) begin
          int other = (bank + 1 + ahead.size() % (NUM_BANKS - 1)) % NUM_BANKS;
          int source = vds[urange(0, vds.size() - 1)];
          ahead.push_back(make_uop(other, chance(50) ? fresh_vtag() : -1, -1, source, -1, 0, rnd64()));
        end
      end
      ahead.push_back(make_config(1, CFG_ADDR_CTRL, 64'hf));
      write_id = ahead[$].uop_id;

      // In order, two lanes where the banks differ
      start = cycle;
      while (!write_sent) begin
        bit pair = dual && ahead.size() > 1 &&
                   (ahead[0].cfg || ahead[1].cfg || ahead[0].bank != ahead[1].bank);
        drv.disp[0] = ahead[0];
        if (pair) drv.disp[1] = ahead[1];
        if (dut_out.disp_ready === 1'b1) begin
          for (int l = 0; l <= int'(pair); l++) begin
            if (ahead[0].uop_id == write_id) write_sent = 1;
            void'(ahead.pop_front());
          end
          low_run = 0;
        end else begin
          low_run++;
          if (low_run > longest_low) longest_low = low_run;
        end
        held = DEPTH - model.free_slots();
        if (held > peak) peak = held;
        if (cycle - start > 400)
          fail($sformatf("enabling CTRL write of bank %0d not sent in %0d cycles, %0d slots held, disp_ready low %0d",
                         bank, cycle - start, held, low_run));
        tick();
        if (model.released_out[bank] && dut_out.iss[bank].valid === 1'b1) released++;
      end
      wait_idle(600);

      $display("directed_f: bank %0d, %0d own and %0d consumers ahead, %0d lanes, %0d held, %0d released, low %0d",
               bank, own, consumers, dual ? 2 : 1, peak, released, longest_low);
      expect_condition(peak == DEPTH - 1,
                       $sformatf("bank %0d round held %0d slots, not DEPTH - 1", bank, peak));
      expect_condition(released > 0, $sformatf("bank %0d was never released before its enabling write", bank));
    endtask

    // ==========================================================================
    // Full banks
    // ==========================================================================

    int tag_counter;

    // Directed tags run through all 256 values, and every round drains first,
    // so a reused tag has no waiting slot left
    function int take_tag();
      int t = tag_counter % 256;
      tag_counter++;
      tag_state[t] = TAG_FREE;
      tag_wb[t] = -100;
      return t;
    endfunction

    function int used_entries(int bank);
      return DEPTH - model.free_entries(bank);
    endfunction

    // Destination with no outstanding producer, mostly ones when heavy
    function int pick_vd(bit heavy);
      int cand[$];
      int v;
      for (int t = 0; t < 128; t++)
        if (vtag_state[t] != VTAG_BUSY && (!heavy || $countones(t) >= 5)) cand.push_back(t);
      v = cand[urange(0, cand.size() - 1)];
      foreach (vtag_free[i]) begin
        if (vtag_free[i] == v) begin
          vtag_free.delete(i);
          break;
        end
      end
      return v;
    endfunction

    function bit vector_release_on(int id, int bus);
      vu_hold.delete(id);
      if (drv.vc[bus].valid) return 0;
      foreach (vu_q[i]) begin
        if (vu_q[i].id == id) begin
          vector_complete(vu_q[i], bus);
          vu_q.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    task write_ctrl(bit [3:0] value);
      send(make_config(1, CFG_ADDR_CTRL, 64'(value)));
    endtask

    task write_back(int tag, int port = -1);
      if (port < 0) port = urange(0, NUM_WB - 1);
      wb_drive(port, tag, rnd64());
    endtask

    // The slot credit keeps one slot free, so a bank that holds every slot
    // in use has DEPTH - 1 entries, and entry DEPTH - 1 is never allocated
    task expect_depth(int bank, int depth, string phase);
      expect_condition(used_entries(bank) == depth,
                       $sformatf("%s: bank %0d holds %0d entries, not %0d", phase, bank, used_entries(bank), depth));
    endtask

    // --------------------------------------------------------------------------
    // Age order with holes refilled
    // --------------------------------------------------------------------------

    // Entries wait on four scalar tags, and each writeback readies a group
    // at once. The refills of the holes mix the ages of every position.
    task full_age_rounds(int bank, int rounds);
      int group[4];
      int quiet;
      for (int g = 0; g < 4; g++) group[g] = take_tag();
      for (int r = 0; r < rounds; r++) begin
        quiet = 0;
        while (quiet < 4) begin
          if (dut_out.disp_ready === 1'b1) begin
            int s1 = chance(30) ? ready_vtag() : -1;
            drv.disp[0] = make_uop(bank, -1, s1, -1, -1, 1, 64'(group[urange(0, 3)]));
            quiet = 0;
          end else begin
            quiet++;
          end
          tick();
        end
        expect_depth(bank, DEPTH - 1, "age fill");
        if (r == rounds - 1) begin
          for (int g = 0; g < 4; g++) write_back(group[g], g);
        end else if (r % 6 == 5) begin
          for (int g = 0; g < 4; g++) begin
            write_back(group[g], g);
            group[g] = take_tag();
          end
          tick();
          idle(urange(2, 8));
        end else begin
          int first = urange(0, 3);
          int second = chance(30) ? (first + urange(1, 3)) % 4 : first;
          write_back(group[first], 0);
          write_back(group[second], 1);
          group[first] = take_tag();
          group[second] = take_tag();
          tick();
          idle(urange(2, 8));
        end
      end
      wait_idle(600);
    endtask

    // --------------------------------------------------------------------------
    // Deepest entry left alone
    // --------------------------------------------------------------------------

    // Entry 22 alone in its bank, waking late
    task lone_deep_entry(int bank);
      disp_lane_t p;
      int shallow;
      int deep;
      int vd;
      vd = pick_vd(0);
      p = make_uop((bank + 1) % NUM_BANKS, vd, -1, -1, -1, 0, rnd64());
      vu_hold[p.uop_id] = 1;
      send(p);
      wait_held(p.uop_id);
      shallow = take_tag();
      deep = take_tag();
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (k < DEPTH - 2) send(make_uop(bank, -1, -1, -1, -1, 1, 64'(shallow)));
        else send(make_uop(bank, -1, -1, k % 2 ? vd : -1, k % 2 ? -1 : vd, 1, 64'(deep)));
      end
      idle(2);
      expect_depth(bank, DEPTH - 1, "lone fill");
      write_back(shallow);
      idle(40);
      expect_depth(bank, 1, "lone entry");
      write_back(deep);
      idle(12);
      expect_condition(vector_release(p.uop_id), "held producer not released");
      wait_idle();
    endtask

    // --------------------------------------------------------------------------
    // Branch masks in a full bank
    // --------------------------------------------------------------------------

    int     open_order[$];
    longint open_reuse_at[MASK_W];

    function bit [MASK_W-1:0] open_mask();
      bit [MASK_W-1:0] m = '0;
      foreach (open_order[i]) m[open_order[i]] = 1;
      return m;
    endfunction

    // Open or resolve one branch
    function void step_branches(int open_percent, int resolve_percent);
      if (open_order.size() > 0 && chance(resolve_percent)) begin
        int pos = urange(0, open_order.size() - 1);
        int b = open_order[pos];
        open_order.delete(pos);
        open_reuse_at[b] = cycle + 1;
        drv.cancel.resolve_valid = 1;
        drv.cancel.resolve_mask = 6'b1 << b;
      end else if (chance(open_percent)) begin
        int start = urange(0, MASK_W - 1);
        bit [MASK_W-1:0] m = open_mask();
        for (int k = 0; k < MASK_W; k++) begin
          int b = (start + k) % MASK_W;
          if (!m[b] && open_reuse_at[b] <= cycle) begin
            open_order.push_back(b);
            break;
          end
        end
      end
    endfunction

    // Kill of a branch and every younger one
    function void kill_branch(int pos);
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = 6'b1 << open_order[pos];
      while (open_order.size() > pos) open_reuse_at[open_order.pop_back()] = cycle + 2;
    endfunction

    // With a CTRL value given, the last micro-op that the credit allows
    // carries the enabling write on lane 1. Until then disp_ready falls for
    // single cycles only, so the disabled bank holds every entry. With the
    // write held back, the link stays low, two low cycles release the bank,
    // and the write follows once the link is open again.
    task fill_masked(int bank, int tag, int enable = -1, bit hold_write = 0);
      int quiet = 0;
      int sent = 0;
      int have = used_entries(bank);
      bit low_before = 0;
      longint start;
      while (quiet < 4) begin
        bit last = 0;
        step_branches(40, 25);
        if (enable >= 0) begin
          expect_condition(!(low_before && dut_out.disp_ready !== 1'b1),
                           $sformatf("disp_ready low two cycles in a row while disabled bank %0d fills", bank));
          low_before = dut_out.disp_ready !== 1'b1;
        end
        if (dut_out.disp_ready === 1'b1) begin
          drv.disp[0] = make_uop(bank, -1, -1, -1, -1, tag >= 0, tag >= 0 ? 64'(tag) : rnd64(), open_mask());
          if (enable >= 0 && have + sent == DEPTH - 2) begin
            if (!hold_write) drv.disp[1] = make_config(1, CFG_ADDR_CTRL, 64'(enable));
            last = 1;
          end
          sent++;
          quiet = 0;
        end else begin
          quiet++;
        end
        tick();
        if (last) begin
          tick();
          break;
        end
      end
      expect_depth(bank, DEPTH - 1, "masked fill");

      // Release by the stalled link, oldest entry first
      if (hold_write) begin
        start = cycle;
        while (used_entries(bank) == DEPTH - 1) begin
          if (cycle - start > 20) fail($sformatf("disabled full bank %0d not released on a stalled link", bank));
          step_branches(0, 25);
          tick();
        end
        write_ctrl(enable);
      end
    endtask

    task resolve_all_but(int keep);
      while (open_order.size() > keep) begin
        step_branches(0, 100);
        tick();
      end
    endtask

    // Kill of resolved branches, which removes nothing
    task kill_resolved();
      drv.cancel.kill_valid = 1;
      drv.cancel.kill_mask = ~open_mask();
      for (int b = 0; b < MASK_W; b++) if (drv.cancel.kill_mask[b]) open_reuse_at[b] = cycle + 2;
      tick();
    endtask

    // Even rounds hold the entries on one scalar tag until the end. Odd
    // rounds disable issue and enable it as the bank fills, so the entries
    // issue in age order under resolves. Every second odd round holds the
    // enabling write back until the stalled link has released the bank.
    task full_mask_rounds(int bank, int rounds);
      for (int b = 0; b < MASK_W; b++) open_reuse_at[b] = 0;
      for (int r = 0; r < rounds; r++) begin
        open_order.delete();
        if (r % 2 == 0) begin
          int tag = take_tag();
          fill_masked(bank, tag);
          idle(2);
          if (open_order.size() > 0) begin
            int pos = urange(0, open_order.size() - 1);
            drv.cancel.resolve_valid = 1;
            drv.cancel.resolve_mask = 6'b1 << open_order[pos];
            open_reuse_at[open_order[pos]] = cycle + 2;
            open_order.delete(pos);
            tick();
            idle(urange(0, 2));
            kill_resolved();
            idle(2);
          end
          if (open_order.size() > 0) begin
            kill_branch(urange(0, open_order.size() - 1));
            tick();
            fill_masked(bank, tag);
            idle(2);
          end
          resolve_all_but(1);
          idle(2);
          kill_resolved();
          write_back(tag);
          tick();
          idle(urange(4, 12));
        end else begin
          write_ctrl(4'hf & ~(4'b1 << bank));
          fill_masked(bank, -1, 4'hf, r % 4 == 3);
          resolve_all_but(1);
          kill_resolved();
          idle(urange(2, 10));
        end
        resolve_all_but(0);
        wait_idle(600);
      end
    endtask

    // --------------------------------------------------------------------------
    // Replays of the upper slots
    // --------------------------------------------------------------------------

    // Padding in two banks takes slots 0 to 15, so the seven targets take
    // slots 16 to 22 at entries offset to offset + 6. Each target is replayed
    // alone, so only its own replay keeps it from a grant.
    task upper_slot_replays(int bank, int offset);
      int pad_tag = take_tag();
      int filler_tag = take_tag();
      int targets[7];
      int ids[7];
      for (int k = 0; k < offset; k++) send(make_uop(bank, -1, -1, -1, -1, 1, 64'(pad_tag)));
      for (int k = offset; k < 16; k++)
        send(make_uop((bank + 1) % NUM_BANKS, -1, -1, -1, -1, 1, 64'(filler_tag)));
      for (int k = 0; k < 7; k++) begin
        disp_lane_t d;
        targets[k] = take_tag();
        d = make_uop(bank, -1, -1, -1, -1, 1, 64'(targets[k]));
        ids[k] = d.uop_id;
        send(d);
      end
      idle(2);
      expect_condition(model.free_slots() == 1, "upper slots not all in use");
      for (int n = 0; n < 7; n++) begin
        int k = (n * 3 + offset) % 7;
        logic [63:0] value = rnd64();
        write_back(targets[k]);
        tick();
        drv.cancel.replay_valid = 1;
        drv.cancel.replay_tag = targets[k];
        tick();
        idle(urange(4, 6));
        expect_condition(!seen_count.exists(ids[k]), "replayed target issued");
        expect_scalar[ids[k]] = value;
        wb_drive(urange(0, NUM_WB - 1), targets[k], value);
        tick();
        wait_until_issued(ids[k], 20);
      end
      write_back(pad_tag, 0);
      write_back(filler_tag, 1);
      tick();
      wait_idle(600);
    endtask

    // --------------------------------------------------------------------------
    // Vector wakeup of every source at every entry
    // --------------------------------------------------------------------------

    // Consumers of three held producers each fill the bank, and the
    // producers complete one a bus each cycle. The bus of a source turns
    // with the round number.
    task wakeup_round(int bank, int round);
      int ids[PRODUCERS];
      int vds[PRODUCERS];
      int quiet = 0;
      int count = 0;
      int offset = 3 * urange(0, PRODUCERS / 3 - 1);
      for (int p = 0; p < PRODUCERS; p++) begin
        disp_lane_t d;
        vds[p] = pick_vd(round % 2 == 0);
        d = make_uop((bank + 2) % NUM_BANKS, vds[p], -1, -1, -1, 0, rnd64());
        ids[p] = d.uop_id;
        vu_hold[ids[p]] = 1;
        send(d);
      end
      for (int p = 0; p < PRODUCERS; p++) wait_held(ids[p]);
      while (quiet < 4) begin
        if (dut_out.disp_ready === 1'b1) begin
          int base = 3 * count + offset;
          drv.disp[0] = make_uop(bank, -1, vds[base % PRODUCERS], vds[(base + 1) % PRODUCERS],
                                 vds[(base + 2) % PRODUCERS], 0, rnd64());
          count++;
          quiet = 0;
        end else begin
          quiet++;
        end
        tick();
      end
      expect_depth(bank, DEPTH - 1, "wakeup fill");
      for (int step = 0; step < PRODUCERS / 3; step++) begin
        for (int bus = 0; bus < NUM_VC; bus++) begin
          for (int p = 0; p < PRODUCERS; p++) begin
            if ((p + round) % NUM_VC == bus && p / NUM_VC == step)
              expect_condition(vector_release_on(ids[p], bus), "held producer not released");
          end
        end
        tick();
        idle(urange(0, 2));
      end
      wait_idle(600);
    endtask

    // --------------------------------------------------------------------------
    // Speculative configuration behind older entries
    // --------------------------------------------------------------------------

    // Packet behind a held head, on either lane
    // Packet at every commit-queue index, at the head
    task speculative_config_sweep();
      disp_lane_t packet;
      longint start;
      for (int n = 0; n < CQ_DEPTH + 2; n++) begin
        packet = make_config(chance(50), chance(50) ? CFG_ADDR_CTRL : CFG_ADDR_ID, 64'h0, 6'b1 << urange(0, 5));
        expect_word[packet.uop_id] = 0;
        allow_speculative_config = 1;
        if (chance(50)) send(packet, make_uop(urange(0, 3), -1, -1, -1, -1, 0, rnd64()));
        else send(packet);
        allow_speculative_config = 0;
        start = cycle;
        while (!model.cq_stop) begin
          if (cycle - start > 20) fail("speculative configuration packet did not stop retire");
          tick();
        end
        drv.cancel.flush = 1;
        tick();
      end
      wait_idle();
    endtask

    // Packet at every index outside the head pair. A case takes three
    // indices, which is prime to 128, so the cases reach every index.
    task speculative_config_deep_sweep();
      disp_lane_t packet;
      disp_lane_t head;
      int tag;
      longint start;
      for (int n = 0; n < CQ_DEPTH + 2; n++) begin
        tag = take_tag();
        head = make_uop(n % NUM_BANKS, -1, -1, -1, -1, 1, 64'(tag));
        send(head, make_uop((n + 1) % NUM_BANKS, -1, -1, -1, -1, 0, rnd64()));
        packet = make_config(chance(50), chance(50) ? CFG_ADDR_CTRL : CFG_ADDR_ID, 64'h0, 6'b1 << urange(0, 5));
        expect_word[packet.uop_id] = 0;
        allow_speculative_config = 1;
        send(packet);
        allow_speculative_config = 0;
        idle(urange(1, 3));
        write_back(tag);
        start = cycle;
        while (!model.cq_stop) begin
          if (cycle - start > 30) fail("speculative configuration packet did not stop retire");
          tick();
        end
        drv.cancel.flush = 1;
        tick();
      end
      wait_idle();
    endtask

    task late_config_exceptions();
      disp_lane_t head;
      disp_lane_t packet;
      int lane;
      for (int c = 0; c < 4; c++) begin
        lane = c % 2;
        head = make_uop(c, -1, -1, -1, -1, 0, rnd64());
        vu_hold[head.uop_id] = 1;
        send(head);
        for (int k = 0; k < 3 + c / 2; k++) send(make_uop(k % NUM_BANKS, -1, -1, -1, -1, 0, rnd64()));
        packet = make_config(chance(50), chance(50) ? CFG_ADDR_CTRL : CFG_ADDR_ID, 64'h0, 6'b1 << urange(0, 5));
        expect_word[packet.uop_id] = 0;
        allow_speculative_config = 1;
        if (lane == 0) send(packet, make_uop(c, -1, -1, -1, -1, 0, rnd64()));
        else send(make_uop(c, -1, -1, -1, -1, 0, rnd64()), packet);
        allow_speculative_config = 0;
        send(make_uop((c + 1) % NUM_BANKS, -1, -1, -1, -1, 0, rnd64()));
        idle(10);
        expect_condition(vector_release(head.uop_id), "held micro-op not released");
        idle(12);
        expect_condition(model.cq_stop, "speculative configuration packet retired without its exception");
        drv.cancel.flush = 1;
        tick();
        wait_idle();
      end
    endtask

    task run(string name, int seed);
      test_name = name;
      rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (rng_state == 0) rng_state = 1;
      model = new();
      cycle = 0;
      armed = 0;
      rst_assert = 1;
      ignore_inputs = 0;
      next_uop_id = 1;
      vu_auto = 1;
      vu_latency_min = 1;
      vu_latency_max = 4;
      vu_cancel_cycle = -1;
      last_progress = 0;
      retired_total = 0;
      exceptions_retired = 0;
      allow_speculative_config = 0;
      allow_same_bank = 0;
      focus_bank = 0;
      last_vd = -1;
      generating = 0;
      workload_pair = 0;
      tag_counter = 0;
      for (int i = 0; i < 32; i++) schedule_cycle[i] = -1;
      set_default_knobs();
      scalar_core_reset();
      idle_inputs();
      $display("viq_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "workload":   test_workload(0, "uops_per_kcycle");
        "resolve8":   test_workload(8, "uops_per_kcycle_r8");
        "random":     test_random(seed);
        "deep":       test_deep(seed);
        "reset":      test_reset();
        "directed_a": test_directed_a();
        "directed_b": test_directed_b();
        "directed_c": test_directed_c();
        "directed_d": test_directed_d();
        "directed_e": test_directed_e();
        "directed_f": test_directed_f();
        default:      fail({"unknown test ", test_name});
      endcase
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
