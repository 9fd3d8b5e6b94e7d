// ==========================================================================
// viq_scalar_table.sv : scalar operand slots with writeback capture
// ==========================================================================

module viq_scalar_table
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // Scalar writeback pins
  input  logic [NUM_WB-1:0]                         wb_valid,
  input  logic [NUM_WB-1:0][STAG_W-1:0]             wb_tag,
  input  logic [NUM_WB-1:0][SCALAR_W-1:0]           wb_value,

  // Cancel
  input  logic                                      replay_valid,
  input  logic [STAG_W-1:0]                         replay_tag,
  input  logic                                      kill_valid,
  input  logic [MASK_W-1:0]                         kill_mask,
  input  logic                                      resolve_valid,
  input  logic [MASK_W-1:0]                         resolve_mask,
  input  logic                                      flush,

  // Allocation
  input  logic [1:0]                                alloc_valid,
  input  logic [1:0][$clog2(DEPTH)-1:0]             alloc_slot,
  input  logic [1:0]                                alloc_is_tag,
  input  logic [1:0][SCALAR_W-1:0]                  alloc_scalar,
  input  logic [1:0][MASK_W-1:0]                    alloc_mask,
  output logic [1:0]                                alloc_held,
  output logic [DEPTH-1:0]                          free_vec,

  // Banks
  output logic [DEPTH-1:0]                          capture_vec,
  output logic [DEPTH-1:0]                          replay_vec,
  input  logic [NUM_BANKS-1:0]                      grant_valid,
  input  logic [NUM_BANKS-1:0][$clog2(DEPTH)-1:0]   grant_slot,
  input  logic [NUM_BANKS-1:0][$clog2(DEPTH)-1:0]   read_slot,
  output logic [NUM_BANKS-1:0][SCALAR_W-1:0]        read_value
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int SLOT_W = $clog2(DEPTH);
  localparam int LANES  = 2;

  // ------------------------------------------------------------------------
  // Writeback registers
  // ------------------------------------------------------------------------

  logic [NUM_WB-1:0]                     wb_q_valid;
  logic [NUM_WB-1:0][STAG_W-1:0]         wb_q_tag;
  logic [NUM_WB-1:0][SCALAR_W-1:0]       wb_q_value;

  logic [NUM_WB-1:0]                     prev_valid;
  logic [NUM_WB-1:0][STAG_W-1:0]         prev_tag;
  logic [NUM_WB-1:0][SCALAR_W-1:0]       prev_value;

  logic [NUM_WB-1:0]                     wb_replayed;

  // ------------------------------------------------------------------------
  // Slot state
  // ------------------------------------------------------------------------

  // A slot is free, waiting (used and not held) or held. Value slots are
  // written held, so a waiting slot always holds a tag.
  logic [DEPTH-1:0]                      used_q;
  logic [DEPTH-1:0]                      held_q;
  logic                                  is_tag_q    [DEPTH];
  logic [STAG_W-1:0]                     tag_q       [DEPTH];
  logic [SCALAR_W-1:0]                   value_q     [DEPTH];
  logic [MASK_W-1:0]                     mask_q      [DEPTH];

  logic [DEPTH-1:0]                      used_next;
  logic [DEPTH-1:0]                      held_next;
  logic                                  is_tag_next [DEPTH];
  logic [STAG_W-1:0]                     tag_next    [DEPTH];
  logic [SCALAR_W-1:0]                   value_next  [DEPTH];
  logic [MASK_W-1:0]                     mask_next   [DEPTH];

  logic [DEPTH-1:0]                      slot_replayed;
  logic [NUM_WB-1:0]                     slot_hit    [DEPTH];
  logic [DEPTH-1:0]                      granted;
  logic [DEPTH-1:0]                      killed;
  logic [DEPTH-1:0]                      alloc_hit;
  logic [DEPTH-1:0]                      resolve_hit;

  // Capture write, one edge after the match
  logic [DEPTH-1:0]                      capture_q;
  logic [1:0]                            capture_port_q [DEPTH];
  logic [1:0]                            capture_port   [DEPTH];
  logic [SCALAR_W-1:0]                   capture_value  [DEPTH];

  // Slot clock gates
  logic [DEPTH-1:0]                      value_enable;
  logic [DEPTH-1:0]                      tag_enable;

  logic [LANES-1:0][STAG_W-1:0]          alloc_tag;
  logic [LANES-1:0]                      alloc_replayed;
  logic [LANES-1:0]                      alloc_capture;
  logic [LANES-1:0][SCALAR_W-1:0]        alloc_capture_value;
  logic [LANES-1:0][SCALAR_W-1:0]        alloc_value;

  // ------------------------------------------------------------------------
  // Writeback pin registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_q_valid <= '0;
    end else begin
      wb_q_valid <= wb_valid;
    end
    wb_q_tag   <= wb_tag;
    wb_q_value <= wb_value;
  end

  // ------------------------------------------------------------------------
  // Previous cycle writebacks
  // ------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < NUM_WB; p++) begin
      wb_replayed[p] = replay_valid & (wb_q_tag[p] == replay_tag);
    end
  end

  // A writeback replayed in its own cycle is dropped here. A flush leaves
  // these registers as they are, because a micro-op sent after the flush
  // may still capture from them.
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= '0;
    end else begin
      prev_valid <= wb_q_valid & ~wb_replayed;
    end
    prev_tag   <= wb_q_tag;
    prev_value <= wb_q_value;
  end

  // ------------------------------------------------------------------------
  // Capture by waiting slots
  // ------------------------------------------------------------------------

  // The replay is matched against the slot tag, which equals the writeback
  // tag on a hit. This keeps the replay compare off the path from the
  // west-edge writeback registers, which then passes only the tag compare.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_replayed[i] = replay_valid & (tag_q[i] == replay_tag);
      for (int p = 0; p < NUM_WB; p++) begin
        slot_hit[i][p] = wb_q_valid[p] & (wb_q_tag[p] == tag_q[i]);
      end
      capture_vec[i] = used_q[i] & ~held_q[i] & ~slot_replayed[i] & (|slot_hit[i]);
    end
  end

  // Port 0 has priority
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      capture_port[i] = 2'(NUM_WB - 1);
      for (int p = NUM_WB - 2; p >= 0; p--) begin
        if (slot_hit[i][p]) begin
          capture_port[i] = 2'(p);
        end
      end
    end
  end

  // The value is written one edge after the match, from the previous
  // cycle's writeback registers, which then hold the matched value. This
  // keeps the slot clock gates' enables off the writeback compare. The
  // value is first read two edges after the match, by a grant that the
  // capture made possible.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= '0;
    end else begin
      capture_q <= capture_vec & ~killed;
    end
    for (int i = 0; i < DEPTH; i++) begin
      capture_port_q[i] <= capture_port[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      capture_value[i] = prev_value[capture_port_q[i]];
    end
  end

  // ------------------------------------------------------------------------
  // Replay of held slots
  // ------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      replay_vec[i] = slot_replayed[i] & used_q[i] & held_q[i] & is_tag_q[i];
    end
  end

  // ------------------------------------------------------------------------
  // Capture at allocation
  // ------------------------------------------------------------------------

  // The same-cycle writeback is newer than the previous cycle's, so it is
  // tried last and wins. Within each, port 0 wins. A replay registered now
  // voids both.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      alloc_tag[l]           = alloc_scalar[l][STAG_W-1:0];
      alloc_replayed[l]      = replay_valid & (alloc_tag[l] == replay_tag);
      alloc_capture[l]       = 1'b0;
      alloc_capture_value[l] = alloc_scalar[l];

      for (int p = NUM_WB - 1; p >= 0; p--) begin
        if (prev_valid[p] && (prev_tag[p] == alloc_tag[l])) begin
          alloc_capture[l]       = 1'b1;
          alloc_capture_value[l] = prev_value[p];
        end
      end

      for (int p = NUM_WB - 1; p >= 0; p--) begin
        if (wb_q_valid[p] && (wb_q_tag[p] == alloc_tag[l])) begin
          alloc_capture[l]       = 1'b1;
          alloc_capture_value[l] = wb_q_value[p];
        end
      end

      alloc_held[l] = ~alloc_is_tag[l] | (alloc_capture[l] & ~alloc_replayed[l]);

      if (alloc_is_tag[l]) begin
        alloc_value[l] = alloc_capture_value[l];
      end else begin
        alloc_value[l] = alloc_scalar[l];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Grant, kill and resolve
  // ------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      granted[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (grant_valid[b] && (grant_slot[b] == SLOT_W'(i))) begin
          granted[i] = 1'b1;
        end
      end
      killed[i] = flush | (kill_valid & (|(mask_q[i] & kill_mask)));
    end
  end

  // ------------------------------------------------------------------------
  // Slot next state
  // ------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      alloc_hit[i] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (alloc_valid[l] && (alloc_slot[l] == SLOT_W'(i))) begin
          alloc_hit[i] = 1'b1;
        end
      end
      resolve_hit[i] = resolve_valid & (|(mask_q[i] & resolve_mask));
    end
  end

  // Allocation goes last because it only writes a slot that was free at
  // the start of the cycle, whose stale mask may still match a kill.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      used_next[i]   = used_q[i] & ~killed[i] & ~granted[i];
      held_next[i]   = used_next[i] & (held_q[i] | capture_vec[i]) & ~replay_vec[i];
      is_tag_next[i] = is_tag_q[i];
      tag_next[i]    = tag_q[i];
      value_next[i]  = capture_value[i];

      if (resolve_valid) begin
        mask_next[i] = mask_q[i] & ~resolve_mask;
      end else begin
        mask_next[i] = mask_q[i];
      end

      for (int l = 0; l < LANES; l++) begin
        if (alloc_valid[l] && (alloc_slot[l] == SLOT_W'(i))) begin
          used_next[i]   = 1'b1;
          held_next[i]   = alloc_held[l];
          is_tag_next[i] = alloc_is_tag[l];
          tag_next[i]    = alloc_tag[l];
          value_next[i]  = alloc_value[l];
          mask_next[i]   = alloc_mask[l];
        end
      end

      if (rst) begin
        used_next[i] = 1'b0;
        held_next[i] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot state registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    used_q <= used_next;
    held_q <= held_next;
  end

  // ------------------------------------------------------------------------
  // Slot field registers, gated clocks
  // ------------------------------------------------------------------------

  // Each slot has one enable for its value, on two gates of 32 registers,
  // and one for its tag and mask. A value gate opens only to write, so its
  // registers take the new value with no hold path. Every gate is open
  // during reset.
  assign value_enable = alloc_hit | capture_q | {DEPTH{rst}};
  assign tag_enable   = alloc_hit | resolve_hit | {DEPTH{rst}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                    value_low_clk;
    logic                    value_high_clk;
    logic                    tag_clk;
    logic [SCALAR_W/2-1:0]   value_low_r;
    logic [SCALAR_W/2-1:0]   value_high_r;
    logic                    is_tag_r;
    logic [STAG_W-1:0]       tag_r;
    logic [MASK_W-1:0]       mask_r;

    viq_clock_gate u_value_low_gate (
      .clk         (clk),
      .enable      (value_enable[i]),
      .test_enable (scan_en),
      .gclk        (value_low_clk)
    );

    viq_clock_gate u_value_high_gate (
      .clk         (clk),
      .enable      (value_enable[i]),
      .test_enable (scan_en),
      .gclk        (value_high_clk)
    );

    viq_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable[i]),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge value_low_clk) begin
      value_low_r <= value_next[i][SCALAR_W/2-1:0];
    end

    always_ff @(posedge value_high_clk) begin
      value_high_r <= value_next[i][SCALAR_W-1:SCALAR_W/2];
    end

    always_ff @(posedge tag_clk) begin
      is_tag_r <= is_tag_next[i];
      tag_r    <= tag_next[i];
      mask_r   <= mask_next[i];
    end

    assign value_q[i]  = {value_high_r, value_low_r};
    assign is_tag_q[i] = is_tag_r;
    assign tag_q[i]    = tag_r;
    assign mask_q[i]   = mask_r;
  end

  assign free_vec = ~used_q;

  // ------------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_value[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_slot[b] == SLOT_W'(i)) begin
          read_value[b] = value_q[i];
        end
      end
    end
  end

endmodule
