// ==========================================================================
// full_bank_tb.sv : bank 0 filled behind unresolved scalar tags
// ==========================================================================

module full_bank_tb;
  import viq_pkg::*;

  localparam int DEPTH  = 24;
  localparam int CYCLES = 200;

  // ------------------------------------------------------------------------
  // Clock and dispatch lanes
  // ------------------------------------------------------------------------

  logic                     clk    = 1'b0;
  logic                     rst_n  = 1'b0;
  logic [1:0]               valid  = '0;
  logic [1:0][UOPID_W-1:0]  uop_id = '0;
  logic                     disp_ready;
  logic                     issued;

  always #5 clk = ~clk;

  // Every micro-op goes to bank 0 with its own id as its scalar tag. No
  // writeback comes, so none is granted and each keeps its slot and row.
  viq #(.DEPTH(DEPTH)) dut (
    .clk, .rst_n, .scan_en(1'b0), .scan_in('0), .scan_out(),

    .disp_l0_valid(valid[0]), .disp_l0_bank(2'd0), .disp_l0_config(1'b0), .disp_l0_payload('0),
    .disp_l0_scalar_is_tag(1'b1), .disp_l0_scalar(SCALAR_W'(uop_id[0])), .disp_l0_br_mask('0),
    .disp_l0_uop_id(uop_id[0]), .disp_l0_old_vd('0),
    .disp_l1_valid(valid[1]), .disp_l1_bank(2'd0), .disp_l1_config(1'b0), .disp_l1_payload('0),
    .disp_l1_scalar_is_tag(1'b1), .disp_l1_scalar(SCALAR_W'(uop_id[1])), .disp_l1_br_mask('0),
    .disp_l1_uop_id(uop_id[1]), .disp_l1_old_vd('0),
    .disp_ready,

    .wb_p0_valid(1'b0), .wb_p0_tag('0), .wb_p0_value('0),
    .wb_p1_valid(1'b0), .wb_p1_tag('0), .wb_p1_value('0),
    .wb_p2_valid(1'b0), .wb_p2_tag('0), .wb_p2_value('0),
    .wb_p3_valid(1'b0), .wb_p3_tag('0), .wb_p3_value('0),

    .cancel_replay_valid(1'b0), .cancel_replay_tag('0),
    .cancel_kill_valid(1'b0), .cancel_kill_mask('0),
    .cancel_resolve_valid(1'b0), .cancel_resolve_mask('0),
    .cancel_flush(1'b0),

    .cmt_l0_valid(), .cmt_l0_kind(), .cmt_l0_exc(), .cmt_l0_word(),
    .cmt_l1_valid(), .cmt_l1_kind(), .cmt_l1_exc(), .cmt_l1_word(),

    .iss_b0_valid(issued), .iss_b0_payload(), .iss_b0_scalar(), .iss_b0_cq_idx(), .iss_b0_br_mask(),
    .iss_b1_valid(), .iss_b1_payload(), .iss_b1_scalar(), .iss_b1_cq_idx(), .iss_b1_br_mask(),
    .iss_b2_valid(), .iss_b2_payload(), .iss_b2_scalar(), .iss_b2_cq_idx(), .iss_b2_br_mask(),
    .iss_b3_valid(), .iss_b3_payload(), .iss_b3_scalar(), .iss_b3_cq_idx(), .iss_b3_br_mask(),

    .vc_c0_valid(1'b0), .vc_c0_writes_vd(1'b0), .vc_c0_vd('0), .vc_c0_cq_idx('0), .vc_c0_exc(1'b0),
    .vc_c1_valid(1'b0), .vc_c1_writes_vd(1'b0), .vc_c1_vd('0), .vc_c1_cq_idx('0), .vc_c1_exc(1'b0),
    .vc_c2_valid(1'b0), .vc_c2_writes_vd(1'b0), .vc_c2_vd('0), .vc_c2_cq_idx('0), .vc_c2_exc(1'b0)
  );

  // ------------------------------------------------------------------------
  // Fill
  // ------------------------------------------------------------------------

  int sent    = 0;
  int entries = 0;
  int most    = 0;
  int grants  = 0;

  // Inputs change at the falling edge, and a lane is made valid only in a
  // cycle where disp_ready is high. Successive micro-ops alternate lanes.
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    repeat (CYCLES) begin
      @(negedge clk);
      entries = $countones(dut.u_bank0.valid_q);
      if (entries > most) most = entries;
      if (issued) grants++;

      valid = '0;
      if (disp_ready) begin
        valid[sent % 2]  = 1'b1;
        uop_id[sent % 2] = UOPID_W'(sent);
        sent++;
      end
    end

    // Verdict
    $display("bank 0 most entries at once %0d of %0d rows, %0d micro-ops sent, %0d issued",
             most, $bits(dut.u_bank0.valid_q), sent, grants);
    if (most != DEPTH - 1 || entries != DEPTH - 1 || sent != DEPTH - 1 || grants != 0 || disp_ready) begin
      $fatal(1, "FULL BANK HARNESS FAIL: expected %0d entries, all sent and none issued", DEPTH - 1);
    end
    $display("FULL BANK HARNESS PASS");
    $finish;
  end

endmodule
