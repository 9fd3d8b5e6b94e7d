// ==========================================================================
// viq_commit_queue.sv : in-order commit queue, 128 entries
// ==========================================================================

module viq_commit_queue
  import viq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Allocation
  input  logic [1:0]                          alloc_valid,
  input  logic [1:0]                          alloc_kind,
  input  logic [1:0]                          alloc_done,
  input  logic [1:0]                          alloc_exc,
  input  logic [1:0][MASK_W-1:0]              alloc_mask,
  input  logic [1:0][63:0]                    alloc_word,
  output logic [CQ_IDX_W-1:0]                 tail,
  output logic [CQ_IDX_W:0]                   free_count,

  // Vector completion
  input  logic [NUM_VC-1:0]                   vc_q_valid,
  input  logic [NUM_VC-1:0][CQ_IDX_W-1:0]     vc_q_cq_idx,
  input  logic [NUM_VC-1:0]                   vc_q_exc,

  // Cancel
  input  logic                                kill_valid,
  input  logic [MASK_W-1:0]                   kill_mask,
  input  logic                                resolve_valid,
  input  logic [MASK_W-1:0]                   resolve_mask,
  input  logic                                flush,

  // Commit status
  output logic                                cmt_l0_valid,
  output logic                                cmt_l0_kind,
  output logic                                cmt_l0_exc,
  output logic [63:0]                         cmt_l0_word,
  output logic                                cmt_l1_valid,
  output logic                                cmt_l1_kind,
  output logic                                cmt_l1_exc,
  output logic [63:0]                         cmt_l1_word
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int WORD_W  = 64;
  localparam int ROW_W   = CQ_IDX_W - 1;
  localparam int COUNT_W = CQ_IDX_W + 1;
  localparam int GROUP   = 8;
  localparam int GROUPS  = CQ_DEPTH / GROUP;

  // Flags of the four entries from base on, modulo the queue size. The
  // stages run from the top address bit down, and each keeps only the
  // bits that the later stages can still reach.
  function automatic logic [3:0] window(input logic [CQ_DEPTH-1:0] flags, input logic [CQ_IDX_W-1:0] base);
    logic [CQ_DEPTH+2:0] level;
    level = {flags[2:0], flags};
    for (int s = CQ_IDX_W - 1; s >= 0; s--) begin
      for (int j = 0; j < 3 + (1 << s); j++) begin
        level[j] = base[s] ? level[j + (1 << s)] : level[j];
      end
    end
    return level[3:0];
  endfunction

  // One-hot index through two predecoded halves
  function automatic logic [CQ_DEPTH-1:0] decode(input logic [CQ_IDX_W-1:0] index);
    logic [15:0] low;
    logic [7:0]  high;
    for (int j = 0; j < 16; j++) begin
      low[j] = index[3:0] == 4'(j);
    end
    for (int k = 0; k < 8; k++) begin
      high[k] = index[6:4] == 3'(k);
    end
    for (int i = 0; i < CQ_DEPTH; i++) begin
      decode[i] = low[i % 16] & high[i / 16];
    end
  endfunction

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // An entry is allocated when it lies in the count entries from the head.
  // Validity is taken from the pointers rather than from a flag an entry,
  // so a kill moves the tail and clears nothing else.
  logic [CQ_IDX_W-1:0]                   head_q;
  logic [CQ_IDX_W-1:0]                   tail_q;
  logic [COUNT_W-1:0]                    count_q;
  logic [COUNT_W-1:0]                    free_q;
  logic                                  stop_q;

  // Entry flags are not reset. They are read only inside the allocated
  // range, and allocation writes all three.
  logic [CQ_DEPTH-1:0]                   done_q;
  logic [CQ_DEPTH-1:0]                   exc_q;
  logic [CQ_DEPTH-1:0]                   kind_q;

  // Head pair flags, one cycle ahead of the retire decision
  logic [1:0]                            pair_ready_q;
  logic [1:0]                            pair_exc_q;
  logic [1:0]                            pair_kind_q;

  // Branch table. Every micro-op younger than an open branch carries its
  // bit, so the entries under bit b are exactly those from first_q[b] to
  // the tail. Six 7-bit indices cost far less than a 6-bit mask in every
  // one of the 128 entries, and a kill needs no per-entry compare.
  logic [MASK_W-1:0]                     open_q;
  logic [CQ_IDX_W-1:0]                   first_q     [MASK_W];

  // Word read stage
  logic                                  fwd_even_q;
  logic                                  fwd_odd_q;
  logic [WORD_W-1:0]                     fwd_even_word_q;
  logic [WORD_W-1:0]                     fwd_odd_word_q;
  logic [WORD_W-1:0]                     rdata_even;
  logic [WORD_W-1:0]                     rdata_odd;

  // ------------------------------------------------------------------------
  // Next state
  // ------------------------------------------------------------------------

  logic [CQ_IDX_W-1:0]                   head_plus   [4];

  logic [MASK_W-1:0]                     killed_bits;
  logic [CQ_IDX_W-1:0]                   age         [MASK_W];
  logic [MASK_W-1:0]                     unwrapped;
  logic [MASK_W-1:0]                     age_not_above [MASK_W];
  logic [MASK_W-1:0]                     oldest_killed;
  logic [MASK_W-1:0]                     kill_close;
  logic [MASK_W-1:0]                     at_head;
  logic [MASK_W-1:0]                     at_head_next;
  logic                                  kill_any;
  logic [COUNT_W-1:0]                    age_occupancy [MASK_W];
  logic [COUNT_W-1:0]                    age_count   [MASK_W];
  logic [COUNT_W-1:0]                    age_free    [MASK_W];
  logic [CQ_IDX_W-1:0]                   age_tail    [MASK_W];
  logic [3:0]                            age_window_valid [MASK_W];
  logic [COUNT_W-1:0]                    kill_count;
  logic [COUNT_W-1:0]                    kill_free;
  logic [CQ_IDX_W-1:0]                   kill_tail;
  logic [3:0]                            kill_window_valid;
  logic [CQ_IDX_W-1:0]                   kill_first;
  logic [CQ_IDX_W-1:0]                   kill_age;
  logic [CQ_IDX_W-1:0]                   alloc_base;
  logic [COUNT_W-1:0]                    alloc_pos;

  logic                                  head_open;
  logic                                  second_open;
  logic                                  retire0;
  logic                                  retire1;
  logic [1:0]                            retire_count;
  logic [1:0]                            alloc_count;

  logic [COUNT_W-1:0]                    flush_count;
  logic [COUNT_W-1:0]                    flush_free;
  logic [CQ_IDX_W-1:0]                   flush_tail;
  logic [3:0]                            flush_window_valid;
  logic [COUNT_W-1:0]                    held_occupancy;
  logic [COUNT_W-1:0]                    held_count;
  logic [COUNT_W-1:0]                    held_free;
  logic [CQ_IDX_W-1:0]                   held_tail;
  logic [3:0]                            held_window_valid;
  logic [CQ_IDX_W-1:0]                   head_next;
  logic [CQ_IDX_W-1:0]                   tail_next;
  logic [COUNT_W-1:0]                    count_next;
  logic [COUNT_W-1:0]                    free_next;
  logic                                  stop_next;

  logic [CQ_DEPTH-1:0]                   tail_onehot;
  logic [CQ_DEPTH-1:0]                   alloc_at0;
  logic [CQ_DEPTH-1:0]                   alloc_at1;
  logic [CQ_DEPTH-1:0]                   completion_onehot [NUM_VC];
  logic [CQ_DEPTH-1:0]                   completion_hit;
  logic [CQ_DEPTH-1:0]                   completion_exc;
  logic [CQ_DEPTH-1:0]                   done_next;
  logic [CQ_DEPTH-1:0]                   exc_next;
  logic [CQ_DEPTH-1:0]                   kind_next;
  logic [GROUPS-1:0]                     group_enable;

  logic [3:0]                            window_done_q;
  logic [3:0]                            window_exc_q;
  logic [3:0]                            window_kind_q;
  logic [3:0]                            window_hit;
  logic [3:0]                            window_hit_exc;
  logic [3:0]                            window_done;
  logic [3:0]                            window_exc;
  logic [3:0]                            window_kind;
  logic [3:0]                            window_valid;
  logic [1:0]                            pair_ready_next;
  logic [1:0]                            pair_exc_next;
  logic [1:0]                            pair_kind_next;

  logic [MASK_W-1:0]                     open_next;
  logic [CQ_IDX_W-1:0]                   first_next  [MASK_W];
  logic [MASK_W-1:0]                     carry0;
  logic [MASK_W-1:0]                     carry1;

  logic                                  wen_even;
  logic                                  wen_odd;
  logic [ROW_W-1:0]                      waddr_even;
  logic [ROW_W-1:0]                      waddr_odd;
  logic [WORD_W-1:0]                     wdata_even;
  logic [WORD_W-1:0]                     wdata_odd;
  logic [ROW_W-1:0]                      raddr_even;
  logic [ROW_W-1:0]                      raddr_odd;
  logic [2:0]                            match_even;
  logic [2:0]                            match_odd;
  logic                                  fwd_even_next;
  logic                                  fwd_odd_next;
  logic [WORD_W-1:0]                     word_even;
  logic [WORD_W-1:0]                     word_odd;

  // ------------------------------------------------------------------------
  // Head neighbourhood
  // ------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_plus[k] = head_q + CQ_IDX_W'(k);
    end
  end

  // ------------------------------------------------------------------------
  // Kill range
  // ------------------------------------------------------------------------

  // The oldest killed entry is the first index of the killed bit nearest
  // the head. Equal ages go to the lower bit, so one bit is picked.
  assign killed_bits = {MASK_W{kill_valid}} & kill_mask & open_q;

  // Pointers and counts as each bit would leave them as the oldest killed
  // bit. They are formed beside the pick, which then only selects.
  always_comb begin
    for (int b = 0; b < MASK_W; b++) begin
      age[b]           = first_q[b] - head_q;
      unwrapped[b]     = first_q[b] >= head_q;
      at_head[b]       = first_q[b] == head_plus[0];
      at_head_next[b]  = first_q[b] == head_plus[1];
      age_occupancy[b] = COUNT_W'(age[b]) + COUNT_W'(alloc_count);
      age_count[b]     = age_occupancy[b] - COUNT_W'(retire_count);
      age_free[b]      = COUNT_W'(CQ_DEPTH) - age_count[b];
      age_tail[b]      = first_q[b] + CQ_IDX_W'(alloc_count);
      for (int k = 0; k < 4; k++) begin
        age_window_valid[b][k] = age_occupancy[b] > COUNT_W'(k);
      end
    end
  end

  // Two ages are ordered as their indices where both or neither index has
  // wrapped past the end of the queue from the head. Otherwise the
  // unwrapped one is older. This takes the subtract off the pick.
  always_comb begin
    for (int b = 0; b < MASK_W; b++) begin
      for (int c = 0; c < MASK_W; c++) begin
        if (unwrapped[b] == unwrapped[c]) begin
          age_not_above[b][c] = first_q[b] <= first_q[c];
        end else begin
          age_not_above[b][c] = unwrapped[b];
        end
      end
    end

    for (int b = 0; b < MASK_W; b++) begin
      oldest_killed[b] = killed_bits[b];
      for (int c = 0; c < MASK_W; c++) begin
        if (c < b) begin
          oldest_killed[b] = oldest_killed[b] & ~(killed_bits[c] & age_not_above[c][b]);
        end else if (c > b) begin
          oldest_killed[b] = oldest_killed[b] & ~(killed_bits[c] & ~age_not_above[b][c]);
        end
      end
    end

    kill_count        = '0;
    kill_free         = '0;
    kill_tail         = '0;
    kill_window_valid = '0;
    kill_first        = '0;
    kill_age          = '0;
    for (int b = 0; b < MASK_W; b++) begin
      kill_count        = kill_count | ({COUNT_W{oldest_killed[b]}} & age_count[b]);
      kill_free         = kill_free | ({COUNT_W{oldest_killed[b]}} & age_free[b]);
      kill_tail         = kill_tail | ({CQ_IDX_W{oldest_killed[b]}} & age_tail[b]);
      kill_window_valid = kill_window_valid | ({4{oldest_killed[b]}} & age_window_valid[b]);
      kill_first        = kill_first | ({CQ_IDX_W{oldest_killed[b]}} & first_q[b]);
      kill_age          = kill_age | ({CQ_IDX_W{oldest_killed[b]}} & age[b]);
    end

    // An open bit whose first entry lies in the removed range has no
    // entry left, so it is closed even when the kill mask does not name it.
    for (int c = 0; c < MASK_W; c++) begin
      kill_close[c] = 1'b0;
      for (int b = 0; b < MASK_W; b++) begin
        kill_close[c] = kill_close[c] | (killed_bits[b] & age_not_above[b][c]);
      end
    end
  end

  assign kill_any = |killed_bits;

  // Allocation position. Lanes taken at a kill edge lie outside the kill
  // mask and start at the stepped-back tail, the oldest killed entry, with
  // that entry's distance from the head as the kept occupancy.
  assign alloc_base = kill_any ? kill_first : tail_q;
  assign alloc_pos  = kill_any ? COUNT_W'(kill_age) : count_q;

  // ------------------------------------------------------------------------
  // Retire decision
  // ------------------------------------------------------------------------

  // An entry under an open bit waits for its resolve, so it can never be
  // reported and then killed. The oldest entry under a bit is its first
  // index, so only the head pair is compared with the table. This also
  // holds back every entry that a kill at this edge removes.
  assign head_open   = |(open_q & at_head);
  assign second_open = |(open_q & (at_head | at_head_next));

  assign retire0 = pair_ready_q[0] & ~stop_q & ~flush & ~head_open;
  assign retire1 = retire0 & pair_ready_q[1] & ~pair_exc_q[0] & ~second_open;

  assign retire_count = {1'b0, retire0} + {1'b0, retire1};
  assign alloc_count  = {1'b0, alloc_valid[0]} + {1'b0, alloc_valid[1]};

  // ------------------------------------------------------------------------
  // Pointers and occupancy
  // ------------------------------------------------------------------------

  // A flush acts as a kill from the head, and a kill leaves the entries
  // up to the first index of the oldest killed bit. Occupancy counts the
  // entries kept from the head before this cycle's retire. The three
  // outcomes are formed side by side and the kill pick comes last.
  always_comb begin
    flush_count    = COUNT_W'(alloc_count) - COUNT_W'(retire_count);
    flush_free     = COUNT_W'(CQ_DEPTH) - flush_count;
    flush_tail     = head_q + CQ_IDX_W'(alloc_count);
    held_occupancy = count_q + COUNT_W'(alloc_count);
    held_count     = held_occupancy - COUNT_W'(retire_count);
    held_free      = COUNT_W'(CQ_DEPTH) - held_count;
    held_tail      = tail_q + CQ_IDX_W'(alloc_count);
    for (int k = 0; k < 4; k++) begin
      flush_window_valid[k] = COUNT_W'(alloc_count) > COUNT_W'(k);
      held_window_valid[k]  = held_occupancy > COUNT_W'(k);
    end

    if (flush) begin
      count_next   = flush_count;
      free_next    = flush_free;
      tail_next    = flush_tail;
      window_valid = flush_window_valid;
    end else if (kill_any) begin
      count_next   = kill_count;
      free_next    = kill_free;
      tail_next    = kill_tail;
      window_valid = kill_window_valid;
    end else begin
      count_next   = held_count;
      free_next    = held_free;
      tail_next    = held_tail;
      window_valid = held_window_valid;
    end
  end

  assign head_next  = head_q + CQ_IDX_W'(retire_count);
  assign stop_next  = ~flush & (stop_q | (retire0 & pair_exc_q[0]) | (retire1 & pair_exc_q[1]));

  // ------------------------------------------------------------------------
  // Entry flags
  // ------------------------------------------------------------------------

  // Lane 1 is written at the allocation position + 1, so dispatch must
  // present the lanes compacted, lane 0 first.
  assign tail_onehot = decode(alloc_base);

  assign alloc_at0 = tail_onehot & {CQ_DEPTH{alloc_valid[0]}};
  assign alloc_at1 = {tail_onehot[CQ_DEPTH-2:0], tail_onehot[CQ_DEPTH-1]} & {CQ_DEPTH{alloc_valid[1]}};

  // A completion needs no check that its entry is allocated. Flags set
  // outside the queue are overwritten by the allocation that takes the
  // entry, and an allocation at the same edge as the completion wins.
  always_comb begin
    completion_hit = '0;
    completion_exc = '0;
    for (int c = 0; c < NUM_VC; c++) begin
      completion_onehot[c] = decode(vc_q_cq_idx[c]) & {CQ_DEPTH{vc_q_valid[c]}};
      completion_hit       = completion_hit | completion_onehot[c];
      completion_exc       = completion_exc | (completion_onehot[c] & {CQ_DEPTH{vc_q_exc[c]}});
    end
  end

  always_comb begin
    for (int i = 0; i < CQ_DEPTH; i++) begin
      done_next[i] = done_q[i] | completion_hit[i];
      exc_next[i]  = exc_q[i] | completion_exc[i];
      kind_next[i] = kind_q[i];

      if (alloc_at0[i]) begin
        done_next[i] = alloc_done[0];
        exc_next[i]  = alloc_exc[0];
        kind_next[i] = alloc_kind[0];
      end else if (alloc_at1[i]) begin
        done_next[i] = alloc_done[1];
        exc_next[i]  = alloc_exc[1];
        kind_next[i] = alloc_kind[1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Head pair flags for the next cycle
  // ------------------------------------------------------------------------

  // The four entries from the current head cover every next head pair.
  // They are selected from the registered flags, and this cycle's writes
  // are merged by position, so the 128-entry select stays off both the
  // retire path and the completion path.
  assign window_done_q = window(done_q, head_q);
  assign window_exc_q  = window(exc_q, head_q);
  assign window_kind_q = window(kind_q, head_q);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_hit[k]     = 1'b0;
      window_hit_exc[k] = 1'b0;
      for (int c = 0; c < NUM_VC; c++) begin
        if (vc_q_valid[c] && (vc_q_cq_idx[c] == head_plus[k])) begin
          window_hit[k]     = 1'b1;
          window_hit_exc[k] = window_hit_exc[k] | vc_q_exc[c];
        end
      end

      window_done[k] = window_done_q[k] | window_hit[k];
      window_exc[k]  = window_exc_q[k] | window_hit_exc[k];
      window_kind[k] = window_kind_q[k];
      if (alloc_valid[0] && (alloc_pos == COUNT_W'(k))) begin
        window_done[k] = alloc_done[0];
        window_exc[k]  = alloc_exc[0];
        window_kind[k] = alloc_kind[0];
      end else if (alloc_valid[1] && (alloc_pos + 1'b1 == COUNT_W'(k))) begin
        window_done[k] = alloc_done[1];
        window_exc[k]  = alloc_exc[1];
        window_kind[k] = alloc_kind[1];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pair_ready_next[k] = window_done[k] & window_valid[k];
      pair_exc_next[k]   = window_exc[k];
      pair_kind_next[k]  = window_kind[k];
      if (retire1) begin
        pair_ready_next[k] = window_done[k + 2] & window_valid[k + 2];
        pair_exc_next[k]   = window_exc[k + 2];
        pair_kind_next[k]  = window_kind[k + 2];
      end else if (retire0) begin
        pair_ready_next[k] = window_done[k + 1] & window_valid[k + 1];
        pair_exc_next[k]   = window_exc[k + 1];
        pair_kind_next[k]  = window_kind[k + 1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Branch table
  // ------------------------------------------------------------------------

  // Configuration packets are stored with an empty mask.
  assign carry0 = {MASK_W{alloc_valid[0] & ~alloc_kind[0]}} & alloc_mask[0];
  assign carry1 = {MASK_W{alloc_valid[1] & ~alloc_kind[1]}} & alloc_mask[1];

  // The first entry of an open bit never retires, so its index holds
  // until the bit is resolved or killed.
  always_comb begin
    for (int b = 0; b < MASK_W; b++) begin
      if (open_q[b] && !(resolve_valid && resolve_mask[b]) && !kill_close[b]) begin
        open_next[b]  = 1'b1;
        first_next[b] = first_q[b];
      end else begin
        open_next[b] = carry0[b] | carry1[b];
        if (carry0[b]) begin
          first_next[b] = alloc_base;
        end else begin
          first_next[b] = alloc_base + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      free_q       <= COUNT_W'(CQ_DEPTH);
      stop_q       <= 1'b0;
      pair_ready_q <= '0;
      open_q       <= '0;
    end else begin
      head_q       <= head_next;
      tail_q       <= tail_next;
      count_q      <= count_next;
      free_q       <= free_next;
      stop_q       <= stop_next;
      pair_ready_q <= pair_ready_next;
      open_q       <= open_next & {MASK_W{~flush}};
    end
  end

  always_ff @(posedge clk) begin
    pair_exc_q  <= pair_exc_next;
    pair_kind_q <= pair_kind_next;
    for (int b = 0; b < MASK_W; b++) begin
      first_q[b] <= first_next[b];
    end
  end

  // ------------------------------------------------------------------------
  // Entry flag registers, one gated clock a group
  // ------------------------------------------------------------------------

  // A group of eight entries is clocked only when an allocation or a
  // completion writes one of its entries, or in reset.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = rst
                      | (|alloc_at0[g*GROUP +: GROUP])
                      | (|alloc_at1[g*GROUP +: GROUP])
                      | (|completion_hit[g*GROUP +: GROUP]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic              group_clk;
    logic [GROUP-1:0]  done_r;
    logic [GROUP-1:0]  exc_r;
    logic [GROUP-1:0]  kind_r;

    viq_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      done_r <= done_next[g*GROUP +: GROUP];
      exc_r  <= exc_next[g*GROUP +: GROUP];
      kind_r <= kind_next[g*GROUP +: GROUP];
    end

    assign done_q[g*GROUP +: GROUP] = done_r;
    assign exc_q[g*GROUP +: GROUP]  = exc_r;
    assign kind_q[g*GROUP +: GROUP] = kind_r;
  end

  assign tail       = alloc_base;
  assign free_count = free_q;

  // ------------------------------------------------------------------------
  // Word macros, even and odd entries
  // ------------------------------------------------------------------------

  // Two allocations at base and base + 1 always fall in different macros.
  always_comb begin
    if (alloc_base[0]) begin
      wen_even   = alloc_valid[1];
      waddr_even = alloc_base[CQ_IDX_W-1:1] + 1'b1;
      wdata_even = alloc_word[1];
      wen_odd    = alloc_valid[0];
      wdata_odd  = alloc_word[0];
    end else begin
      wen_even   = alloc_valid[0];
      waddr_even = alloc_base[CQ_IDX_W-1:1];
      wdata_even = alloc_word[0];
      wen_odd    = alloc_valid[1];
      wdata_odd  = alloc_word[1];
    end
  end

  assign waddr_odd = alloc_base[CQ_IDX_W-1:1];

  // The next head pair is read a cycle ahead. Its rows and their compare
  // with the write rows are formed for each retire count in parallel, so
  // the late retire decision only drives the final selects.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      match_even[c] = waddr_even == head_plus[c + 1][CQ_IDX_W-1:1];
      match_odd[c]  = waddr_odd == head_plus[c][CQ_IDX_W-1:1];
    end

    if (retire1) begin
      raddr_even    = head_plus[3][CQ_IDX_W-1:1];
      raddr_odd     = head_plus[2][CQ_IDX_W-1:1];
      fwd_even_next = wen_even & match_even[2];
      fwd_odd_next  = wen_odd & match_odd[2];
    end else if (retire0) begin
      raddr_even    = head_plus[2][CQ_IDX_W-1:1];
      raddr_odd     = head_plus[1][CQ_IDX_W-1:1];
      fwd_even_next = wen_even & match_even[1];
      fwd_odd_next  = wen_odd & match_odd[1];
    end else begin
      raddr_even    = head_plus[1][CQ_IDX_W-1:1];
      raddr_odd     = head_plus[0][CQ_IDX_W-1:1];
      fwd_even_next = wen_even & match_even[0];
      fwd_odd_next  = wen_odd & match_odd[0];
    end
  end

  // A row written at this edge is not read from the macro. Its write
  // data is kept instead, because the macro must never read and write
  // one row at one edge.
  viq_cq_ram u_ram_even (
    .clk   (clk),
    .wen   (wen_even),
    .waddr (waddr_even),
    .wdata (wdata_even),
    .ren   (~fwd_even_next),
    .raddr (raddr_even),
    .rdata (rdata_even)
  );

  viq_cq_ram u_ram_odd (
    .clk   (clk),
    .wen   (wen_odd),
    .waddr (waddr_odd),
    .wdata (wdata_odd),
    .ren   (~fwd_odd_next),
    .raddr (raddr_odd),
    .rdata (rdata_odd)
  );

  // Write data capture
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_even_q <= 1'b0;
      fwd_odd_q  <= 1'b0;
    end else begin
      fwd_even_q <= fwd_even_next;
      fwd_odd_q  <= fwd_odd_next;
    end
    if (wen_even) begin
      fwd_even_word_q <= wdata_even;
    end
    if (wen_odd) begin
      fwd_odd_word_q <= wdata_odd;
    end
  end

  assign word_even = fwd_even_q ? fwd_even_word_q : rdata_even;
  assign word_odd  = fwd_odd_q ? fwd_odd_word_q : rdata_odd;

  // ------------------------------------------------------------------------
  // Commit-status registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmt_l0_valid <= 1'b0;
      cmt_l0_kind  <= 1'b0;
      cmt_l0_exc   <= 1'b0;
      cmt_l0_word  <= '0;
      cmt_l1_valid <= 1'b0;
      cmt_l1_kind  <= 1'b0;
      cmt_l1_exc   <= 1'b0;
      cmt_l1_word  <= '0;
    end else begin
      cmt_l0_valid <= retire0;
      cmt_l1_valid <= retire1;
      if (pair_ready_q[0]) begin
        cmt_l0_kind <= pair_kind_q[0];
        cmt_l0_exc  <= pair_exc_q[0];
        cmt_l0_word <= head_q[0] ? word_odd : word_even;
      end
      if (pair_ready_q[1]) begin
        cmt_l1_kind <= pair_kind_q[1];
        cmt_l1_exc  <= pair_exc_q[1];
        cmt_l1_word <= head_q[0] ? word_even : word_odd;
      end
    end
  end

endmodule
