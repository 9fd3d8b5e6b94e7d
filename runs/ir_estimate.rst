.. ==========================================================================
.. ir_estimate.rst : record of the uniform-activity drop estimate
.. ==========================================================================

=====================================
Uniform-activity IR drop estimate
=====================================

1. Run
======

The grid was sized at floorplan with the project's own estimate,
``scripts/ir_estimate.py`` (``make ir-estimate``), before any activity
existed. It solves the static drop of each rail on the straps and rails
of ``build/pnr/2_pdn.def``, with a uniform current density over the core
and the six bump feed points as sources, as the reference "Vectorless or
VCD-IR drop analysis?" recommends for grid prototyping. The power behind
it is an estimate at TT, 0.7 V and 900 MHz, listed below.

.. code-block:: text

   registers: 10387 x 1.44 fJ x 1.15                 15.49 mW
   gates: 60356 x 0.30 x 0.59 fJ x 1.15              11.13 mW
   leakage: 60356 x 5 nW x 1.15                       0.35 mW
   macros: 10                                        13.60 mW
   total                                             40.57 mW
   density over the core                              1.96 W/mm2

2. Results
==========

The first grid, sized on a stand-in netlist of the same outline, had M8
and M9 straps of 1.6 um at an 8.64 um pitch and M7 straps at 21.6 um. Its
VDD drop read 2.19% at the workload's power, over the 2.4% budget once the
1.25 factor was applied. The straps were then set to a 5.4 um pitch on M8
and M9 and 10.8 um on M7. On the real floorplan of the DEPTH 24 netlist the
estimate reads as below.

=====  =======  ========  ==============  =================  ========
Rail   Drop mV  Drop %    x 1.25 (%)      Limit at workload  Verdict
=====  =======  ========  ==============  =================  ========
VDD    11.15    1.59      1.99            2.4%               pass
VSS    12.02    1.72      2.15            2.4%               pass
=====  =======  ========  ==============  =================  ========

The map ``ir_estimate_floorplan.png`` in this folder shows VDD on the left
and VSS on the right on a scale of 0 to 16.8 mV, with the bumps in white.
The highest drop lies at the commit-queue macros in the northwest and at
the payload macros, far from the bumps of each rail.

3. Not checked
==============

The estimate spreads the cell current evenly over the rows and counts via
cuts from strap widths, not from the built via arrays. The drop on the
workload's own activity comes from the sign-off IR check, which had not run
on a routed database when this was written.
