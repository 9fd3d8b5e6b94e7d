.. ==========================================================================
.. gating.rst : fine clock gates in the clock tree, first trees
.. ==========================================================================

=======================================
Fine clock gates in the clock tree
=======================================

1. Runs
=======

Release 1.1 adds 184 fine clock gates to the RTL (24 slots x 3, 96 bank
entries and 16 groups of commit-queue flags, specification section 6.1).
The tree script had to learn where to put them, and each attempt was
judged at the first tree, before routing, by the own clock report at the
slow and fast corners and by hold at the fast corner after the tree
stage's repair. The placement is that of the gated netlist on release
1.0's core, at 53.0% placed utilization by the floorplan check (53.5% by
the placer's own count). Four trees were built, listed below with
release 1.0's first tree.

=====  ====================================================================
Run    Tree
=====  ====================================================================
1.0    Release 1.0 (commit 038b470), bank gates only
cts1   Each fine gate (ICGx2, as synthesized) at the centre of its
       registers, hung on the net above the nearest leaf buffer
cts2   Each gate split by location into parts of at most 16 registers
       within 25 um, 880 copies (ICGx4), hung as in cts1, 12 a net at most
cts3   As cts2, with each region's leaf gates on a tap of their own whose
       tree ends at the gates
cts4   As cts3, with ICGx5 (commit 55da377, the tree of release 1.1)
=====  ====================================================================

2. Results at the first tree
============================

The clock report's figures at the slow corner, and the slacks after the
tree stage's repair, are listed below (ps). Slew is at the slow corner
here. Sign-off judges it at the typical corner, where the routed layout
of cts4 reads 39.3 ps. A dash marks a figure that was not kept.

=====================  =====  ======  ======  ======  ======  ======
Figure                 Limit  1.0     cts1    cts2    cts3    cts4
=====================  =====  ======  ======  ======  ======  ======
Insertion, SS          350    277.9   405.9   361.6   292.3   294.6
Skew, SS               80     25.6    156.9   106.7   33.0    35.8
Port-register spread   55     12.9    69.8    48.7    18.9    22.0
Clock-pin slew, SS     60     37.5    315.4   70.7    66.3    56.5
Insertion, FF          350    173.7   -       244.9   179.9   183.0
Skew, FF               80     18.1    -       89.1    23.3    26.3
Setup slack, SS        0      +41.1   -       +28.6   +37.3   +42.8
Hold slack, FF         0      +5.5    -       +5.2    +5.0    +6.1
Utilization after CTS  54%    55.1%   57.1%   -       56.1%   56.2%
=====================  =====  ======  ======  ======  ======  ======

In cts1 a slot's or entry's registers spread over up to 54 x 72 um,
because each register sits beside the logic that reads it, and one ICGx2
drove them with up to 303 ps of slew. Hold repair then took 9,301
buffers. Splitting each gate into copies on the same enable (cts2) gave
880 leaf gates with about eight registers each and cured the slew, but
880 extra loads on the nets above the leaf buffers made those branches
late, and the branch balance padded every other branch to them. With a
tap of their own (cts3) the leaf gates' branches arrived at 246 to 271 ps
before balance, against 226 to 269 ps for the other branches, and
insertion fell to that of release 1.0. Five
gates still drove 55 to 65 ps at SS, and ICGx5 (cts4) brought the worst
to 56.5 ps.

The worst hold before the tree stage's repair was -61.8 ps in cts4,
against -57.3 ps in release 1.0, on scan inputs of gated registers whose
chain neighbour sits under another gate. The repair added 4,070 hold
buffers (2,928 in 1.0), which raised the utilization after the tree by one
point.

3. Power at the first tree
==========================

``scripts/power_placed.tcl`` computes the workload power of a placed
database with placement parasitics and the activity of sign-off's own
gate-level simulation of the same netlist. Sign-off's power check stops
at extraction on an unrouted layout, after it has simulated the netlist,
so the activity of the first tree was taken from
``signoff run signoff/viq.toml --only power -D layout=DIR`` with the tree's
DEF as ``DIR/final.def``. On release 1.0's routed layout, with its SPEF in
place of the estimate, the script gave 31.168 mW of cells against
sign-off's 31.161 mW.

The figures are listed below (mW, register files' fixed 13.6 mW added).

==========================  ========  ==========  ======  =====
Layout                      Register  Clock tree  Logic   Total
==========================  ========  ==========  ======  =====
1.0, first tree             13.5      6.05        11.7    44.9
1.1 (cts3), first tree      7.82      6.13        11.5    39.1
==========================  ========  ==========  ======  =====

The estimate of ``runs/power_baseline.rst`` was 37.5 mW with 160 gates.
The first tree came 1.6 mW above it, which the 880 gate copies, their
enable wiring and the extra hold buffers account for in part. It left
0.9 mW under the 40.0 mW goal, so routing went ahead.
``runs/power_gating.rst`` compares the routed result with both.

4. Not checked
==============

The first-tree power was read on cts3, with ICGx4 leaf gates, and not
again on cts4. The clock report at the first tree uses placement
parasitics, and its slew figure is the slow corner's.
