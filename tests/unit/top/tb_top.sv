// ==========================================================================
// tb_top.sv : smoke test of the whole block
// ==========================================================================

module tb_top;
  import viq_pkg::*;

  // ------------------------------------------------------------------------
  // Clock and ports
  // ------------------------------------------------------------------------

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                    rst_n;
  logic                    scan_en;
  logic [15:0]             scan_in;
  logic [15:0]             scan_out;
  logic                    disp_l0_valid;
  logic [1:0]              disp_l0_bank;
  logic                    disp_l0_config;
  logic [PAYLOAD_W-1:0]    disp_l0_payload;
  logic                    disp_l0_scalar_is_tag;
  logic [SCALAR_W-1:0]     disp_l0_scalar;
  logic [MASK_W-1:0]       disp_l0_br_mask;
  logic [UOPID_W-1:0]      disp_l0_uop_id;
  logic [VTAG_W-1:0]       disp_l0_old_vd;
  logic                    disp_l1_valid;
  logic [1:0]              disp_l1_bank;
  logic                    disp_l1_config;
  logic [PAYLOAD_W-1:0]    disp_l1_payload;
  logic                    disp_l1_scalar_is_tag;
  logic [SCALAR_W-1:0]     disp_l1_scalar;
  logic [MASK_W-1:0]       disp_l1_br_mask;
  logic [UOPID_W-1:0]      disp_l1_uop_id;
  logic [VTAG_W-1:0]       disp_l1_old_vd;
  logic                    disp_ready;
  logic                    wb_p0_valid;
  logic [STAG_W-1:0]       wb_p0_tag;
  logic [SCALAR_W-1:0]     wb_p0_value;
  logic                    wb_p1_valid;
  logic [STAG_W-1:0]       wb_p1_tag;
  logic [SCALAR_W-1:0]     wb_p1_value;
  logic                    wb_p2_valid;
  logic [STAG_W-1:0]       wb_p2_tag;
  logic [SCALAR_W-1:0]     wb_p2_value;
  logic                    wb_p3_valid;
  logic [STAG_W-1:0]       wb_p3_tag;
  logic [SCALAR_W-1:0]     wb_p3_value;
  logic                    cancel_replay_valid;
  logic [STAG_W-1:0]       cancel_replay_tag;
  logic                    cancel_kill_valid;
  logic [MASK_W-1:0]       cancel_kill_mask;
  logic                    cancel_resolve_valid;
  logic [MASK_W-1:0]       cancel_resolve_mask;
  logic                    cancel_flush;
  logic                    cmt_l0_valid;
  logic                    cmt_l0_kind;
  logic                    cmt_l0_exc;
  logic [63:0]             cmt_l0_word;
  logic                    cmt_l1_valid;
  logic                    cmt_l1_kind;
  logic                    cmt_l1_exc;
  logic [63:0]             cmt_l1_word;
  logic                    iss_b0_valid;
  logic [PAYLOAD_W-1:0]    iss_b0_payload;
  logic [SCALAR_W-1:0]     iss_b0_scalar;
  logic [CQ_IDX_W-1:0]     iss_b0_cq_idx;
  logic [MASK_W-1:0]       iss_b0_br_mask;
  logic                    iss_b1_valid;
  logic [PAYLOAD_W-1:0]    iss_b1_payload;
  logic [SCALAR_W-1:0]     iss_b1_scalar;
  logic [CQ_IDX_W-1:0]     iss_b1_cq_idx;
  logic [MASK_W-1:0]       iss_b1_br_mask;
  logic                    iss_b2_valid;
  logic [PAYLOAD_W-1:0]    iss_b2_payload;
  logic [SCALAR_W-1:0]     iss_b2_scalar;
  logic [CQ_IDX_W-1:0]     iss_b2_cq_idx;
  logic [MASK_W-1:0]       iss_b2_br_mask;
  logic                    iss_b3_valid;
  logic [PAYLOAD_W-1:0]    iss_b3_payload;
  logic [SCALAR_W-1:0]     iss_b3_scalar;
  logic [CQ_IDX_W-1:0]     iss_b3_cq_idx;
  logic [MASK_W-1:0]       iss_b3_br_mask;
  logic                    vc_c0_valid;
  logic                    vc_c0_writes_vd;
  logic [VTAG_W-1:0]       vc_c0_vd;
  logic [CQ_IDX_W-1:0]     vc_c0_cq_idx;
  logic                    vc_c0_exc;
  logic                    vc_c1_valid;
  logic                    vc_c1_writes_vd;
  logic [VTAG_W-1:0]       vc_c1_vd;
  logic [CQ_IDX_W-1:0]     vc_c1_cq_idx;
  logic                    vc_c1_exc;
  logic                    vc_c2_valid;
  logic                    vc_c2_writes_vd;
  logic [VTAG_W-1:0]       vc_c2_vd;
  logic [CQ_IDX_W-1:0]     vc_c2_cq_idx;
  logic                    vc_c2_exc;

  viq dut (.*);

  // ------------------------------------------------------------------------
  // Issue and commit monitor
  // ------------------------------------------------------------------------

  typedef struct {
    int                    bank;
    logic [SCALAR_W-1:0]   scalar;
    logic [CQ_IDX_W-1:0]   cq_idx;
    logic [VTAG_W-1:0]     vd;
    logic                  writes;
    int                    due;
  } issue_t;

  typedef struct {
    logic                  kind;
    logic                  exc;
    logic [63:0]           word;
  } retire_t;

  int          cycle;
  int          errors;
  issue_t      issued  [$];
  issue_t      pending [$];
  retire_t     retired [$];

  logic [3:0]                   iss_valid;
  logic [3:0][PAYLOAD_W-1:0]    iss_payload;
  logic [3:0][SCALAR_W-1:0]     iss_scalar;
  logic [3:0][CQ_IDX_W-1:0]     iss_cq_idx;

  assign iss_valid   = {iss_b3_valid, iss_b2_valid, iss_b1_valid, iss_b0_valid};
  assign iss_payload = {iss_b3_payload, iss_b2_payload, iss_b1_payload, iss_b0_payload};
  assign iss_scalar  = {iss_b3_scalar, iss_b2_scalar, iss_b1_scalar, iss_b0_scalar};
  assign iss_cq_idx  = {iss_b3_cq_idx, iss_b2_cq_idx, iss_b1_cq_idx, iss_b0_cq_idx};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 4; b++) begin
      if (rst_n && iss_valid[b]) begin
        issue_t event_issue;
        event_issue.bank   = b;
        event_issue.scalar = iss_scalar[b];
        event_issue.cq_idx = iss_cq_idx[b];
        event_issue.vd     = iss_payload[b][VD_LSB +: VTAG_W];
        event_issue.writes = iss_payload[b][OPC_WRITES_VD];
        event_issue.due    = cycle + 2;
        issued.push_back(event_issue);
        pending.push_back(event_issue);
        $display("cycle %0d: issue bank %0d cq %0d scalar %h", cycle, b, iss_cq_idx[b], iss_scalar[b]);
      end
    end
    if (rst_n && cmt_l0_valid) begin
      retired.push_back('{cmt_l0_kind, cmt_l0_exc, cmt_l0_word});
      $display("cycle %0d: retire lane 0 kind %b exc %b word %h", cycle, cmt_l0_kind, cmt_l0_exc, cmt_l0_word);
    end
    if (rst_n && cmt_l1_valid) begin
      retired.push_back('{cmt_l1_kind, cmt_l1_exc, cmt_l1_word});
      $display("cycle %0d: retire lane 1 kind %b exc %b word %h", cycle, cmt_l1_kind, cmt_l1_exc, cmt_l1_word);
    end
  end

  // ------------------------------------------------------------------------
  // Vector units
  // ------------------------------------------------------------------------

  // Each issued micro-op completes two cycles later on the first free bus.
  always @(negedge clk) begin
    int bus;
    vc_c0_valid = 1'b0;
    vc_c1_valid = 1'b0;
    vc_c2_valid = 1'b0;
    bus = 0;
    while (pending.size() > 0 && pending[0].due <= cycle && bus < 3) begin
      issue_t done_issue;
      done_issue = pending.pop_front();
      case (bus)
        0: begin
          vc_c0_valid     = 1'b1;
          vc_c0_writes_vd = done_issue.writes;
          vc_c0_vd        = done_issue.vd;
          vc_c0_cq_idx    = done_issue.cq_idx;
        end
        1: begin
          vc_c1_valid     = 1'b1;
          vc_c1_writes_vd = done_issue.writes;
          vc_c1_vd        = done_issue.vd;
          vc_c1_cq_idx    = done_issue.cq_idx;
        end
        default: begin
          vc_c2_valid     = 1'b1;
          vc_c2_writes_vd = done_issue.writes;
          vc_c2_vd        = done_issue.vd;
          vc_c2_cq_idx    = done_issue.cq_idx;
        end
      endcase
      bus++;
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------------------

  function automatic logic [PAYLOAD_W-1:0] make_payload(logic writes, logic [2:0] uses, logic cfg_write,
                                                         logic [6:0] vd, logic [6:0] vs1, logic [31:0] imm);
    logic [PAYLOAD_W-1:0] payload;
    payload                       = '0;
    payload[OPC_WRITES_VD]        = writes;
    payload[OPC_USES_VS1]         = uses[0];
    payload[OPC_USES_VS2]         = uses[1];
    payload[OPC_USES_VS3]         = uses[2];
    payload[OPC_CFG_WRITE]        = cfg_write;
    payload[VD_LSB +: VTAG_W]     = vd;
    payload[VS1_LSB +: VTAG_W]    = vs1;
    payload[IMM_LSB +: 32]        = imm;
    return payload;
  endfunction

  task automatic clear_inputs();
    disp_l0_valid        = 1'b0;
    disp_l1_valid        = 1'b0;
    wb_p0_valid          = 1'b0;
    wb_p1_valid          = 1'b0;
    wb_p2_valid          = 1'b0;
    wb_p3_valid          = 1'b0;
    cancel_replay_valid  = 1'b0;
    cancel_kill_valid    = 1'b0;
    cancel_resolve_valid = 1'b0;
    cancel_flush         = 1'b0;
  endtask

  task automatic lane0(logic [1:0] bank, logic cfg, logic [PAYLOAD_W-1:0] payload, logic is_tag,
                       logic [63:0] scalar, logic [5:0] mask, logic [15:0] uop_id, logic [6:0] old_vd);
    disp_l0_valid         = 1'b1;
    disp_l0_bank          = bank;
    disp_l0_config        = cfg;
    disp_l0_payload       = payload;
    disp_l0_scalar_is_tag = is_tag;
    disp_l0_scalar        = scalar;
    disp_l0_br_mask       = mask;
    disp_l0_uop_id        = uop_id;
    disp_l0_old_vd        = old_vd;
  endtask

  task automatic lane1(logic [1:0] bank, logic cfg, logic [PAYLOAD_W-1:0] payload, logic is_tag,
                       logic [63:0] scalar, logic [5:0] mask, logic [15:0] uop_id, logic [6:0] old_vd);
    disp_l1_valid         = 1'b1;
    disp_l1_bank          = bank;
    disp_l1_config        = cfg;
    disp_l1_payload       = payload;
    disp_l1_scalar_is_tag = is_tag;
    disp_l1_scalar        = scalar;
    disp_l1_br_mask       = mask;
    disp_l1_uop_id        = uop_id;
    disp_l1_old_vd        = old_vd;
  endtask

  // Hold the lanes set up for this cycle until disp_ready takes them
  task automatic transfer();
    while (!disp_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    clear_inputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_that(bit condition, string what);
    if (!condition) begin
      $display("ERROR: cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  function automatic logic [63:0] uop_word(logic [6:0] old_vd, logic [15:0] uop_id);
    return {41'b0, old_vd, uop_id};
  endfunction

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  localparam logic [63:0] ID_WORD = 64'h5649_5131_0000_0100 + 64'd24;

  initial begin
    retire_t expected [$];
    int      issued_d;

    errors  = 0;
    cycle   = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n   = 1'b0;
    disp_l0_bank = '0;
    disp_l1_bank = '0;
    clear_inputs();
    idle(4);
    rst_n = 1'b1;
    idle(1);
    expect_that(!disp_ready, "disp_ready high in the cycle after reset");

    // ID read and micro-op A (bank 0, value, writes v10)
    lane0(2'd0, 1'b1, make_payload(0, 3'b000, 0, 7'd0, 7'd0, 32'h0), 1'b0, 64'h0, '0, 16'h0, 7'd0);
    lane1(2'd0, 1'b0, make_payload(1, 3'b000, 0, 7'd10, 7'd0, 32'h0), 1'b0, 64'h1111_0000_0000_00a0, '0, 16'h000a, 7'd3);
    transfer();

    // B (bank 1, tag 0x21, reads v10) and C (bank 2, tag 0x40, under branch 0)
    lane0(2'd1, 1'b0, make_payload(1, 3'b001, 0, 7'd11, 7'd10, 32'h0), 1'b1, 64'h21, '0, 16'h000b, 7'd4);
    lane1(2'd2, 1'b0, make_payload(0, 3'b000, 0, 7'd0, 7'd0, 32'h0), 1'b1, 64'h40, 6'b000001, 16'h000c, 7'd5);
    transfer();

    // Writeback of B's tag on port 2
    idle(3);
    wb_p2_valid = 1'b1;
    wb_p2_tag   = 8'h21;
    wb_p2_value = 64'h0000_0000_0000_beef;
    idle(1);
    clear_inputs();

    // Kill of branch 0 removes C
    idle(2);
    cancel_kill_valid = 1'b1;
    cancel_kill_mask  = 6'b000001;
    idle(1);
    clear_inputs();
    idle(8);
    expect_that(issued.size() == 2, "A and B issued, C not");

    // CTRL write stops bank 3, and lane 1 reads the new value
    lane0(2'd0, 1'b1, make_payload(0, 3'b000, 1, 7'd0, 7'd0, 32'h1), 1'b0, 64'h7, '0, 16'h0, 7'd0);
    lane1(2'd0, 1'b1, make_payload(0, 3'b000, 0, 7'd0, 7'd0, 32'h1), 1'b0, 64'h0, '0, 16'h0, 7'd0);
    transfer();

    // D waits in bank 3 while the link stays open, until the bank is enabled again
    lane0(2'd3, 1'b0, make_payload(0, 3'b000, 0, 7'd0, 7'd0, 32'h0), 1'b0, 64'h2222_0000_0000_00d0, '0, 16'h000d, 7'd6);
    transfer();
    issued_d = issued.size();
    repeat (10) begin
      expect_that(disp_ready, "disp_ready low while bank 3 is disabled");
      idle(1);
    end
    expect_that(issued.size() == issued_d, "bank 3 issued while disabled with disp_ready high");
    lane0(2'd0, 1'b1, make_payload(0, 3'b000, 1, 7'd0, 7'd0, 32'h1), 1'b0, 64'hf, '0, 16'h0, 7'd0);
    transfer();
    idle(16);

    // Issue record
    expect_that(issued.size() == 3, $sformatf("three issues, saw %0d", issued.size()));
    if (issued.size() == 3) begin
      expect_that(issued[0].bank == 0 && issued[0].scalar == 64'h1111_0000_0000_00a0 && issued[0].cq_idx == 7'd1, "A issue");
      expect_that(issued[1].bank == 1 && issued[1].scalar == 64'hbeef && issued[1].cq_idx == 7'd2, "B issue with the captured value");
      expect_that(issued[2].bank == 3 && issued[2].scalar == 64'h2222_0000_0000_00d0 && issued[2].cq_idx == 7'd5, "D issue at the reused index");
    end

    // Commit record, in program order, C removed
    expected.push_back('{1'b1, 1'b0, ID_WORD});
    expected.push_back('{1'b0, 1'b0, uop_word(7'd3, 16'h000a)});
    expected.push_back('{1'b0, 1'b0, uop_word(7'd4, 16'h000b)});
    expected.push_back('{1'b1, 1'b0, 64'h0});
    expected.push_back('{1'b1, 1'b0, 64'h7});
    expected.push_back('{1'b0, 1'b0, uop_word(7'd6, 16'h000d)});
    expected.push_back('{1'b1, 1'b0, 64'h0});
    expect_that(retired.size() == expected.size(), $sformatf("%0d retires, expected %0d", retired.size(), expected.size()));
    foreach (expected[i]) begin
      if (i < retired.size()) begin
        expect_that(retired[i].kind == expected[i].kind && retired[i].exc == expected[i].exc && retired[i].word == expected[i].word,
                    $sformatf("retire %0d: kind %b exc %b word %h, expected %b %b %h", i, retired[i].kind, retired[i].exc,
                              retired[i].word, expected[i].kind, expected[i].exc, expected[i].word));
      end
    end
    expect_that(disp_ready, "disp_ready high when idle");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
