.. ==========================================================================
.. release_1_5.rst : release 1.5, spare cells and metal ID
.. ==========================================================================

==============================================
Release 1.5: spare cells and metal ID
==============================================

Release 1.5 is release 1.4's function on release 1.4's outline, pins,
bumps and grid, with 40 spare groups spread over the core and the ID
revision field drawn from metal-programmable tie cells, so that a later
fix or revision can be made in the metal and via layers alone. This
record gives the RTL change and its proofs, the spare plan as built, and
release 1.5 beside release 1.4 at both grades.

1. Metal ID and RTL freeze
==========================

The unit ``viq_metal_id`` (commit 9c90e5a) holds a tie-high and a
tie-low cell of the kit for each of ID bits 15:8, inside ``viq_dispatch``,
and each bit's net sits on the cell that gives its value. Bit 8 is on its
tie-high cell and bits 9 to 15 on their tie-low cells, so ID reads
``64'h5649_5131_0000_0118`` as before. The ``keep`` attribute holds all
16 cells through synthesis, the 8 open ones too. The simulation models
``models/TIEHIx1_ASAP7_75t_L.v`` and ``models/TIELOx1_ASAP7_75t_L.v`` are
written from the cells' function, and the locked file list of the
testbench names them.

Synthesis at 1.0 GHz gives the figures below against release 1.4's RTL
under the same script.

======================  ======================  =====================
Synthesis               Release 1.4 RTL         Release 1.5 RTL
======================  ======================  =====================
Cells                   57,668                  57,344
Tie cells of metal ID   none                    16
Cell area               9,252.0 um2             9,248.1 um2
Worst slack, SS         −83.1 ps                −135.7 ps
Total negative slack    −5,270.0 ps             −5,519.5 ps
======================  ======================  =====================

The worst path of both runs is the configuration read into the commit
queue's forwarding word (``config_q`` to ``fwd_even_word_q``), which
placement repairs. Synthesis now builds the ID bits from cell outputs
rather than constants, and its worst slack moved by 52.6 ps on that path
alone.

The RTL is proved combinationally equal to release 1.4's (ce76a8a) by
``make equiv-metal-id``: both sides are turned into generic gates, every
register is paired by name (10,266 a side), ``scan_en`` is held low and
the tie cells are read by their Liberty function. All 22,683 compare
points hold (exit 0, 10.7 s). ``make test-equiv-metal-id`` repeats the
proof on a copy with revision 8'h03, which moves ID bit 9 to its tie-high
cell, and sees the difference (exit 1, with ``u_rev9_hi`` named as the
cell that can mend it). Both targets run in CI.

Before layout the locked testbench ran in full on the new RTL (run
``ver_1ghz``, ``signoff run signoff/viq_1ghz.toml --only
lock,design,bench,coverage,mutants``), with the project's own runs beside
it. The table below gives the results.

=====================================  ====================================
Run                                    Result
=====================================  ====================================
Lock, design, bench                    3/3, 14/14, 15/15 (12 runs and the
                                       three extra runs pass)
Coverage                               100% of 668 lines, 100% of 162
                                       branches
Mutants, main and control draw         27 of 30 (28 with the extra runs),
                                       19 of 20
Deep seeds 1 to 40                     40 pass
Stalled link (directed_f)              8 of 8 rounds held
Override and revision mutants          6 of 6 caught
=====================================  ====================================

The survivors are release 1.4's: mutants 4 and 5 invert the clock of an
entry gate and of the odd commit-queue macro, which zero-delay simulation
cannot see; mutant 94 holds ``resolve_valid`` high in the slot mask
update, argued equivalent while ``scan_en`` is low and not proved; and
mutant 23, a lost term of the age pick in bank 1, is caught only by the
extra deep run with seed 10. None touches the metal ID. The RTL froze at
commit 9c90e5a.

2. Spare plan as built
======================

The stage ``3_spares`` (``flow/spares.tcl``) runs after the scan swap
and before global placement and places every spare and metal ID cell
with a fixed status. Its settings are in ``flow/settings.tcl``, section
Spare cells and metal ID. Four columns split the strip between the
core's west edge and the payload macros' halo into equal parts, with
their centres at x = 12.818, 34.134, 55.450 and 76.766 um, and the fifth
runs down the middle of the east strip, at x = 109.504 um. The eight rows
split the core's height, with centres from y = 13.095 um at a pitch of
21.870 um. Each group is one run of 15 cells in one row, centred on its
grid point where the row is free, and otherwise at the nearest free place
by the Manhattan distance from the run's centre.

``build/pnr/spares.rpt`` gives each group's grid point, its place and the
distance moved. Thirty-seven groups sit within 0.3 um of their grid point,
the rounding to a row and a site. The grid points of ``c0r5``, ``c0r6``
and ``c0r7`` fall on the two commit-queue macros in the northwest, and
the three groups moved 9.052 um east, to the first free place beside the
macros' halo at x = 18.252 um.

===========  ========================  ===========================
Column       Groups, grid x (um)       Moved (um)
===========  ========================  ===========================
``c0``       r0 to r7, 12.818          0.034; r5 to r7 9.052
``c1``       r0 to r7, 34.134          0.048
``c2``       r0 to r7, 55.450          0.008 or 0.278
``c3``       r0 to r7, 76.766          0.022 or 0.292
``c4``       r0 to r7, 109.504         0.008
===========  ========================  ===========================

Every group holds the cells below in this order from west to east, with
the tie cells in the middle, all in LVT. Each cell is named
``spare_c<column>r<row>_<kind>``. The group's tie-low net
``spare_c<column>r<row>_low`` holds every gate input and flop D pin of
the group, and every output is open. Widths and areas are the kit's
cell sizes at a row height of 0.27 um.

=============  ======================  ===============  ============  ============
Kind           Cell                    In each group    Total         Area (um2)
=============  ======================  ===============  ============  ============
``sdfh``       SDFHx1_ASAP7_75t_L      2                80            29.160
``inv``        INVx2_ASAP7_75t_L       2                80            4.666
``nand``       NAND2x1_ASAP7_75t_L     2                80            6.998
``nor``        NOR2x1_ASAP7_75t_L      2                80            6.998
``aoi22``      AOI22x1_ASAP7_75t_L     1                40            5.832
``oai22``      OAI22x1_ASAP7_75t_L     1                40            5.832
``oa21``       OA21x2_ASAP7_75t_L      1                40            4.082
``xor``        XOR2x1_ASAP7_75t_L      1                40            6.998
``buf``        BUFx4_ASAP7_75t_L       1                40            4.082
``tielo``      TIELOx1_ASAP7_75t_L     1                40            1.750
``tiehi``      TIEHIx1_ASAP7_75t_L     1                40            1.750
Spares                                 15, 7.236 um     600           78.149
Metal ID       TIEHIx1 and TIELOx1     8 pairs          16            0.700
All                                                     616           78.849
=============  ======================  ===============  ============  ============

The metal ID row holds the eight pairs from bit 8 in the west, the tie-
high cell of each pair first, in one run of 2.592 um at (11.718, 74.250)
um, flipped (FS), beside the CTRL register on the west edge by the
dispatch pins. Bit 8 is on its tie-high cell and bits 9 to 15 on their
tie-low cells. ``views/viq_spares.csv``, made by
``scripts/spare_table.py`` from the final DEF, lists every cell with
its place, orientation and, for the ID row, the bit and whether the cell
drives it.

The 80 spare flops join the core clock net at this stage, and the tree
builder puts them on its leaves with the other registers near them. In
the final DEF every spare flop's clock pin traces to the ``clk`` port
through buffers alone, with no clock gate, on 55 leaf nets. The scan
stitch puts them on the chains with the other registers: 10,243 flops in
16 chains of 640 or 641 (``build/pnr/scan_chains.rpt``). The scan
shift run of the final netlist (``make scan-shift``, in run ``clean17``)
shifted a pattern of 257 or 258 bits through each of the 16 chains,
the spare flops among them, and read every bit back intact.

The cells stay as placed through every later stage. Each stage that
reads the layout sets ``dont_touch`` on the spare gates, the metal ID
cells and the spare tie nets, and on the spare flops once the tree has
taken them (``protect_spares`` in ``flow/settings.tcl``). The first
build read the tie nets without that mark: the tree builder, which
buffers long tie nets as a side task, put 736 buffers on the 40 tie-low
nets. With the mark the repair leaves the 48 tie cells of the spares and the metal ID as they are (it
lists them as constant outputs that it does not touch), and the final
layout holds no buffer on a spare net: each tie-low net joins its own
group's cells alone.

3. Placement and clock tree against release 1.4
================================================

The spares took 78.8 um2 of fixed cells before placement, 0.4% of the
core. The figures below were read after detailed placement and after the
tree, on the flow's own reports at SS on 1,000 ps (``setup_slow.rpt``,
``area.rpt``, ``cts_timing.rpt`` and ``clock_slow.rpt`` in
``build/pnr``). Release 1.4's are from its layout rebuilt from commit
ce76a8a in a folder of its own, which gave the same figures as its
records where they overlap.

====================================  ==============  ==============
Figure                                Release 1.4     Release 1.5
====================================  ==============  ==============
Placement, worst setup slack          +23.3 ps        +15.8 ps
Placement, design area                10,770 um2      10,855 um2
After the tree, worst setup slack     +4.2 ps         +3.3 ps
After the tree, worst hold slack      +6.4 ps         +5.1 ps
After the tree, design area           11,281 um2      11,412 um2
Tree, insertion at SS                 311.4 ps        310.2 ps
Tree, skew at SS                      49.4 ps         47.6 ps
Tree, port-register spread            11.7 ps         18.9 ps
Hold buffers after the tree           2,795           2,722
====================================  ==============  ==============

Both stages kept setup within 8 ps and hold within 2 ps of release
1.4's at 1.0 GHz, and the area grew by 85 um2 at placement and 131 um2
after the tree, of which the spares are 79 um2. The tree's port-register
spread grew from 11.7 to 18.9 ps, within its limit of 50 ps, and its
insertion and skew fell a little. The worst placed path is of the
class that limited release 1.4 at 1.0 GHz, the commit queue's
head-window valid bit (``first_q`` to ``pair_ready_q``). Both were judged near enough to route
in detail. At placement the spare flops' worst setup slack is +31.7 ps,
at a scan enable pin (``build/pnr/setup_units.rpt``).

4. Release 1.4 against release 1.5
==================================

The figures of release 1.4 (runs ``rec_900``, ``rec_1ghz`` and
``clean16``, ``release_1_4.rst``) and of the one layout of release 1.5 at
each grade (runs ``clean17``, equal to ``rec15_900`` and ``rec15_1ghz``)
are listed below. Slacks are in ps at the slow (SS), typical (TT) and
fast (FF) corners, and each slack is the worst of the register and port
paths. The clock figures are sign-off's, with the flow's clock report of
the final layout in parentheses. Cells, areas and hold buffers come from
the project's scripts on the final layout.

============================================  =====================  =====================  =====================  =====================
Figure                                        1.4 at 900 MHz         1.4 at 1.0 GHz         1.5 at 900 MHz         1.5 at 1.0 GHz
============================================  =====================  =====================  =====================  =====================
Cells, synthesized / final                    57,678 / 68,836        same layout            57,344 / 69,478        same layout
Spare and metal ID cells                      none                   none                   616                    616
Registers                                     10,163                 10,163                 10,243                 10,243
Cell area, final (um2)                        9,984                  9,984                  10,114                 10,114
SLVT share, final                             8.6%                   8.6%                   8.9%                   8.9%
Utilization, placed / routed                  53.4% / 56.3%          53.4% / 56.3%          53.8% / 56.99%         53.8% / 56.99%
Die (um2)                                     21,453                 21,453                 21,453                 21,453
Setup, func, SS                               +149.9                 +38.8                  +139.6                 +28.6
Setup, func, TT                               +290.1                 +179.1                 +294.4                 +183.4
Setup, func, FF                               +332.7                 +221.7                 +337.0                 +226.0
Hold, func, SS / TT / FF                      +28.1 / +16.0 / +9.1   same                   +26.1 / +16.3 / +8.2   same
Setup, shift, SS                              +5,633.8               same                   +5,598.3               same
Setup, shift, TT                              +5,739.2               same                   +5,721.5               same
Setup, shift, FF                              +5,803.5               same                   +5,789.7               same
Hold, shift                                   as func                as func                as func                as func
Insertion, SS                                 299.5 (332.2)          same                   299.1 (315.1)          same
Latest arrival, late edge, SS, clock report   356.0                  same                   337.6                  same
Skew, SS                                      49.1 (55.7)            same                   38.6 (42.0)            same
Port registers from the mean                  18.4 (18.3)            same                   24.9 (25.2)            same
Clock-pin slew, TT                            41.6                   same                   38.8 (40.4)            same
Hold buffers, final                           3,634                  same                   3,407                  same
Power at the workload, TT (mW)                37.96                  42.18                  38.50                  42.78
Leakage (mW)                                  0.135                  0.135                  0.147                  0.147
Drop, VDD                                     8.27 mV, 1.18%         9.20 mV, 1.31%         8.36 mV, 1.19%         9.29 mV, 1.33%
Drop, VSS                                     8.12 mV, 1.16%         9.03 mV, 1.29%         8.10 mV, 1.16%         9.01 mV, 1.29%
Throughput, workload / tags at 8 cycles       1,999 / 2,000          1,999 / 2,000          1,999 / 2,000          1,999 / 2,000
Lines and branches, main bench                100% / 100%            100% / 100%            100% / 100%            100% / 100%
Mutants caught, main bench, all / control     27 of 30 / 19 of 20    27 of 30 / 19 of 20    27 of 30 / 19 of 20    27 of 30 / 19 of 20
============================================  =====================  =====================  =====================  =====================

The hold figures and the shift mode do not depend on the grade, and the
same layout gives them at both. Every figure meets its limit or goal:
hold buffers at most 3,883, SLVT at most 25%, insertion at most 350 ps
and skew at most 80 ps by the clock report, port registers within 50 ps
of the mean, slew at most 60 ps at TT, power at most 38.98 and 43.31 mW,
drop at most 2.4% a rail, and at least 1,990 micro-ops per 1,000 cycles.

The worst setup path at SS is now the commit queue's free count
(``u_commit_queue.head_q[0]`` to ``free_q[2]``) at both grades, 10.2 ps
(1.0 GHz) and 10.3 ps (900 MHz) worse than release 1.4's worst path. The
earliest clock pin at SS is a spare flop's (``spare_c3r5_sdfh0``), and
the skew of the clock report runs from it to a payload macro's read
clock. The worst hold path at FF runs from the port
``disp_l0_uop_id[5]`` to ``u_dispatch.uop_id_q[5]`` at +8.2 ps.

The hold buffers of the final layout and after the tree are split by
class below (``make hold-buffers`` and ``make hold-buffers-cts``), with
release 1.4's from ``release_1_4.rst``.

============================  ========  ========  =========  =========
Class                         1.4 tree  1.5 tree  1.4 final  1.5 final
============================  ========  ========  =========  =========
Input ports to pin registers  2,042     2,065     2,695      2,348
Input ports to other loads    4         0         4          0
``scan_in`` ports             52        51        79         62
Scan paths within one leaf    0         0         0          0
Scan paths across leaves      217       217       307        430
Functional, to register D     19        24        42         50
Functional, to macro inputs   172       95        185        98
Functional, other loads       289       270       322        419
Total                         2,795     2,722     3,634      3,407
============================  ========  ========  =========  =========

Release 1.5 has 227 hold buffers fewer. The input paths take 347 fewer
and the scan paths across leaves 123 more. The tree and the repair were
built anew around the spares, and the shift between these classes was
not traced further than this count.

5. Power by group and unit
==========================

The workload power is split below by group and by unit with
``scripts/power_groups.py`` on the sign-off folders of run ``clean17``,
in mW, with the commands of ``power_baseline.rst``, section 1. Release
1.4's figures are from ``release_1_4.rst``, section 5. Leakage stands in
a row of its own and the other rows are dynamic power.

===========================  ==========  ==========  ==========  ==========
Group                        1.4, 900    1.5, 900    1.4, 1.0    1.5, 1.0
===========================  ==========  ==========  ==========  ==========
Register clock pins          5.081       5.079       5.650       5.648
Register data pins           1.537       1.532       1.709       1.704
Register output nets         1.027       1.048       1.142       1.165
Clock tree                   5.196       5.498       5.778       6.114
Enable logic                 0.060       0.066       0.067       0.073
Leaf gate enables            0.154       0.146       0.171       0.162
Data wiring                  6.752       6.891       7.508       7.663
Other logic                  4.332       4.324       4.817       4.808
Spare cells                  none        0.090       none        0.100
Leakage                      0.135       0.147       0.135       0.147
Register files               13.684      13.680      15.202      15.197
Total                        37.957      38.501      42.178      42.781
===========================  ==========  ==========  ==========  ==========

===========================  ==========  ==========  ==========  ==========
Unit                         1.4, 900    1.5, 900    1.4, 1.0    1.5, 1.0
===========================  ==========  ==========  ==========  ==========
u_dispatch                   1.277       1.289       1.420       1.433
u_scalar_table               6.559       6.631       7.287       7.367
u_cancel                     0.084       0.082       0.094       0.091
u_bank0                      2.576       2.582       2.862       2.870
u_bank1                      2.470       2.477       2.745       2.753
u_bank2                      2.405       2.430       2.673       2.700
u_bank3                      2.424       2.480       2.694       2.756
u_commit_queue               1.067       1.060       1.185       1.178
Top level                    0.211       0.196       0.234       0.217
Spares                       none        0.091       none        0.101
Clock tree                   5.201       5.503       5.782       6.118
Register files               13.684      13.680      15.202      15.197
Total                        37.957      38.501      42.178      42.781
===========================  ==========  ==========  ==========  ==========

Release 1.5 draws 0.544 mW more than release 1.4 at 900 MHz and
0.603 mW more at 1.0 GHz, within the goals of 38.98 and 43.31 mW. The
spare cells themselves draw 0.090 and 0.100 mW, nearly all of it in the
80 spare flops' clock pins, since their inputs are tied and their outputs
open. The clock tree draws 0.302 and 0.336 mW more: it has 1,172 cells
against 1,134 and 442 clock buffers against 402, to reach the spare
flops spread over the core. Data wiring draws 0.14 and 0.16 mW more, and
leakage 0.012 mW more, of which the 616 spare and ID cells are part. The
design review's R51 expected about 0.13 and 0.15 mW for the spare flops'
clock pins and leaves; the spares and the tree's growth together came to
0.39 and 0.44 mW. The leaves that the tree builder made for the spare
flops were not traced one by one, so how much of the tree's growth the
spares alone cause, and how much a different tree around them, is not
known.

6. Spare reach
==============

``scripts/spare_reach.py`` (``make spare-reach``, run by ``make signoff``)
measures on the final DEF the Manhattan distance from the centre of every
placed logic cell to the centre of the nearest spare of each kind, with
taps, end caps, fill, decaps, macros and the spares themselves left out
and the metal ID cells measured. It measured 68,878 cells.

========  ======  ========  =======  =========================================
Kind      Spares  Worst um  Mean um  Worst cell, centre (um)
========  ======  ========  =======  =========================================
sdfh      80      24.14     8.41     ``hold5035`` (93.231, 89.505)
inv       80      24.92     8.78     ``hold5035`` (93.231, 89.505)
nand2     80      25.19     8.93     ``hold5035`` (93.231, 89.505)
nor2      80      25.52     9.14     ``hold5035`` (93.231, 89.505)
aoi22     40      27.05     10.53    ``_093500_`` (91.908, 133.245)
oai22     40      27.08     10.43    ``_103095_`` (94.365, 133.515)
oa21      40      27.11     10.49    ``rebuffer2274`` (92.421, 133.245)
xor2      40      27.16     10.43    ``rebuffer367`` (93.690, 89.505)
buf       40      27.11     10.46    ``rebuffer2284`` (92.907, 133.245)
tielo     40      27.05     10.45    ``hold5035`` (93.231, 89.505)
tiehi     40      27.11     10.44    ``hold5035`` (93.231, 89.505)
========  ======  ========  =======  =========================================

Every kind is within the limit of 30 um, the worst at 27.16 um (XOR2).
The worst cells lie in the column of payload macros (x = 91.4 to
97.5 um), in the gaps between two macros, where the groups of columns 3
and 4 stand on either side of the macros and their halo. ``make
test-spare-reach`` runs the script on a small DEF that it measures
exactly, and shows it failing on copies with one XOR2 moved far away,
with a column of groups removed, with the tie-high spares removed, with
the east column moved, with no components and with an unknown master.

7. Metal-only trial
===================

``runs/metal_trial.rst`` records the trial. On a copy of the final
routed database, ``flow/metal_trial.tcl`` moved ID bit 9 from
``u_rev9_lo`` to ``u_rev9_hi`` and put ``spare_c0r5_inv0`` and
``spare_c0r5_inv1`` in series into the D net of
``u_scalar_table.prev_value[37]``, 0.513 um from the inverters' midpoint,
and routed the six changed nets incrementally with 0 router and 0 rule
check violations. Sign-off's frozen check, in ``signoff/viq_trial.toml``,
which is not a level of ``make signoff``, gave the lines below.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 161 s
     base_layers  pass  0 changes
     pins         pass  0 changes
     outline      pass  0 changes
     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5
   PASS  goals        6 of 6 items passed, 0 s
     cells_added 0 (at most 0), cells_removed 0 (at most 0),
     cells_moved 0 (at most 0), cells_resized 0 (at most 0)

The placement, routing, lvs, drc and bench checks passed on the trial
too, and its DRC run with a draw that holds every changed square passed.
Sign-off's slack check gave the trial release 1.5's worst slacks at both
grades, within 0.1 ps: setup at SS +139.6 ps (900 MHz) and +28.6 ps
(1.0 GHz), hold at FF +8.2 ps. The register that took the inverters
kept +851.6 ps (900 MHz) and +740.6 ps (1.0 GHz) of setup at SS. A
gate-level simulation of the trial's netlist read ID as
``64'h5649_5131_0000_0318`` and the same test failed on release 1.5's
netlist (``make test-metal-trial``).

8. What stays open
==================

* The routed utilization is 56.99%, about 3 um2 of cell area under the
  limit of 57%. A base-layer change that adds cells has almost no room
  under that limit on this core.
* The clock tree draws more than the plan's estimate for the spare
  flops (section 5).
* The floorplan check's metal ID item requires only that each bit's net
  has a load. A bit net split between the two cells of its pair would
  pass it; the trial's ID read is the test that covers a moved bit.
* The spare table and the reach are measured on the final layout only;
  a later metal change must run both again on its own layout.
