.. ==========================================================================
.. integration.rst : integration notes of viq for the chip
.. ==========================================================================

===============================
Pearlwort-VIQ integration notes
===============================

1. Design
=========

``viq`` is the early-dispatch vector issue queue of Pearlwort-VIQ, a hard
block in ASAP7 with one flat level, ten register-file macros and a 900 MHz
core clock. The scalar core connects on its west edge and the vector units
on its east edge. Every port is registered at the pin, and every output
comes from a register (Pearlwort-VIQ interface, section 1). Supply enters
from six bumps over the block's M9 straps.

All coordinates are in um from the block's origin and are read from the
LEF abstract ``views/viq.lef``. It is built from the routed layout as
``build/handoff/lef/viq.lef`` by ``make handoff-views`` and copied to
``views/`` by ``make update-views``. The outline is given below.

==========  ==============================  =======================
Item        Value                           Source
==========  ==============================  =======================
Class       ``BLOCK``, foreign ``viq 0 0``  ``views/viq.lef``
Origin      (0, 0), the southwest corner    ``views/viq.lef``
Die         119.664 x 179.280 um            ``views/viq.lef``
Die area    21,453 um2                      ``views/viq.lef``
Core        115.344 x 174.960 um            build/pnr/floorplan.rpt
Core start  (2.160, 2.160)                  build/pnr/floorplan.rpt
==========  ==============================  =======================

2. Pins
=======

The 1,597 signal pins lie on the die edge, 0.192 um deep and 0.024 um
wide. The west edge holds the 831 pins of the scalar core, the east edge
the 731 of the vector units and the south edge the 35 of clock, reset and
scan. Groups follow each other from south to north on the west and east
edges and from west to east on the south edge, as listed below. A position
is the centre of a pin, y on the west and east edges and x on the south
edge.

=====  =====  =====================================  ====  =======  =======
Side   Layer  Group                                  Pins  First    Last
=====  =====  =====================================  ====  =======  =======
West   M4     ``disp_l0_*``                          190   2.124    41.964
West   M4     ``disp_l1_*``                          190   42.204   82.044
West   M4     ``disp_ready``                         1     82.236   82.236
West   M4     ``wb_p0_*``                            73    82.476   97.644
West   M4     ``wb_p1_*``                            73    97.884   113.052
West   M4     ``wb_p2_*``                            73    113.244  128.460
West   M4     ``wb_p3_*``                            73    128.652  143.868
West   M4     ``cancel_*``                           24    144.060  148.908
West   M4     ``cmt_l0_*``                           67    149.100  163.020
West   M4     ``cmt_l1_*``                           67    163.260  177.180
East   M4     ``iss_b0_*``                           170   2.124    45.756
East   M4     ``iss_b1_*``                           170   45.996   83.532
East   M4     ``vc_c0_*``                            17    83.772   87.516
East   M4     ``vc_c1_*``                            17    87.756   91.500
East   M4     ``vc_c2_*``                            17    91.740   95.532
East   M4     ``iss_b2_*``                           170   95.772   133.260
East   M4     ``iss_b3_*``                           170   133.500  177.132
South  M5     ``clk``                                1     3.180    3.180
South  M5     ``scan_in[7:0]``, ``scan_out[7:0]``    16    3.948    58.044
South  M5     ``rst_n``                              1     59.532   59.532
South  M5     ``scan_en``                            1     60.156   60.156
South  M5     ``scan_in[15:8]``, ``scan_out[15:8]``  16    61.644   115.692
=====  =====  =====================================  ====  =======  =======

On the south edge each ``scan_in[n]`` lies 3.6 to 3.648 um west of its
``scan_out[n]``, and the pairs repeat about every 7.2 um. On the west and
east edges the pin pitch is 0.192 to 0.288 um.

Within a group the fields come in the order below, and the bits of a bus
come from bit 0 up.

==============  ===========================================================
Group           Fields, from south to north
==============  ===========================================================
``disp_lN_*``   valid, bank, config, br_mask, uop_id, old_vd,
                scalar_is_tag, scalar, payload
``wb_pN_*``     valid, tag, value
``cancel_*``    flush, kill_valid, kill_mask, resolve_valid, resolve_mask,
                replay_valid, replay_tag
``cmt_lN_*``    valid, kind, exc, word
``iss_bB_*``    valid, cq_idx, br_mask, payload, scalar
``vc_cN_*``     valid, writes_vd, vd, cq_idx, exc
==============  ===========================================================

3. Bumps and supply
===================

The block takes VDD and VSS from a 2 x 3 array of bumps at 50 um pitch
with 16 um pads, centred on the die at (59.832, 89.640), with the two nets
alternating in both directions (``flow/settings.tcl``). The bumps are
listed below from the feed points that the layout flow writes
(build/pnr/viq.sources.toml), which the LEF repeats.

===  =================  ========================  ===========
Net  Bump centre        M9 straps under the pad   Feed points
===  =================  ========================  ===========
VDD  (34.832, 39.640)   x 32.296, 38.296          6
VSS  (34.832, 89.640)   x 29.296, 35.296, 41.296  9
VDD  (34.832, 139.640)  x 32.296, 38.296          6
VSS  (84.832, 39.640)   x 77.296, 83.296, 89.296  9
VDD  (84.832, 89.640)   x 80.296, 86.296, 92.296  9
VSS  (84.832, 139.640)  x 77.296, 83.296, 89.296  9
===  =================  ========================  ===========

Each strap under a pad has three feed points, at the bump's y and
5.333 um to either side, 21 for VDD and 27 for VSS. The straps are placed
from the bump centres, so every bump has its straps at the same offsets
from its centre as in release 1.1, two under each west VDD bump and three
under every other bump. The LEF gives each
bump's feed points as 2 x 2 um squares in a ``PORT CLASS BUMP`` of its
net. Every bump of the chip must land on all the M9 straps of its own net
under its pad, because sign-off holds the supply at exactly these points
(section 10).

The supply pins ``VDD`` and ``VSS`` of the LEF are the block's M8 and M9
straps, 2 um wide at a 6 um pitch for each net, as listed below. A VDD
and a VSS strap alternate every 3 um with 1 um between them, so M8 and M9
are full over the die. The spans give the strap ends.

=====  ===  ==========  =====  ==================  ==================
Layer  Net  Direction   Count  Centres (um)        Span (um)
=====  ===  ==========  =====  ==================  ==================
M9     VDD  vertical    19     x 8.296 to 116.296  y 7.080 to 177.080
M9     VSS  vertical    19     x 5.296 to 113.296  y 4.080 to 174.080
M8     VDD  horizontal  29     y 8.080 to 176.080  x 4.784 to 117.296
M8     VSS  horizontal  29     y 5.080 to 173.080  x 3.888 to 115.132
=====  ===  ==========  =====  ==================  ==================

4. Keep-outs and routing layers
===============================

Inside the block the cells use M1, signals are routed on M2 to M7 and
the clock on M4 to M7 (``flow/settings.tcl``). M8 and M9 carry power
only. The LEF blocks M1 to M7 over the whole die with ``OBS``, and the
supply straps of section 3 fill M8 and M9. The chip therefore routes
nothing across the block, and it connects only to the signal pins at the
edges and to the M9 straps through the bumps.

The abstract carries no halo, and nothing of the block lies outside its
outline. The chip's floorplan sets the halo around the block, and it must
leave free M4 tracks up to the west and east edges and free M5 tracks up
to the south edge, so that every pin can be reached.

5. Clock
========

The clock enters on ``clk``, on M5 at the south edge 3.180 um from the
southwest corner. A trunk runs from there to the core centre and feeds
six taps (Pearlwort-VIQ specification, section 11). The pin loads the
chip's tree with 2.43 fF at the slow corner (``views/viq_slow.lib``).

The arrival at the block's 10,183 register and macro clock pins is given
below in ps, taken midway between the early and late edge. It comes from
the flow's timing step on the release 1.4 layout with extracted
parasitics (``build/pnr/reports/clock_*.rpt``). The tree does not depend
on the grade.

=======  ======  ===============  ======  ==============  =========
Corner   Mean    Range            Skew    Port registers  Slew
=======  ======  ===============  ======  ==============  =========
slow     299.2   276.5 to 332.2   55.7    18.3            60.7
typical  230.2   213.8 to 257.4   43.6    15.3            43.7
fast     190.6   176.9 to 216.3   39.4    13.3            36.5
Limit            350 (latest)     80      50              60 at TT
=======  ======  ===============  ======  ==============  =========

The port-register column gives the largest distance of the 1,591 port
registers from the mean, and the slew is the worst at any clock pin. The
slew limit applies at the typical corner (Pearlwort-VIQ specification,
section 8.7), and the port registers keep within 50 ps, 5% of the
1.0 GHz period. At the slow corner the worst clock pin, a register of the
scalar operand table, sees 60.7 ps. The port budgets of section 6 count
from the mean. For them to hold, the chip's tree must deliver the edge to
``clk`` earlier than to the chip's registers by the mean of the corner
(299.2 ps at slow), so that the block's port registers and the chip's
take the edge together.

6. Port budgets and timing models
=================================

The port budgets are the external delays of ``constraints/viq_func.sdc``,
counted from the mean clock arrival at the block's registers (derived in
Pearlwort-VIQ specification, sections 8.6 and 14.2). They are the same at
both speed grades, which differ only in the period of ``core_clk``
(1,111 ps and 1,000 ps). They are listed below, and every minimum is
0 ps.

===================================  ===  ==================
Ports                                Dir  External, max (ps)
===================================  ===  ==================
``disp_l*``                          in   500
``disp_ready``                       out  500
``wb_*``, ``cancel_*``               in   610
``vc_*``                             in   445
``cmt_*``                            out  500
``iss_*``                            out  445
``rst_n``, ``scan_en``, ``scan_in``  in   610
``scan_out``                         out  500
===================================  ===  ==================

In shift mode (``constraints/viq_shift.sdc``) every port has 4,000 ps,
40% of the 10 ns period. The block's constraints drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. They find the mean
arrival through a helper of the sign-off installation, so outside this
repository the stand-alone copies of the hand-off (section 11), which hold
its values resolved, are read instead.

At chip level the block is timed with ``views/viq_slow.lib``,
``views/viq_typical.lib`` and ``views/viq_fast.lib`` at either grade,
since the models hold arcs and checks against ``clk`` but no period. Their arcs are
referred to ``clk`` and hold the block's insertion delay, so the chip adds
no clock latency for the block. Their content, as their header comments
give it, is listed below.

=======================  ==================================================
Item                     In the models
=======================  ==================================================
Corners                  SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C,
                         extracted parasitics, functional mode with
                         ``scan_en`` at 0
Setup and hold           At every input against ``clk``, with the block's
                         derates (0.95 and 1.05 on cells and wires, 0.90
                         and 1.10 on the register files' arcs, 1.10 on
                         their setup and hold checks). Early times are
                         the groups with an ``sdf_cond``.
Clock to output          Nominal, so the chip's own derates apply
Clock uncertainty        Left out. The chip adds its own (the block uses
                         33 ps for setup and 8 ps for hold).
Port drivers             Left out, since the models are written from the
                         constraints without their driving cell. The
                         chip's drivers and loads are timed instead.
Left out as well         Power tables, paths between registers inside the
                         block and the shift mode
=======================  ==================================================

No port has its worst path through a register file, so no figure of the
models rests on the macros' typical-only view. ``make handoff-checks``
requires every setup, hold and clock-to-output figure of the models to lie
within 2 ps or 1% of the block's timing. The models of release 1.2 are
compared with those of release 1.1 in section 13.

7. Reset
========

``rst_n`` is synchronous and active low and is timed like the other
inputs (610 ps). It is sampled into a pin register at each edge, and the
internal reset is that register inverted. With E1 the first edge that
samples ``rst_n`` high after a low sample, the ports behave as listed
below (Pearlwort-VIQ interface, section 3.9).

==============================  ==========================================
Ports                           Behaviour
==============================  ==========================================
Outputs other than              Cleared (low) at every edge from one edge
``scan_out``                    after the first low sample up to and
                                including E1
``disp_ready``                  Low from the edge that samples ``rst_n``
                                low, and still low in the cycle after E1.
                                The first transfer can come in the cycle
                                after edge E1 + 1.
``disp_l*``                     Ignored up to the cycle that ends at E1
``wb_*``, ``cancel_*``,         Ignored up to the cycle that ends at E1,
``vc_*``                        and taken from the cycle after E1
``scan_out``                    No defined value in functional mode
==============================  ==========================================

Every edge up to and including E1 also clears the bank entries, slots,
commit queue, busy table and pin registers, and sets CTRL to 0xF, so
issue is enabled from every bank. Every clock gate, bank and fine, is
enabled during reset, so the clock must run while ``rst_n`` is low. The scalar
core is reset with the block and sends nothing while ``rst_n`` is low. The vector units must be reset
with the block, because a completion for a micro-op from before the reset
would be taken for a new one.

8. Scan
=======

Every flop of the block is a scan flop on one of 16 chains, and the
macros are outside the chains (Pearlwort-VIQ specification, section 7).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Shift uses pin
``clk`` as ``scan_clk`` at 100 MHz in mode shift
(``constraints/viq_shift.sdc``), with ``scan_en`` high. ``scan_en``
drives the test enable of every clock gate, the bank gates and the 881
leaf gates, so every gated clock runs in shift. Capture runs in functional mode at the core clock. The
chains of release 1.2 are stitched by clock leaf after the clock tree,
and their lengths in the final layout (build/pnr/scan_chains.rpt) are
listed below.

==========  ===========  ===========
Chains      Flops each   Flops
==========  ===========  ===========
0 to 2      636          1,908
3 to 15     635          8,255
All 16                   10,163
==========  ===========  ===========

One load takes 636 shift cycles, 6.36 us at 100 MHz.

Sign-off holds ``scan_en`` by case analysis, low in func and high in
shift, and times no path from the pin. ``scan_en`` must therefore be
settled before the first edge of each mode. The layout flow times it at
the core clock with the 610 ps budget of the other inputs, and the final
layout meets it at every corner
(build/pnr/reports/timing_{slow,typical,fast}.rpt). A switch of
``scan_en`` within one core cycle of a capture edge is thus closed in the
layout but not checked by sign-off.

9. Power
========

The power of the workload run (``test=workload``, functional mode,
typical corner, 3,473.9 ns of activity) is listed below. The release 1.2
figures come from the power check of sign-off run ``rec3`` on the
release 1.2 layout. Release 1.1's sign-off run ``rec2`` (``runs/signoff.csv``) and
release 1.0's run ``clean`` are given beside them.

=====================================  ========  ========  ========
Figure                                 1.2 (mW)  1.1 (mW)  1.0 (mW)
=====================================  ========  ========  ========
Total (``power_mw``)                   38.50     38.98     44.76
Clock network (``clock_power_mw``)     5.81      5.79      5.87
Sequential (``sequential_power_mw``)   7.61      7.82      13.49
Combinational                          11.39     11.68     11.71
Macros (``macro_power_mw``), estimate  13.69     13.69     13.69
Internal                               13.10     13.29     18.76
Switching                              11.72     11.95     12.31
Leakage (``leakage_power_mw``)         0.08      0.14      0.10
=====================================  ========  ========  ========

Clock, sequential, combinational and macro power add up to the total.
The macro row holds the 13.6 mW that sign-off adds for the ten register
files and 0.09 mW that their views still give. The 13.6 mW are the
specification's estimate of 1.2 mW for each 32x46 and 2.0 mW for each
64x64 macro, added to each instance in place of the power tables of the
macros' views (Pearlwort-VIQ specification, section 2.1), so the macro
figure and the total are estimates. Internal, switching and leakage
power leave the 13.6 mW out. The activity comes from a run without cell
delays, so glitch power is left out.

10. IR drop
===========

Static IR drop is limited to 3% of the 0.7 V supply per rail at 1.25
times the workload's power. Sign-off checks it as 2.4% (16.8 mV) at the
workload's own power (Pearlwort-VIQ specification, section 8.8). It holds
each rail ideal at the feed points of section 3 and measures from there
to every cell and macro supply pin. The whole 3% is thus spent between
the bumps and the cells inside the block. The drop of the package, the
bumps and the chip's grid is not part of it and must be budgeted by the
chip on top of it.

The block's drop is listed below, from the IR check of sign-off run
``rec3`` on the release 1.2 layout, the same run as the power of
section 9. The
column at 1.25 times is scaled, since static drop is linear in current.

=====  =======  =====  ===========  ========================================
Rail   Worst    Worst  At 1.25      Worst place (um)
       (mV)     (%)    times (%)
=====  =======  =====  ===========  ========================================
VDD    11.11    1.59   1.98         ``clock_payload0_217`` at (86.778, 20.79)
VSS    7.83     1.12   1.40         ``clock_tap_gates_bank112`` at
                                    (102.222, 70.74)
Limit  16.8     2.4    3.0
=====  =======  =====  ===========  ========================================

The VDD drop rose from release 1.1's 7.97 mV (1.14%), and its worst point
moved from the bank 0 payload macro at (96.19, 13.97) to a cell about
4.6 um west of the bank 0 payload macros, one of the clock buffers of
the payload macros. The VSS drop is close to release 1.1's 7.93 mV
(1.13%), whose worst point was the odd commit-queue macro at (9.94,
164.06). The mean drop of the drop maps' summary is 4.07 mV on VDD and
3.53 mV on VSS (4.13 and 3.56 mV in release 1.1). The maps of release
1.2 are ``runs/ir_1_2_VDD.png`` and ``runs/ir_1_2_VSS.png``. The drop maps
and tables of the final sign-off run are delivered with the hand-off
(section 11), beside those of the first grid.

11. Hand-off views
==================

``make handoff`` writes the files below into build/handoff/, together
with ``MANIFEST.txt``, which lists every file with its sha256, its size,
the commit of the build and the sign-off run it was copied from. The LEF
and Liberty views are also committed under ``views/``, and sign-off
compares the committed copies with those it finds built. The maps and
tables of the first grid are copied from ``runs/``. The one layout is
signed off at both speed grades, and each grade's drop, power and
activity are delivered in a folder of its own, taken from that grade's
run (``build/signoff/viq`` at 900 MHz and ``build/signoff/viq_1ghz`` at
1.0 GHz).

==========================  ========================================  =========
File                        Contents                                  Committed
==========================  ========================================  =========
``gds/viq.gds``             Layout merged with the kit's cells        no
``lef/viq.lef``             LEF abstract                              ``views/``
``lib/viq_*.lib``           Timing models, slow, typical and fast     ``views/``
``spef/viq.*.spef``         Parasitics, slow, typical and fast        no
``sdc/viq_*.sdc``           Stand-alone constraints, func at 900 MHz  ``views/``
                            and 1.0 GHz, and shift
``spares/viq_spares.csv``   Spare and metal ID cells: instance,       ``views/``
                            cell, group, place, orientation, and the
                            cell each ID bit is on
``netlist/viq.v``           Netlist without taps, fill and decap      no
``netlist/viq_physical.v``  Netlist with every cell                   no
``ir/*_before.*``           Drop maps and tables of the first grid    no
``grade_*/signoff.txt``     Verdict, power and drop of the grade      no
``grade_*/ir/``             Drop tables, maps and summary             no
``grade_*/activity/``       Workload activity as SAIF, with window    no
==========================  ========================================  =========

The grade folders are ``grade_900mhz`` and ``grade_1ghz``, and the drop
maps and tables in them carry the grade in their names (such as
``ir_VDD_1ghz.png``).

Each view names in its header the layout commit it was built from, the
last commit that changed ``rtl/``, ``constraints/``, ``flow/``,
``tools/`` or ``design.json``, marked ``-dirty`` when those have
uncommitted changes. Release 1.3's hand-off is built from its commit
(556559b) by its own ``make signoff``, and its views stand under
``views/eco1/`` there, with the stamp ``b5ea0df51054+eco-446bdafa6440``
(section 14). The manifest adds the commit of the build and the
sign-off run with its verdict. A grade's drop files and activity are left
out, as the manifest then states, when its sign-off run is missing or
read another layout than the hand-off. They are never taken from an
earlier hand-off. For the commit and sign-off run of a delivery,
see the manifest.

12. Changes from release 1.0
============================

Release 1.1 adds fine clock gates to cut the workload power (Pearlwort-VIQ
specification, sections 6.1 and 8.9). What the chip sees of the change is
listed below. Functions, ports, latencies and throughput are unchanged.

=====================  ==================================================
Item                   Change from release 1.0 (commit 038b470)
=====================  ==================================================
Outline, pins, bumps   None. The 1.1 LEF equals the 1.0 LEF line for line
                       apart from the layout commit in its header, so
                       the die, the 1,597 pin shapes, the blockages and
                       the bump feed points stay where they were.
Power at the workload  38.98 mW against 44.76 mW at TT (section 9).
Activity               The SAIF of the hand-off is that of the gated
                       netlist: 880 leaf clock gates with their enables,
                       and gated clock nets that switch only when open.
Clock                  Insertion 314.6 ps at SS against 295.7 ps, skew
                       43.1 ps against 26.1 ps, still within 350 and 80
                       (section 5).
Timing models          New arcs from the gated layout in
                       ``views/viq_*.lib``, listed below. The port
                       budgets are unchanged.
IR drop                VDD 7.97 mV (1.14%) against 8.91 mV, VSS 7.93 mV
                       (1.13%) against 8.64 mV, at the same places
                       (section 10).
=====================  ==================================================

The figures of the models are the block's own timing at each port, with
the port register's clock arrival in them. The clock tree was rebuilt
around the leaf gates, so a port's figure moved by up to 150 ps at SS in
either direction, while the worst figure of each kind stayed or improved.
The worst figures of the two releases, from the view checks of the two
clean builds (``block_CORNER.tsv``), are listed below in ps.

======  ===============  =====  =====  =======================
Corner  Figure           1.0    1.1    Change of a port, range
======  ===============  =====  =====  =======================
SS      Setup, input     1.5    1.5    -136.0 to +124.0
SS      Hold, input      255.6  259.8  -106.1 to +109.1
SS      Clock to output  626.2  590.7  -150.1 to +147.0
TT      Setup, input     -21.2  -15.5  -76.9 to +82.1
TT      Hold, input      200.0  200.6  -72.2 to +65.4
TT      Clock to output  452.1  426.6  -99.6 to +91.6
FF      Setup, input     -28.3  -25.4  -45.6 to +54.1
FF      Hold, input      168.3  168.4  -47.6 to +37.9
FF      Clock to output  351.8  331.5  -72.4 to +60.0
======  ===============  =====  =====  =======================

A chip that was timed with the 1.0 models must be timed again with the
1.1 models, since single ports moved, even though no worst figure grew by
more than 4.2 ps.

13. Changes from release 1.1
============================

Release 1.2 recovers area. Each issue bank has 23 rows instead of 24, and
the core is sized again from the new netlist by the 54% rule
(Pearlwort-VIQ specification, sections 3.1, 8.1 and 8.2). The scan chains
are stitched by clock leaf after the clock tree. Functions, ports, fixed
latencies and throughput are unchanged. What the chip sees of the change
is listed below.

=====================  ==================================================
Item                   Change from release 1.1 (commit a49c29d)
=====================  ==================================================
Outline and die        Die 119.664 x 179.280 um (21,453 um2) against
                       121.392 x 181.440 um (22,025 um2), 1.728 um
                       narrower and 2.160 um lower. Core 115.344 x
                       174.960 um against 117.072 x 177.120 um, still
                       starting at (2.160, 2.160).
Pin positions          Every pin keeps its edge, layer, shape and order
                       along the edge. West and east pins moved south by
                       0 to 2.160 um, and east pins also moved 1.728 um
                       west with the east edge. South pins moved west by
                       0 to 1.728 um, and ``clk`` stays at 3.180 um. The
                       move of each group is listed below.
Bump centres           All six moved by (-0.864, -1.080) um with the die
                       centre, now (59.832, 89.640), and keep their nets
                       and 50 um pitch (section 3).
Feed points            Still 21 for VDD and 27 for VSS, at the same
                       offsets from their bump, so they moved with it.
                       The LEF and build/pnr/viq.sources.toml agree.
Straps                 Still 19 M9 and 29 M8 straps for each net, 2 um
                       wide at a 6 um pitch, now placed from the bump
                       centres. M9 straps moved 0.864 um west and M8
                       straps 1.080 um south, and their ends follow the
                       new outline (section 3). Every bump has the same
                       straps under its pad as in release 1.1.
Keep-outs              ``OBS`` on M1 to M7 still covers the whole die, now
                       the new outline. The LEF gives no halo and no macro
                       positions.
Power at the workload  38.50 mW against 38.98 mW at TT, run ``rec3``
                       (section 9).
Clock                  Insertion 307.2 ps at SS against 314.6 ps, skew
                       42.8 ps against 43.1 ps, by the flow's clock
                       report (section 5).
Timing models          New arcs from the 1.2 layout in
                       ``views/viq_*.lib``, listed below. The port
                       budgets are unchanged.
IR drop                VDD 11.11 mV (1.59%) against 7.97 mV (1.14%), VSS
                       7.83 mV (1.12%) against 7.93 mV (1.13%), run
                       ``rec3``, with the worst points moved
                       (section 10).
=====================  ==================================================

The move of each pin group from release 1.1, by the centres of its pins,
is listed below in um. A negative move is south on the west and east
edges and west on the south edge.

=====  =====================================  ================
Side   Group                                  Move (um)
=====  =====================================  ================
West   ``disp_l0_*``                          -0.528 to 0
West   ``disp_l1_*``                          -1.008 to -0.480
West   ``disp_ready``                         -1.008
West   ``wb_p0_*``                            -1.200 to -0.960
West   ``wb_p1_*``                            -1.392 to -1.152
West   ``wb_p2_*``                            -1.584 to -1.344
West   ``wb_p3_*``                            -1.776 to -1.536
West   ``cancel_*``                           -1.824 to -1.728
West   ``cmt_l0_*``                           -2.016 to -1.824
West   ``cmt_l1_*``                           -2.160 to -1.968
East   ``iss_b0_*``                           -0.576 to 0
East   ``iss_b1_*``                           -1.104 to -0.528
East   ``vc_c0_*``, ``vc_c1_*``, ``vc_c2_*``  -1.104 to -1.056
East   ``iss_b2_*``                           -1.632 to -1.056
East   ``iss_b3_*``                           -2.160 to -1.584
South  ``clk``                                0
South  ``scan_in[7:0]``, ``scan_out[7:0]``    -0.816 to -0.048
South  ``rst_n``, ``scan_en``                 -0.864
South  ``scan_in[15:8]``, ``scan_out[15:8]``  -1.728 to -0.864
=====  =====================================  ================

The chip's floorplan must take the new abstract. The die, every pin and
the bump array moved, so the block's placement, the bump map and the
routing to the block's pins must be redone, and the chip must be timed
again with the 1.2 models.

The worst figures of the models of the two releases are listed below in
ps. They are read from the models themselves, as the largest setup and
hold constraint over the 764 inputs and the largest late clock-to-output
delay over the 831 outputs, each the larger of rise and fall, at 20 ps
slew on ``clk`` and on the input and with 4 fF beyond each output's own
capacitance, so they are not the view-check figures of section 12. The
last column gives the range of change of a single port at the same point.

======  ===============  =====  =====  =======================
Corner  Figure           1.1    1.2    Change of a port, range
======  ===============  =====  =====  =======================
SS      Setup, input     -29.5  -53.9  -125.3 to +116.5
SS      Hold, input      252.6  253.4  -94.8 to +105.2
SS      Clock to output  568.2  618.3  -138.8 to +186.8
TT      Setup, input     -46.0  -61.5  -80.6 to +68.8
TT      Hold, input      194.0  195.6  -57.2 to +67.7
TT      Clock to output  411.5  439.7  -87.4 to +121.6
FF      Setup, input     -55.3  -67.2  -52.2 to +42.1
FF      Hold, input      160.5  163.6  -32.1 to +45.0
FF      Clock to output  320.1  335.7  -58.0 to +82.1
======  ===============  =====  =====  =======================

The worst setup figure fell at every corner and the worst hold figure
grew by 0.8 to 3.1 ps. The worst clock-to-output figure grew by 50.1 ps
at SS, 28.2 ps at TT and 15.6 ps at FF, and at every corner it is now at
``iss_b3_scalar[57]`` (in release 1.1 at ``iss_b0_br_mask[5]``). Single
ports moved by up to 187 ps at SS in either direction.

14. Changes from release 1.2
============================

Release 1.3 is release 1.2 with ECO 1, a functional change made on
release 1.2's routed database (Pearlwort-VIQ specification, section 13).
A bank disabled by CTRL now selects once ``disp_ready`` has been low for
two cycles in a row, so micro-ops that wait on a disabled bank can never
hold the link closed, and ID carries a revision field. What the chip
sees of the change is listed below.

=====================  ==================================================
Item                   Change from release 1.2 (commit b5d754e)
=====================  ==================================================
CTRL                   A disabled bank holds its micro-ops while the
                       link runs and through single low cycles of
                       ``disp_ready``, and selects as if enabled from
                       the second low cycle in a row until
                       ``disp_ready`` rises (interface, section 3.7).
Rule on the scalar     Withdrawn. Release 1.2 asked the scalar core to
core                   keep the micro-ops that cannot issue while a bank
                       is disabled to DEPTH − 2 slots until the enabling
                       write was sent. From release 1.3 it may send any
                       number ahead of that write.
ID                     Reads ``64'h5649_5131_0000_0118``, revision 1 in
                       bits 15:8 (``...0018`` in releases 1.0 to 1.2).
                       Software tells the releases apart by it.
Outline, pins, bumps   Unchanged. The LEF ``views/eco1/viq.lef`` equals
                       release 1.2's ``views/viq.lef`` apart from its
                       header, so the chip keeps its abstract, bump map
                       and routing to the block.
Timing models          New, ``views/eco1/viq_*.lib``, listed below.
GDS                    New. Nine cells stand in sites that held fill and
                       decap cells, with their wires on M1 to M7.
Power at the workload  38.50 mW at TT, as in release 1.2 (run
                       ``eco_rec1``). The workload never disables a bank.
IR drop                VDD 11.1 mV (1.59%), VSS 7.83 mV (1.12%), as in
                       release 1.2.
Clock and scan         Tree, sinks, insertion, skew and scan chains
                       unchanged. No register was added.
=====================  ==================================================

The change is in the base layers. A change in metal alone would need
spare cells, which the block does not carry, so the new gates take fill
and decap sites and the chip must take the new GDS, with its cells and
wires, in place of release 1.2's.

The models of release 1.3 keep every pin and direction of release 1.2's.
``make eco-compare-views`` compares them table by table, and lists
every port that moves by more than 0.5 ps or 0.05 fF. Only
``disp_ready`` moves by more than 1.3 ps, because its register now also
drives the tap inverter of the new enable. 11 to 12 other ports move by
at most 1.3 ps, or by up to 1.2 fF of pin capacitance, where the router
changed a neighbouring wire. The changes of ``disp_ready``'s clock to
output are listed below in ps.

======  ===============================
Corner  Clock to output, largest change
======  ===============================
SS      +11.4
TT      +8.0
FF      +5.7
======  ===============================

The port keeps +289.2 ps of setup slack at SS against the interface's
500 ps budget (+298.9 ps in release 1.2), so the chip's timing of the
link is changed only by that figure. The chip must be timed again with
the 1.3 models.

15. Changes from release 1.3
============================

Release 1.4 adds a 1.0 GHz part beside the 900 MHz part. Both take the
same netlist and layout, with release 1.3's function, and release 1.2's
outline, pins, pin order, bumps and power grid (Pearlwort-VIQ
specification, section 14). What the chip sees of the change is listed
below.

=====================  ==================================================
Item                   Change from release 1.3 (commit 556559b)
=====================  ==================================================
Function               None. CTRL and the ID revision are release 1.3's,
                       and every port keeps its behaviour cycle for
                       cycle.
Outline, pins, bumps   Unchanged. ``views/viq.lef`` equals release 1.3's
                       abstract apart from its layout stamp (``make
                       compare-lef``), so the chip keeps its abstract,
                       bump map and routing to the block.
Timing models          New, ``views/viq_*.lib``, one set for both
                       grades.
Constraints            ``viq_func.sdc`` at 1,111 ps and
                       ``viq_func_1ghz.sdc`` at 1,000 ps, with the same
                       port budgets, and ``viq_shift.sdc``, all under
                       ``views/``.
GDS and netlist        New. The block is synthesized, placed and routed
                       again at 1.0 GHz.
Power at the workload  37.96 mW at 900 MHz and 42.18 mW at 1.0 GHz, at
                       TT (runs ``rec_900`` and ``rec_1ghz``), against
                       38.50 mW in release 1.3.
IR drop                VDD 8.27 mV (1.18%) and VSS 8.12 mV (1.16%) at
                       900 MHz, VDD 9.20 mV (1.31%) and VSS 9.03 mV
                       (1.29%) at 1.0 GHz, against VDD 11.1 mV and VSS
                       7.83 mV in release 1.3.
Clock                  A new tree on the same pin. Insertion 299.5 ps
                       and skew 49.1 ps at SS by sign-off, the latest pin
                       332.2 ps by the clock report (section 5).
Scan                   Chains stitched again, 16 of 635 or 636 flops.
=====================  ==================================================

The chip must be timed again with the new models at its grade, with the
period of that grade on ``clk`` and the same port budgets. The part's
grade is a matter of the chip's clock alone: the block has no pin or
register that tells the grades apart.

16. Changes from release 1.4
============================

Release 1.5 has new base layers: the same function, pins, pin order,
bumps and outline as release 1.4, with 40 spare groups and a row of
metal ID tie cells placed and routed with the block (Pearlwort-VIQ
specification, section 15). What the chip sees of the change is listed
below.

=====================  ==================================================
Item                   Change from release 1.4 (commit ce76a8a)
=====================  ==================================================
Function               None. ID still reads ``64'h5649_5131_0000_0118``,
                       now with its revision field drawn from tie cells.
Outline, pins, bumps   Unchanged. ``views/viq.lef`` equals release 1.4's
                       abstract apart from its layout stamp (``make
                       compare-lef``).
Timing models          New, ``views/viq_*.lib``, built from the new
                       layout for both grades.
Constraints            Unchanged apart from their stamp.
GDS and netlist        New, with 600 spare cells and 16 metal ID cells.
Spare table            New, ``views/viq_spares.csv``: every spare and
                       metal ID cell with its group, place, orientation
                       and, for the ID cells, the bit each one drives.
=====================  ==================================================

The chip must be timed again with the new models at its grade. The
figures that the chip's budgets take change as below, from the sign-off
runs of the clean build ``clean17`` (``runs/release_1_5.rst`` gives the
rest).

===============================  =================  =================
Figure                           900 MHz            1.0 GHz
===============================  =================  =================
Power at the workload, TT        38.50 mW (37.96)   42.78 mW (42.18)
Leakage                          0.147 mW (0.135)   0.147 mW (0.135)
Static drop, VDD                 8.36 mV, 1.19%     9.29 mV, 1.33%
Static drop, VSS                 8.10 mV, 1.16%     9.01 mV, 1.29%
Clock insertion at SS            299.1 ps (299.5)   299.1 ps (299.5)
Port registers from the mean     24.9 ps (18.4)     24.9 ps (18.4)
===============================  =================  =================

Release 1.4's figures are in parentheses. The port registers' clock
spread grew by 6.5 ps and stays within 50 ps, the limit at 1.0 GHz.

16.1 Metal-only changes
-----------------------

A later fix or revision of the block is made on the final routed
database of the release that it changes, from release 1.5 on, and changes
only the metal and via layers. Each spare group (``spare_cCrR_*``) holds
two scan flops, two inverters, two NAND2, two NOR2, an AOI22, an OAI22,
an OA21, an XOR2, a BUFx4 and a pair of tie cells, and every logic cell
lies within 30 um of a spare of each kind (``make spare-reach``). A
change is made as follows.

1. Pick the spares from ``views/viq_spares.csv``, nearest the logic that
   changes. A spare gate's inputs leave its group's tie-low net
   (``spare_cCrR_low``) and join the nets of the fix, and its output
   drives the new net. A spare flop is already clocked by an ungated leaf
   and stitched into a scan chain, and only its D pin and output change.
2. For a new revision, move each changed ID bit's net from one cell of
   its pair to the other (``u_dispatch.u_metal_id.u_rev<bit>_hi`` or
   ``_lo``). The pair of bit 9 serves as an example below.
3. Route the changed nets incrementally, as the scripted stage
   ``flow/metal_trial.tcl`` does, with no cell added, moved, resized or
   removed and the fill left as it is.
4. Check the result with sign-off's frozen check, keeping
   ``base_layers``, ``pins`` and ``outline`` against that release's final
   layout, with goals of no cell added, moved, resized or removed, and
   with its routing and physical checks (``signoff/viq_trial.toml``).
   Time it at both grades, and run the testbench on its netlist.

The trial of this procedure, made on release 1.5 and not released,
moves ID bit 9 to its tie-high cell and puts two spare inverters in
series into the D net of a register near their group
(``runs/metal_trial.rst``; ``make metal-trial`` at commit 16f74ee).

17. Changes from release 1.5
============================

Release 1.6 has new base layers: release 1.5's outline, pins, pin order,
bumps, grid, spare groups and metal ID row, with two faults of the logic
mended and the register files' check derate in the constraints. What the
chip sees of the change is listed below.

=====================  ==================================================
Item                   Change from release 1.5 (commit ae06d55)
=====================  ==================================================
Function               A lane outside the kill mask sent in the cycle of
                       a kill is allocated from the stepped-back tail
                       (Pearlwort-VIQ interface, section 3.4), and
                       ``disp_ready`` falls at the edge that samples
                       ``rst_n`` low (section 3.9). ID still reads
                       ``64'h5649_5131_0000_0118``, so the chip cannot
                       tell release 1.6 from release 1.5 by ID.
Outline, pins, bumps   Unchanged. ``views/viq.lef`` equals release 1.4's
                       abstract apart from its layout stamp (``make
                       compare-lef``).
Timing models          New, ``views/viq_*.lib``, from the new layout. No
                       input port's worst path ends on a register file,
                       so the check derate moves none of their figures.
Constraints            ``views/viq_func.sdc``, ``viq_func_1ghz.sdc`` and
                       ``viq_shift.sdc`` add ``-cell_check`` derates of
                       1.10 on the register files.
GDS and netlist        New. The spare and metal ID cells keep their
                       places, and ``views/viq_spares.csv`` is unchanged.
=====================  ==================================================

The chip must be timed again with the new models at its grade. The
figures that the chip's budgets take change as below, from the sign-off
runs of the clean build ``clean18`` (``runs/release_1_6.rst`` gives the
rest).

===============================  =================  =================
Figure                           900 MHz            1.0 GHz
===============================  =================  =================
Power at the workload, TT        38.87 mW (38.50)   43.19 mW (42.78)
Leakage                          0.145 mW (0.147)   0.145 mW (0.147)
Static drop, VDD                 9.72 mV, 1.39%     10.8 mV, 1.54%
Static drop, VSS                 8.03 mV, 1.15%     8.92 mV, 1.27%
Clock insertion at SS            303.1 ps (299.1)   303.1 ps (299.1)
Port registers from the mean     14.6 ps (24.9)     14.6 ps (24.9)
===============================  =================  =================

Release 1.5's figures are in parentheses. A chip that ran release 1.5
must not send a lane in the cycle of a kill while stored entries fall
under it, nor a transfer in the cycle after ``rst_n`` is first sampled
low: release 1.5 loses such a lane's commit-queue order and stops
retiring, or takes the transfer and drops it. Release 1.6 accepts both
as the interface states.

Metal-only changes to release 1.6 are made on its final routed database
as section 16.1 describes. The scripts of the trial there work on release
1.5's layout and run at commit 16f74ee.
