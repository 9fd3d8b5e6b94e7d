.. ==========================================================================
.. ir_fix.rst : record of the grid change that cleared the drop hot spots
.. ==========================================================================

=====================================
IR hot spots of the first grid
=====================================

1. Runs
=======

Three sign-off runs of the power and IR checks on the same workload
activity are compared below. The first layout is that of run ``full3``
(flow of 487c786), rebuilt on a new machine and checked again as
``base_ir``, which gave the same figures as ``full3``. The grid change
alone was checked as ``g1_ir`` (flow of 5b76155). The final layout, with
the clock buffers moved as well, is that of run ``rec1`` (flow of
aaf9cef).

2. Cause
========

On the first grid the worst VDD pin was bank 0's payload macro in the
southeast and the worst VSS pin the odd commit-queue macro in the
northwest, with the east edge and the northwest corner 8 to 11 mV down.

.. code-block:: text

   base_ir  VDD  11.81 mV  1.69%  u_bank0.u_payload_high.u_macro (96.192, 13.968)
   base_ir  VSS  11.05 mV  1.58%  u_commit_queue.u_ram_odd.u_macro (9.94, 164.064)

``scripts/ir_layers.py`` solves the built grid of each rail with every
cell's current from the power run drawn at its own place and the macros'
13.6 mW at their straps. Its worst figures lie 0.5 to 1.1 mV above
sign-off's. It split the drop at the three worst points of each rail as
below (mV), against the layer budget of the specification, section 8.8,
as it then stood.

======  ==============  =====  =====  =====  ====  =====
Rail    Place (um)      Total  Rails  M5/M6  M7    M8/M9
======  ==============  =====  =====  =====  ====  =====
VDD     (105.3, 25.6)   12.32  1.75   0.82   0.17  9.58
VDD     (110.7, 155.2)  12.25  1.58   0.79   0.23  9.66
VSS     (18.7, 176.0)   12.04  1.72   -0.02  0.39  9.95
VSS     (18.7, 143.6)   11.72  1.98   0.42   0.36  8.96
Budget                  16.80  6.80   5.00   2.50  2.50
======  ==============  =====  =====  =====  ====  =====

The M8/M9 straps took four times their budget, and every other layer
stayed well within its own. The power density map of the workload
(``power_density_before.png``) shows 1 to 3 W/mm2 of cell power over the
whole core, with the hot spots at or below the mean: within 12 um of them
the cells drew 0.37 to 1.5 W/mm2. Clock cells gave 0.09 to 0.20 mW of
that. With the macros' current taken out, the VDD hot spot fell from 12.3
to 8.6 mV, and the VSS hot spot moved to the west edge at y = 48 um. The
drop is therefore set by the distance from each rail's three bumps,
through the M8/M9 mesh, to the macro columns at the east and west edges,
whose current adds to the cells'. Local current at the compare arrays and
age matrices does not make a hot spot.

3. Fixes
========

* M8 and M9 straps were widened from 1.6 um at a 5.4 um pitch to 2.0 um
  at 6.0 um, the widest that the deck allows with its 1 um spacing beside
  any strap longer than 1 um. Their offset keeps three straps of the rail
  under the east VDD bump and both VSS bumps, and two under the west VDD
  bumps, where the VDD drop is lowest.
* M7 straps, one pair every 10.8 um before, stand every 2.7 um over the
  west column (out to 15 um east of the commit-queue macros, 9 pairs)
  and the east column (from 6 um west of the payload macros, 12 pairs).
  M7 signal wiring used 9 to 18% of the tracks there.
* On the widened grid the worst VDD pin was a clock buffer at a row end
  beside a payload macro, 1.5 mV above its neighbours, and the 562 clock
  cells stood 0.49 mV above the cells within 4 um on average. Each tree
  buffer is now centred on a pair of M5 straps (502 moved).

No strap was thinned elsewhere. Via arrays to the macro pins were left as
they were, because the M5/M6 share at the macros was under 0.9 mV.

4. Results
==========

The drop of each rail at the workload's power and at 1.25 times that
power is listed below, with the place of the worst pin.

=====  ========  ========  =====  ======  =================================
Rail   Run       Worst mV  %      x 1.25  Worst pin (um)
=====  ========  ========  =====  ======  =================================
VDD    base_ir   11.81     1.69   2.11    bank 0 payload macro (96.2, 14.0)
VDD    g1_ir     9.32      1.33   1.66    clock buffer (104.0, 25.7)
VDD    rec1      8.91      1.27   1.59    bank 0 payload macro (96.2, 14.0)
VSS    base_ir   11.05     1.58   1.97    odd commit-queue macro (9.9, 164.1)
VSS    g1_ir     8.66      1.24   1.55    odd commit-queue macro (9.9, 164.1)
VSS    rec1      8.64      1.23   1.54    odd commit-queue macro (9.9, 164.1)
=====  ========  ========  =====  ======  =================================

The limit is 2.4% at the workload's power and 3% at 1.25 times it. The
mean pin drop fell from 5.87 to 4.81 mV on VDD and from 5.22 to 4.19 mV
on VSS. On the final grid the solve puts 8.4 to 8.5 mV of the worst
points in M8/M9, 1.5 to 1.9 mV in the rails and under 0.5 mV in the
mesh and M7, which is the split that the specification now budgets.

The maps are ``ir_before_VDD.png`` and ``ir_before_VSS.png`` (run
``base_ir``) and ``ir_after_VDD.png`` and ``ir_after_VSS.png`` (run
``rec1``), all drawn by ``scripts/ir_maps.py`` on their own colour
scale, with tables over 2 um bins beside them. The power density maps
are ``power_density_before.png`` and ``power_density_after.png``.

The fixes took M7 tracks, so routing and timing before and after are
listed below. Slacks are sign-off's, in ps.

=========================================  ===========  ===========
Figure                                     First grid   Final grid
=========================================  ===========  ===========
M7 tracks of global routing                354,484      286,964
M7 use at global routing                   31.5%        29.2%
Global routing overflow, last pass         25 tracks    17 tracks
Signal wire length                         614,323 um   600,244 um
M7 wire length                             53,747 um    47,953 um
Setup at SS, functional mode               +44.9        +43.9
Hold at FF                                 +8.0         +7.0
Router violations after detailed routing   0            0
=========================================  ===========  ===========

The grid change alone (``g1_ir``) left the flow's setup slack at SS at
+68.7 ps; the clock buffer moves and the scan output buffers of the
final layout brought it to +30.0 ps in the flow and +43.9 ps in
sign-off. The 1 ps lost on hold is the gap between the flow's extraction,
on which the hold ECO pads every endpoint to 8 ps, and sign-off's, on the
input path ``disp_l1_br_mask[3]`` to ``u_dispatch.mask_q[9]``.

The sign-off configuration's copy of the feed points went stale with the
grid. ``make check-sources`` rejected the first grid's copy against the
final grid, with 48 stale points, and now runs in CI.

5. Not checked
==============

The macros' power is the specification's figure, drawn at their M5
straps in the solve and added by the limits in sign-off, so the drop at
the macros is an estimate. The solve counts via cuts from strap widths
and is used only to split the drop, not to judge it. Dynamic drop was
not analysed.
