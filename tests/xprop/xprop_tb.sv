// ==========================================================================
// xprop_tb.sv : unknown control outputs after reset, netlist
// ==========================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES    = 8;
  localparam int IDLE_CYCLES     = 16;
  localparam int TRANSFER_CYCLES = 48;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic        disp_l0_valid;
  logic [1:0]  disp_l0_bank;
  logic        disp_l0_config;
  logic [91:0] disp_l0_payload;
  logic        disp_l0_scalar_is_tag;
  logic [63:0] disp_l0_scalar;
  logic [5:0]  disp_l0_br_mask;
  logic [15:0] disp_l0_uop_id;
  logic [6:0]  disp_l0_old_vd;
  logic        disp_l1_valid;
  logic [1:0]  disp_l1_bank;
  logic        disp_l1_config;
  logic [91:0] disp_l1_payload;
  logic        disp_l1_scalar_is_tag;
  logic [63:0] disp_l1_scalar;
  logic [5:0]  disp_l1_br_mask;
  logic [15:0] disp_l1_uop_id;
  logic [6:0]  disp_l1_old_vd;
  wire         disp_ready;

  logic        wb_p0_valid;
  logic [7:0]  wb_p0_tag;
  logic [63:0] wb_p0_value;
  logic        wb_p1_valid;
  logic [7:0]  wb_p1_tag;
  logic [63:0] wb_p1_value;
  logic        wb_p2_valid;
  logic [7:0]  wb_p2_tag;
  logic [63:0] wb_p2_value;
  logic        wb_p3_valid;
  logic [7:0]  wb_p3_tag;
  logic [63:0] wb_p3_value;
  logic        cancel_replay_valid;
  logic [7:0]  cancel_replay_tag;
  logic        cancel_kill_valid;
  logic [5:0]  cancel_kill_mask;
  logic        cancel_resolve_valid;
  logic [5:0]  cancel_resolve_mask;
  logic        cancel_flush;

  wire         cmt_l0_valid;
  wire         cmt_l0_kind;
  wire         cmt_l0_exc;
  wire  [63:0] cmt_l0_word;
  wire         cmt_l1_valid;
  wire         cmt_l1_kind;
  wire         cmt_l1_exc;
  wire  [63:0] cmt_l1_word;

  wire         iss_b0_valid;
  wire  [91:0] iss_b0_payload;
  wire  [63:0] iss_b0_scalar;
  wire  [6:0]  iss_b0_cq_idx;
  wire  [5:0]  iss_b0_br_mask;
  wire         iss_b1_valid;
  wire  [91:0] iss_b1_payload;
  wire  [63:0] iss_b1_scalar;
  wire  [6:0]  iss_b1_cq_idx;
  wire  [5:0]  iss_b1_br_mask;
  wire         iss_b2_valid;
  wire  [91:0] iss_b2_payload;
  wire  [63:0] iss_b2_scalar;
  wire  [6:0]  iss_b2_cq_idx;
  wire  [5:0]  iss_b2_br_mask;
  wire         iss_b3_valid;
  wire  [91:0] iss_b3_payload;
  wire  [63:0] iss_b3_scalar;
  wire  [6:0]  iss_b3_cq_idx;
  wire  [5:0]  iss_b3_br_mask;

  logic        vc_c0_valid;
  logic        vc_c0_writes_vd;
  logic [6:0]  vc_c0_vd;
  logic [6:0]  vc_c0_cq_idx;
  logic        vc_c0_exc;
  logic        vc_c1_valid;
  logic        vc_c1_writes_vd;
  logic [6:0]  vc_c1_vd;
  logic [6:0]  vc_c1_cq_idx;
  logic        vc_c1_exc;
  logic        vc_c2_valid;
  logic        vc_c2_writes_vd;
  logic [6:0]  vc_c2_vd;
  logic [6:0]  vc_c2_cq_idx;
  logic        vc_c2_exc;

  viq dut (.*);

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2) clk = ~clk;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit checking = 1'b0;
  int cycle    = 0;
  int unknown  = 0;

  wire [3:0] issue_valid  = {iss_b3_valid, iss_b2_valid, iss_b1_valid, iss_b0_valid};
  wire [1:0] commit_valid = {cmt_l1_valid, cmt_l0_valid};

  // Outputs are sampled midway between edges. scan_out is left out: in
  // functional mode it shows the last flop of each chain, which the
  // placement order makes a data register without reset, so it is data
  // and not a control output.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(disp_ready)) begin
        report_unknown("disp_ready", disp_ready);
      end
      if ($isunknown(issue_valid)) begin
        report_unknown("iss_b3..0_valid", issue_valid);
      end
      if ($isunknown(commit_valid)) begin
        report_unknown("cmt_l1..0_valid", commit_valid);
      end
    end
  end

  // The first few are printed; the count goes on
  task automatic report_unknown(string name, logic [15:0] value);
    unknown++;
    if (unknown <= 20) begin
      $error("XPROP: %s is %b in cycle %0d", name, value, cycle);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    {disp_l0_valid, disp_l0_bank, disp_l0_config, disp_l0_payload, disp_l0_scalar_is_tag,
     disp_l0_scalar, disp_l0_br_mask, disp_l0_uop_id, disp_l0_old_vd} = '0;
    {disp_l1_valid, disp_l1_bank, disp_l1_config, disp_l1_payload, disp_l1_scalar_is_tag,
     disp_l1_scalar, disp_l1_br_mask, disp_l1_uop_id, disp_l1_old_vd} = '0;
    {wb_p0_valid, wb_p0_tag, wb_p0_value, wb_p1_valid, wb_p1_tag, wb_p1_value} = '0;
    {wb_p2_valid, wb_p2_tag, wb_p2_value, wb_p3_valid, wb_p3_tag, wb_p3_value} = '0;
    {cancel_replay_valid, cancel_replay_tag, cancel_kill_valid, cancel_kill_mask,
     cancel_resolve_valid, cancel_resolve_mask, cancel_flush} = '0;
    {vc_c0_valid, vc_c0_writes_vd, vc_c0_vd, vc_c0_cq_idx, vc_c0_exc} = '0;
    {vc_c1_valid, vc_c1_writes_vd, vc_c1_vd, vc_c1_cq_idx, vc_c1_exc} = '0;
    {vc_c2_valid, vc_c2_writes_vd, vc_c2_vd, vc_c2_cq_idx, vc_c2_exc} = '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  int issued  = 0;
  int retired = 0;

  initial begin
    rst_n = 1'b0;
    idle_inputs();

    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("XPROP: reset released in cycle %0d", cycle);

    wait_cycles(IDLE_CYCLES);

    // One micro-op to bank 0 with its scalar as a value and no vector
    // sources, so that it can issue at once
    fork
      begin : transfer
        while (disp_ready !== 1'b1) begin
          wait_cycles(1);
        end
        disp_l0_valid   = 1'b1;
        disp_l0_bank    = 2'd0;
        disp_l0_payload = 92'h123_4567_89ab_cdef_0000_0000;
        disp_l0_scalar  = 64'h0000_0000_0000_00a5;
        disp_l0_uop_id  = 16'h0042;
        wait_cycles(1);
        idle_inputs();

        while (iss_b0_valid !== 1'b1) begin
          wait_cycles(1);
        end
        issued++;
        vc_c0_valid  = 1'b1;
        vc_c0_cq_idx = iss_b0_cq_idx;
        wait_cycles(1);
        vc_c0_valid  = 1'b0;
        vc_c0_cq_idx = '0;

        while (cmt_l0_valid !== 1'b1 && cmt_l1_valid !== 1'b1) begin
          wait_cycles(1);
        end
        retired++;
      end
      begin : limit
        wait_cycles(TRANSFER_CYCLES);
      end
    join_any
    disable fork;
    wait_cycles(IDLE_CYCLES);

    $display("XPROP: micro-op issued %0d, retired %0d, unknown samples %0d", issued, retired, unknown);
    if (unknown > 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
