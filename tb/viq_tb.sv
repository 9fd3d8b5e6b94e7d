// ==========================================================================
// viq_tb.sv : self-checking top-level testbench of viq
// ==========================================================================

`timescale 1ns/1ps

module viq_tb;

  import viq_pkg::*;
  import viq_ref_model_pkg::*;
  import viq_bench_pkg::*;

  // ==========================================================================
  // Clock, ports and design
  // ==========================================================================

  real               period_ns;
  viq_tb_if          tb_if ();
  wire               clk = tb_if.clk;
  viq_inputs_t       drv;
  wire viq_outputs_t dut_out;
  wire [15:0]        scan_out;
  logic [15:0]       scan_in;

  assign tb_if.out      = dut_out;
  assign tb_if.scan_out = scan_out;

  viq dut (
    .clk                   (clk),
    .rst_n                 (drv.rst_n),
    .scan_en               (1'b0),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .disp_l0_valid         (drv.disp[0].valid),
    .disp_l0_bank          (drv.disp[0].bank),
    .disp_l0_config        (drv.disp[0].cfg),
    .disp_l0_payload       (drv.disp[0].payload),
    .disp_l0_scalar_is_tag (drv.disp[0].scalar_is_tag),
    .disp_l0_scalar        (drv.disp[0].scalar),
    .disp_l0_br_mask       (drv.disp[0].br_mask),
    .disp_l0_uop_id        (drv.disp[0].uop_id),
    .disp_l0_old_vd        (drv.disp[0].old_vd),
    .disp_l1_valid         (drv.disp[1].valid),
    .disp_l1_bank          (drv.disp[1].bank),
    .disp_l1_config        (drv.disp[1].cfg),
    .disp_l1_payload       (drv.disp[1].payload),
    .disp_l1_scalar_is_tag (drv.disp[1].scalar_is_tag),
    .disp_l1_scalar        (drv.disp[1].scalar),
    .disp_l1_br_mask       (drv.disp[1].br_mask),
    .disp_l1_uop_id        (drv.disp[1].uop_id),
    .disp_l1_old_vd        (drv.disp[1].old_vd),
    .disp_ready            (dut_out.disp_ready),
    .wb_p0_valid           (drv.wb[0].valid),
    .wb_p0_tag             (drv.wb[0].tag),
    .wb_p0_value           (drv.wb[0].value),
    .wb_p1_valid           (drv.wb[1].valid),
    .wb_p1_tag             (drv.wb[1].tag),
    .wb_p1_value           (drv.wb[1].value),
    .wb_p2_valid           (drv.wb[2].valid),
    .wb_p2_tag             (drv.wb[2].tag),
    .wb_p2_value           (drv.wb[2].value),
    .wb_p3_valid           (drv.wb[3].valid),
    .wb_p3_tag             (drv.wb[3].tag),
    .wb_p3_value           (drv.wb[3].value),
    .cancel_replay_valid   (drv.cancel.replay_valid),
    .cancel_replay_tag     (drv.cancel.replay_tag),
    .cancel_kill_valid     (drv.cancel.kill_valid),
    .cancel_kill_mask      (drv.cancel.kill_mask),
    .cancel_resolve_valid  (drv.cancel.resolve_valid),
    .cancel_resolve_mask   (drv.cancel.resolve_mask),
    .cancel_flush          (drv.cancel.flush),
    .cmt_l0_valid          (dut_out.cmt[0].valid),
    .cmt_l0_kind           (dut_out.cmt[0].kind),
    .cmt_l0_exc            (dut_out.cmt[0].exc),
    .cmt_l0_word           (dut_out.cmt[0].word),
    .cmt_l1_valid          (dut_out.cmt[1].valid),
    .cmt_l1_kind           (dut_out.cmt[1].kind),
    .cmt_l1_exc            (dut_out.cmt[1].exc),
    .cmt_l1_word           (dut_out.cmt[1].word),
    .iss_b0_valid          (dut_out.iss[0].valid),
    .iss_b0_payload        (dut_out.iss[0].payload),
    .iss_b0_scalar         (dut_out.iss[0].scalar),
    .iss_b0_cq_idx         (dut_out.iss[0].cq_idx),
    .iss_b0_br_mask        (dut_out.iss[0].br_mask),
    .iss_b1_valid          (dut_out.iss[1].valid),
    .iss_b1_payload        (dut_out.iss[1].payload),
    .iss_b1_scalar         (dut_out.iss[1].scalar),
    .iss_b1_cq_idx         (dut_out.iss[1].cq_idx),
    .iss_b1_br_mask        (dut_out.iss[1].br_mask),
    .iss_b2_valid          (dut_out.iss[2].valid),
    .iss_b2_payload        (dut_out.iss[2].payload),
    .iss_b2_scalar         (dut_out.iss[2].scalar),
    .iss_b2_cq_idx         (dut_out.iss[2].cq_idx),
    .iss_b2_br_mask        (dut_out.iss[2].br_mask),
    .iss_b3_valid          (dut_out.iss[3].valid),
    .iss_b3_payload        (dut_out.iss[3].payload),
    .iss_b3_scalar         (dut_out.iss[3].scalar),
    .iss_b3_cq_idx         (dut_out.iss[3].cq_idx),
    .iss_b3_br_mask        (dut_out.iss[3].br_mask),
    .vc_c0_valid           (drv.vc[0].valid),
    .vc_c0_writes_vd       (drv.vc[0].writes_vd),
    .vc_c0_vd              (drv.vc[0].vd),
    .vc_c0_cq_idx          (drv.vc[0].cq_idx),
    .vc_c0_exc             (drv.vc[0].exc),
    .vc_c1_valid           (drv.vc[1].valid),
    .vc_c1_writes_vd       (drv.vc[1].writes_vd),
    .vc_c1_vd              (drv.vc[1].vd),
    .vc_c1_cq_idx          (drv.vc[1].cq_idx),
    .vc_c1_exc             (drv.vc[1].exc),
    .vc_c2_valid           (drv.vc[2].valid),
    .vc_c2_writes_vd       (drv.vc[2].writes_vd),
    .vc_c2_vd              (drv.vc[2].vd),
    .vc_c2_cq_idx          (drv.vc[2].cq_idx),
    .vc_c2_exc             (drv.vc[2].exc)
  );

  // ==========================================================================
  // Run
  // ==========================================================================

  viq_bench bench;

  // The bench class sets its inputs at the falling edge, and the design takes
  // them here, a quarter period later, as plain variables. Writes through the
  // virtual interface do not wake every process that reads them.
  initial begin
    drv = '0;
    scan_in = '0;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (bench != null) begin
      drv = bench.drv;
      scan_in = bench.scan_in;
    end
  end

  initial begin
    string  test_name;
    int     seed;
    longint max_cycles;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    max_cycles = 20000;
    tb_if.clk = 0;
    fork
      forever #(period_ns / 2.0) tb_if.clk = ~tb_if.clk;
      begin
        #(period_ns * real'(max_cycles));
        $display("BENCH FAIL watchdog after %0d cycles", max_cycles);
        $error("watchdog");
        $finish;
      end
    join_none
    bench = new(tb_if, period_ns);
    bench.run(test_name, seed);
  end

endmodule
