.. ==========================================================================
.. release_1_4.rst : release 1.4, the 1.0 GHz grade, against release 1.3
.. ==========================================================================

=============================================
Release 1.4: the 1.0 GHz grade on one layout
=============================================

Release 1.4 lays out release 1.3's function for 1.0 GHz on release 1.2's
core and signs the one layout off at both grades. It rests on the
baseline of ``baseline_1_4.rst`` (run ``rec_base_1ghz``), one RTL change
for the depth of the commit queue's kill range, and layout settings that
give the spare setup slack to power. This record gives the cause and the
result of each change and sets release 1.4 beside release 1.3.

1. Commit-queue kill range
==========================

The baseline's worst commit-queue path ran 28 cells from ``head_q``
through the age subtract, the age compares, the oldest-killed pick and
two adds into ``tail_q``, and arrived at 1,033.6 ps with its cells in LVT.
Commit 2644654 orders the branch bits by compares of their first indices
and forms each bit's outcome beside the pick (specification, section
14.3). No register is added or moved.

======================================  ======================  =====================
Commit-queue class                      Baseline                Release 1.4
======================================  ======================  =====================
Synthesized cells                       57,066                  57,678
Worst slack into ``tail_q``, synthesis  −27.2 ps                +31.6 ps
Worst path before repair, cells         28                      17
Slack before repair                     −20.7 ps (3)            −2.8 ps (1)
Arrival with its cells in LVT           1,033.6 ps              895.6 ps
After repair, after the tree, routed    +35.2, +15.2, +47.5 ps  +23.2, +2.6, +19.7 ps
======================================  ======================  =====================

Both columns after repair come from their own layouts, and release 1.4's
placement gives spare slack to power (section 3), so its repaired figures
are lower by design. The class now meets the period in LVT before any
repair. ``make equiv-rtl`` proves the unit sequentially equal to
aa68cd7's from one tick of reset with ``scan_en`` low (exit 0, 19 s), and
``make test-equiv-rtl`` sees a difference on a copy with one compare
changed (exit 1, a six-frame counterexample). The locked testbench passed
its 12 runs, directed_e, directed_f and deep seeds 1 to 40 on the change
before it was laid out, and the commit queue's unit test (``make
test-unit-cq``) passes 20,362 random cycles with 10,172 entries removed by
kills. The proof of the whole block (``make equiv-rtl-top``) gave no
answer in 900 s, and the reference proved against its own netlist does
not help it, so the change rests on the unit proof and on the fact that
no other file changed.

2. Capture and select loop
==========================

The slot-tag class of the baseline was traced register by register. Its
worst path runs through the replay compare rather than the writeback
compare: ``tag_r`` against ``replay_tag`` gives ``replay_vec`` (8 cells,
to 298 ps), the bank's multiplexer of that vector by slot (to 505 ps),
its ready logic (574 ps), the age pick (706 ps), the grant-slot
multiplexer (833 ps) and the table's decode and OR of the grants into
``used_q`` and ``held_q`` (965 ps). It is the designed one-cycle loop from
a slot's state through the banks' select back to the slot, and the
completion and kill paths share its tail.

The three changes below were weighed. The first two were built on a copy
of the RTL, proved at unit level against aa68cd7 (exit 0, and a copy
without the allocation bypass gave a difference), and run through the 54
runs of the locked testbench, which passed with logs equal to the
baseline's line for line. The third was weighed from the RTL alone.

=======================================================  ==================================
Change                                                   Outcome
=======================================================  ==================================
Register the replay match of each slot one cycle early   Tag and replay paths meet in LVT
from the cancel pins, against ``tag_next``               (833 ps), 24 registers added, but
                                                         an 8-bit compare stands between the
                                                         cancel pins and registers, +4.2 ps
                                                         after the tree against 50 ps of
                                                         port-register spread
Drop ``used_next`` from ``held_next``                    ``held_q`` leaves the class, but
                                                         ``used_q`` keeps the grant tail
Apply the grant one cycle late                           Not built: 36 registers, and 3 to 4
                                                         levels on the free vector into the
                                                         dispatch unit's slot pick
=======================================================  ==================================

The block-level proofs of the first two changes gave no answer (exit 2
in 2,751 s), and the first puts logic between a port and its register,
which section 8.6 of the specification rules out for every port. Neither
was taken into release 1.4. With the loop unchanged, its worst path
before repair is 27 cells and arrives at 1,123.8 ps in LVT, so it meets
the period only with SLVT cells, which synthesis and repair put on it,
within the limit of 25%. The loop stays listed as the class that the RTL
does not close.

The SLVT share of release 1.4 is 7.9% of the synthesized cells (4,543,
chosen by synthesis), 9.4% after setup repair at placement and 8.6% of
the final netlist. No register has a clock offset (useful skew): every
class closes without one.

3. Power
========

The baseline met timing at 1.0 GHz with 61.4 ps to spare at sign-off
but drew 43.79 mW against 43.31 mW, and the same layout would draw about
39.5 mW at 900 MHz against 38.98 mW. The cells drew about 1.1 mW more than
release 1.2's scaled to 1.0 GHz, 0.11 mW of it leakage of 9,350 SLVT
cells and the rest in repair buffers and upsized logic. The layout tool's
power recovery (``repair_timing -recover_power``) changed no cell here,
with ``scan_en`` free or held. Its settings that give spare slack to area
and power were judged after the tree on the baseline's activity, with
the baseline's RTL.

===============================================  ==========  ==============  ======
Settings                                         Power (mW)  Setup after     SLVT
                                                 cells       the tree (ps)   placed
===============================================  ==========  ==============  ======
Release 1.3's                                    28.09       +6.0            14.1%
``-spend_slack 1``                               27.64       +3.7            12.1%
``-spend_slack 1 -area_per_power 1``, random     27.21       +3.0            9.1%
inputs priced
``-area_per_power 2 -area_per_period 4``         27.63       −5.4            8.1%
===============================================  ==========  ==============  ======

The third row was taken (``flow/settings.tcl``, section Repair). Carried
to the routed layout on the baseline's RTL, it lowered the cells from
28.67 to 27.51 mW on placement parasitics and the hold buffers from
3,449 to 3,206, routed at 56.6%, and kept +22.6 ps at SS on the flow's
extraction with ``scan_en`` held low. With the commit-queue change the
sign-off power check at 1.0 GHz read 42.18 mW (``--only power``).

4. Sign-off
===========

The layout of commit 799f26d, with the views of ea7abc6, was signed off
at both grades with ``--record`` (runs ``rec_1ghz`` and ``rec_900``,
about 32 and 25 minutes). Both passed every check that applies.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS viq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record checks were not applicable because these runs wrote the
figures of both levels into ``signoff.csv``. Release 1.3's rows of level
``viq_eco1`` left the file with its configuration.

5. Release 1.3 against release 1.4
==================================

The figures of release 1.3 (runs ``eco_rec1`` and ``clean14``,
``eco1.rst``) and of the one layout of release 1.4 at each grade are
listed below. Slacks are in ps at the slow (SS), typical (TT) and fast
(FF) corners. The clock figures are sign-off's, with the flow's clock
report in parentheses. Cells, areas and hold buffers come from the
project's scripts on the final layout.

============================================  =================  =================  =================
Figure                                        1.3 at 900 MHz     1.4 at 900 MHz     1.4 at 1.0 GHz
============================================  =================  =================  =================
Cells synthesized / final                     56,940 / 67,688    57,678 / 68,836    same layout
Registers                                     10,163             10,163             10,163
Cell area, final (um2)                        9,966              9,984              9,984
SLVT share, final                             3.4%               8.6%               8.6%
Utilization, placed / routed                  53.2% / 56.3%      53.4% / 56.3%      53.4% / 56.3%
Die (um2)                                     21,453             21,453             21,453
Setup, func, SS / TT / FF                     +30.1 / +284.2     +149.9 / +290.1    +38.8 / +179.1
                                              / +336.5           / +332.7           / +221.7
Hold, func, SS / TT / FF                      +27.0 / +15.3      +28.1 / +16.0      +28.1 / +16.0
                                              / +8.5             / +9.1             / +9.1
Setup, shift, SS / TT / FF                    +5,633.5           +5,633.8           +5,633.8
                                              / +5,748.1         / +5,739.2         / +5,739.2
                                              / +5,815.6         / +5,803.5         / +5,803.5
Hold, shift                                   as func            as func            as func
Insertion, SS                                 292.5 (307.2)      299.5 (332.2)      299.5 (332.2)
Skew, SS                                      41.8 (42.8)        49.1 (55.7)        49.1 (55.7)
Port registers from the mean                  14.7               18.4               18.4
Clock-pin slew, TT                            39.9               41.6               41.6
Hold buffers, final                           3,289              3,634              3,634
Power at the workload, TT (mW)                38.50              37.96              42.18
Leakage (mW)                                  0.08               0.14               0.14
Drop, VDD                                     11.1 mV, 1.59%     8.27 mV, 1.18%     9.20 mV, 1.31%
Drop, VSS                                     7.83 mV, 1.12%     8.12 mV, 1.16%     9.03 mV, 1.29%
Throughput, workload / tags at 8 cycles       1,999 / 2,000      1,999 / 2,000      1,999 / 2,000
Lines and branches, main bench                100% / 100%        100% / 100%        100% / 100%
Mutants caught, main bench, all / control     27 of 30 / 19      27 of 30 / 19      27 of 30 / 19
                                              of 20              of 20              of 20
============================================  =================  =================  =================

The hold figures and the shift mode do not depend on the grade, and the
same layout gives them at both. Release 1.3's setup at TT and FF and its
shift figures are from ``eco1.rst``.

The hold buffers of the final layout are split by class below, with
release 1.3's (``release_1_2.rst``, section 3).

============================  ========  ========  =========  =========
Class                         1.3 tree  1.4 tree  1.3 final  1.4 final
============================  ========  ========  =========  =========
Input ports to pin registers  1,888     2,042     2,376      2,695
Input ports to other loads    1         4         1          4
``scan_in`` ports             55        52        68         79
Scan paths within one leaf    0         0         0          0
Scan paths across leaves      232       217       360        307
Functional, to register D     20        19        59         42
Functional, to macro inputs   131       172       153        185
Functional, other loads       234       289       272        322
Total                         2,561     2,795     3,289      3,634
============================  ========  ========  =========  =========

The input paths take 319 more buffers than in release 1.3. The pin
registers' clock spread grew from 14.7 to 18.4 ps with the new tree, and
every input path with 0 ps of minimum delay pays it at FF.

The workload power is split below by group and by unit with
``scripts/power_groups.py`` on the folders of both runs, in mW. Release
1.3's split is release 1.2's (run ``rec3``, ``release_1_2.rst``, section
5), since ECO 1 left the workload's power at 38.50 mW and added no cell on
its paths.

===========================  ==========  ==========  ==========
Group                        1.3         1.4, 900    1.4, 1.0
===========================  ==========  ==========  ==========
Register clock pins          5.078       5.081       5.650
Register data pins           1.530       1.537       1.709
Register output nets         0.977       1.027       1.142
Clock tree                   5.804       5.196       5.778
Enable logic                 0.063       0.060       0.067
Leaf gate enables            0.177       0.154       0.171
Data wiring                  6.795       6.752       7.508
Other logic                  4.305       4.332       4.817
Leakage                      0.083       0.135       0.135
Register files               13.692      13.684      15.202
Total                        38.503      37.957      42.178
===========================  ==========  ==========  ==========

===========================  ==========  ==========  ==========
Unit                         1.3         1.4, 900    1.4, 1.0
===========================  ==========  ==========  ==========
u_dispatch                   1.232       1.277       1.420
u_scalar_table               6.591       6.559       7.287
u_cancel                     0.084       0.084       0.094
u_bank0                      2.502       2.576       2.862
u_bank1                      2.402       2.470       2.745
u_bank2                      2.493       2.405       2.673
u_bank3                      2.521       2.424       2.694
u_commit_queue               0.997       1.067       1.185
Top level                    0.178       0.211       0.234
Clock tree                   5.810       5.201       5.782
Register files               13.692      13.684      15.202
Total                        38.503      37.957      42.178
===========================  ==========  ==========  ==========

At 900 MHz release 1.4 draws 0.55 mW less than release 1.3. The SLVT
cells add 0.05 mW of leakage and the commit queue's outcome logic
0.07 mW, and the new tree pays for both with 0.61 mW less clock power:
its 1,134 cells against 1,331 in release 1.2. Every other group moves by
0.05 mW or less. At 1.0 GHz every dynamic group grows by the ratio of
the clocks, and the total is 42.18 mW against the goal of 43.31 mW.

6. Classes of the baseline, routed
==================================

The classes of the architecture's baseline table are listed below with
their worst setup slack in ps at SS on 1.0 GHz. Release 1.3's are those
of the architecture's table, timed on release 1.2's layout at 1,000 ps.
Release 1.4's come from ``make timing-classes`` on the final layout with
the flow's extraction and ``scan_en`` held low, but for ``scan_en``,
which is timed free on the flow's extraction. At 900 MHz every path has
111 ps more.

=====================================  ===============  ===============
Class                                  1.3 at 1,000 ps  1.4 at 1,000 ps
=====================================  ===============  ===============
Commit-queue retire count, kill range  −93.6 (31)       +19.7
Writeback pin registers                −77.2 (87)       +50.4
Slot tags                              −70.3 (75)       +30.4
Completion pin registers               −69.7 (17)       +34.9
Cancel replay tag                      −69.2 (22)       none in 400 ps
Capture select                         −63.6 (642)      +68.0
``scan_en``                            −59.1 (835)      +8.0
Clock-gate enables                     −54.8 (40)       +88.1
Dispatch pin registers                 −36.8 (50)       +68.6
Dispatch override, to registers        about −62        +70.3
=====================================  ===============  ===============

7. Worst paths
==============

At 1.0 GHz the worst setup path at SS runs from
``u_commit_queue.first_q[5][0]`` to ``u_commit_queue.pair_ready_q[0]``
at +38.8 ps. It is the head-window valid bit of the oldest-killed
outcome: the subtract of the head from a first index (six full adders),
the compare of the occupancy with the window and the kill pick. The kill
range itself no longer limits the block. At 900 MHz the same path has
+149.9 ps. The worst hold path at FF, at both grades, is a scan link
inside one clock leaf, ``u_bank3.iss_scalar[25]`` to
``u_bank3.iss_scalar[26]``, at +9.1 ps.

8. Drop at 1.0 GHz
==================

The drop maps of the 1.0 GHz run are below. The worst VDD point is a
cell beside the bank 0 payload macros (9.20 mV), and the worst VSS point
the odd commit-queue macro (9.03 mV). At 900 MHz the same points read
8.27 mV and 8.12 mV.

.. image:: ir_1_4_1ghz_VDD.png
   :width: 300
   :alt: VDD drop at 1.0 GHz

.. image:: ir_1_4_1ghz_VSS.png
   :width: 300
   :alt: VSS drop at 1.0 GHz

.. image:: layout_1_4.png
   :width: 300
   :alt: Routed layout of release 1.4
