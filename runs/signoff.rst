.. ==========================================================================
.. signoff.rst : record of the full sign-off runs
.. ==========================================================================

==================
Full sign-off runs
==================

1. Runs
=======

Three full runs of ``signoff run signoff/viq.toml`` were made on routed
layouts of the DEPTH 24 netlist, each on a copy of the final DEF, GDS and
netlist taken from ``build/pnr`` (``-D layout=build/snapN``) so that the
flow could go on meanwhile. The first two decided the fixes below, and the
third passed.

=====  =============================================  ====================================
Run    Layout                                         Verdict
=====  =============================================  ====================================
full1  copies taken while the flow was rerunning      stopped: files of two flow runs
full2  routed, scan-output fix (flow of 8571622)      stopped: failing items below
full3  after the hold ECO (flow of 487c786)           SIGNOFF PASS
=====  =============================================  ====================================

2. Findings and fixes
=====================

The first run read a DEF of one flow run with a GDS and netlist of
another, so its equivalence and netlist checks failed on bank 0 (175
registers). Equivalence checking of the matching netlist of the next flow
run against the RTL passed, so that run was stopped and only its other
findings kept: 16 ``scan_out`` nets with two drivers (structure). The
stitching stage then removed the tie buffers that it had left behind
(R19 of Pearlwort-VIQ design review).

The second run failed on two points. The workload failed at cycle 2 on
the final netlist, in the gate-level, power and IR checks, because the
testbench compared ``scan_out`` with zero while the stitched netlist shows
the chains there (R20). Hold at the fast corner missed by 0.67 ps on one
input-port path, which the hold ECO mended (``eco_hold.rst``, R21). Its
constraint audit had not ended after 30 minutes on one thread when it was
stopped, so ``patience = 3`` was set for the third run.

3. Result
=========

The third run (``build/signoff/full3``, 43 min 49 s with ``-j 8`` and
``--record``) ended as below, and ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 654 s
   PASS  rtl          7 of 7 items passed, 1092 s
   PASS  power        3 of 3 items passed, 1416 s
   PASS  gatesim      24 of 24 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1587 s
   PASS  ir           2 of 2 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  clocks       10 of 10 items passed, 2606 s
   PASS  sdc          20 of 20 items passed, 2608 s
   SIGNOFF PASS viq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack of each mode and corner is listed below in ps.

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +44.9        +24.4
func   TT      +292.2       +14.5
func   FF      +343.1       +8.0
shift  SS      +5,626.5     +24.4
shift  TT      +5,733.2     +14.5
shift  FF      +5,793.8     +8.0
=====  ======  ===========  ==========

The other main figures of the run are listed below. Figures through the
register files rest on their typical-only view and are estimates.

==================================  ===================================
Figure                              Value
==================================  ===================================
Clock latency (slow corner)         276 ps (limit 350)
Clock skew                          20.4 ps (limit 80)
Port-register spread from the mean  9.6 ps (limit 55)
Clock-pin slew at typical           29.0 ps (limit 60)
Power at the workload (TT)          44.9 mW, of which macros 13.7 mW
Static IR drop, VDD                 11.8 mV, 1.69% (limit 2.4%)
Static IR drop, VSS                 11.1 mV, 1.58% (limit 2.4%)
Utilization, routed                 55.4%
Die and core                        22,025 and 20,736 um2
Placed cells                        70,871
Router violations                   0
Workload throughput                 1,999 per 1,000 cycles
Throughput, every tag at 8 cycles   2,000 per 1,000 cycles
==================================  ===================================

The macro power of 13.7 mW is the 13.6 mW that the limits add, plus the
pin switching that the run-time views without power tables leave (R7).
The drop maps of both rails on the workload's activity are
``ir_before_VDD.png`` and ``ir_before_VSS.png`` in this folder, drawn by
``scripts/ir_maps.py`` from a rerun of this layout (run ``base_ir``,
identical figures). Both rails were within the budget, and the hot spots
were cleared on a later grid (``ir_fix.rst``). The worst VDD drop lies at the
bank 0 payload macros in the southeast and the worst VSS drop at the odd
commit-queue macro in the northwest, the points farthest from the bumps
of each rail. Beside them, the uniform-activity estimate at floorplan read
1.59% and 1.72% (``ir_estimate.rst``).

4. The project's own checks
===========================

The full run above was started by hand on the copied layout, and the
checks below by their own make targets, so ``make signoff``, which chains
the rebuild, the full run and these checks, was not run as one command.
The project's own scripts of ``signoff.mk`` ran on the same final netlist
and layout (``make scan-shift xprop clock-report vt-share utilization``,
and ``scripts/ir_maps.py`` on the run's voltage files), and all passed.
Their results are listed below.

=================================  ==============================================
Check                              Result
=================================  ==============================================
Scan shift through every chain     16 chains of 648 and 649 flops, pattern intact
Four-state run after reset         no unknown control output, one micro-op issued
                                   and retired
Insertion delay, slow corner       284.3 ps (limit 350)
Skew, slow, typical, fast          20.3, 17.4, 17.0 ps (limit 80)
Port-register spread               8.7, 7.1, 8.8 ps (limit 55)
Clock-pin slew at typical          30.1 ps (limit 60)
SLVT share of the final netlist    6.2% of 70,871 cells (limit 25%)
Utilization, placed and routed     53.2% and 55.4% (target 54%)
Drop maps                          VDD 11.81 mV, VSS 11.05 mV
=================================  ==============================================

The final netlist holds 68.1% RVT, 25.7% LVT and 6.2% SLVT cells, because
the repairs after synthesis take RVT where a path has time. Synthesis
itself uses LVT and SLVT alone (``synth_first.rst``).

5. Final grid, run rec1
=======================

The layout of the final grid (flow of aaf9cef: widened top straps, dense
M7 columns, clock buffers on the M5 straps, a buffer for each scan
output) was built in ``build/pnr`` with the hand-off views, and the full
run was made on it with ``--record`` (``build/signoff/rec1``), which
renewed ``signoff.csv``. It gave SIGNOFF PASS, 29 checks passed, with
frozen, antenna, levels and faults not applicable and the record check
left out by ``--record``. The slack of each mode and corner is listed
below in ps.

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   SS      +43.9        +19.6
func   TT      +303.7       +13.9
func   FF      +343.8       +7.0
shift  SS      +5,644.9     +19.6
shift  TT      +5,748.1     +13.9
shift  FF      +5,807.9     +7.0
=====  ======  ===========  ==========

The three worst setup paths at SS all lie in the commit queue, from its
head and first-entry pointers through the retire count's adders to the
free vector, the pair-ready flags and the tail pointer. Each has 25 to 27
cells in the northwest, under one tap, so logic depth limits them, not
wires or the clock.

.. code-block:: text

   u_commit_queue.head_q[2]     -> u_commit_queue.free_q[7]        27 cells  +43.9 ps
   u_commit_queue.first_q[1][0] -> u_commit_queue.pair_ready_q[1]  25 cells  +50.0 ps
   u_commit_queue.first_q[2][0] -> u_commit_queue.tail_q[6]        24 cells  +52.7 ps

The worst hold path at FF runs from the input ``disp_l1_br_mask[3]``
through four hold buffers to ``u_dispatch.mask_q[9]``, at +7.0 ps. The
hold ECO pads every endpoint to 8 ps on the flow's extraction, and
sign-off reads this one 1.0 ps lower. Against ``full3`` the run lost
1.0 ps of setup at SS and 1.0 ps of hold at FF.

The clock and power figures of the run are listed below, with the
project's own clock report beside them.

==================================  ===========================================
Figure                              Result
==================================  ===========================================
Insertion delay, SS                 282.8 ps (own: 295.7 ps, latest register)
Skew                                26.6 ps (own: 26.1, 21.4, 19.0 ps)
Port-register spread                13.5 ps (own: 13.2, 11.8, 10.7 ps)
Clock-pin slew at TT                26.1 ps (own: 28.2 ps)
Power on the workload, TT           44.76 mW (macros 13.69, clock 5.87)
Leakage                             0.10 mW
Static drop, VDD and VSS            8.91 mV (1.27%), 8.64 mV (1.23%)
Cells, synthesized and placed       60,356 and 71,228
Routed utilization                  55.4%
==================================  ===========================================

The project's own checks passed on the same layout: scan shift through all
16 chains (15 of 649 flops, one of 648), the four-state run after reset,
the clock report at three corners, SLVT share 5.7% of 71,228 cells (LVT
26.0%, RVT 68.3%), utilization 53.3% placed and 55.4% routed, the
floorplan and feed point checks, and the drop maps
(``ir_fix.rst``).

6. One clean make signoff, run clean
====================================

``make signoff`` was run once from a fresh clone of commit 038b470, with
``build/`` a link to an empty folder, at the default thread count. It
synthesized, laid out the block to GDS with the hold ECO, made the
register files' run-time views and the LEF and Liberty views, ran the
full sign-off without ``--record`` (``build/signoff/viq``, called
``clean``), and then every project script, the hand-off and the tests of
the own checks. It exited 0 after 3,522 s; the sign-off run itself took
about 2,220 s. Its closing lines were these.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  record       20 of 20 items passed, 0 s
   FLOORPLAN CHECK PASS
   SOURCES CHECK PASS
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow)
   CLOCK REPORT PASS (typical)
   CLOCK REPORT PASS (fast)
   VT SHARE PASS: SLVT 5.7% of 71228 cells, limit 25%
   UTILIZATION PASS: routed 55.4%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   the view checks rejected all four faulty views
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 3522 s

The synthesized netlist, every stage's DEF and the final netlist equal
byte for byte those of the working build at the same flow, and the
figures of ``clean`` equal those of ``rec1`` (section 5), so the build
repeats at its pinned thread count (four layout threads, set in
``flow/settings.tcl``; synthesis gave the same netlist at four and eight
threads). The rebuilt views equal the committed ones.

7. Release 1.1, run rec2
========================

Release 1.1 adds the fine clock gates (``release_1_1.rst``). A partial
run ``q1`` (power, clocks, slack, electrical and goals) on the gated
layout passed first and gave 38.98 mW. The LEF and Liberty views were
then rebuilt and committed, the power goal of 40.0 mW added to
``signoff/viq.toml``, and ``signoff run signoff/viq.toml --record`` run on
the layout of commit 2bc310f (``rec2``). Its closing lines were these.

.. code-block:: text

   PASS  power        3 of 3 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  clocks       10 of 10 items passed, 2859 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=38.98 ... setup_slack_ns=0.056144 hold_slack_ns=0.008208
   SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures against release 1.0's are in ``release_1_1.rst``. The
project's scripts on the same layout passed: scan shift through the 16
chains (7 of 654 flops and 9 of 653), the four-state reset run,
utilization (53.0% placed, 56.7% routed, at most 57%) and SLVT share
(9.0%).

8. Clean make signoff of 7904593, run clean11 (failed)
======================================================

``make signoff`` was run from a fresh clone of commit 7904593 with
``build/`` a link to an empty folder. The synthesized netlist, every
stage's DEF and the final database equalled those of the working build
byte for byte, and every project script passed, but the sign-off run
failed one check.

.. code-block:: text

   FAIL  rebuilt: views/viq_slow.lib: 1 entries differ from build/handoff/lib/viq_slow.lib: (its groups)
   SIGNOFF FAIL viq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   HANDOFF CHECKS PASS
   SIGN-OFF FAIL:signoff
   make signoff exit 2, wall 4,251 s

The committed models had their table indices 0.2 to 0.3 ps away from the
clean build's (``319.647`` against ``319.321``) at every corner. In the
working build the ECO stage had rerun after a comment change, so the
layout was newer than the timing stage's SPEF, and the hand-off then
extracted a SPEF of its own without any corner's views, the same file
for all three corners. The models built on it were committed, and run
``rec2`` compared them with themselves. Commit a49c29d makes the
hand-off SPEF depend on the timing stage of its corner and removes the
fallback extraction. The views rebuilt from the timing stage's SPEF
equal the clean build's, and were committed.

9. Clean make signoff of a49c29d, run clean12
=============================================

``make signoff`` was then run from a fresh clone of commit a49c29d, with
``build/`` a link to an empty folder, at the default thread count. It
rebuilt the same layout byte for byte, built the views from the timing
stage's SPEF, and ran the full sign-off without ``--record``
(``build/signoff/viq``, called ``clean12``), every project script, the
hand-off and the tests of the own checks. It exited 0 after 4,222 s; the
sign-off run itself took 2,568 s. Its closing lines were these.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   FLOORPLAN CHECK PASS
   SOURCES CHECK PASS
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow)
   CLOCK REPORT PASS (typical)
   CLOCK REPORT PASS (fast)
   VT SHARE PASS: SLVT 9.0% of 71465 cells, limit 25%
   UTILIZATION PASS: routed 56.7%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   the view checks rejected all four faulty views
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 4222 s

Its figures equal those of ``rec2`` (power 38.98 mW, setup +56.1 ps,
hold +8.2 ps, drop 7.97 mV), so the record check passed against
``runs/signoff.csv``, and the rebuilt check passed on the committed
views.

``signoff run signoff/viq.toml --release`` was then run on the same build
(``build/signoff/release``). It gave SIGNOFF PASS with 30 passed and
``release`` true in its report, with nothing open or pending. The main
bench alone reached 100% of lines (644) and branches (159) and caught 26
of 30 and 17 of 20 mutants, with the seven survivors of ``bench.rst``,
section 5.

10. Release 1.2, run rec3
=========================

Release 1.2 gives each bank DEPTH − 1 rows, sizes the core from the new
netlist and stitches the chains by clock leaf (``release_1_2.rst``).
Before it, a partial run ``first12`` (power and drop only) on the first
routed layout of the new outline gave 38.46 mW and a drop of 10.09 mV on
VDD and 7.97 mV on VSS, and so solved the drop before timing closure.
The layout then needed no closure step beyond the flow's own ECO. The
LEF and Liberty views were rebuilt and committed (a40790d), the goals of
38.98 mW and 21,454 um2 set in ``signoff/viq.toml``, and
``signoff run signoff/viq.toml --record`` run on that layout (``rec3``,
2,962 s). Its closing lines were these.

.. code-block:: text

   PASS  power        3 of 3 items passed, 1365 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  sdc          20 of 20 items passed, 2950 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=56940 die_area_um2=21453 ... power_mw=38.503 ...
            setup_slack_ns=0.030113 hold_slack_ns=0.008161
   SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, levels, faults, record

An earlier start of the same run was stopped after a few seconds,
because the GDS of the build was still release 1.1's; ``make final``
then merged the new one before the run was started again. The project's
scripts on the same layout passed: the floorplan check with the straps
under each bump, the feed point check, scan shift through the 16 chains
(3 of 636 flops and 13 of 635), utilization (53.2% placed, 56.2% routed,
at most 57%) and SLVT share (3.4%). The equivalence of the placed
netlist with the RTL was proved (``make equiv``, EQUIVALENT).

11. Clean make signoff of b5d754e, run clean13
==============================================

``make signoff`` was then run from a fresh clone of commit b5d754e, with
``build/`` a link to an empty folder, at the default thread count. It
rebuilt the synthesized netlist, every stage DEF and the LEF byte for
byte equal to the working build's, ran the full sign-off without
``--record`` (``build/signoff/viq``, called ``clean13``), every project
script, the hand-off and the tests of the own checks. It exited 0 after
4,333 s; the sign-off run itself took 2,672 s. Its closing lines were
these.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   FLOORPLAN CHECK PASS
   SOURCES CHECK PASS
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow)
   CLOCK REPORT PASS (typical)
   CLOCK REPORT PASS (fast)
   VT SHARE PASS: SLVT 3.4% of 67679 cells, limit 25%
   UTILIZATION PASS: routed 56.2%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   the view checks rejected all four faulty views
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 4333 s

Its figures equal those of ``rec3`` (power 38.50 mW, setup +30.1 ps,
hold +8.2 ps, drop 11.11 mV on VDD), so the record check passed against
``runs/signoff.csv``, and the rebuilt check passed on the committed
views.

``signoff run signoff/viq.toml --release`` was then run on the same build
(``build/signoff/release``). It gave SIGNOFF PASS with 30 passed and
``release`` true in its report, with nothing open or pending. The main
bench alone reached 100% of lines (635) and branches (158) and caught 27
of 30 and 19 of 20 mutants, with survivors 4, 5, 23 and 94 of
``bench.rst``, section 6.2.

12. ECO 1, runs eco_layout and eco_rec1
=======================================

ECO 1 has its own configuration, ``signoff/viq_eco1.toml`` (level
``viq_eco1``), which includes the locked ``signoff/viq_eco1.limits.toml``
with level ``viq``'s limits. It reads the patched RTL and testbench
copies, the patched RTL's synthesized netlist for equivalence, and the
ECO layout, frozen against release 1.2's final DEF. Run ``eco_layout``
(``--only`` the layout, equivalence and timing checks) passed its 13
checks first. Run ``eco_rec1`` (``--record``, commit 96afc24, 3,487 s)
then gave the verdict below and wrote the 18 figures of level
``viq_eco1`` into ``signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS viq_eco1: 30 passed; not applicable: antenna, levels, faults, record

The goals gave 9 cells added, none moved or resized, 21 nets rerouted,
38.503 mW and 21,453 um2. The figures beside release 1.2's are in
``eco1.rst``. Release 1.2's own checks of the final layout, run on the
ECO layout with the folders of ``make eco-signoff``, passed as well:
scan shift, the four-state reset run, the clock report at three corners,
SLVT share, utilization, the drop maps and split, the hand-off and its
view checks.

13. Clean make signoff of 556559b, run clean14
==============================================

``make signoff`` was then run from a fresh clone of commit 556559b,
with ``build/`` a link to an empty folder, at the default thread count.
It rebuilt release 1.2 (synthesized netlist and final DEF byte for byte
equal to the working build's), ran release 1.2's full sign-off without
``--record`` and its project scripts, then ECO 1 (final DEF equal to the
working build's), its views, its full sign-off without ``--record`` and
its project scripts. It exited 0 after 8,414 s; the two sign-off runs
took 3,209 s and 2,796 s. Its closing lines were these.

.. code-block:: text

   SIGNOFF PASS viq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGN-OFF SCRIPTS PASS (release 1.2's checks and the tests of every own check)
   SIGNOFF PASS viq_eco1: 31 passed; not applicable: antenna, levels, faults
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow, typical, fast)
   VT SHARE PASS: SLVT 3.4% of 67688 cells, limit 25%
   UTILIZATION PASS: routed 56.3%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   VIEW COMPARE PASS
   ECO 1 SIGN-OFF SCRIPTS PASS
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 8414 s

The clone stood where the lock could not be found when release 1.2's run
began, so its lock check was not applicable. With the lock reachable
beside the clone, ``signoff run signoff/viq.toml --only lock`` on the same
build passed, and ECO 1's run passed its lock check. Both record checks
passed against ``signoff.csv`` (levels ``viq`` and ``viq_eco1``), and both
rebuilt checks passed on the committed views.

14. Release 1.3, run release_eco1
=================================

``signoff run signoff/viq_eco1.toml --release`` was then run on the
``clean14`` build (``build/signoff/release_eco1``, 2,821 s). It gave
SIGNOFF PASS with 31 passed and ``release`` true in its report, with
nothing open or pending. The main bench alone reached 100% of lines and
branches and caught 27 of 30 and 19 of 20 mutants, with survivors 4, 5,
23 and 94 (``bench.rst``, sections 6.2 and 7.3; 23 is caught by the
extra deep run, which does not count at a release).

15. Release 1.4, runs rec_1ghz and rec_900
==========================================

Release 1.4 has two configurations on one layout: ``signoff/viq.toml``
(level ``viq``, 900 MHz) and ``signoff/viq_1ghz.toml`` (level
``viq_1ghz``, 1.0 GHz), which includes the locked
``signoff/viq_1ghz.limits.toml``. Both read the same design files, the
final layout of commit 799f26d and the views of ea7abc6, and set the
period of the functional mode through ``CORE_PERIOD_PS``. Run
``rec_1ghz`` and then ``rec_900``, both with ``--record``, gave the
verdicts below and wrote 18 figures of each level into ``signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS viq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: power_mw=42.178 period_ns=1 setup_slack_ns=0.038848 hold_slack_ns=0.009094

   SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: power_mw=37.957 period_ns=1.111 setup_slack_ns=0.14985 hold_slack_ns=0.009094

The baseline of the folded RTL at 1.0 GHz (``rec_base_1ghz``, commit
bb900bc with the configuration of 59afef0, ``baseline_1_4.rst``) failed
only its power goal, at 43.789 mW, and the rebuilt check, since its views
were not built. ``release_1_4.rst`` sets both grades beside release 1.3.

16. Clean make signoff of ae465af, run clean15
==============================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a fresh clone of
commit ae465af, with ``build/`` a link to an empty folder. It
synthesized and laid out the block once, with the netlist, final DEF,
LEF, Liberty and SDC views byte for byte equal to the working build's
and the GDS equal but for its date records (BGNLIB and BGNSTR), and ran
both configurations with ``--release``.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq took 1620 s
   SIGNOFF PASS viq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   VIEW CHECK FAIL: can't read "core_period": no such variable
   HANDOFF CHECKS FAIL: timing-slow timing-typical timing-fast
   the check did not run or missed the fault changed-arc
   SIGN-OFF FAIL: handoff-checks test-signoff-scripts
   make signoff exit 2, wall 3774 s

Both runs reported ``release`` true, with the lock and record checks
passing, but two of the project's scripts failed. The Liberty timing
check of the views evaluates only the clock, uncertainty, load and
derate lines of the constraints, and since the period became a variable
its ``create_clock`` line named an unset variable. The check now also
evaluates plain variable settings (commit ce76a8a), and passes at the
three corners with its fault case caught. The other scripts passed:
floorplan and feed points, scan shift, the four-state run, the clock
report, SLVT share, utilization, drop maps and split at both grades, the
hand-off of both grades, the LEF comparison with release 1.3 and the
hold-buffer count, and the fault cases of each up to the view checks.
The fault cases of the grade hand-off and of the LEF comparison did not
run, since make stopped at the failed one before them. Commit ae465af is
therefore not a release.

17. Release 1.4, clean make signoff of ce76a8a, run clean16
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` was run again from a fresh clone
of commit ce76a8a, with ``build/`` a link to an empty folder. The
synthesized netlist, final DEF, final netlist and the LEF, Liberty and
SDC views came out byte for byte equal to the working build's. Both
sign-off runs passed with ``--release``, and every project script and
the fault case of each passed.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq took 1452 s
   SIGNOFF PASS viq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq_1ghz took 1442 s
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow, typical, fast)
   VT SHARE PASS: SLVT 8.6% of 68836 cells, limit 25%
   UTILIZATION PASS: routed 56.3%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   LEF COMPARE PASS: build/handoff/lef/viq.lef equals release 1.3's abstract apart from the layout stamp
   HOLD BUFFERS PASS: 3634 hold buffers, at most 3883
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 3641 s

Both reports give ``release`` true, with nothing left out or pending, and
their lock, record and rebuilt checks passed. The hand-off manifest names
both runs.

.. code-block:: text

   900mhz      build/signoff/viq
               SIGNOFF PASS viq: 30 passed; not applicable: antenna, faults,
               frozen, levels
               power 37.96 mW, worst drop 8.27 mV (1.18%)
   1ghz        build/signoff/viq_1ghz
               SIGNOFF PASS viq_1ghz: 30 passed; not applicable: antenna,
               faults, frozen, levels
               power 42.18 mW, worst drop 9.2 mV (1.31%)

Release 1.4 is commit ce76a8a. The ``--release`` runs were made by
``make signoff`` itself on the clean build, in place of a separate
``signoff run --release`` on each configuration after it, so that the
build was signed off once at each grade.

18. Release 1.5, runs rec15_1ghz and rec15_900
==============================================

Release 1.5 keeps the two configurations of release 1.4 on one layout,
now the final layout of commit 46b70bc with the spares and the metal ID
row, and its views. Both configurations list the metal ID
unit and the two tie-cell models among the design and bench files. Run
``rec15_1ghz`` and then ``rec15_900``, both with ``--record``, passed
29 checks each, with frozen, antenna, levels, faults and record not
applicable, and wrote 18 figures of each level into ``signoff.csv`` in
place of release 1.4's.

=========================  ===============  ===============
Figure                     ``rec15_900``    ``rec15_1ghz``
=========================  ===============  ===============
``power_mw``               38.5008          42.7811
``period_ns``              1.111            1
``setup_slack_ns``         0.139626         0.028626
``hold_slack_ns``          0.008189         0.008189
``cell_area_um2``          10114.3          10114.3
``synth_cells``            57344            57344
``bench_uops_per_kcycle``  1999             1999
=========================  ===============  ===============

``release_1_5.rst`` sets both grades beside release 1.4.

19. Release 1.5, clean make signoff of ae06d55, run clean17
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a fresh clone of
commit ae06d55, with ``build/`` a link to an empty folder, on a machine
whose build folders held nothing of the earlier runs. The synthesized
netlist, the placed and final DEF, the final netlist and the LEF,
Liberty, SDC and spare-table views came out byte for byte equal to the
working build's, and the GDS equal but for its date records (BGNLIB and
BGNSTR). Both sign-off runs passed with ``--release``, and every project
script and the fault case of each passed.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq took 1443 s
   SIGNOFF PASS viq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq_1ghz took 1320 s
   FLOORPLAN CHECK PASS
   SOURCES CHECK PASS
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow)
   CLOCK REPORT PASS (typical)
   CLOCK REPORT PASS (fast)
   VT SHARE PASS: SLVT 8.9% of 69478 cells, limit 25%
   UTILIZATION PASS: routed 57.0%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   LEF COMPARE PASS: build/handoff/lef/viq.lef equals release 1.4's abstract apart from the layout stamp
   HOLD BUFFERS PASS: 3407 hold buffers, at most 3883
   SPARE REACH PASS: every cell within 30.0 um of each of 11 spare kinds, worst 27.16 um (xor2)
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 3561 s

The utilization script prints the routed figure to one decimal; the
sign-off placement check gives it as 56.985%. Both reports give
``release`` true, with nothing left out or pending, and their lock,
record and rebuilt checks passed, the spare table's among them. The
hand-off manifest names both runs.

.. code-block:: text

   900mhz      build/signoff/viq
               SIGNOFF PASS viq: 30 passed; not applicable: antenna, faults,
               frozen, levels
               power 38.5 mW, worst drop 8.36 mV (1.19%)
   1ghz        build/signoff/viq_1ghz
               SIGNOFF PASS viq_1ghz: 30 passed; not applicable: antenna,
               faults, frozen, levels
               power 42.78 mW, worst drop 9.29 mV (1.33%)

Release 1.5 is commit ae06d55. Its figures equal those of runs
``rec15_900`` and ``rec15_1ghz`` (section 18) in every field of
``signoff.csv``.

20. Release 1.6, runs rec16_1ghz and rec16_900
==============================================

Release 1.6 keeps the two configurations of release 1.5 on one layout,
now the final layout of commit f75c2d6 with the kill-edge allocation,
the reset-edge clear of ``disp_ready`` and the register files' check
derate, and its views. Run ``rec16_1ghz`` and then ``rec16_900``, both
with ``--record`` and ``-j 12``, passed 29 checks each, with frozen,
antenna, levels, faults and record not applicable, and wrote 18 figures
of each level into ``signoff.csv`` in place of release 1.5's.

=========================  ===============  ===============
Figure                     ``rec16_900``    ``rec16_1ghz``
=========================  ===============  ===============
``power_mw``               38.8715          43.1937
``period_ns``              1.111            1
``setup_slack_ns``         0.153104         0.042103
``hold_slack_ns``          0.005832         0.005832
``cell_area_um2``          10113.9          10113.9
``synth_cells``            57678            57678
``bench_uops_per_kcycle``  1999             1999
=========================  ===============  ===============

The rtl check of both passed with a note that one of 32,506 compare
points, ``u_dispatch.disp_ready``, rests on 20,000 random cycles rather
than a proof. ``release_1_6.rst`` sets both grades beside release 1.5.

21. Release 1.6, clean make signoff of 06412e6, run clean18
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a fresh clone of
commit 06412e6, with ``build/`` a link to an empty folder and HOME an
empty temporary folder. The synthesized netlist, the placed and final
DEF, the final netlist and the LEF, Liberty, SDC and spare-table views
came out byte for byte equal to the working build's, and the GDS equal
but for its date records (BGNLIB and BGNSTR). Both sign-off runs passed
with ``--release``, and every project script and the fault case of each
passed; the FAIL lines of the log belong to the fault cases.

.. code-block:: text

   SIGNOFF PASS viq: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq took 1542 s
   SIGNOFF PASS viq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off run of viq_1ghz took 1554 s
   FLOORPLAN CHECK PASS
   SOURCES CHECK PASS
   SCAN CHECK PASS
   XPROP PASS
   CLOCK REPORT PASS (slow)
   CLOCK REPORT PASS (typical)
   CLOCK REPORT PASS (fast)
   VT SHARE PASS: SLVT 8.9% of 69738 cells, limit 25%
   UTILIZATION PASS: routed 57.0%, target 54%, at most 57%
   HANDOFF CHECKS PASS
   LEF COMPARE PASS: build/handoff/lef/viq.lef equals release 1.4's abstract apart from the layout stamp
   HOLD BUFFERS PASS: 3205 hold buffers, at most 3883
   SPARE REACH PASS: every cell within 30.0 um of each of 11 spare kinds, worst 27.16 um (aoi22)
   SIGN-OFF SCRIPTS PASS
   make signoff exit 0, wall 3840 s

The utilization script prints the routed figure to one decimal; the
layout's cells stand 3.3 um2 under the 57% rule (56.98%). Both reports
give ``release`` true, with nothing left out or pending, and their lock,
record and rebuilt checks passed. The hand-off manifest names both runs.

.. code-block:: text

   900mhz      build/signoff/viq
               SIGNOFF PASS viq: 30 passed; not applicable: antenna, faults,
               frozen, levels
               power 38.87 mW, worst drop 9.72 mV (1.39%)
   1ghz        build/signoff/viq_1ghz
               SIGNOFF PASS viq_1ghz: 30 passed; not applicable: antenna,
               faults, frozen, levels
               power 43.19 mW, worst drop 10.8 mV (1.54%)

Release 1.6 is commit 06412e6. Its figures equal those of runs
``rec16_900`` and ``rec16_1ghz`` (section 20) in every field of
``signoff.csv``.
