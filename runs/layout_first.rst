.. ==========================================================================
.. layout_first.rst : record of the first layout of the DEPTH 24 netlist
.. ==========================================================================

=======================================
First layout of the DEPTH 24 netlist
=======================================

1. Run
======

The synthesized netlist of ``runs/synth_first.rst`` (60,356 cells, 10,387
registers) was taken through every layout stage by ``make final``, with
four threads: floorplan, power grid, scan swap, global placement, scan
stitch, detailed placement with setup repair at the slow corner, clock
tree with setup and hold repair, routing and the GDS merge. The stages
took 51 s to detailed placement, 82 s for the clock tree, 76 s for routing
and 87 s for the GDS merge. Two runs on the same inputs gave the same
figures. The layout stages read the functional constraints with
``scan_en`` left free, so that shift paths are timed and get hold repair.

2. Floorplan and placement
==========================

The core was sized from the synthesized area for 54% utilization with
15% growth, as the floorplan report gives below.

.. code-block:: text

   synthesized cell area                  8375.1 um2
   macro area                             1285.3 um2
   taps                                     3479
   core                                  117.072 x 177.120 um
   die                                   121.392 x 181.440 um
   utilization with growth                  53.1 %

The floorplan check read 53.2% placed utilization, a core of 117.07 x
177.12 um (height over width 1.513), ten macros with their pins facing
west, 1,597 pins on their edges and 16 chains of 648 to 649 flops.

At placement, with ideal clocks, OCV derates and the setup uncertainty,
the worst setup slack at the slow corner was +51.7 ps with no failing
endpoint, at the commit queue's free count. The worst slack by unit read
as follows (``build/pnr/setup_units.rpt``).

.. code-block:: text

   unit                           WNS (ps)  failing  worst endpoint
   u_bank0                            58.4        0  u_bank0.free_count_q[3]
   u_bank2                            77.9        0  u_bank2.g_mask_q[4]
   u_commit_queue                     51.7        0  u_commit_queue.free_q[5]
   u_dispatch                         94.4        0  u_dispatch.disp_ready
   u_scalar_table                     63.8        0  u_scalar_table.used_q[1]

Hold at the fast corner before the clock tree read -9.9 ps (TNS
-2,745 ps), on scan inputs and shift paths, which the repair after the
tree takes up. The select loop and the writeback path thus met their
budgets with margin at placement, and the plan's worry about the
grant-to-slot path across the block did not show.

3. Clock tree and routing
=========================

The tree follows the floorplan (Pearlwort-VIQ specification, section 11).
The figures of the routed layout from the flow's own extraction are
listed below, one corner to a session. The clock figures come from
``scripts/clock_report.tcl``.

=======  ===========  ==========  ==========  ======  ============  ==========
Corner   Setup (ps)   Hold (ps)   Insertion   Skew    Port spread   Clock slew
=======  ===========  ==========  ==========  ======  ============  ==========
slow     +30.7        +24.5       272.0       20.0    10.2          37.5
typical  +195         +12.0       219         17      7.1           30
fast     +251         +3.5        183         17      8.8           26
=======  ===========  ==========  ==========  ======  ============  ==========

The limits are 350 ps of insertion, 80 ps of skew, 55 ps of port-register
spread and 60 ps of clock slew at the typical corner. The routing report
reads as below.

.. code-block:: text

   port buffers added at routing                  13
   gcell edges over adjusted capacity             13
   router violations                               0
   antenna violations                              0
   Design area 11476 um^2 55% utilization.

About 3,500 hold buffers were added. The repairs moved most logic to RVT
(68% of cells), while SLVT stayed at 6.2%.

4. Open points
==============

Fast-corner hold is thin (+3.5 ps here). A hold margin of 10 ps moved it
by about 1 ps and cost 313 buffers and 15 ps of setup, so the margin stays
at 5 ps. The trunk is routed on M4 to M7 with its double-width rule,
because OpenROAD has no layer range for one net.
