# ==========================================================================
# rtl.patch : ECO 1 change to the release 1.2 RTL
# ==========================================================================
#
# Applied by eco/eco.mk to a copy of rtl/ under build/eco1/.

--- a/rtl/viq_dispatch.sv
+++ b/rtl/viq_dispatch.sv
@@ -78,7 +78,7 @@
   localparam int BUSY_N   = 1 << VTAG_W;
   localparam int CREDIT_W = CQ_IDX_W + 2;
 
-  localparam logic [63:0] ID_VALUE = CFG_ID_BASE | 64'(DEPTH);
+  localparam logic [63:0] ID_VALUE = CFG_ID_BASE | {48'b0, CFG_REVISION, 8'b0} | 64'(DEPTH);
 
   // ------------------------------------------------------------------------
   // Pin registers
@@ -371,7 +371,14 @@
     end
   end
 
-  assign issue_enable = ctrl_q;
+  // A disabled bank still selects once disp_ready has been low for two
+  // cycles in a row, so that micro-ops waiting on it can never hold the
+  // link, and the enabling write, closed. A single low cycle is credit
+  // pacing and releases nothing.
+  logic                                  stalled;
+
+  assign stalled      = ~disp_ready & ~accepted_q;
+  assign issue_enable = ctrl_q | {NUM_BANKS{stalled}};
 
   // Lane 1 reads after lane 0's write
   always_comb begin
--- a/rtl/viq_pkg.sv
+++ b/rtl/viq_pkg.sv
@@ -39,6 +39,7 @@
   localparam logic [7:0]  CFG_ADDR_ID   = 8'h00;
   localparam logic [7:0]  CFG_ADDR_CTRL = 8'h01;
   localparam logic [63:0] CFG_ID_BASE   = 64'h5649_5131_0000_0000;
+  localparam logic [7:0]  CFG_REVISION  = 8'h01;
   localparam logic [3:0]  CTRL_RESET    = 4'hf;
 
 endpackage
