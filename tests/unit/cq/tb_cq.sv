// ==========================================================================
// tb_cq.sv : commit queue unit test against a reference model
// ==========================================================================

module tb_cq;
  import viq_pkg::*;

  // ------------------------------------------------------------------------
  // Clock and device
  // ------------------------------------------------------------------------

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                             rst;
  logic                             scan_en = 1'b0;
  logic [1:0]                       alloc_valid;
  logic [1:0]                       alloc_kind;
  logic [1:0]                       alloc_done;
  logic [1:0]                       alloc_exc;
  logic [1:0][MASK_W-1:0]           alloc_mask;
  logic [1:0][63:0]                 alloc_word;
  logic [CQ_IDX_W-1:0]              tail;
  logic [CQ_IDX_W:0]                free_count;
  logic [NUM_VC-1:0]                vc_q_valid;
  logic [NUM_VC-1:0][CQ_IDX_W-1:0]  vc_q_cq_idx;
  logic [NUM_VC-1:0]                vc_q_exc;
  logic                             kill_valid;
  logic [MASK_W-1:0]                kill_mask;
  logic                             resolve_valid;
  logic [MASK_W-1:0]                resolve_mask;
  logic                             flush;
  logic                             cmt_l0_valid;
  logic                             cmt_l0_kind;
  logic                             cmt_l0_exc;
  logic [63:0]                      cmt_l0_word;
  logic                             cmt_l1_valid;
  logic                             cmt_l1_kind;
  logic                             cmt_l1_exc;
  logic [63:0]                      cmt_l1_word;

  viq_commit_queue dut (.*);

  // ------------------------------------------------------------------------
  // Reference model, per-entry masks
  // ------------------------------------------------------------------------

  int unsigned  m_head;
  int unsigned  m_tail;
  int unsigned  m_count;
  bit           m_stop;
  bit           m_done [CQ_DEPTH];
  bit           m_exc  [CQ_DEPTH];
  bit           m_kind [CQ_DEPTH];
  bit [5:0]     m_mask [CQ_DEPTH];
  bit [63:0]    m_word [CQ_DEPTH];

  bit           e_valid [2];
  bit           e_kind  [2];
  bit           e_exc   [2];
  bit [63:0]    e_word  [2];

  int           errors;
  bit           trace;
  int           cycle;
  int           retired;
  int           dual_retires;
  int           removed;
  int           stop_cycles;
  int unsigned  peak_count;
  bit [63:0]    seen_words [$];
  bit           seen_dual;

  function automatic int unsigned wrap(int unsigned index);
    return index % CQ_DEPTH;
  endfunction

  function automatic bit in_range(int unsigned index);
    return wrap(index - m_head + CQ_DEPTH) < m_count;
  endfunction

  function automatic bit m_killed(int unsigned index);
    return kill_valid && ((m_mask[index] & kill_mask) != 0);
  endfunction

  // One clock edge of the model, from the inputs now on the ports
  task automatic model_edge();
    bit          r0;
    bit          r1;
    int unsigned h1;
    int unsigned cut;

    h1 = wrap(m_head + 1);

    if (rst) begin
      m_head  = 0;
      m_tail  = 0;
      m_count = 0;
      m_stop  = 0;
      e_valid[0] = 0;
      e_valid[1] = 0;
      return;
    end

    // Retire, only with an empty mask
    r0 = (m_count > 0) && m_done[m_head] && !m_stop && !flush && m_mask[m_head] == 0;
    r1 = r0 && (m_count > 1) && m_done[h1] && !m_exc[m_head] && m_mask[h1] == 0;
    e_valid[0] = r0;
    e_valid[1] = r1;
    e_kind[0]  = m_kind[m_head];
    e_exc[0]   = m_exc[m_head];
    e_word[0]  = m_word[m_head];
    e_kind[1]  = m_kind[h1];
    e_exc[1]   = m_exc[h1];
    e_word[1]  = m_word[h1];

    // Completions, allocated entries only
    for (int c = 0; c < NUM_VC; c++) begin
      if (vc_q_valid[c] && in_range(vc_q_cq_idx[c])) begin
        m_done[vc_q_cq_idx[c]] = 1;
        m_exc[vc_q_cq_idx[c]]  = m_exc[vc_q_cq_idx[c]] | vc_q_exc[c];
      end
    end

    // Kill or flush, judged on the old masks
    if (flush) begin
      removed += m_count;
      m_count = 0;
      m_tail  = m_head;
      m_stop  = 0;
    end else if (kill_valid) begin
      cut = m_count;
      for (int a = 0; a < int'(m_count); a++) begin
        if (m_killed(wrap(m_head + a)) && cut == m_count) begin
          cut = a;
        end
      end
      for (int a = cut; a < int'(m_count); a++) begin
        if (!m_killed(wrap(m_head + a))) begin
          $display("ERROR: stimulus: entry %0d survives a kill but is younger than a removed one", wrap(m_head + a));
          errors++;
        end
      end
      removed += m_count - cut;
      m_count = cut;
      m_tail  = wrap(m_head + cut);
    end

    // Retire moves the head
    if (r0) begin
      m_stop  = m_stop | e_exc[0];
      m_head  = wrap(m_head + 1);
      m_count = m_count - 1;
      retired++;
    end
    if (r1) begin
      m_stop  = m_stop | e_exc[1];
      m_head  = wrap(m_head + 1);
      m_count = m_count - 1;
      retired++;
      dual_retires++;
    end

    // Resolve
    if (resolve_valid) begin
      for (int i = 0; i < CQ_DEPTH; i++) begin
        m_mask[i] = m_mask[i] & ~resolve_mask;
      end
    end

    // Allocation
    for (int l = 0; l < 2; l++) begin
      if (alloc_valid[l]) begin
        if (m_count >= CQ_DEPTH) begin
          $display("ERROR: stimulus: allocation into a full queue");
          errors++;
        end
        m_done[m_tail] = alloc_done[l];
        m_exc[m_tail]  = alloc_exc[l];
        m_kind[m_tail] = alloc_kind[l];
        m_mask[m_tail] = alloc_kind[l] ? 6'b0 : alloc_mask[l];
        m_word[m_tail] = alloc_word[l];
        m_tail  = wrap(m_tail + 1);
        m_count = m_count + 1;
      end
    end
  endtask

  task automatic check_outputs();
    if (tail !== CQ_IDX_W'(m_tail) || free_count !== (CQ_IDX_W + 1)'(CQ_DEPTH - m_count)) begin
      $display("ERROR: cycle %0d: tail %0d free %0d, expected %0d and %0d", cycle, tail, free_count, m_tail, CQ_DEPTH - m_count);
      errors++;
    end
    if (cmt_l0_valid !== e_valid[0] || cmt_l1_valid !== e_valid[1]) begin
      $display("ERROR: cycle %0d: cmt valid %b%b, expected %b%b", cycle, cmt_l1_valid, cmt_l0_valid, e_valid[1], e_valid[0]);
      errors++;
    end
    if (e_valid[0] && (cmt_l0_kind !== e_kind[0] || cmt_l0_exc !== e_exc[0] || cmt_l0_word !== e_word[0])) begin
      $display("ERROR: cycle %0d: lane 0 kind %b exc %b word %h, expected %b %b %h", cycle, cmt_l0_kind, cmt_l0_exc, cmt_l0_word, e_kind[0], e_exc[0], e_word[0]);
      errors++;
    end
    if (e_valid[1] && (cmt_l1_kind !== e_kind[1] || cmt_l1_exc !== e_exc[1] || cmt_l1_word !== e_word[1])) begin
      $display("ERROR: cycle %0d: lane 1 kind %b exc %b word %h, expected %b %b %h", cycle, cmt_l1_kind, cmt_l1_exc, cmt_l1_word, e_kind[1], e_exc[1], e_word[1]);
      errors++;
    end
  endtask

  // Apply the inputs set up for this cycle, clock once, clear the inputs
  task automatic step();
    if (trace) begin
      $display("cycle %0d: head %0d count %0d alloc %b kind %b mask %h %h vc %b %0d %0d %0d exc %b kill %b %h resolve %b %h flush %b open %b", cycle, m_head, m_count,
               alloc_valid, alloc_kind, alloc_mask[0], alloc_mask[1], vc_q_valid, vc_q_cq_idx[0], vc_q_cq_idx[1], vc_q_cq_idx[2], vc_q_exc,
               kill_valid, kill_mask, resolve_valid, resolve_mask, flush, dut.open_q);
    end
    model_edge();
    @(posedge clk);
    #1;
    cycle++;
    if (m_stop) begin
      stop_cycles++;
    end
    if (m_count > peak_count) begin
      peak_count = m_count;
    end
    check_outputs();
    if (cmt_l0_valid) begin
      seen_words.push_back(cmt_l0_word);
    end
    if (cmt_l1_valid) begin
      seen_words.push_back(cmt_l1_word);
      seen_dual = 1;
    end
    idle();
  endtask

  task automatic idle();
    rst           = 0;
    alloc_valid   = '0;
    alloc_kind    = '0;
    alloc_done    = '0;
    alloc_exc     = '0;
    alloc_mask    = '0;
    alloc_word    = '0;
    vc_q_valid    = '0;
    vc_q_cq_idx   = '0;
    vc_q_exc      = '0;
    kill_valid    = 0;
    kill_mask     = '0;
    resolve_valid = 0;
    resolve_mask  = '0;
    flush         = 0;
  endtask

  task automatic expect_that(bit condition, string what);
    if (!condition) begin
      $display("ERROR: cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Directed cases
  // ------------------------------------------------------------------------

  task automatic reset_queue();
    rst = 1;
    step();
    step();
  endtask

  task automatic put(int lane, bit kind, bit done, bit exc, bit [5:0] mask, bit [63:0] word);
    alloc_valid[lane] = 1;
    alloc_kind[lane]  = kind;
    alloc_done[lane]  = done;
    alloc_exc[lane]   = exc;
    alloc_mask[lane]  = mask;
    alloc_word[lane]  = word;
  endtask

  task automatic complete(int bus, int unsigned index, bit exc);
    vc_q_valid[bus]  = 1;
    vc_q_cq_idx[bus] = CQ_IDX_W'(index);
    vc_q_exc[bus]    = exc;
  endtask

  task automatic case_dual_retire();
    reset_queue();
    seen_words.delete();
    seen_dual = 0;
    for (int k = 0; k < 4; k++) begin
      put(0, 0, 0, 0, '0, 64'h100 + 64'(2 * k));
      put(1, 0, 0, 0, '0, 64'h100 + 64'(2 * k + 1));
      step();
    end
    complete(0, 0, 0);
    complete(1, 1, 0);
    complete(2, 2, 0);
    step();
    complete(0, 3, 0);
    complete(1, 4, 0);
    complete(2, 5, 0);
    step();
    complete(0, 6, 0);
    complete(1, 7, 0);
    step();
    for (int k = 0; k < 4; k++) begin
      step();
    end
    expect_that(seen_words.size() == 8, "dual retire count");
    foreach (seen_words[i]) begin
      expect_that(seen_words[i] == 64'h100 + 64'(i), "dual retire order");
    end
    expect_that(seen_dual, "two retires in one cycle");
  endtask

  task automatic case_unallocated_completion();
    reset_queue();
    put(0, 0, 0, 0, '0, 64'h200);
    complete(0, 1, 0);
    step();
    put(0, 0, 0, 0, '0, 64'h201);
    complete(1, 0, 0);
    complete(2, 1, 0);
    step();
    for (int k = 0; k < 4; k++) begin
      expect_that(!cmt_l1_valid, "entry completed before or at its allocation retired");
      step();
    end
    expect_that(tail == 7'd2 && free_count == 8'd127, "one entry left after unallocated completions");
  endtask

  task automatic case_kill_step_back();
    reset_queue();
    put(0, 0, 0, 0, 6'b000000, 64'h300);
    put(1, 0, 0, 0, 6'b000100, 64'h301);
    step();
    put(0, 0, 0, 0, 6'b000100, 64'h302);
    put(1, 0, 0, 0, 6'b100100, 64'h303);
    step();
    put(0, 0, 0, 0, 6'b100100, 64'h304);
    step();
    expect_that(tail == 7'd5, "tail before the kill");
    kill_valid = 1;
    kill_mask  = 6'b100000;
    complete(0, 3, 0);
    step();
    expect_that(tail == 7'd3, "tail steps back to the oldest removed entry");
    put(0, 0, 0, 0, 6'b000100, 64'h3a3);
    put(1, 0, 0, 0, 6'b000100, 64'h3a4);
    step();
    expect_that(tail == 7'd5, "removed indices are reused");
    kill_valid = 1;
    kill_mask  = 6'b000100;
    resolve_valid = 1;
    resolve_mask  = 6'b000100;
    step();
    expect_that(tail == 7'd1, "second kill removes from the first entry under the bit");
    complete(0, 0, 0);
    step();
    put(0, 0, 0, 0, 6'b000000, 64'h3b1);
    step();
    complete(1, 1, 0);
    step();
    step();
    step();
    expect_that(free_count == 8'd128, "queue empty after reuse");
  endtask

  // A done entry under an open branch waits. The head is held until a
  // kill removes it or a resolve lets it retire at the next edge, and a
  // second entry under a branch is held behind a free head.
  task automatic case_retire_under_branch();
    reset_queue();
    put(0, 0, 0, 0, 6'b000010, 64'h600);
    step();
    complete(0, 0, 0);
    step();
    for (int k = 0; k < 4; k++) begin
      expect_that(!cmt_l0_valid, "done entry under an open branch retired");
      step();
    end
    kill_valid = 1;
    kill_mask  = 6'b000010;
    step();
    expect_that(!cmt_l0_valid && tail == 7'd0 && free_count == 8'd128, "killed head removed without retiring");
    step();
    expect_that(!cmt_l0_valid, "killed head retired after the kill");

    put(0, 0, 0, 0, 6'b000000, 64'h610);
    put(1, 0, 0, 0, 6'b001000, 64'h611);
    step();
    complete(0, 0, 0);
    complete(1, 1, 0);
    step();
    step();
    expect_that(cmt_l0_valid && cmt_l0_word == 64'h610 && !cmt_l1_valid, "free head retires alone");
    for (int k = 0; k < 3; k++) begin
      step();
      expect_that(!cmt_l0_valid && !cmt_l1_valid, "entry under an open branch retired");
    end
    resolve_valid = 1;
    resolve_mask  = 6'b001000;
    step();
    expect_that(!cmt_l0_valid, "retire at the resolve edge");
    step();
    expect_that(cmt_l0_valid && cmt_l0_word == 64'h611, "retire one edge after the resolve");
  endtask

  task automatic case_exception_stop();
    reset_queue();
    put(0, 0, 0, 0, '0, 64'h400);
    put(1, 0, 0, 0, '0, 64'h401);
    step();
    put(0, 0, 0, 0, '0, 64'h402);
    step();
    complete(0, 0, 1);
    complete(1, 1, 0);
    complete(2, 2, 0);
    step();
    step();
    expect_that(cmt_l0_valid && cmt_l0_exc && !cmt_l1_valid, "exception entry retires alone");
    for (int k = 0; k < 5; k++) begin
      step();
      expect_that(!cmt_l0_valid && !cmt_l1_valid, "nothing retires after an exception");
    end
    flush = 1;
    step();
    expect_that(free_count == 8'd128 && tail == 7'd1, "flush empties the queue at the head");
    put(0, 1, 1, 0, '0, 64'h4f0);
    step();
    step();
    expect_that(cmt_l0_valid && cmt_l0_word == 64'h4f0, "retire resumes after the flush");
  endtask

  // A configuration packet on an empty queue meets the read of its row.
  task automatic case_forward_empty(int unsigned start);
    reset_queue();
    for (int unsigned k = 0; k < start; k++) begin
      put(0, 1, 1, 0, '0, 64'h5000 + 64'(k));
      step();
    end
    for (int k = 0; k < 3; k++) begin
      step();
    end
    expect_that(free_count == 8'd128, "queue empty before the forwarding case");
    put(0, 1, 1, 0, '0, 64'hc0ff_ee00_0000_0000 + 64'(start));
    put(1, 1, 1, 0, '0, 64'hc0ff_ee11_0000_0000 + 64'(start));
    step();
    expect_that(!cmt_l0_valid, "configuration packet retired too early");
    step();
    expect_that(cmt_l0_valid && cmt_l1_valid, "configuration pair on cmt two cycles after allocation");
    expect_that(cmt_l0_word == 64'hc0ff_ee00_0000_0000 + 64'(start), "forwarded word, lane 0");
    expect_that(cmt_l1_word == 64'hc0ff_ee11_0000_0000 + 64'(start), "forwarded word, lane 1");
    expect_that(cmt_l0_kind && cmt_l1_kind, "configuration kind");
    put(0, 0, 0, 0, '0, 64'h5aaa);
    step();
    complete(2, start + 2, 0);
    step();
    step();
    expect_that(cmt_l0_valid && cmt_l0_word == 64'h5aaa, "micro-op retires right after allocation");
  endtask

  // ------------------------------------------------------------------------
  // Random traffic under the link rules
  // ------------------------------------------------------------------------

  int unsigned  open_bits [$];

  function automatic bit [5:0] open_mask();
    bit [5:0] mask = '0;
    foreach (open_bits[i]) begin
      mask[open_bits[i]] = 1;
    end
    return mask;
  endfunction

  function automatic void maybe_open_branch(int percent);
    bit [5:0] used;
    int unsigned bit_index;
    used = open_mask();
    if (used != 6'b111111 && $urandom_range(99) < percent) begin
      do begin
        bit_index = $urandom_range(5);
      end while (used[bit_index]);
      open_bits.push_back(bit_index);
    end
  endfunction

  task automatic random_cycle(int fill_bias);
    int unsigned n;
    int unsigned position;
    int unsigned index;
    bit [5:0] resolved;
    bit allocate;

    allocate = 1;

    // Flush, often while stopped
    if ((m_stop && $urandom_range(9) == 0) || $urandom_range(499) == 0) begin
      flush = 1;
      open_bits.delete();
      allocate = 0;
    end else if (open_bits.size() > 0 && $urandom_range(29) == 0) begin
      // Kill a branch and every younger one, naming some of them
      position = $urandom_range(open_bits.size() - 1);
      kill_valid = 1;
      kill_mask[open_bits[position]] = 1;
      for (int i = position + 1; i < open_bits.size(); i++) begin
        kill_mask[open_bits[i]] = 1'($urandom_range(1));
      end
      while (open_bits.size() > position) begin
        void'(open_bits.pop_back());
      end
      allocate = 0;
    end

    // Resolve any open branch, sometimes the killed one as well
    if (open_bits.size() > 0 && $urandom_range(9) == 0) begin
      position = $urandom_range(open_bits.size() - 1);
      resolved = '0;
      resolved[open_bits[position]] = 1;
      open_bits.delete(position);
      resolve_valid = 1;
      resolve_mask  = resolved;
    end
    if (kill_valid && $urandom_range(3) == 0) begin
      resolve_valid = 1;
      resolve_mask  = resolve_mask | kill_mask;
    end

    // Completions, including stray and same-edge ones
    for (int c = 0; c < NUM_VC; c++) begin
      if ($urandom_range(99) < 100 - fill_bias) begin
        if ($urandom_range(19) == 0) begin
          index = $urandom_range(CQ_DEPTH - 1);
        end else if ($urandom_range(19) == 0) begin
          index = m_tail;
        end else if (m_count > 0) begin
          index = wrap(m_head + $urandom_range(m_count > 8 ? 7 : m_count - 1));
        end else begin
          continue;
        end
        complete(c, index, $urandom_range(149) == 0);
      end
    end

    // Allocation, lanes compacted
    if (allocate) begin
      n = $urandom_range(2);
      if (n > CQ_DEPTH - m_count) begin
        n = CQ_DEPTH - m_count;
      end
      for (int l = 0; l < int'(n); l++) begin
        maybe_open_branch(8);
        if (open_bits.size() == 0 && $urandom_range(9) == 0) begin
          put(l, 1, 1, $urandom_range(19) == 0, '0, {$urandom, $urandom});
        end else begin
          put(l, 0, 0, 0, open_mask(), {$urandom, $urandom});
        end
      end
    end

    step();
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    errors       = 0;
    cycle        = 0;
    retired      = 0;
    dual_retires = 0;
    removed      = 0;
    stop_cycles  = 0;
    peak_count   = 0;
    idle();
    trace = $test$plusargs("trace");

    case_dual_retire();
    case_unallocated_completion();
    case_kill_step_back();
    case_retire_under_branch();
    case_exception_stop();
    case_forward_empty(0);
    case_forward_empty(1);
    case_forward_empty(126);
    case_forward_empty(127);
    $display("directed cases: %0d errors", errors);

    reset_queue();
    open_bits.delete();
    for (int phase = 0; phase < 40; phase++) begin
      for (int k = 0; k < 500; k++) begin
        random_cycle((phase % 4) * 25);
      end
    end

    $display("cycles %0d, retired %0d, dual-retire cycles %0d, removed %0d, stopped cycles %0d, peak occupancy %0d", cycle, retired, dual_retires, removed, stop_cycles, peak_count);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
