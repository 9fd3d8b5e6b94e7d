.. ==========================================================================
.. release_1_6.rst : release 1.6, kill-edge allocation, reset-edge credit
..                   and the register files' check derate
.. ==========================================================================

=====================================================================
Release 1.6: kill-edge allocation, reset-edge credit, check derate
=====================================================================

Release 1.6 mends two faults of release 1.5's RTL and one constraint
that was weaker than the specification states, on release 1.5's outline,
pins, bumps, grid, spare groups and metal ID row, with one new layout
for both grades. This record gives each fault with the runs that showed
it and the runs after the fix, the layout runs that led to the kept
layout, and release 1.6 beside release 1.5 at both grades.

1. Faults and their runs
========================

1.1 Lanes allocated at a kill edge
----------------------------------

A kill of stored entries on link cycle k acts at the end of k + 1. A lane
outside the kill mask sent in cycle k is allocated at that edge, and must
take the index that the tail steps back to (Pearlwort-VIQ interface,
section 3.4). The commit queue formed the new tail from the oldest killed
bit's first index plus the allocations, but the entry-flag decode, the
head-window merge, the first index of a bit that the lane opens, the
word macros' write rows and the tail that dispatch gives each bank's
``cq_idx`` all still took the old tail. The lane was written past the new
tail, the entries between kept the removed micro-op's flags (not done),
and retirement stopped for good.

From commit a0b54a5 all of them take ``alloc_base``, the oldest killed
bit's first index at a kill edge and the tail otherwise, and
``alloc_pos``, that entry's distance from the head at a kill edge and the
count otherwise. Both are selected by the same one-hot pick as the kill
outcome (Pearlwort-VIQ specification, section 14.3).

1.2 ``disp_ready`` in the first cycle of reset
----------------------------------------------

The ``disp_ready`` register was cleared by the internal reset only, which
is the ``rst_n`` pin register inverted, so it fell one edge after the
first low sample of ``rst_n``. In the cycle after that sample the lane
completed its handshake and was then cleared with the dispatch pin
registers, so the micro-op was lost. From commit a0b54a5 the register is
also cleared by the ``rst_n`` pin, at the edge that samples it low, and
stays a registered output (interface, section 3.9).

1.3 Runs before and after
-------------------------

The locked testbench was copied in at commit f7535f7. On the RTL of
release 1.5 three of its runs fail, in Verilator (``make tb-reset``,
``tb-directed_b``, ``tb-directed_d``):

.. code-block:: text

   reset:      BENCH FAIL cycle 20: MISMATCH port disp_ready expected 'h0 actual 'h1
   directed_b: BENCH FAIL cycle 28: MISMATCH port iss_b2_cq_idx expected 'h3 actual 'h4
   directed_d: BENCH FAIL cycle 366: MISMATCH port disp_ready expected 'h0 actual 'h1

On the mended RTL the runs below pass.

====================================  ====================================
Run                                   Result
====================================  ====================================
``make tb-runs`` (Verilator)          13 of 13 pass
``make sim-runs`` (four-state)        13 of 13 pass
``make deep-seeds``                   seeds 1 to 40 pass
``make test-stall``                   8 of 8 rounds held
``make test-override-mutants``        6 of 6 caught
``make test-unit-cq``                 pass
``make test-unit-bank``               pass
``make test-full-bank``               pass
``ci_1ghz``, sign-off of the RTL      lock 3/3, design 14/14, bench 15/15,
                                      coverage 100% of lines and
                                      branches, mutants 90% (survivors 4
                                      and 5) and 95% (survivor 94)
====================================  ====================================

``ci_1ghz`` is ``signoff run signoff/viq_1ghz.toml --only
lock,design,bench,coverage,mutants``.

The survivors are release 1.5's: mutants 4 and 5 invert the clock of an
entry gate and of the odd commit-queue macro, which zero-delay simulation
cannot see, and mutant 94 holds ``resolve_valid`` high in the slot mask
update, argued equivalent while ``scan_en`` is low and not proved. Mutant
23 is caught only by the extra deep run. The bench's pending rows were
dropped with the fix, since every run passes.

The unit testbench of the commit queue (``tests/unit/cq``) has its own
reference model and passes on the mended queue; it sends no lane at a
kill edge, so the fault is covered by the main bench alone: its
``directed_b`` cases and its random traffic, whose kills may come in a
cycle that also sends lanes (``tb/viq_bench.sv``, the cancel driver).

2. Check derate of the register files
=====================================

The register files have a typical view only. The constraints derated
their arcs by 10% (``-cell_delay``), which scales the clock-to-output arc
but not the setup and hold checks, so every path into the ten macros was
checked against the view's 50 ps setup and 50 ps hold. From commit
dff6a1e both mode files also set ``-cell_check`` derates of 1.10, early
and late. In OpenSTA, with one SS register into ``wen_in`` of
``fakeregfile_32x46`` at 1,000 ps, the requirements are:

=====================================  ============  ============
Derates                                Setup (ps)    Hold (ps)
=====================================  ============  ============
None                                   950.00        50.00
``-cell_delay`` 0.90 and 1.10          950.00        50.00
and ``-cell_check`` 1.10, both         945.00        55.00
=====================================  ============  ============

The layout tool gives the same three rows. The hand-off SDCs carry the
two lines. No input port's worst path ends on a register file, so no
figure of the hand-off Liberty models moves through them. In the final
layout 213 hold buffers pad paths into the macros (98 in release 1.5),
and the worst hold path at FF is a payload macro's write data
(``u_dispatch.payload_q[181]`` to ``u_bank3.u_payload_high.u_macro/
wdata_in[43]``) at +5.8 ps (section 4). The allowance was met on the
first layout, so no further attempt was needed.

3. Layout runs
==============

All runs are ``make final THREADS=4`` on the new netlist at 1.0 GHz, each
a full rebuild from synthesis in 2 to 5 minutes. Release 1.5 was rebuilt
from commit 16f74ee in its own folder beside them (``r15``), and gave its
released figures again (3,407 hold buffers, 10,114.3 um2 of cells).

3.1 Synthesis
-------------

==========================  ==================  ==================
Synthesis at 1.0 GHz, SS    Release 1.5 RTL     Release 1.6 RTL
==========================  ==================  ==================
Cells                       57,354              57,688
Cell area (um2)             9,248.1             9,270.5
Worst slack (ps)            −135.7              −171.1
Total negative slack (ps)   −5,519.5            −15,829.6
Dispatch, cell area         273.6               302.7
Commit queue, cell area     735.6               768.3
==========================  ==================  ==================

The worst path now runs from a branch bit's first index
(``u_commit_queue.first_q[1][2]``) through the kill pick, the allocation
row and its compare with the head pair's read rows into the forwarding
word (``fwd_even_word_q``). The tail that dispatch gives the banks now
comes through the same pick, and both units grew by about 30 um2.
Placement and repair close these paths (section 4).

3.2 First layout: over the utilization rule
-------------------------------------------

The first layout (``l16a``) met timing and missed the project's rule of
57% routed.

========================================  ============  ============
Figure                                    r15           l16a
========================================  ============  ============
Cells, final (um2)                        10,114.3      10,177.1
Placed / routed                           53.8% / 57.0%  53.9% / 57.3%
Hold buffers                              3,407         3,852
Setup at SS, sign-off, 1.0 GHz (ps)       +28.6         +42.1
Hold at FF, sign-off (ps)                 +8.2          +9.6
========================================  ============  ============

The 62.8 um2 split by unit as dispatch +33.6, commit queue +21.9, hold
buffers +26.5 and clock tree +25.9, against banks −55.0, scalar table
+20.0 and other repair −19.3. The log of the repair on global routes
showed 75 ends under the 5 ps hold margin, for which it inserted 781
hold buffers (release 1.5: 5 ends, 676 buffers): besides the margin, that
repair pads every end that meets hold narrowly, for coupling and
variation (RSZ-9495), although the hold ECO already pads every
fast-corner end under 9 ps on extracted wires.

3.3 Attempts
------------

========  ==================================================  ===========================================
Run       Change                                              Result
========  ==================================================  ===========================================
l16b      Hold repair may use the kit's hold buffer           4,381 hold buffers (270.4 um2), cells
          ``HB1xp67_ASAP7_75t_R``, which gives 15.5 to        10,188.9 um2, 57.4% routed: dropped
          23.4 ps at FF for 0.058 um2 against BUFx2's
          14.4 to 17.4 ps for 0.073 um2
l16c      ``repair_timing -recover_power 100`` and hold       11,594 um2 on global routes with the
          repair after the repair on global routes            macros and taps (l16a: 11,563): dropped
                                                              there
l16d      The repair on global routes pads only the ends      10,113.9 um2, 56.98% routed, 3,205 hold
          that miss the margin (``-hold_missed_only``)        buffers: kept (commit f75c2d6)
========  ==================================================  ===========================================

In l16d the repair on global routes inserted 76 hold buffers, and the
hold ECO found 60 fast-corner ends under 9 ps (worst −2.1 ps before,
+8.8 ps after, on estimates for the new cells) and added 60 delay cells.
The flow's own timing on extracted wires, one corner at a time, reads
setup +18.4 ps at SS and hold +8.2 ps at FF. The rule is met with about
3.3 um2 of cell area to spare, as in release 1.5.

The hold buffers of the kept layout by class, after the tree and final,
with release 1.5's from its record:

============================  ========  ========  =========  =========
Class                         1.5 tree  1.6 tree  1.5 final  1.6 final
============================  ========  ========  =========  =========
Input ports to pin registers  2,065     2,156     2,348      2,294
Input ports to other loads    0         0         0          1
``scan_in`` ports             51        65        62         73
Scan paths within one leaf    0         0         0          0
Scan paths across leaves      217       232       430        251
Functional, to register D     24        18        50         22
Functional, to macro inputs   95        209       98         213
Functional, other loads       270       351       419        351
Total                         2,722     3,031     3,407      3,205
============================  ========  ========  =========  =========

4. Release 1.5 against release 1.6
==================================

The figures of release 1.5 (runs ``rec15_900``, ``rec15_1ghz`` and
``clean17``, ``release_1_5.rst``) and of the one layout of release 1.6 at
each grade (runs ``rec16_900`` and ``rec16_1ghz``, which the clean run
``clean18`` rebuilt byte for byte) are listed below. Slacks are in ps at
the slow (SS), typical (TT) and fast (FF) corners, and each slack is the
worst of the register and port paths. The clock figures are sign-off's,
with the flow's clock report of the final layout in parentheses. Cells,
areas and hold buffers come from the project's scripts on the final
layout.

============================================  =====================  =====================  =====================  =====================
Figure                                        1.5 at 900 MHz         1.5 at 1.0 GHz         1.6 at 900 MHz         1.6 at 1.0 GHz
============================================  =====================  =====================  =====================  =====================
Cells, synthesized / final                    57,344 / 69,478        same layout            57,678 / 69,738        same layout
Registers                                     10,243                 10,243                 10,243                 10,243
Cell area, final (um2)                        10,114.3               10,114.3               10,113.9               10,113.9
SLVT share, final                             8.9%                   8.9%                   8.9%                   8.9%
Utilization, placed / routed                  53.8% / 56.99%         53.8% / 56.99%         53.9% / 56.98%         53.9% / 56.98%
Setup, func, SS                               +139.6                 +28.6                  +153.1                 +42.1
Setup, func, TT                               +294.4                 +183.4                 +301.9                 +190.9
Setup, func, FF                               +337.0                 +226.0                 +344.0                 +233.0
Hold, func, SS / TT / FF                      +26.1 / +16.3 / +8.2   same                   +22.1 / +15.0 / +5.8   same
Setup, shift, SS                              +5,598.3               same                   +5,632.7               same
Setup, shift, TT                              +5,721.5               same                   +5,743.4               same
Setup, shift, FF                              +5,789.7               same                   +5,808.1               same
Hold, shift                                   as func                as func                as func                as func
Insertion, SS                                 299.1 (315.1)          same                   303.1 (323.9)          same
Latest arrival, late edge, SS, clock report   337.6                  same                   347.0                  same
Skew, SS                                      38.6 (42.0)            same                   38.0 (39.6)            same
Port registers from the mean                  24.9 (25.2)            same                   14.6 (15.3)            same
Clock-pin slew, TT                            38.8 (40.4)            same                   42.0 (43.3)            same
Hold buffers, final                           3,407                  same                   3,205                  same
Power at the workload, TT (mW)                38.50                  42.78                  38.87                  43.19
Leakage (mW)                                  0.147                  0.147                  0.145                0.145
Drop, VDD                                     8.36 mV, 1.19%         9.29 mV, 1.33%         9.72 mV, 1.39%         10.8 mV, 1.54%
Drop, VSS                                     8.10 mV, 1.16%         9.01 mV, 1.29%         8.03 mV, 1.15%         8.92 mV, 1.27%
Throughput, workload / tags at 8 cycles       1,999 / 2,000          1,999 / 2,000          1,999 / 2,000          1,999 / 2,000
Lines and branches, main bench                100% / 100%            100% / 100%            100% / 100%            100% / 100%
Mutants caught, main bench, all / control     27 of 30 / 19 of 20    27 of 30 / 19 of 20    27 of 30 / 19 of 20    27 of 30 / 19 of 20
============================================  =====================  =====================  =====================  =====================

Every figure meets its limit or goal: hold buffers at most 3,883, SLVT
at most 25%, insertion at most 350 ps and skew at most 80 ps by the
clock report, port registers within 50 ps of the mean, slew at most
60 ps at TT, power at most 38.98 and 43.31 mW, drop at most 2.4% a rail,
and at least 1,990 micro-ops per 1,000 cycles. The power goals hold by
0.11 and 0.12 mW.

The worst setup path at SS is still the commit queue's free count
(``u_commit_queue.head_q[0]`` to ``free_q[7]``), 13.5 ps better at both
grades than release 1.5's. The worst hold path at FF runs into a payload
macro's write data (``u_dispatch.payload_q[181]`` to
``u_bank3.u_payload_high.u_macro/wdata_in[43]``) at +5.8 ps, under the
register files' 55 ps hold check; in release 1.5 it was the port path
``disp_l0_uop_id[5]`` to ``u_dispatch.uop_id_q[5]`` at +8.2 ps. The
flow's own timing of the final layout read +8.2 ps as its worst hold at
FF, so on this path it reads at least 2.4 ps more than sign-off. The
worst VDD drop now lies at a payload clock buffer
(``clock_payload0_217``).

The workload power is split below by group with
``scripts/power_groups.py`` on the sign-off folders of ``rec16_1ghz`` and
``rec16_900``, in mW, with the commands of ``power_baseline.rst``,
section 1, against release 1.5's from its record.

===========================  ==========  ==========  ==========  ==========
Group                        1.5, 900    1.6, 900    1.5, 1.0    1.6, 1.0
===========================  ==========  ==========  ==========  ==========
Register clock pins          5.079       5.080       5.648       5.648
Register data pins           1.532       1.534       1.704       1.706
Register output nets         1.048       1.009       1.165       1.122
Clock tree                   5.498       5.997       6.114       6.669
Enable logic                 0.066       0.061       0.073       0.067
Leaf gate enables            0.146       0.151       0.162       0.168
Data wiring                  6.891       6.787       7.663       7.547
Other logic                  4.324       4.336       4.808       4.821
Spare cells                  0.090       0.090       0.100       0.100
Leakage                      0.147       0.145       0.147       0.145
Register files               13.680      13.681      15.197      15.198
Total                        38.501      38.872      42.781      43.194
===========================  ==========  ==========  ==========  ==========

Release 1.6 draws 0.371 mW more than release 1.5 at 900 MHz and
0.413 mW more at 1.0 GHz.

The clock tree draws 0.499 and 0.555 mW more than release 1.5's, and data wiring 0.10 and 0.12 mW less. The tree of
the new placement has 1,268 cells against 1,172 and 516 clock buffers
against 442, and 748 leaf gates after the split by span against 726;
the register count is the same. The leaves were not traced one by one,
so which placement changes grew the tree is not known.

5. Out of the build
===================

The metal-only trial (``flow/trial.mk``, ``flow/metal_trial.tcl``,
``signoff/viq_trial.toml``, ``tests/trial/``, and its simulator line in
``tools/earlier/trial_sim.mk``) works on release 1.5's layout. It stays
in the tree, is not included by the Makefile, and runs at commit 16f74ee.
The proofs of the RTL against the fold-in commit and against release 1.4
(``tools/earlier/equiv_rtl.mk``) no longer hold once the commit queue and
``disp_ready`` change, and also run at commit 16f74ee; CI no longer runs
them. ECO 1's scripts and patches stand again in ``eco/``, as they were
at commit 556559b, where they run.

6. What stays open
==================

The points below were not reached, or were seen and left as they are.

- The RTL is not proved against release 1.5: the function changes, so
  the change rests on the locked testbench's runs, its coverage and the
  deep seeds. The commit queue's unit testbench allocates nothing at a
  kill or flush edge, so it does not exercise the fault.
- Sign-off's rtl check compares ``u_dispatch.disp_ready`` on 20,000
  random cycles rather than proving it (1 of 32,506 compare points). The
  equivalence check of the placed netlist with the RTL (``make equiv``)
  proves it.
- ID reads ``64'h5649_5131_0000_0118`` as in release 1.5, since the
  locked testbench expects that value, so the two releases cannot be told
  apart by ID.
- The worst hold path at FF (+5.8 ps) runs into a register file, where
  the flow reads at least 2.4 ps more than sign-off; the hold ECO's 8 ps
  floor holds only in the flow's view.
- The routed utilization leaves about 3.3 um2 of cell area under 57%.
- The power goals hold by 0.11 and 0.12 mW, and the clock tree's growth
  is not traced leaf by leaf.
- The ID read that covers a moved metal ID bit (the trial's) runs only at
  commit 16f74ee, so in this tree a bit net split across its pair would
  pass the floorplan check.
- The survivors of release 1.5 (mutants 4, 5, 94 and 23) stand.
