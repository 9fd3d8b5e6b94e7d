.. ==========================================================================
.. baseline_1_4.rst : 1.0 GHz baseline of the folded RTL
.. ==========================================================================

==================================
1.0 GHz baseline of the folded RTL
==================================

Release 1.4 adds a 1.0 GHz grade to the 900 MHz part on one layout. This
record lays out the RTL of release 1.3 as folded into ``rtl/`` (commit
aa68cd7) with the flow and settings of release 1.3, the core clock period
alone set to 1,000 ps (commit bb900bc, run ``base_1ghz``), and sorts the
setup paths into the classes of the architecture's baseline table. The
port budgets are the requirements' figures (writeback and cancel 610 ps,
dispatch 500 ps, vector completion 445 ps, commit status 500 ps, issue
ports 445 ps). The layout was carried to the end and signed off at
1.0 GHz with ``--record`` (``rec_base_1ghz``), so that the routed figures
stand beside the placed ones.

1. Classes before and after repair
==================================

The class report (``make timing-classes``, ``scripts/timing_classes.tcl``)
times every endpoint at SS with scan_en held low, as sign-off holds it,
and files each endpoint by the start point of its worst path. The table
gives each class's worst slack in ps, with the count of failing endpoints
in parentheses where there are any. "Placed" is the stitched placement
before timing repair (``5_scan_stitch``), "repaired" the placement after
setup repair (``6_detail_place``), "tree" the layout after the clock tree
and its repair, and "routed" the final layout on the flow's extraction. A
dash marks a class whose paths were never the worst of an endpoint within
400 ps of failing.

==================================================  ==========  ========  ======  ======
Class (start point)                                 Placed      Repaired  Tree    Routed
==================================================  ==========  ========  ======  ======
Commit-queue pointers (``head_q``, ``first_q``)     −20.7 (3)   +35.2     +15.2   +47.5
Dispatch override (``disp_ready``, ``accepted_q``)  +49.9       +294.6    +256.2  +271.5
Writeback pin registers (``wb_q_tag``)              +76.9       +57.2     +45.6   +84.0
Slot tags (``g_slot[i].tag_r``)                     −27.1 (28)  +41.1     +32.4   +52.1
Completion pin registers (``vc_q_vd``)              \-          +48.0     +2.2    +51.1
Cancel replay tag (``replay_tag``)                  \-          +50.4     +49.7   +219.6
Capture select (``used_q``)                         +68.2       +61.5     +14.5   +54.7
Clock-gate enables (end point ``ENA``)              +142.5      +167.4    +63.5   +108.6
Dispatch pin registers (``payload_q``)              +96.6       +91.4     +58.4   +92.9
Other                                               +75.9       +51.6     +42.9   +85.7
==================================================  ==========  ========  ======  ======

Only 31 endpoints fail before repair, against 1,799 on release 1.2's
layout timed at 1,000 ps in the architecture's table. That layout was
sized and repaired for 1,111 ps, while this one is synthesized and
repaired for 1,000 ps from the start. Synthesis already gave the slot-tag
paths SLVT cells (30 of their 32 cells), and setup repair closes every
class at placement.

The dispatch override's own worst path, from its registers to any
register, is +49.9 ps before repair (``accepted_q`` to the bank 1
payload macro's ``wdata_in[32]``), +107.9 ps after repair, +79.3 ps after
the tree and +125.8 ps routed (``disp_ready`` to ``u_scalar_table.held_q``).
The ECO gates of release 1.3 are gone from this layout, since the
override is synthesized with the rest of the dispatch unit, and the
−62 ps that the architecture expected of the ECO's path does not arise.

2. Depth against sizing
=======================

Before repair, each class's worst path was timed again with every cell
on it in LVT. A data arrival above the 1,000 ps period means that the
depth of the logic alone misses the clock, whatever the layout does.

============  =====  ============  ================  =========
Class         Cells  Arrival (ps)  LVT arrival (ps)  LVT slack
============  =====  ============  ================  =========
Commit queue  28     964.7         1,033.6           −89.5
Override      12     867.1         801.3             +115.7
Slot tags     32     965.1         1,147.6           −209.8
============  =====  ============  ================  =========

The commit queue's kill range (``head_q`` through the age subtract, the
age compares, the oldest-killed select, ``head_q + kill_age`` and the
allocation add to ``tail_q[6]``) and the slot tags' path (the tag compare
with the writeback tags, ``capture_vec`` into the banks' select and the
grant back to ``held_q``) are therefore depth classes and are taken to
the RTL. The override path is faster in LVT because its synthesized cells
are partly RVT. Every other class meets the period before repair with the
cells that synthesis chose.

3. scan_en
==========

The flow leaves scan_en free, so that repair builds its buffer tree for
the functional budget of 610 ps. After setup repair every one of the
10,347 SE and clock-gate test-enable pins meets its check at 1,000 ps,
the worst at +32.2 ps (``make timing-classes``, report ``scan_en``). On
the routed layout the flow's own timing, with scan_en free, reads
+17.3 ps at SS, its worst path being scan_en to the bank 2 clock gate.

4. Area and utilization
=======================

The core is release 1.2's, 115.344 x 174.960 um (20,180.6 um2).

==============================================  ============  ============
Figure                                          Release 1.3   Baseline
==============================================  ============  ============
Synthesized cells                               56,940        57,066
Cell area routed (um2, without register files)  9,966         10,078
Utilization placed                              53.2%         53.2%
Utilization routed                              56.3%         56.8%
Cell area left under 57% routed (um2)           151           39
SLVT share, placed and routed                   3.4%          14.1%, 13.6%
Hold buffers after the tree and routed          2,561, 3,289  2,266, 3,449
==============================================  ============  ============

Utilization counts cells, taps (100.4 um2) and the register files
(1,285.3 um2) against the core. The baseline uses 112 um2 of the 151 um2
that the specification's 57% left release 1.3, before any RTL change.

5. Sign-off at 1.0 GHz
======================

``rec_base_1ghz`` ran every check of ``signoff/viq_1ghz.toml`` on the
baseline. It failed two: ``rebuilt``, since no views had been built for
this layout, and the power goal.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 681 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 43.789 (at most 43.31)
   SIGNOFF FAIL viq_1ghz (not signed off): 27 passed; failed: rebuilt, goals

============================  ==========================
Figure                        rec_base_1ghz
============================  ==========================
Setup, SS, functional         +61.4 ps
Hold, FF, functional          +9.2 ps
Insertion, skew, port spread  319.5 ps, 47.4 ps, 16.0 ps
Clock-pin slew, TT            42.3 ps
Power at the workload         43.79 mW
Cells, registers, clock tree  13.42, 8.56, 6.60 mW
Leakage                       0.19 mW
Register files                15.21 mW
Static drop                   11.46 mV, 1.64%
============================  ==========================

The cells draw 28.58 mW at 1.0 GHz. Release 1.2's cells drew 24.81 mW at
900 MHz (``release_1_2.rst``), 27.48 mW when scaled to 1.0 GHz, so the
baseline spends about 1.1 mW more, 0.11 mW of it leakage (9,350 SLVT
cells carry 0.147 mW of the 0.192 mW) and the rest in repair buffers and
upsized logic. Taken to 900 MHz, the same layout would draw about
39.5 mW against the goal of 38.98 mW. Power, not timing, is what the
baseline misses at both grades, and the setup slack of +61.4 ps is the
room that power recovery can spend.
