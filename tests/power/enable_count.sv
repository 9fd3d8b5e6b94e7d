// ==========================================================================
// enable_count.sv : register enable counts of the workload
// ==========================================================================

// Edge k is the bench's cycle k. The window holds the edges after
// +enable_from_cycle up to +enable_to_cycle, and every edge of the run is
// counted as well.

module viq_enable_window (
  input  logic clk,
  output logic in_window
);

  longint from_cycle = 0;
  longint to_cycle   = 64'h7fff_ffff_ffff_ffff;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("enable_from_cycle=%d", from_cycle));
    void'($value$plusargs("enable_to_cycle=%d", to_cycle));
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  assign in_window = (edge_count + 1 > from_cycle) && (edge_count + 1 <= to_cycle);

endmodule

// ==========================================================================
// Scalar table slots
// ==========================================================================

module viq_scalar_enable_count
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [1:0]                    alloc_valid,
  input  logic [1:0][$clog2(DEPTH)-1:0] alloc_slot,
  input  logic [DEPTH-1:0]              capture_vec,
  input  logic                          resolve_valid,
  input  logic [MASK_W-1:0]             resolve_mask,
  input  logic [MASK_W-1:0]             mask_q [DEPTH],
  input  logic [DEPTH-1:0]              used_q,
  input  logic [DEPTH-1:0]              held_q
);

  logic             in_window;
  logic [DEPTH-1:0] alloc_hit;
  logic [DEPTH-1:0] resolve_hit;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] capture_late;
  logic [DEPTH-1:0] open_now;
  logic [DEPTH-1:0] open_late;

  longint cycles [2];
  longint rst_count [2];
  longint alloc_count [2][DEPTH];
  longint capture_count [2][DEPTH];
  longint resolve_count [2][DEPTH];
  longint waiting_count [2][DEPTH];
  longint open_now_count [2][DEPTH];
  longint open_count [2][DEPTH];

  viq_enable_window u_window (.clk(clk), .in_window(in_window));

  string where;
  string span [2] = '{"run", "window"};
  initial where = $sformatf("%m");

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      alloc_hit[i] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        alloc_hit[i] = alloc_hit[i] | (alloc_valid[l] & (alloc_slot[l] == $clog2(DEPTH)'(i)));
      end
      resolve_hit[i] = resolve_valid & (|(mask_q[i] & resolve_mask));
      waiting[i]     = used_q[i] & ~held_q[i];
    end
  end

  // Slot enable with the capture taken one edge later, as the registered
  // capture of the gated design loads it
  always @(posedge clk) begin
    capture_late <= rst ? '0 : capture_vec;
  end

  assign open_now  = {DEPTH{rst}} | alloc_hit | capture_vec | resolve_hit;
  assign open_late = {DEPTH{rst}} | alloc_hit | capture_late | resolve_hit;

  initial begin
    for (int w = 0; w < 2; w++) begin
      cycles[w]    = 0;
      rst_count[w] = 0;
      for (int i = 0; i < DEPTH; i++) begin
        alloc_count[w][i]    = 0;
        capture_count[w][i]  = 0;
        resolve_count[w][i]  = 0;
        waiting_count[w][i]  = 0;
        open_now_count[w][i] = 0;
        open_count[w][i]     = 0;
      end
    end
  end

  // Index 0 counts the whole run, index 1 the window
  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (w == 0 || in_window) begin
        cycles[w]    += 1;
        rst_count[w] += longint'(rst);
        for (int i = 0; i < DEPTH; i++) begin
          alloc_count[w][i]    += longint'(alloc_hit[i]);
          capture_count[w][i]  += longint'(capture_vec[i]);
          resolve_count[w][i]  += longint'(resolve_hit[i]);
          waiting_count[w][i]  += longint'(waiting[i]);
          open_now_count[w][i] += longint'(open_now[i]);
          open_count[w][i]     += longint'(open_late[i]);
        end
      end
    end
  end

  final begin
    for (int w = 0; w < 2; w++) begin
      automatic string tag = $sformatf("ENABLE %s %s", span[w], where);
      $display("%s cycles - %0d", tag, cycles[w]);
      $display("%s rst - %0d", tag, rst_count[w]);
      for (int i = 0; i < DEPTH; i++) begin
        $display("%s alloc %0d %0d", tag, i, alloc_count[w][i]);
        $display("%s capture %0d %0d", tag, i, capture_count[w][i]);
        $display("%s resolve %0d %0d", tag, i, resolve_count[w][i]);
        $display("%s waiting %0d %0d", tag, i, waiting_count[w][i]);
        $display("%s open_now %0d %0d", tag, i, open_now_count[w][i]);
        $display("%s open %0d %0d", tag, i, open_count[w][i]);
      end
    end
  end

endmodule

// ==========================================================================
// Issue bank entries
// ==========================================================================

module viq_bank_enable_count
  import viq_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              alloc_valid,
  input  logic [DEPTH-1:0]  fill,
  input  logic              resolve_valid,
  input  logic [MASK_W-1:0] resolve_mask,
  input  logic [MASK_W-1:0] mask_q [DEPTH],
  input  logic              gate_enable
);

  logic             in_window;
  logic [DEPTH-1:0] fill_taken;
  logic [DEPTH-1:0] resolve_hit;
  logic [DEPTH-1:0] open_entry;

  longint cycles [2];
  longint rst_count [2];
  longint gate_count [2];
  longint fill_count [2][DEPTH];
  longint fill_taken_count [2][DEPTH];
  longint resolve_count [2][DEPTH];
  longint open_count [2][DEPTH];

  viq_enable_window u_window (.clk(clk), .in_window(in_window));

  string where;
  string span [2] = '{"run", "window"};
  initial where = $sformatf("%m");

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fill_taken[i]  = fill[i] & alloc_valid;
      resolve_hit[i] = resolve_valid & (|(mask_q[i] & resolve_mask));
      open_entry[i]  = rst | fill_taken[i] | resolve_hit[i];
    end
  end

  initial begin
    for (int w = 0; w < 2; w++) begin
      cycles[w]     = 0;
      rst_count[w]  = 0;
      gate_count[w] = 0;
      for (int i = 0; i < DEPTH; i++) begin
        fill_count[w][i]       = 0;
        fill_taken_count[w][i] = 0;
        resolve_count[w][i]    = 0;
        open_count[w][i]       = 0;
      end
    end
  end

  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (w == 0 || in_window) begin
        cycles[w]     += 1;
        rst_count[w]  += longint'(rst);
        gate_count[w] += longint'(gate_enable);
        for (int i = 0; i < DEPTH; i++) begin
          fill_count[w][i]       += longint'(fill[i]);
          fill_taken_count[w][i] += longint'(fill_taken[i]);
          resolve_count[w][i]    += longint'(resolve_hit[i]);
          open_count[w][i]       += longint'(open_entry[i]);
        end
      end
    end
  end

  final begin
    for (int w = 0; w < 2; w++) begin
      automatic string tag = $sformatf("ENABLE %s %s", span[w], where);
      $display("%s cycles - %0d", tag, cycles[w]);
      $display("%s rst - %0d", tag, rst_count[w]);
      $display("%s gate_enable - %0d", tag, gate_count[w]);
      for (int i = 0; i < DEPTH; i++) begin
        $display("%s fill %0d %0d", tag, i, fill_count[w][i]);
        $display("%s fill_alloc %0d %0d", tag, i, fill_taken_count[w][i]);
        $display("%s resolve %0d %0d", tag, i, resolve_count[w][i]);
        $display("%s open %0d %0d", tag, i, open_count[w][i]);
      end
    end
  end

endmodule

// ==========================================================================
// Commit queue flag groups
// ==========================================================================

module viq_cq_enable_count
  import viq_pkg::*;
#(
  parameter int GROUP = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [CQ_DEPTH-1:0] alloc_at0,
  input  logic [CQ_DEPTH-1:0] alloc_at1,
  input  logic [CQ_DEPTH-1:0] completion_hit,
  input  logic                wen_even,
  input  logic                wen_odd,
  input  logic [1:0]          pair_ready_q,
  input  logic [MASK_W-1:0]   open_q
);

  localparam int GROUPS = CQ_DEPTH / GROUP;

  logic              in_window;
  logic [GROUPS-1:0] alloc_group;
  logic [GROUPS-1:0] completion_group;
  logic [GROUPS-1:0] open_group;

  longint cycles [2];
  longint rst_count [2];
  longint wen_even_count [2];
  longint wen_odd_count [2];
  longint pair_ready_count [2][2];
  longint branch_open_count [2];
  longint alloc_count [2][GROUPS];
  longint completion_count [2][GROUPS];
  longint open_count [2][GROUPS];

  viq_enable_window u_window (.clk(clk), .in_window(in_window));

  string where;
  string span [2] = '{"run", "window"};
  initial where = $sformatf("%m");

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      alloc_group[g]      = |(alloc_at0[g * GROUP +: GROUP] | alloc_at1[g * GROUP +: GROUP]);
      completion_group[g] = |completion_hit[g * GROUP +: GROUP];
      open_group[g]       = rst | alloc_group[g] | completion_group[g];
    end
  end

  initial begin
    for (int w = 0; w < 2; w++) begin
      cycles[w]              = 0;
      rst_count[w]           = 0;
      wen_even_count[w]      = 0;
      wen_odd_count[w]       = 0;
      pair_ready_count[w][0] = 0;
      pair_ready_count[w][1] = 0;
      branch_open_count[w]   = 0;
      for (int g = 0; g < GROUPS; g++) begin
        alloc_count[w][g]      = 0;
        completion_count[w][g] = 0;
        open_count[w][g]       = 0;
      end
    end
  end

  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (w == 0 || in_window) begin
        cycles[w]              += 1;
        rst_count[w]           += longint'(rst);
        wen_even_count[w]      += longint'(wen_even);
        wen_odd_count[w]       += longint'(wen_odd);
        pair_ready_count[w][0] += longint'(pair_ready_q[0]);
        pair_ready_count[w][1] += longint'(pair_ready_q[1]);
        branch_open_count[w]   += longint'(|open_q);
        for (int g = 0; g < GROUPS; g++) begin
          alloc_count[w][g]      += longint'(alloc_group[g]);
          completion_count[w][g] += longint'(completion_group[g]);
          open_count[w][g]       += longint'(open_group[g]);
        end
      end
    end
  end

  final begin
    for (int w = 0; w < 2; w++) begin
      automatic string tag = $sformatf("ENABLE %s %s", span[w], where);
      $display("%s cycles - %0d", tag, cycles[w]);
      $display("%s rst - %0d", tag, rst_count[w]);
      $display("%s wen_even - %0d", tag, wen_even_count[w]);
      $display("%s wen_odd - %0d", tag, wen_odd_count[w]);
      $display("%s pair_ready 0 %0d", tag, pair_ready_count[w][0]);
      $display("%s pair_ready 1 %0d", tag, pair_ready_count[w][1]);
      $display("%s branch_open - %0d", tag, branch_open_count[w]);
      for (int g = 0; g < GROUPS; g++) begin
        $display("%s alloc %0d %0d", tag, g, alloc_count[w][g]);
        $display("%s completion %0d %0d", tag, g, completion_count[w][g]);
        $display("%s open %0d %0d", tag, g, open_count[w][g]);
      end
    end
  end

endmodule

// ==========================================================================
// Binds into the design of 038b470
// ==========================================================================

bind viq_scalar_table viq_scalar_enable_count #(.DEPTH(DEPTH)) u_enable_count (
  .clk           (clk),
  .rst           (rst),
  .alloc_valid   (alloc_valid),
  .alloc_slot    (alloc_slot),
  .capture_vec   (capture_vec),
  .resolve_valid (resolve_valid),
  .resolve_mask  (resolve_mask),
  .mask_q        (mask_q),
  .used_q        (used_q),
  .held_q        (held_q)
);

bind viq_issue_bank viq_bank_enable_count #(.DEPTH(DEPTH)) u_enable_count (
  .clk           (clk),
  .rst           (rst),
  .alloc_valid   (alloc_valid),
  .fill          (fill),
  .resolve_valid (resolve_valid),
  .resolve_mask  (resolve_mask),
  .mask_q        (mask_q),
  .gate_enable   (gate_enable)
);

bind viq_commit_queue viq_cq_enable_count u_enable_count (
  .clk            (clk),
  .rst            (rst),
  .alloc_at0      (alloc_at0),
  .alloc_at1      (alloc_at1),
  .completion_hit (completion_hit),
  .wen_even       (wen_even),
  .wen_odd        (wen_odd),
  .pair_ready_q   (pair_ready_q),
  .open_q         (open_q)
);
