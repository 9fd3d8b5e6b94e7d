.. ==========================================================================
.. early_pins.rst : record of early clocks on the input pin registers
.. ==========================================================================

=======================================
Early clocks on the input pin registers
=======================================

1. Cause
========

Release 1.1 ends with 4,885 hold buffers (4,784 from hold repair and 101
from the hold ECO), against 3,883 in release 1.0. Traced back through
buffers and inverters, 2,054 of them are driven from an input port, so
they pad the paths from the ports to the pin registers (``wb_*``,
``disp_*``, ``cancel_*`` and ``vc_*``). The minimum input delay is 0 ps
against the mean clock arrival, so each of these paths needed 20 to 45 ps
at FF before repair. Their setup margin is far larger. The target for release 1.2 is at
most 3,883 hold buffers.

2. Change
=========

A trial build (``early11``) of release 1.1's netlist and flow gained a
step in the clock tree stage, between the branch balance and the centring
of clock buffers on the M5 straps. The chains kept release 1.1's order,
since the re-stitching by leaf came later. It finds the pin registers by query
(a register data pin whose worst fast-corner hold path starts at an input
port and is under the hold margin) and the copy of each pin register (a
register whose data comes from that pin register alone, which are the 288
``prev_tag`` and ``prev_value`` registers). Each pin register gets a
budget at FF, the smaller of its shortfall from the port and the hold
slack, less the hold margin, of every path that it or its copy launches,
the path into its own copy aside.

Each tap with such registers gets early branches: a copy of the tap's
buffers from the spine down to the tap, and leaf buffers (or copies of the
leaf gate, on the same enable) below the tap copy, so that these leaves
skip the first level of the tap's tree. The copies go on the same leaves
as their pin registers. Budgets of 8 ps and more and budgets from 2 to
8 ps get separate branches. The sizes of tap copy and leaves are tried on
all branches at once, and each leaf takes the size with the largest offset
that keeps every member within its budget, within 20 ps at SS and within
the clock-pin slew limit. A leaf that no size fits goes back to its leaf
as built. The branch balance never sees these branches. The limits were 20 ps at
SS (``early_limit``), 2 ps at FF as the least budget worth a leaf
(``early_least``) and 8 ps between the two kinds of branch
(``early_full``).

The trial wrote ``clock_early.rpt`` (the early leaves, and need, budget
and offset of every pin register). It also showed that the stage's own
clock report had counted 10,465 port registers, because a loop variable
replaced the clock port's name. That fix is kept in the flow, and the
stage now counts 1,589, as the project's clock report does.

3. Result at the clock tree
===========================

Of the 700 pin registers under the hold margin, 462 were clocked early,
with 194 copies, on 60 leaves below 11 early branches. The offsets of the
pin registers are listed below, by their offset at FF.

==================  ==========
Offset at FF (ps)   Registers
==================  ==========
2 to 6              47
6 to 8              351
8 to 12             40
14 to 19            24
==================  ==========

The mean offset is 10.3 ps at SS and 7.6 ps at FF. Eight leaves did not fit
their limits as built, and their registers reach 29.4 ps at SS.

The CTS stage of release 1.1 and of this run are compared below, on
placement estimates. Hold before repair is the repair's own count over
both corners. Clock figures come from the project's clock report.

========================================  ===============  ===============
Figure                                    1.1              This run
========================================  ===============  ===============
Hold before repair, endpoints             1,797            1,862
Hold before repair, worst (ps)            -61.8            -63.7
Hold before repair, total (ps)            -24,560          -18,459
Hold buffers inserted                     4,070            3,990
Hold buffers from input ports             1,839            1,639
Hold buffers after pin registers          217              318
Hold buffers elsewhere                    2,025            2,044
Setup after repair, worst (ps)            +42.8            +31.4
Hold after repair, worst (ps)             +6.1             +6.1
Insertion at SS (ps)                      343.8            345.8
Skew at SS / FF (ps)                      39.9 / 36.6      55.9 / 41.6
Port-register spread at SS / FF (ps)      14.2 / 14.8      33.9 / 21.6
Clock-pin slew at SS / FF (ps)            56.5 / 30.9      56.3 / 31.7
========================================  ===============  ===============

The buffer split counts every cell named by hold repair in the layout
(eleven more than the repair reported in release 1.1). Insertion, skew,
spread and slew are within the limits of the specification, sections 10
and 11.

4. Result after routing
=======================

Routing and the hold ECO were run on this tree. The hold repair at global
route found input paths short again, up to -16.6 ps on
``u_dispatch.payload_q[1]``, a pin register that kept its leaf as built,
and inserted 1,369 buffers, against 703 in release 1.1. A register on an
early leaf (``u_dispatch.scalar_q[118]``) was 4.3 ps ahead of one on the
tree as built (``u_scalar_table.wb_q_value[11]``) at FF on estimates, and
4.8 ps ahead once extracted, so that early leaf kept its offset. The final
figures are listed below.

========================================  ===============  ===============
Figure                                    1.1              This run
========================================  ===============  ===============
Hold buffers, final                       4,885            5,455
  from input ports                        2,054            2,440
  after pin registers and copies          250              347
  elsewhere                               2,581            2,668
Hold ECO cells                            101              85
Setup at SS after the ECO (ps)            +47.0            +27.7
Hold at FF after the ECO (ps)             +9.0             +9.0
========================================  ===============  ===============

The timing reports of the flow, on extracted parasitics one corner at a
time, are compared below (worst slack in ps, no failing endpoint in
either run).

=======  ================  ================
Corner   Setup 1.1 / now   Hold 1.1 / now
=======  ================  ================
SS       +47.0 / +26.9     +23.8 / +23.4
TT       +182.9 / +145.9   +15.5 / +14.3
FF       +236.9 / +208.9   +9.0 / +9.0
=======  ================  ================

The worst setup path at SS now starts at ``scan_en`` and ends on
``u_bank2.g_entry[4].src_tag_r[19]``, which no early branch clocks. The
change misses the target, and ends with 570 more hold buffers than
release 1.1.

5. Open points
==============

The following were not reached or not checked:

- The offset at FF is about 7.6 ps, because the launched paths and the
  20 ps limit bind, and most shortfalls are 20 to 45 ps. At the tree this
  removed 200 buffers from the input paths and added 101 after the pin
  registers.
- Eight early leaves exceed 20 ps at SS as built.
- The extra hold repair at global route is not understood yet. The
  early branches are sized on placement estimates only.
- The CTS stage now takes 8.4 minutes, most of it in the timing queries
  of the budgets and the size trials.
- Sign-off, the equivalence check and the GDS were not run on this layout.

6. Decision
===========

Release 1.2 does not clock its pin registers early, and its flow does not
contain the step. At FF the launched paths and the 20 ps limit at SS leave
about 7.6 ps of offset where the inputs need 20 to 45 ps, so each input
path loses at most one of its two to four buffers. The early branches
also widened skew and port-register spread and cost setup, and the
repair at global route added more than the tree had saved. The
re-stitching of the scan chains by clock leaf alone brought the first
layout of release 1.2 to 3,289 hold buffers (run ``first12``, section 3
of the release 1.2 record), under the target of 3,883, with 2,376 still on
input paths. The input-path buffers remain the largest class and are an
open point.
