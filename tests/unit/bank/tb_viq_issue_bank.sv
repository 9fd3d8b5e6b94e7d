// ==========================================================================
// tb_viq_issue_bank.sv : unit testbench of the issue bank
// ==========================================================================

module tb_viq_issue_bank
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
);

  localparam int SLOT_W = $clog2(DEPTH);
  localparam int ROWS   = DEPTH - 1;

  // ------------------------------------------------------------------------
  // Bank under test
  // ------------------------------------------------------------------------

  logic                           clk = 1'b0;
  logic                           rst;
  logic                           scan_en;
  logic                           alloc_valid;
  logic [PAYLOAD_W-1:0]           alloc_payload;
  logic [2:0]                     alloc_src_ready;
  logic                           alloc_held;
  logic [SLOT_W-1:0]              alloc_slot;
  logic [MASK_W-1:0]              alloc_mask;
  logic [CQ_IDX_W-1:0]            alloc_cq_idx;
  logic [NUM_VC-1:0]              vc_q_valid;
  logic [NUM_VC-1:0]              vc_q_writes_vd;
  logic [NUM_VC-1:0][VTAG_W-1:0]  vc_q_vd;
  logic [DEPTH-1:0]               capture_vec;
  logic [DEPTH-1:0]               replay_vec;
  logic                           grant_valid;
  logic [SLOT_W-1:0]              grant_slot;
  logic [SLOT_W-1:0]              read_slot;
  logic [SCALAR_W-1:0]            read_value;
  logic                           replay_valid;
  logic                           kill_valid;
  logic [MASK_W-1:0]              kill_mask;
  logic                           resolve_valid;
  logic [MASK_W-1:0]              resolve_mask;
  logic                           flush;
  logic                           issue_enable;
  logic                           iss_valid;
  logic [PAYLOAD_W-1:0]           iss_payload;
  logic [SCALAR_W-1:0]            iss_scalar;
  logic [CQ_IDX_W-1:0]            iss_cq_idx;
  logic [MASK_W-1:0]              iss_br_mask;

  viq_issue_bank #(.DEPTH(DEPTH), .BANK(0)) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_payload   (alloc_payload),
    .alloc_src_ready (alloc_src_ready),
    .alloc_held      (alloc_held),
    .alloc_slot      (alloc_slot),
    .alloc_mask      (alloc_mask),
    .alloc_cq_idx    (alloc_cq_idx),
    .vc_q_valid      (vc_q_valid),
    .vc_q_writes_vd  (vc_q_writes_vd),
    .vc_q_vd         (vc_q_vd),
    .capture_vec     (capture_vec),
    .replay_vec      (replay_vec),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .read_slot       (read_slot),
    .read_value      (read_value),
    .replay_valid    (replay_valid),
    .kill_valid      (kill_valid),
    .kill_mask       (kill_mask),
    .resolve_valid   (resolve_valid),
    .resolve_mask    (resolve_mask),
    .flush           (flush),
    .issue_enable    (issue_enable),
    .iss_valid       (iss_valid),
    .iss_payload     (iss_payload),
    .iss_scalar      (iss_scalar),
    .iss_cq_idx      (iss_cq_idx),
    .iss_br_mask     (iss_br_mask)
  );

  always #5 clk = ~clk;

  // Scalar value of a slot
  assign read_value = 64'h5ca1_a500_0000_0000 | 64'(read_slot);

  // ------------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------------

  int                   cycle;
  int                   errors;
  int                   issue_count [128];
  int                   issue_cycle [128];
  logic [MASK_W-1:0]    issue_mask  [128];
  logic [PAYLOAD_W-1:0] sent_payload [128];
  logic [SLOT_W-1:0]    sent_slot    [128];
  int                   gclk_edges;

  function automatic logic [PAYLOAD_W-1:0] make_payload(input int cq, input int vs1, input int vs2, input int vs3);
    logic [PAYLOAD_W-1:0] payload;
    payload = {32'hc0de_0000 | 32'(cq), 60'h0};
    payload[14:0]                  = 15'(cq * 331);
    payload[VD_LSB  +: VTAG_W]     = 7'(cq);
    payload[VS1_LSB +: VTAG_W]     = 7'(vs1);
    payload[VS2_LSB +: VTAG_W]     = 7'(vs2);
    payload[VS3_LSB +: VTAG_W]     = 7'(vs3);
    return payload;
  endfunction

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic clear_inputs();
    alloc_valid     = 1'b0;
    alloc_payload   = '0;
    alloc_src_ready = '0;
    alloc_held      = 1'b0;
    alloc_slot      = '0;
    alloc_mask      = '0;
    alloc_cq_idx    = '0;
    vc_q_valid      = '0;
    vc_q_writes_vd  = '0;
    vc_q_vd         = '0;
    capture_vec     = '0;
    replay_vec      = '0;
    replay_valid    = 1'b0;
    kill_valid      = 1'b0;
    kill_mask       = '0;
    resolve_valid   = 1'b0;
    resolve_mask    = '0;
    flush           = 1'b0;
  endtask

  // Issue port and state checks, once a cycle after the edge
  task automatic observe();
    int cq;
    if (iss_valid) begin
      cq = int'(iss_cq_idx);
      issue_count[cq]++;
      issue_cycle[cq] = cycle;
      issue_mask[cq]  = iss_br_mask;
      if (issue_count[cq] > 1) begin
        fail($sformatf("cq %0d issued %0d times", cq, issue_count[cq]));
      end
      if (iss_payload != sent_payload[cq]) begin
        fail($sformatf("cq %0d payload %h, expected %h", cq, iss_payload, sent_payload[cq]));
      end
      if (iss_scalar != (64'h5ca1_a500_0000_0000 | 64'(sent_slot[cq]))) begin
        fail($sformatf("cq %0d scalar %h", cq, iss_scalar));
      end
    end
  endtask

  // Next cycle: inputs cleared, registered outputs settled
  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    clear_inputs();
    observe();
  endtask

  task automatic steps(input int count);
    for (int n = 0; n < count; n++) begin
      step();
    end
  endtask

  // Settle combinational outputs after this cycle's inputs are set
  task automatic settle();
    #1;
  endtask

  task automatic allocate(input int cq, input int vs1, input logic [2:0] ready, input logic held, input logic [MASK_W-1:0] mask);
    alloc_valid       = 1'b1;
    alloc_payload     = make_payload(cq, vs1, vs1 + 1, vs1 + 2);
    alloc_src_ready   = ready;
    alloc_held        = held;
    alloc_slot        = SLOT_W'(cq % DEPTH);
    alloc_mask        = mask;
    alloc_cq_idx      = CQ_IDX_W'(cq);
    sent_payload[cq]  = alloc_payload;
    sent_slot[cq]     = alloc_slot;
  endtask

  task automatic wake(input int bus, input int tag);
    vc_q_valid[bus]     = 1'b1;
    vc_q_writes_vd[bus] = 1'b1;
    vc_q_vd[bus]        = VTAG_W'(tag);
  endtask

  task automatic expect_issue(input int cq, input int at_cycle);
    if (issue_count[cq] != 1) begin
      fail($sformatf("cq %0d issued %0d times, expected once", cq, issue_count[cq]));
    end else if (issue_cycle[cq] != at_cycle) begin
      fail($sformatf("cq %0d issued in cycle %0d, expected %0d", cq, issue_cycle[cq], at_cycle));
    end
  endtask

  task automatic expect_no_issue(input int cq);
    if (issue_count[cq] != 0) begin
      fail($sformatf("cq %0d issued but was removed", cq));
    end
  endtask

  task automatic expect_empty();
    if (dut.valid_q != '0) begin
      fail($sformatf("bank not empty, %0d valid entries", $countones(dut.valid_q)));
    end
  endtask

  // ------------------------------------------------------------------------
  // Macro port hazard and clock gate activity
  // ------------------------------------------------------------------------

  always @(posedge dut.gclk) begin
    gclk_edges++;
    if (dut.u_payload_low.wen && dut.u_payload_low.ren && (dut.u_payload_low.waddr == dut.u_payload_low.raddr)) begin
      fail($sformatf("payload row %0d read and written at one edge", dut.u_payload_low.waddr));
    end
  end


  // ------------------------------------------------------------------------
  // Random traffic against a cycle model
  // ------------------------------------------------------------------------

  // Micro-ops by commit-queue index
  logic                     m_live      [128];
  logic [2:0]               m_ready     [128];
  logic [2:0][VTAG_W-1:0]   m_tag       [128];
  logic                     m_held      [128];
  logic [MASK_W-1:0]        m_mask      [128];
  logic [SLOT_W-1:0]        m_slot      [128];
  int                       m_age       [128];

  // Grant, read and issue stages
  logic                     g_valid;
  int                       g_cq;
  logic [MASK_W-1:0]        g_mask;
  logic                     r_valid;
  int                       r_cq;
  logic [MASK_W-1:0]        r_mask;
  logic                     i_valid;
  int                       i_cq;
  logic [MASK_W-1:0]        i_mask;

  logic [DEPTH-1:0]         slot_busy;
  int                       next_cq;
  int                       next_age;
  int                       issued_total;
  int                       killed_total;
  int                       most_entries;

  // Entries the bank holds, a granted one until the edge after its grant
  function automatic int model_entries();
    int count;
    count = g_valid ? 1 : 0;
    for (int n = 0; n < 128; n++) begin
      count += m_live[n] ? 1 : 0;
    end
    return count;
  endfunction

  function automatic logic hit_by_kill(input logic [MASK_W-1:0] mask);
    return flush | (kill_valid & (|(mask & kill_mask)));
  endfunction

  function automatic logic [MASK_W-1:0] resolved(input logic [MASK_W-1:0] mask);
    return resolve_valid ? (mask & ~resolve_mask) : mask;
  endfunction

  function automatic logic woken(input logic [VTAG_W-1:0] tag);
    logic hit;
    hit = 1'b0;
    for (int c = 0; c < NUM_VC; c++) begin
      if (vc_q_valid[c] && vc_q_writes_vd[c] && vc_q_vd[c] == tag) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic eligible(input int cq);
    logic [2:0] ready_now;
    for (int k = 0; k < 3; k++) begin
      ready_now[k] = m_ready[cq][k] | woken(m_tag[cq][k]);
    end
    return m_live[cq] & (&ready_now) & m_held[cq] & ~replay_vec[m_slot[cq]] & ~hit_by_kill(m_mask[cq]) & issue_enable;
  endfunction

  // Inputs of one cycle
  task automatic random_inputs(input logic drain);
    int cq;
    int slot;
    int free_slots;

    for (int c = 0; c < NUM_VC; c++) begin
      vc_q_valid[c]     = ($urandom_range(0, 99) < 40);
      vc_q_writes_vd[c] = ($urandom_range(0, 99) < 85);
      vc_q_vd[c]        = VTAG_W'($urandom_range(0, 9));
    end
    if (drain) begin
      for (int c = 0; c < NUM_VC; c++) begin
        vc_q_valid[c]     = 1'b1;
        vc_q_writes_vd[c] = 1'b1;
        vc_q_vd[c]        = VTAG_W'((cycle * NUM_VC + c) % 10);
      end
    end

    for (int n = 0; n < 128; n++) begin
      if (m_live[n] && !m_held[n] && ($urandom_range(0, 99) < 20 || drain)) begin
        capture_vec[m_slot[n]] = 1'b1;
      end
      if (m_live[n] && m_held[n] && !drain && $urandom_range(0, 99) < 4) begin
        replay_vec[m_slot[n]] = 1'b1;
      end
    end
    replay_valid = |replay_vec;

    if (!drain) begin
      kill_valid    = ($urandom_range(0, 99) < 3);
      kill_mask     = MASK_W'(1 << $urandom_range(0, MASK_W - 1));
      resolve_valid = ($urandom_range(0, 99) < 6);
      resolve_mask  = MASK_W'($urandom_range(1, (1 << MASK_W) - 1));
      flush         = ($urandom_range(0, 999) < 4);
      // Select is held off for 60 cycles in every 300 so that the bank fills
      issue_enable  = (cycle % 300 >= 60) && ($urandom_range(0, 99) < 92);
    end else begin
      issue_enable  = 1'b1;
    end

    // Allocation as dispatch sends it: filtered for kill and flush, resolved,
    // and never into a full bank, which the credit rule rules out
    free_slots = DEPTH - $countones(slot_busy);
    if (!drain && model_entries() < ROWS && free_slots != 0 && $urandom_range(0, 99) < 55) begin
      slot = $urandom_range(0, DEPTH - 1);
      while (slot_busy[slot]) begin
        slot = (slot + 1) % DEPTH;
      end
      cq = next_cq;
      alloc_valid     = 1'b1;
      alloc_cq_idx    = CQ_IDX_W'(cq);
      alloc_slot      = SLOT_W'(slot);
      alloc_mask      = resolved(MASK_W'($urandom_range(0, (1 << MASK_W) - 1)));
      alloc_held      = ($urandom_range(0, 99) < 50);
      alloc_payload   = make_payload(cq, $urandom_range(0, 9), $urandom_range(0, 9), $urandom_range(0, 9));
      for (int k = 0; k < 3; k++) begin
        alloc_src_ready[k] = ($urandom_range(0, 99) < 40) | woken(alloc_payload[VS1_LSB + 7 * k +: VTAG_W]);
      end
      if (hit_by_kill(alloc_mask)) begin
        alloc_valid = 1'b0;
      end
    end
  endtask

  // Expected grant of this cycle, then the model steps over the edge
  task automatic model_cycle();
    int oldest;
    oldest = -1;
    for (int n = 0; n < 128; n++) begin
      if (eligible(n) && (oldest < 0 || m_age[n] < m_age[oldest])) begin
        oldest = n;
      end
    end
    if (grant_valid !== (oldest >= 0)) begin
      fail($sformatf("grant_valid %b, model expects %0d", grant_valid, oldest >= 0));
    end else if (oldest >= 0 && grant_slot != m_slot[oldest]) begin
      fail($sformatf("grant of slot %0d, model expects cq %0d in slot %0d", grant_slot, oldest, m_slot[oldest]));
    end

    // Issue register, read register, grant register
    i_valid = r_valid & ~hit_by_kill(r_mask);
    i_cq    = r_cq;
    i_mask  = resolved(r_mask);
    if (r_valid && !i_valid) begin
      killed_total++;
    end
    r_valid = g_valid & ~hit_by_kill(g_mask);
    r_cq    = g_cq;
    r_mask  = resolved(g_mask);
    if (g_valid && !r_valid) begin
      killed_total++;
    end
    g_valid = (oldest >= 0);
    g_cq    = oldest;
    if (oldest >= 0) begin
      g_mask = resolved(m_mask[oldest]);
    end

    // Entries
    for (int n = 0; n < 128; n++) begin
      if (m_live[n]) begin
        if (hit_by_kill(m_mask[n])) begin
          m_live[n] = 1'b0;
          slot_busy[m_slot[n]] = 1'b0;
          killed_total++;
        end else if (n == oldest) begin
          m_live[n] = 1'b0;
          slot_busy[m_slot[n]] = 1'b0;
        end else begin
          for (int k = 0; k < 3; k++) begin
            m_ready[n][k] = m_ready[n][k] | woken(m_tag[n][k]);
          end
          m_held[n] = (m_held[n] | capture_vec[m_slot[n]]) & ~replay_vec[m_slot[n]];
          m_mask[n] = resolved(m_mask[n]);
        end
      end
    end

    if (alloc_valid) begin
      m_live[next_cq]  = 1'b1;
      m_ready[next_cq] = alloc_src_ready;
      m_tag[next_cq]   = {alloc_payload[VS3_LSB +: VTAG_W], alloc_payload[VS2_LSB +: VTAG_W], alloc_payload[VS1_LSB +: VTAG_W]};
      m_held[next_cq]  = alloc_held;
      m_mask[next_cq]  = alloc_mask;
      m_slot[next_cq]  = alloc_slot;
      m_age[next_cq]   = next_age;
      slot_busy[alloc_slot] = 1'b1;
      sent_payload[next_cq] = alloc_payload;
      sent_slot[next_cq]    = alloc_slot;
      issue_count[next_cq]  = 0;
      next_age++;
      next_cq = (next_cq + 1) % 128;
    end
  endtask

  task automatic model_check();
    int in_bank;
    in_bank = model_entries();
    if ($countones(dut.valid_q) != in_bank) begin
      fail($sformatf("%0d valid entries, model holds %0d", $countones(dut.valid_q), in_bank));
    end
    if (in_bank > most_entries) begin
      most_entries = in_bank;
    end
    if (iss_valid !== i_valid) begin
      fail($sformatf("iss_valid %b, model expects %b", iss_valid, i_valid));
    end else if (i_valid && (iss_cq_idx != CQ_IDX_W'(i_cq) || iss_br_mask != i_mask)) begin
      fail($sformatf("issued cq %0d mask %b, model expects cq %0d mask %b", iss_cq_idx, iss_br_mask, i_cq, i_mask));
    end
    if (i_valid) begin
      issued_total++;
    end
  endtask

  task automatic random_run(input int cycles, input int drain_cycles);
    for (int n = 0; n < 128; n++) begin
      m_live[n] = 1'b0;
    end
    g_valid      = 1'b0;
    r_valid      = 1'b0;
    i_valid      = 1'b0;
    slot_busy    = '0;
    next_cq      = 0;
    next_age     = 0;
    issued_total = 0;
    killed_total = 0;
    most_entries = 0;
    for (int n = 0; n < cycles + drain_cycles; n++) begin
      random_inputs(n >= cycles);
      settle();
      model_cycle();
      step();
      model_check();
    end
    issue_enable = 1'b1;
    expect_empty();
    if (most_entries != ROWS) begin
      fail($sformatf("random run filled %0d of %0d rows", most_entries, ROWS));
    end
    $display("random run: %0d cycles, %0d issued, %0d removed, most entries %0d of %0d", cycles + drain_cycles,
             issued_total, killed_total, most_entries, ROWS);
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  int start;
  int edges;
  int seed;

  initial begin
    errors       = 0;
    cycle        = 0;
    gclk_edges   = 0;
    scan_en      = 1'b0;
    issue_enable = 1'b1;
    for (int n = 0; n < 128; n++) begin
      issue_count[n] = 0;
      issue_cycle[n] = -1;
    end
    clear_inputs();

    // Reset
    rst = 1'b1;
    steps(3);
    rst = 1'b0;
    step();
    expect_empty();

    // Oldest first, age not position. Entry 0 is refilled by the youngest.
    allocate(1, 11, 3'b110, 1'b1, 6'b0);
    step();
    allocate(2, 10, 3'b110, 1'b1, 6'b0);
    step();
    allocate(3, 10, 3'b110, 1'b1, 6'b0);
    step();
    allocate(4, 10, 3'b110, 1'b1, 6'b0);
    wake(2, 11);
    settle();
    if (!grant_valid) begin
      fail("no grant in the wakeup cycle");
    end
    start = cycle;
    steps(3);
    expect_issue(1, start + 3);
    allocate(5, 10, 3'b110, 1'b1, 6'b0);
    step();
    if (dut.valid_q[0] !== 1'b1 || dut.cq_idx_q[0] != 7'd5) begin
      fail("youngest entry not placed in entry 0");
    end
    settle();
    if (grant_valid) begin
      fail("grant before wakeup");
    end
    wake(0, 10);
    settle();
    if (!grant_valid || grant_slot != SLOT_W'(2)) begin
      fail("oldest entry not granted in the wakeup cycle");
    end
    start = cycle;
    steps(8);
    expect_issue(2, start + 3);
    expect_issue(3, start + 4);
    expect_issue(4, start + 5);
    expect_issue(5, start + 6);
    expect_empty();

    // Wakeup from the second and third source on different buses
    allocate(6, 20, 3'b001, 1'b1, 6'b0);
    step();
    wake(1, 21);
    step();
    settle();
    if (grant_valid) begin
      fail("granted with one source waiting");
    end
    wake(2, 22);
    start = cycle;
    steps(5);
    expect_issue(6, start + 3);

    // Replay masks select and clears the held bit; a capture sets it again
    allocate(7, 30, 3'b111, 1'b1, 6'b0);
    step();
    replay_vec[7] = 1'b1;
    replay_valid  = 1'b1;
    settle();
    if (grant_valid) begin
      fail("replayed entry granted");
    end
    steps(4);
    expect_no_issue(7);
    capture_vec[7] = 1'b1;
    settle();
    if (grant_valid) begin
      fail("granted in the capture cycle");
    end
    step();
    start = cycle;
    steps(4);
    expect_issue(7, start + 3);

    // Kill while waiting
    allocate(8, 40, 3'b110, 1'b1, 6'b000001);
    step();
    kill_valid = 1'b1;
    kill_mask  = 6'b000011;
    step();
    expect_empty();
    wake(0, 40);
    steps(5);
    expect_no_issue(8);

    // Kill in the select cycle, the next ready entry is granted instead
    allocate(9, 41, 3'b110, 1'b1, 6'b000010);
    step();
    allocate(10, 41, 3'b110, 1'b1, 6'b000100);
    step();
    wake(0, 41);
    kill_valid = 1'b1;
    kill_mask  = 6'b000010;
    start = cycle;
    steps(5);
    expect_no_issue(9);
    expect_issue(10, start + 3);
    expect_empty();

    // Kill in the grant register, the read register and the issue register
    for (int stage = 1; stage <= 3; stage++) begin
      allocate(10 + stage, 50, 3'b111, 1'b1, 6'b001000);
      step();
      steps(stage);
      kill_valid = 1'b1;
      kill_mask  = 6'b001000;
      steps(6);
      if (stage < 3) begin
        expect_no_issue(10 + stage);
      end else begin
        expect_issue(10 + stage, cycle - 6);
      end
      expect_empty();
    end

    // Flush with entries at every stage
    start = cycle;
    for (int n = 0; n < 4; n++) begin
      allocate(20 + n, 60, 3'b111, 1'b1, 6'b0);
      step();
    end
    flush = 1'b1;
    steps(6);
    expect_issue(20, start + 4);
    expect_no_issue(21);
    expect_no_issue(22);
    expect_no_issue(23);
    expect_empty();

    // Resolve at the grant register, kill and resolve of one bit together
    allocate(30, 70, 3'b111, 1'b1, 6'b110000);
    step();
    step();
    resolve_valid = 1'b1;
    resolve_mask  = 6'b010000;
    steps(5);
    if (issue_mask[30] != 6'b100000) begin
      fail($sformatf("resolved mask %b on issue", issue_mask[30]));
    end
    allocate(31, 71, 3'b110, 1'b1, 6'b100000);
    step();
    kill_valid    = 1'b1;
    kill_mask     = 6'b100000;
    resolve_valid = 1'b1;
    resolve_mask  = 6'b100000;
    step();
    wake(0, 71);
    steps(5);
    expect_no_issue(31);
    expect_empty();

    // Issue enable holds select
    issue_enable = 1'b0;
    allocate(32, 72, 3'b111, 1'b1, 6'b0);
    steps(6);
    expect_no_issue(32);
    issue_enable = 1'b1;
    start = cycle;
    steps(5);
    expect_issue(32, start + 3);

    // Last entry issues exactly once and the gate then stops
    steps(4);
    edges = gclk_edges;
    steps(10);
    if (gclk_edges != edges) begin
      fail("gated clock runs in an empty bank");
    end
    allocate(33, 80, 3'b111, 1'b1, 6'b0);
    start = cycle;
    steps(12);
    expect_issue(33, start + 4);
    edges = gclk_edges;
    steps(10);
    if (gclk_edges != edges) begin
      fail("gated clock runs after the last issue");
    end
    expect_empty();

    // Every row filled behind one tag, then issued oldest first
    for (int n = 0; n < ROWS; n++) begin
      allocate(40 + n, 90, 3'b110, 1'b1, 6'b0);
      step();
    end
    if (dut.valid_q != {ROWS{1'b1}}) begin
      fail($sformatf("%0d of %0d rows valid after a full fill", $countones(dut.valid_q), ROWS));
    end
    if (dut.cq_idx_q[ROWS - 1] != CQ_IDX_W'(40 + ROWS - 1)) begin
      fail("last row not filled by the last allocation");
    end
    wake(1, 90);
    start = cycle;
    steps(ROWS + 6);
    for (int n = 0; n < ROWS; n++) begin
      expect_issue(40 + n, start + 3 + n);
    end
    expect_empty();

    // Random traffic
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    random_run(4000, 60);

    if (errors == 0) begin
      $display("PASS tb_viq_issue_bank");
    end else begin
      $display("FAIL tb_viq_issue_bank: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
