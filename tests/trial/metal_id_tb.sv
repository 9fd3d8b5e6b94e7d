// ==========================================================================
// metal_id_tb.sv : ID register read on a routed netlist
// ==========================================================================

// Release 1.5's metal-only trial, kept outside the build and CI: the
// Makefile does not include it. It runs at commit 16f74ee, on release
// 1.5's layout.

`timescale 1ns/1ps

module metal_id_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 16;
  localparam int READ_CYCLES  = 64;

  localparam int        IMM_LSB       = 60;
  localparam int        OPC_CFG_WRITE = 0;
  localparam bit [7:0]  ID_ADDRESS    = 8'h00;
  localparam bit [15:0] READ_UOP_ID   = 16'h0001;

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

  // A configuration read of the ID on lane 0, with no branch mask and the
  // scalar as a value. Inputs change at the falling edge.
  task automatic send_id_read();
    while (disp_ready !== 1'b1) begin
      wait_cycles(1);
    end
    disp_l0_valid                    = 1'b1;
    disp_l0_bank                     = 2'd0;
    disp_l0_config                   = 1'b1;
    disp_l0_payload                  = '0;
    disp_l0_payload[OPC_CFG_WRITE]   = 1'b0;
    disp_l0_payload[IMM_LSB +: 8]    = ID_ADDRESS;
    disp_l0_payload[91 -: 16]        = READ_UOP_ID;
    disp_l0_uop_id                   = READ_UOP_ID;
    wait_cycles(1);
    idle_inputs();
  endtask

  // ==========================================================================
  // Read and verdict
  // ==========================================================================

  logic [63:0] expected;
  logic [63:0] word;
  logic        exception;
  bit          retired = 1'b0;

  initial begin
    if (!$value$plusargs("expect_id=%h", expected)) begin
      $fatal(1, "METAL ID FAIL: +expect_id missing");
    end

    rst_n = 1'b0;
    idle_inputs();
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(IDLE_CYCLES);

    send_id_read();
    fork
      begin : commit
        forever begin
          wait_cycles(1);
          if (cmt_l0_valid === 1'b1 && cmt_l0_kind === 1'b1) begin
            word      = cmt_l0_word;
            exception = cmt_l0_exc;
            retired   = 1'b1;
            break;
          end
          if (cmt_l1_valid === 1'b1 && cmt_l1_kind === 1'b1) begin
            word      = cmt_l1_word;
            exception = cmt_l1_exc;
            retired   = 1'b1;
            break;
          end
        end
      end
      begin : limit
        wait_cycles(READ_CYCLES);
      end
    join_any
    disable fork;

    if (!retired) begin
      $display("METAL ID FAIL: the read did not retire within %0d cycles", READ_CYCLES);
      $error("no ID read");
    end else begin
      $display("METAL ID read %h, exception %b, expected %h", word, exception, expected);
      if (word !== expected || exception !== 1'b0) begin
        $display("METAL ID FAIL");
        $error("ID %h, expected %h", word, expected);
      end else begin
        $display("METAL ID PASS");
      end
    end
    $finish;
  end

endmodule
