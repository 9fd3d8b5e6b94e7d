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
``ir_signoff_VDD.png`` and ``ir_signoff_VSS.png`` in this folder, drawn by
``scripts/ir_maps.py``. Both rails are within the budget without any
hot-spot fix, so no map after a fix exists. The worst VDD drop lies at the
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
