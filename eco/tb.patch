# ==========================================================================
# tb.patch : ECO 1 change to the release 1.2 testbench
# ==========================================================================
#
# Applied by eco/eco.mk to copies under build/eco1/.

--- a/tb/viq_ref_model.sv
+++ b/tb/viq_ref_model.sv
@@ -145,6 +145,7 @@
 
     bit [127:0]          busy;
     bit [3:0]            ctrl;
+    bit                  ready_q;
     viq_outputs_t        out;
 
     // Seen by the testbench
@@ -156,6 +157,11 @@
     int                  grants;
     string               protocol_note;
 
+    // Issue stages of grants that a stalled link released from a disabled bank
+    bit                  released1[NUM_BANKS];
+    bit                  released2[NUM_BANKS];
+    bit                  released_out[NUM_BANKS];
+
     function new();
       rst_known = 0;
       rst_q = 0;
@@ -171,6 +177,9 @@
       for (int b = 0; b < NUM_BANKS; b++) begin
         stage1[b] = '0;
         stage2[b] = '0;
+        released1[b] = 0;
+        released2[b] = 0;
+        released_out[b] = 0;
       end
       for (int i = 0; i < CQ_DEPTH; i++) begin
         cq_valid[i] = 0;
@@ -186,6 +195,7 @@
       cq_stop = 0;
       busy = '0;
       ctrl = CTRL_RESET;
+      ready_q = 0;
       out = '0;
       for (int t = 0; t < 256; t++) tag_refs[t] = 0;
       alloc_valid[0] = 0;
@@ -229,7 +239,7 @@
     endfunction
 
     function bit [63:0] read_register(bit [7:0] address);
-      if (address == CFG_ADDR_ID) return CFG_ID_BASE | 64'(DEPTH);
+      if (address == CFG_ADDR_ID) return 64'h5649_5131_0000_0100 + 64'(DEPTH);
       if (address == CFG_ADDR_CTRL) return {60'b0, ctrl};
       return '0;
     endfunction
@@ -260,6 +270,8 @@
       int                 retired;
       int                 oldest_killed;
       int                 idx;
+      bit                 stalled;
+      bit                 released_next[NUM_BANKS];
 
       // The reset pin register holds no known value before the first edge,
       // so that edge is not judged
@@ -330,17 +342,21 @@
         end else begin
           stage2[b] = '0;
         end
+        released_next[b] = next.iss[b].valid && released2[b];
+        released2[b] = stage2[b].valid && released1[b];
         grant[b] = '0;
         granted_at[b] = -1;
       end
 
-      // Select, oldest ready entry of each bank
+      // Select, oldest ready entry of each bank. A disabled bank selects
+      // too once disp_ready has been low for two cycles in a row.
+      stalled = !out.disp_ready && !ready_q;
       foreach (entries[i]) begin
         automatic entry_t e = entries[i];
         automatic bit ok = 1;
         if (e.granted || granted_at[e.bank] >= 0) continue;
         if (flush || (e.mask & kill) != 0) continue;
-        if (!ctrl[e.bank]) continue;
+        if (!ctrl[e.bank] && !stalled) continue;
         for (int s = 0; s < 3; s++)
           if (!e.src_ready[s] && !vc_wakes(src_of(e.payload, s))) ok = 0;
         if (!e.captured) ok = 0;
@@ -358,6 +374,7 @@
           grants++;
         end
         stage1[b] = grant[b];
+        released1[b] = grant[b].valid && !ctrl[b];
       end
 
       // Entries: free, kill, wake, capture, resolve
@@ -518,7 +535,9 @@
       pin               = in;
       pin.disp[0].valid = in.disp[0].valid && out.disp_ready;
       pin.disp[1].valid = in.disp[1].valid && out.disp_ready;
+      ready_q           = out.disp_ready;
       out               = next;
+      released_out      = released_next;
       rst_q             = in.rst_n;
     endfunction
 
--- a/tb/viq_bench.sv
+++ b/tb/viq_bench.sv
@@ -149,6 +149,18 @@
       end
     endfunction
 
+    // A disabled bank that the design keeps closed on a stalled link shows
+    // first on disp_ready, two cycles after the grant that the model made,
+    // and then on the issue port. Both are named as the stall.
+    function void check_release(viq_outputs_t e);
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        bit in_flight = model.released2[b] || model.released_out[b];
+        if ((in_flight && e.disp_ready && dut_out.disp_ready !== 1'b1) ||
+            (model.released_out[b] && dut_out.iss[b].valid !== 1'b1))
+          fail($sformatf("STALL bank %0d disabled by CTRL and not released by two low cycles of disp_ready", b));
+      end
+    endfunction
+
     function void check_outputs();
       viq_outputs_t e;
       if (!armed) begin
@@ -156,6 +168,7 @@
         armed = 1;
       end
       e = model.out;
+      check_release(e);
       compare("disp_ready", e.disp_ready, dut_out.disp_ready);
       for (int b = 0; b < NUM_BANKS; b++) begin
         compare($sformatf("iss_b%0d_valid", b), e.iss[b].valid, dut_out.iss[b].valid);
@@ -585,8 +598,9 @@
             else program_q.push_back(random_uop(pick_bank(-1)));
           end
         end else if (active_bits == 0 && chance(k_config)) begin
-          // A deep sequence fills the disabled bank only from a nearly empty
-          // block, so that the enabling write can still get a slot
+          // A deep sequence starts only from a nearly empty block, as it did
+          // in release 1.2. Seeds 18, 24 and 30 still fill every slot but
+          // one behind the disabled bank, which the stalled link releases.
           if (chance(k_ctrl_script) && (!deep_mode || model.free_slots() >= 23)) begin
             int off = deep_mode ? focus_bank : urange(0, 3);
             program_q.push_back(config_entry(1, CFG_ADDR_CTRL, 64'(4'hf & ~(4'b1 << off))));
@@ -1473,13 +1487,13 @@
 
       // Configuration reads on an empty queue, first one in the first allowed cycle
       a = make_config(0, CFG_ADDR_ID, rnd64());
-      expect_word[a.uop_id] = CFG_ID_BASE | 64'(DEPTH);
+      expect_word[a.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
       send(a);
       wait_idle();
       a = make_config(0, CFG_ADDR_CTRL, rnd64(), 0, 0);
       b = make_config(0, CFG_ADDR_ID, rnd64(), 0, 1);
       expect_word[a.uop_id] = 64'hf;
-      expect_word[b.uop_id] = CFG_ID_BASE | 64'(DEPTH);
+      expect_word[b.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
       send(a, b);
       wait_idle();
 
@@ -1753,10 +1767,14 @@
       expect_word[a.uop_id] = 0;
       expect_word[b.uop_id] = 64'hb;
       send(a, b);
+      // A disabled bank holds its micro-ops while the link is open
       c = make_uop(2, -1, -1, -1, -1, 0, rnd64());
       send(c);
-      idle(12);
-      expect_condition(!seen_count.exists(c.uop_id), "bank 2 issued while disabled");
+      repeat (12) begin
+        expect_condition(dut_out.disp_ready === 1'b1, "disp_ready low beside a disabled bank");
+        tick();
+      end
+      expect_condition(!seen_count.exists(c.uop_id), "bank 2 issued while disabled with disp_ready high");
       a = make_config(0, CFG_ADDR_CTRL, rnd64(), 0, 2);
       b = make_config(1, CFG_ADDR_CTRL, 64'hf, 0, 3);
       expect_word[a.uop_id] = 64'hb;
@@ -1767,7 +1785,7 @@
       // Read-only and unmapped addresses
       a = make_config(1, CFG_ADDR_ID, rnd64(), 0, 0);
       b = make_config(0, CFG_ADDR_ID, rnd64(), 0, 1);
-      expect_word[b.uop_id] = CFG_ID_BASE | 64'(DEPTH);
+      expect_word[b.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
       send(a, b);
       a = make_config(1, 8'h02, 64'h0, 0, 0);
       b = make_config(0, 8'h02, rnd64(), 0, 1);
@@ -2265,7 +2283,7 @@
           endcase
           if (drv.disp[0].valid && lane1_mode == 1) begin
             lane1 = make_config(0, CFG_ADDR_ID, rnd64());
-            expect_word[lane1.uop_id] = CFG_ID_BASE | 64'(DEPTH);
+            expect_word[lane1.uop_id] = 64'h5649_5131_0000_0100 + 64'(DEPTH);
             drv.disp[1] = lane1;
           end else if (drv.disp[0].valid && lane1_mode == 2) begin
             drv.disp[1] = make_uop((bank + 2) % NUM_BANKS, -1, -1, -1, -1, 0, rnd64());
@@ -2374,6 +2392,97 @@
     endtask
 
     // ==========================================================================
+    // Directed cases F: disabled bank behind a stalled link
+    // ==========================================================================
+
+    // Each round disables one bank and queues more micro-ops than DEPTH - 2
+    // ahead of the enabling write, in the bank and in consumers of its
+    // results in the other banks. The slot term then holds the link low,
+    // and the write transfers only after two low cycles have released the
+    // bank.
+    task test_directed_f();
+      int own_plan[8]      = '{23, 21, 18, 26, 16, 23, 20, 24};
+      int consumer_plan[8] = '{0, 2, 6, 3, 9, 4, 5, 0};
+      set_default_knobs();
+      vu_latency_min = 2;
+      vu_latency_max = 6;
+      reset_block(3, 0);
+      for (int r = 0; r < 8; r++)
+        stalled_link_round(r % NUM_BANKS, own_plan[r], consumer_plan[r], r / NUM_BANKS);
+    endtask
+
+    // Producers in the disabled bank write a fresh vector tag each, and each
+    // consumer in another bank reads the tag of an earlier producer. With
+    // dual set, two lanes go out where the banks differ, so the write can
+    // share a cycle with the last micro-op.
+    task stalled_link_round(int bank, int own, int consumers, bit dual);
+      disp_lane_t ahead[$];
+      int         vds[$];
+      int         write_id;
+      int         held;
+      int         peak = 0;
+      int         released = 0;
+      int         low_run = 0;
+      int         longest_low = 0;
+      longint     start;
+      bit         write_sent = 0;
+
+      write_ctrl(4'hf & ~(4'b1 << bank));
+
+      // Micro-ops ahead of the write, consumers spread among the producers
+      for (int k = 0; k < own; k++) begin
+        disp_lane_t d;
+        if (k % 3 == 0) begin
+          vds.push_back(fresh_vtag());
+          d = make_uop(bank, vds[$], -1, chance(50) ? ready_vtag() : -1, -1, 0, rnd64());
+        end else begin
+          d = make_uop(bank, -1, chance(40) ? ready_vtag() : -1, -1, -1, 0, rnd64());
+        end
+        ahead.push_back(d);
+        if (consumers > 0 && k * consumers / own != (k + 1) * consumers / own) begin
+          int other = (bank + 1 + ahead.size() % (NUM_BANKS - 1)) % NUM_BANKS;
+          int source = vds[urange(0, vds.size() - 1)];
+          ahead.push_back(make_uop(other, chance(50) ? fresh_vtag() : -1, -1, source, -1, 0, rnd64()));
+        end
+      end
+      ahead.push_back(make_config(1, CFG_ADDR_CTRL, 64'hf));
+      write_id = ahead[$].uop_id;
+
+      // In order, two lanes where the banks differ
+      start = cycle;
+      while (!write_sent) begin
+        bit pair = dual && ahead.size() > 1 &&
+                   (ahead[0].cfg || ahead[1].cfg || ahead[0].bank != ahead[1].bank);
+        drv.disp[0] = ahead[0];
+        if (pair) drv.disp[1] = ahead[1];
+        if (dut_out.disp_ready === 1'b1) begin
+          for (int l = 0; l <= int'(pair); l++) begin
+            if (ahead[0].uop_id == write_id) write_sent = 1;
+            void'(ahead.pop_front());
+          end
+          low_run = 0;
+        end else begin
+          low_run++;
+          if (low_run > longest_low) longest_low = low_run;
+        end
+        held = DEPTH - model.free_slots();
+        if (held > peak) peak = held;
+        if (cycle - start > 400)
+          fail($sformatf("enabling CTRL write of bank %0d not sent in %0d cycles, %0d slots held, disp_ready low %0d",
+                         bank, cycle - start, held, low_run));
+        tick();
+        if (model.released_out[bank] && dut_out.iss[bank].valid === 1'b1) released++;
+      end
+      wait_idle(600);
+
+      $display("directed_f: bank %0d, %0d own and %0d consumers ahead, %0d lanes, %0d held, %0d released, low %0d",
+               bank, own, consumers, dual ? 2 : 1, peak, released, longest_low);
+      expect_condition(peak == DEPTH - 1,
+                       $sformatf("bank %0d round held %0d slots, not DEPTH - 1", bank, peak));
+      expect_condition(released > 0, $sformatf("bank %0d was never released before its enabling write", bank));
+    endtask
+
+    // ==========================================================================
     // Full banks
     // ==========================================================================
 
@@ -2559,19 +2668,28 @@
     endfunction
 
     // With a CTRL value given, the last micro-op that the credit allows
-    // carries the enabling write on lane 1. A disabled full bank would
-    // otherwise keep the link low for good.
-    task fill_masked(int bank, int tag, int enable = -1);
+    // carries the enabling write on lane 1. Until then disp_ready falls for
+    // single cycles only, so the disabled bank holds every entry. With the
+    // write held back, the link stays low, two low cycles release the bank,
+    // and the write follows once the link is open again.
+    task fill_masked(int bank, int tag, int enable = -1, bit hold_write = 0);
       int quiet = 0;
       int sent = 0;
       int have = used_entries(bank);
+      bit low_before = 0;
+      longint start;
       while (quiet < 4) begin
         bit last = 0;
         step_branches(40, 25);
+        if (enable >= 0) begin
+          expect_condition(!(low_before && dut_out.disp_ready !== 1'b1),
+                           $sformatf("disp_ready low two cycles in a row while disabled bank %0d fills", bank));
+          low_before = dut_out.disp_ready !== 1'b1;
+        end
         if (dut_out.disp_ready === 1'b1) begin
           drv.disp[0] = make_uop(bank, -1, -1, -1, -1, tag >= 0, tag >= 0 ? 64'(tag) : rnd64(), open_mask());
           if (enable >= 0 && have + sent == DEPTH - 2) begin
-            drv.disp[1] = make_config(1, CFG_ADDR_CTRL, 64'(enable));
+            if (!hold_write) drv.disp[1] = make_config(1, CFG_ADDR_CTRL, 64'(enable));
             last = 1;
           end
           sent++;
@@ -2586,6 +2704,17 @@
         end
       end
       expect_depth(bank, DEPTH - 1, "masked fill");
+
+      // Release by the stalled link, oldest entry first
+      if (hold_write) begin
+        start = cycle;
+        while (used_entries(bank) == DEPTH - 1) begin
+          if (cycle - start > 20) fail($sformatf("disabled full bank %0d not released on a stalled link", bank));
+          step_branches(0, 25);
+          tick();
+        end
+        write_ctrl(enable);
+      end
     endtask
 
     task resolve_all_but(int keep);
@@ -2605,7 +2734,8 @@
 
     // Even rounds hold the entries on one scalar tag until the end. Odd
     // rounds disable issue and enable it as the bank fills, so the entries
-    // issue in age order under resolves.
+    // issue in age order under resolves. Every second odd round holds the
+    // enabling write back until the stalled link has released the bank.
     task full_mask_rounds(int bank, int rounds);
       for (int b = 0; b < MASK_W; b++) open_reuse_at[b] = 0;
       for (int r = 0; r < rounds; r++) begin
@@ -2639,7 +2769,7 @@
           idle(urange(4, 12));
         end else begin
           write_ctrl(4'hf & ~(4'b1 << bank));
-          fill_masked(bank, -1, 4'hf);
+          fill_masked(bank, -1, 4'hf, r % 4 == 3);
           resolve_all_but(1);
           kill_resolved();
           idle(urange(2, 10));
@@ -2865,6 +2995,7 @@
         "directed_c": test_directed_c();
         "directed_d": test_directed_d();
         "directed_e": test_directed_e();
+        "directed_f": test_directed_f();
         default:      fail({"unknown test ", test_name});
       endcase
       $display("FIGURE cycles %0d", cycle);
--- a/tests/unit/top/tb_top.sv
+++ b/tests/unit/top/tb_top.sv
@@ -288,7 +288,7 @@
   // Sequence
   // ------------------------------------------------------------------------
 
-  localparam logic [63:0] ID_WORD = CFG_ID_BASE | 64'd24;
+  localparam logic [63:0] ID_WORD = 64'h5649_5131_0000_0100 + 64'd24;
 
   initial begin
     retire_t expected [$];
@@ -339,12 +339,15 @@
     lane1(2'd0, 1'b1, make_payload(0, 3'b000, 0, 7'd0, 7'd0, 32'h1), 1'b0, 64'h0, '0, 16'h0, 7'd0);
     transfer();
 
-    // D waits in bank 3 until the bank is enabled again
+    // D waits in bank 3 while the link stays open, until the bank is enabled again
     lane0(2'd3, 1'b0, make_payload(0, 3'b000, 0, 7'd0, 7'd0, 32'h0), 1'b0, 64'h2222_0000_0000_00d0, '0, 16'h000d, 7'd6);
     transfer();
     issued_d = issued.size();
-    idle(10);
-    expect_that(issued.size() == issued_d, "bank 3 issued while disabled");
+    repeat (10) begin
+      expect_that(disp_ready, "disp_ready low while bank 3 is disabled");
+      idle(1);
+    end
+    expect_that(issued.size() == issued_d, "bank 3 issued while disabled with disp_ready high");
     lane0(2'd0, 1'b1, make_payload(0, 3'b000, 1, 7'd0, 7'd0, 32'h1), 1'b0, 64'hf, '0, 16'h0, 7'd0);
     transfer();
     idle(16);
