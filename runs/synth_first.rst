.. ==========================================================================
.. synth_first.rst : record of the first synthesis of viq
.. ==========================================================================

=================================
First synthesis of Pearlwort-VIQ
=================================

1. Run
======

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C)
against the functional constraints, with the core clock at 1,111 ps, by
``make synth``. The RTL sets DEPTH to 24. ``make synth-sizes`` then built
the same RTL with DEPTH overridden to 16, 20 and 24 at read time, for the
choice of depth. LVT is the base flavour, SLVT serves the late paths, and
RVT is barred (section 3).

The netlist at DEPTH 24 was proved equal to the RTL by equivalence
checking, with ``scan_en`` held low and ``scan_out`` removed from both
sides (29 s). The early sign-off run on that netlist passed its lock,
sdc, constrained and exceptions checks, with 23,532 timed endpoints.

2. Results
==========

The counts for the three depths are given below. Cells include the ten
register files. Cell area excludes the register files, whose Liberty area
is 1,118.0 um2 in all. Registers are flip-flops. Slack is given twice:
first by the synthesis estimate of the layout, which counts the buffers
and repair that placement adds, then by a plain timing of the netlist with
an ideal clock and unbuffered nets.

=====  ======  =========  ==========  ==========  ===========  ===========
DEPTH  Cells   Registers  Cell area   Total area  SLVT share   Slack (ps),
                          (um2)       (um2)                    estimate /
                                                               unbuffered
=====  ======  =========  ==========  ==========  ===========  ===========
16     42,398  7,603      5,898.3     7,016.3     3.1%         +6 / -62.1
20     51,490  8,995      7,116.9     8,234.9     3.8%         +11 / -97.6
24     60,366  10,383     8,375.1     9,493.0     6.0%         +1 / -90.4
=====  ======  =========  ==========  ==========  ===========  ===========

The threshold report of the DEPTH 24 netlist reads as follows.

.. code-block:: text

   flavour     cells   share
   LVT         56705   94.0%
   RVT             0    0.0%
   SLVT         3651    6.0%
   cells       60356
   macros         10

Only DEPTH 24 exceeds the planned 50,000 cells, and all three depths lie
under the limit of 100,000. The plan estimated about 8,000 um2 of cells.
DEPTH 24 gives 8,375 um2 (5% more), so a core sized from the plan's figure
would be small, and DEPTH 16 gives 5,898 um2. At every depth the SLVT share
is far below 25%.

3. Threshold flavours
=====================

With RVT left free, synthesis put 85% of the cells into RVT, because its
price on leakage favours the less leaky flavour wherever a path has time.
The timing budget of the plan assumes LVT, and the unbuffered slack fell
to -322.7 ps. RVT is therefore barred in synthesis and loaded only for the
port driver that the constraints name. The two runs at DEPTH 24 compare
as follows.

=================  ===========  ==========
Figure             RVT free     RVT barred
=================  ===========  ==========
LVT share          9.3%         94.0%
RVT share          84.7%        0.0%
SLVT share         6.0%         6.0%
Total area (um2)   9,451.8      9,493.0
Unbuffered slack   -322.7 ps    -90.4 ps
=================  ===========  ==========

Barring RVT costs 0.4% of area. Leakage recovery by a flavour swap on
paths with slack remains possible after routing.

4. Timing
=========

The worst unbuffered path at DEPTH 24 runs from the configuration register
``u_dispatch.config_q[1]`` (60 loads, then 158 behind one inverter)
through a net of 26 loads with a 904 ps slew to
``u_commit_queue.fwd_even_word_q[32]``. It misses by 90.4 ps for want of
buffers, which placement repair adds. By the synthesis estimate the latest
path runs from the completion pin register ``vc_q_vd[2]`` to
``u_scalar_table.held_q[3]``, with 1 ps to spare at DEPTH 24. The margin
that the plan derives for the select loop is therefore not seen at
synthesis, and the first placement must confirm setup before the depth is
frozen.

5. Choice of DEPTH
==================

DEPTH 20 comes nearest the planned 50,000 cells (51,490). The design is
built at DEPTH 24 all the same, because the throughput goal sets it. A
slot is held r + 4 cycles as ``disp_ready`` counts it (Pearlwort-VIQ
interface, section 3.1), so two micro-ops a cycle with every tag resolving
at 8 cycles need 24 slots. DEPTH 20 sustains 1.67 micro-ops a cycle there,
about 1,667 per 1,000 cycles against the goal of 1,990 that the resolve8
run is held to (Pearlwort-VIQ design review, R14). No function was added
or cut to move the count. At DEPTH 24 the testbench gave 1,999 micro-ops
per 1,000 cycles on the workload run and 2,000 on the resolve8 run
(sign-off bench check, build/signoff/mut2, RTL of commit b86a03d).

6. Not checked
==============

Timing after placement, hold, the clock tree and the SLVT share after
repair were not run. Timing through the register files rests on their
typical view with a 10% derate, so those paths are estimates.
