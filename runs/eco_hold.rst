.. ==========================================================================
.. eco_hold.rst : record of the hold ECO on the routed database
.. ==========================================================================

=====================================
Hold ECO on the routed database
=====================================

1. Cause
========

The second full sign-off run (``build/signoff/full2``, on the routed
layout of commit 8571622 with the scan-output fix) failed hold at the fast
corner in both modes on one input-port path.

.. code-block:: text

   fail hold/func/FF: -0.000671 ns (at least 0), cancel_resolve_mask[4] to
   u_cancel.resolve_mask[4]$_DFF_P_/D; 1 of 21334 endpoints miss

The flow's own extraction read that path at +5.8 ps. Of the 1,647
endpoints that sign-off placed under 15 ps, the difference between the
two extractions ran from 9.6 ps in the flow's favour to 28.8 ps in
sign-off's, and 6.5 ps on the failing endpoint. The whole block read
+3.5 ps of hold at the fast corner in the flow.

2. Fix
======

A scripted stage, ``flow/eco.tcl`` (``9_eco``), runs on the routed
database. It extracts both corners, puts one delay cell ahead of each flop
whose fast-corner hold slack is under 8 ps (a second cell where one is
not enough), locks every other cell around legalization, destroys the
wires of the touched nets and reroutes them incrementally, fills and
writes the final views. It stops the build on a router violation, a setup
miss at the slow corner or an endpoint still under the margin. A repair of
hold with a 5 ps margin was tried first and added 830 buffers and resized
283 cells for the same seven endpoints, so the stage inserts single cells
instead. A copy with a 40 ps margin was seen to stop the build, with 3,974
endpoints under the margin.

3. Result
=========

The stage added 24 delay cells and rerouted 48 nets, with no router
violation. The figures before and after are listed below.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Hold at FF, flow extraction            +3.5 ps     +8.4 ps
Setup at SS, flow extraction           +30.7 ps    +30.7 ps
Hold at FF, sign-off                   -0.67 ps    +8.0 ps
Setup at SS, sign-off                  +46.2 ps    +44.9 ps
=====================================  ==========  ==========

The sign-off figures after the ECO come from
``signoff run signoff/viq.toml --only slack,electrical,routing,placement``,
which passed all four checks. The final netlist after the ECO was proved
equal to the RTL by equivalence checking (``build/equiv_snap3``).

4. Not checked
==============

The 8 ps margin rests on one endpoint's extraction difference, so another
layout can need another margin. Both corners read one set of extraction
rules, as the kit has only one.
