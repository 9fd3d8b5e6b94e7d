// ==========================================================================
// viq_issue_bank.sv : issue bank with wakeup, age select and payload
// ==========================================================================

module viq_issue_bank
  import viq_pkg::*;
#(
  parameter int DEPTH = 24,
  // The bank number only names the instance and its messages.
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK  = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Allocation
  input  logic                           alloc_valid,
  input  logic [PAYLOAD_W-1:0]           alloc_payload,
  input  logic [2:0]                     alloc_src_ready,
  input  logic                           alloc_held,
  input  logic [$clog2(DEPTH)-1:0]       alloc_slot,
  input  logic [MASK_W-1:0]              alloc_mask,
  input  logic [CQ_IDX_W-1:0]            alloc_cq_idx,

  // Vector completion
  input  logic [NUM_VC-1:0]              vc_q_valid,
  input  logic [NUM_VC-1:0]              vc_q_writes_vd,
  input  logic [NUM_VC-1:0][VTAG_W-1:0]  vc_q_vd,

  // Scalar operand table
  input  logic [DEPTH-1:0]               capture_vec,
  input  logic [DEPTH-1:0]               replay_vec,
  output logic                           grant_valid,
  output logic [$clog2(DEPTH)-1:0]       grant_slot,
  output logic [$clog2(DEPTH)-1:0]       read_slot,
  input  logic [SCALAR_W-1:0]            read_value,

  // Cancel
  input  logic                           replay_valid,
  input  logic                           kill_valid,
  input  logic [MASK_W-1:0]              kill_mask,
  input  logic                           resolve_valid,
  input  logic [MASK_W-1:0]              resolve_mask,
  input  logic                           flush,

  // Control
  input  logic                           issue_enable,

  // Issue port
  output logic                           iss_valid,
  output logic [PAYLOAD_W-1:0]           iss_payload,
  output logic [SCALAR_W-1:0]            iss_scalar,
  output logic [CQ_IDX_W-1:0]            iss_cq_idx,
  output logic [MASK_W-1:0]              iss_br_mask
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  // The slot term of the credit rule keeps a bank at DEPTH - 1 entries.
  localparam int ROWS     = DEPTH - 1;
  localparam int SLOT_W   = $clog2(DEPTH);
  localparam int ENTRY_W  = 5;
  localparam int NUM_SRC  = 3;
  localparam int PAIRS    = ROWS * (ROWS - 1) / 2;
  localparam int HALF_W   = PAYLOAD_W / 2;

  // Bit of the age triangle for entries a < b, set when a is older than b
  function automatic int pair_index(input int a, input int b);
    pair_index = a * ROWS - (a * (a + 1)) / 2 + (b - a - 1);
  endfunction

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------

  logic                                  gclk;

  logic [ROWS-1:0]                       valid_q;
  logic [ROWS-1:0]                       granted_q;
  logic [ROWS-1:0]                       held_q;
  logic [NUM_SRC-1:0]                    src_ready_q [ROWS];
  logic [NUM_SRC-1:0][VTAG_W-1:0]        src_tag_q   [ROWS];
  logic [SLOT_W-1:0]                     slot_q      [ROWS];
  logic [MASK_W-1:0]                     mask_q      [ROWS];
  logic [CQ_IDX_W-1:0]                   cq_idx_q    [ROWS];
  logic [PAIRS-1:0]                      age_q;

  logic [ROWS-1:0]                       valid_next;
  logic [ROWS-1:0]                       held_next;
  logic [NUM_SRC-1:0]                    src_ready_now [ROWS];
  logic [MASK_W-1:0]                     mask_resolved [ROWS];
  logic [PAIRS-1:0]                      age_next;

  logic [ROWS-1:0]                       killed;
  logic [ROWS-1:0]                       capture_hit;
  logic [ROWS-1:0]                       replay_hit;
  logic [ROWS-1:0]                       ready;
  logic [ROWS-1:0]                       older       [ROWS];
  logic [ROWS-1:0]                       blocked;
  logic [ROWS-1:0]                       grant_onehot;

  logic                                  alloc_take;
  logic [ROWS-1:0]                       fill;
  logic [ROWS-1:0]                       alloc_hit;
  logic [ENTRY_W-1:0]                    alloc_entry;
  logic                                  alloc_found;
  logic [NUM_SRC-1:0][VTAG_W-1:0]        alloc_src_tag;

  logic [NUM_VC-1:0]                     wake_valid;
  logic [(1 << SLOT_W)-1:0]              capture_padded;
  logic [(1 << SLOT_W)-1:0]              replay_padded;

  // ------------------------------------------------------------------------
  // Grant, read and issue stages
  // ------------------------------------------------------------------------

  logic [ENTRY_W-1:0]                    grant_entry;
  logic [CQ_IDX_W-1:0]                   grant_cq_idx;
  logic [MASK_W-1:0]                     grant_mask;

  logic                                  g_valid_q;
  logic [ENTRY_W-1:0]                    g_entry_q;
  logic [SLOT_W-1:0]                     g_slot_q;
  logic [CQ_IDX_W-1:0]                   g_cq_idx_q;
  logic [MASK_W-1:0]                     g_mask_q;
  logic                                  g_killed;
  logic [MASK_W-1:0]                     g_mask_resolved;

  logic                                  r_valid_q;
  logic [SCALAR_W-1:0]                   r_scalar_q;
  logic [CQ_IDX_W-1:0]                   r_cq_idx_q;
  logic [MASK_W-1:0]                     r_mask_q;
  logic                                  r_killed;
  logic [MASK_W-1:0]                     r_mask_resolved;

  logic [HALF_W-1:0]                     rdata_low;
  logic [HALF_W-1:0]                     rdata_high;

  logic                                  gate_enable;
  logic [ROWS-1:0]                       entry_enable;
  logic [ROWS-1:0]                       resolve_hit;

  // ------------------------------------------------------------------------
  // Bank clock gate
  // ------------------------------------------------------------------------

  assign gate_enable = (|valid_q) | alloc_valid | replay_valid | kill_valid | resolve_valid | flush | rst;

  viq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ------------------------------------------------------------------------
  // Free entry pick
  // ------------------------------------------------------------------------

  // The lowest free entry is picked from the registered valid bits, so
  // only alloc_valid arrives late from dispatch.
  always_comb begin
    alloc_found = 1'b0;
    fill        = '0;
    alloc_entry = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (!valid_q[i] && !alloc_found) begin
        fill[i]     = 1'b1;
        alloc_entry = ENTRY_W'(i);
        alloc_found = 1'b1;
      end
    end
  end

  assign alloc_take = alloc_valid & ~rst;
  assign alloc_hit  = fill & {ROWS{alloc_take}};

`ifndef SYNTHESIS
  // Full bank check. The credit rule never lets dispatch allocate into a
  // bank whose rows are all in use, since the bank has no entry term.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc_valid && !alloc_found))
        else $error("bank %0d: allocation into a full bank", BANK);
    end
  end
`endif

  assign alloc_src_tag[0] = alloc_payload[VS1_LSB +: VTAG_W];
  assign alloc_src_tag[1] = alloc_payload[VS2_LSB +: VTAG_W];
  assign alloc_src_tag[2] = alloc_payload[VS3_LSB +: VTAG_W];

  // ------------------------------------------------------------------------
  // Cancel, scalar operand and wakeup per entry
  // ------------------------------------------------------------------------

  assign wake_valid = vc_q_valid & vc_q_writes_vd;

  // Slot vectors padded to a power of two, so a slot lookup never reads
  // past the end
  assign capture_padded = {{((1 << SLOT_W) - DEPTH){1'b0}}, capture_vec};
  assign replay_padded  = {{((1 << SLOT_W) - DEPTH){1'b0}}, replay_vec};

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      killed[i] = flush | (kill_valid & (|(mask_q[i] & kill_mask)));

      if (resolve_valid) begin
        mask_resolved[i] = mask_q[i] & ~resolve_mask;
      end else begin
        mask_resolved[i] = mask_q[i];
      end

      capture_hit[i] = capture_padded[slot_q[i]];
      replay_hit[i]  = replay_padded[slot_q[i]];

      for (int k = 0; k < NUM_SRC; k++) begin
        src_ready_now[i][k] = src_ready_q[i][k];
        for (int c = 0; c < NUM_VC; c++) begin
          if (wake_valid[c] && (vc_q_vd[c] == src_tag_q[i][k])) begin
            src_ready_now[i][k] = 1'b1;
          end
        end
      end

      ready[i] = valid_q[i] & ~granted_q[i] & ~killed[i] & (&src_ready_now[i]) & held_q[i] & ~replay_hit[i] & issue_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Oldest ready pick
  // ------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int i = 0; i < ROWS; i++) begin
        if (j < i) begin
          older[j][i] = age_q[pair_index(j, i)];
        end else if (j > i) begin
          older[j][i] = ~age_q[pair_index(i, j)];
        end else begin
          older[j][i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ROWS; j++) begin
        blocked[i] = blocked[i] | (ready[j] & older[j][i]);
      end
      grant_onehot[i] = ready[i] & ~blocked[i];
    end
  end

  // ------------------------------------------------------------------------
  // Grant encode and field mux
  // ------------------------------------------------------------------------

  always_comb begin
    grant_valid  = 1'b0;
    grant_entry  = '0;
    grant_slot   = '0;
    grant_cq_idx = '0;
    grant_mask   = '0;
    for (int i = 0; i < ROWS; i++) begin
      grant_valid  = grant_valid | ready[i];
      grant_entry  = grant_entry | ({ENTRY_W{grant_onehot[i]}} & ENTRY_W'(i));
      grant_slot   = grant_slot | ({SLOT_W{grant_onehot[i]}} & slot_q[i]);
      grant_cq_idx = grant_cq_idx | ({CQ_IDX_W{grant_onehot[i]}} & cq_idx_q[i]);
      grant_mask   = grant_mask | ({MASK_W{grant_onehot[i]}} & mask_resolved[i]);
    end
  end

  // ------------------------------------------------------------------------
  // Entry next state
  // ------------------------------------------------------------------------

  // A granted entry is removed one edge after its grant, at the edge that
  // latches its payload read address, so a new write never meets the read.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      if (rst) begin
        valid_next[i] = 1'b0;
      end else begin
        valid_next[i] = alloc_hit[i] | (valid_q[i] & ~killed[i] & ~granted_q[i]);
      end

      if (fill[i]) begin
        held_next[i] = alloc_held;
      end else begin
        held_next[i] = (held_q[i] | capture_hit[i]) & ~replay_hit[i];
      end
    end
  end

  // The lowest free entry is made younger than every other entry.
  always_comb begin
    for (int a = 0; a < ROWS; a++) begin
      for (int b = a + 1; b < ROWS; b++) begin
        if (fill[b]) begin
          age_next[pair_index(a, b)] = 1'b1;
        end else if (fill[a]) begin
          age_next[pair_index(a, b)] = 1'b0;
        end else begin
          age_next[pair_index(a, b)] = age_q[pair_index(a, b)];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry registers, gated clock
  // ------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    valid_q      <= valid_next;
    held_q       <= held_next;
    age_q        <= age_next;
    if (rst) begin
      granted_q <= '0;
    end else begin
      granted_q <= grant_onehot;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (fill[i]) begin
        src_ready_q[i] <= alloc_src_ready;
      end else begin
        src_ready_q[i] <= src_ready_now[i];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry fields, one gated clock an entry
  // ------------------------------------------------------------------------

  // An entry's fields change only when it is allocated or a resolve clears
  // one of its mask bits. Its gate hangs on the free-running clock beside
  // the bank gate, never below it, so that no register sees two gates.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      resolve_hit[i] = resolve_valid & (|(mask_q[i] & resolve_mask));
    end
  end

  assign entry_enable = alloc_hit | resolve_hit | {ROWS{rst}};

  for (genvar i = 0; i < ROWS; i++) begin : g_entry
    logic                           entry_clk;
    logic [NUM_SRC-1:0][VTAG_W-1:0] src_tag_r;
    logic [SLOT_W-1:0]              slot_r;
    logic [MASK_W-1:0]              mask_r;
    logic [CQ_IDX_W-1:0]            cq_idx_r;

    viq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill[i]) begin
        src_tag_r <= alloc_src_tag;
        slot_r    <= alloc_slot;
        mask_r    <= alloc_mask;
        cq_idx_r  <= alloc_cq_idx;
      end else begin
        mask_r    <= mask_resolved[i];
      end
    end

    assign src_tag_q[i] = src_tag_r;
    assign slot_q[i]    = slot_r;
    assign mask_q[i]    = mask_r;
    assign cq_idx_q[i]  = cq_idx_r;
  end

  // ------------------------------------------------------------------------
  // Payload macros, gated clock
  // ------------------------------------------------------------------------

  viq_payload_ram u_payload_low (
    .clk   (gclk),
    .wen   (alloc_take & alloc_found),
    .waddr (alloc_entry),
    .wdata (alloc_payload[HALF_W-1:0]),
    .ren   (g_valid_q),
    .raddr (g_entry_q),
    .rdata (rdata_low)
  );

  viq_payload_ram u_payload_high (
    .clk   (gclk),
    .wen   (alloc_take & alloc_found),
    .waddr (alloc_entry),
    .wdata (alloc_payload[PAYLOAD_W-1:HALF_W]),
    .ren   (g_valid_q),
    .raddr (g_entry_q),
    .rdata (rdata_high)
  );

  // ------------------------------------------------------------------------
  // Grant register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid_q <= 1'b0;
    end else begin
      g_valid_q <= grant_valid;
    end
    g_entry_q  <= grant_entry;
    g_slot_q   <= grant_slot;
    g_cq_idx_q <= grant_cq_idx;
    g_mask_q   <= grant_mask;
  end

  assign read_slot = g_slot_q;

  // ------------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------------

  assign g_killed = flush | (kill_valid & (|(g_mask_q & kill_mask)));
  assign g_mask_resolved = resolve_valid ? (g_mask_q & ~resolve_mask) : g_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= g_valid_q & ~g_killed;
    end
    r_scalar_q <= read_value;
    r_cq_idx_q <= g_cq_idx_q;
    r_mask_q   <= g_mask_resolved;
  end

  // ------------------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------------------

  assign r_killed = flush | (kill_valid & (|(r_mask_q & kill_mask)));
  assign r_mask_resolved = resolve_valid ? (r_mask_q & ~resolve_mask) : r_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid   <= 1'b0;
      iss_payload <= '0;
      iss_scalar  <= '0;
      iss_cq_idx  <= '0;
      iss_br_mask <= '0;
    end else begin
      iss_valid <= r_valid_q & ~r_killed;
      if (r_valid_q) begin
        iss_payload <= {rdata_high, rdata_low};
        iss_scalar  <= r_scalar_q;
        iss_cq_idx  <= r_cq_idx_q;
        iss_br_mask <= r_mask_resolved;
      end
    end
  end

endmodule
