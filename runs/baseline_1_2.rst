.. ==========================================================================
.. baseline_1_2.rst : release 1.1 baseline for the area recovery
.. ==========================================================================

=======================================
Release 1.1 baseline for area recovery
=======================================

Release 1.2 removes the last row (row 23) of each issue bank and the
entry term of ``disp_ready`` (``bank_ok``, fed by ``bank_free_count``), and
sizes the core from the netlist again. This record takes the figures that
the change is to be judged against from run ``clean12`` (commit a49c29d,
release 1.1), before any source is changed. Every figure below is from
``clean12`` unless a row says otherwise. Areas are LEF areas of the kit,
in um2, which is what the floorplan sizes the core by. Synthesis reports
Liberty areas, which are larger (9,400.6 against 8,282.7 for ``clean12``).

1. Hold buffers
===============

1.1 Naming rule
---------------

A hold buffer is an instance named ``holdN``, which hold repair gives the
buffers it inserts in the clock-tree and routing stages, or ``eco_hold_N``,
the name that the hold ECO gives its delay cells. No other stage uses
either prefix. The final layout contains 4,784 ``holdN`` cells and 101
``eco_hold_N`` cells. The layout after the clock tree (``7_cts.def``)
holds 4,081 ``holdN`` cells and the routed layout (``8_route.def``)
4,784.

1.2 Classes
-----------

Each buffer is followed forward through other hold buffers to its loads,
and back to its first driver that is not a hold buffer. Where every load
is a scan input, the driver is also followed back through plain buffers
and inverters, because repair put some of those on chain links (ten hold
buffers sit behind one). The classes are the following.

================================  ===========================================
Class                             Driver and loads
================================  ===========================================
Input ports to pin registers      input port, every load a register D pin
Input ports to other loads        input port, other loads
``scan_in`` ports                 a ``scan_in`` port
Scan paths within one leaf        register output, scan inputs of registers
                                  on the same clock leaf net
Scan paths across leaves          register output, scan inputs of registers
                                  on another clock leaf net
Functional, to register D         logic, every load a register D pin
Functional, to macro inputs       logic or register, a register-file input
Functional, other loads           all others
================================  ===========================================

The clock leaf of a register is the net on its ``CLK`` pin, so two
registers share a leaf when one leaf buffer or one leaf gate drives both.

1.3 Result
----------

The split of the final layout (``final.def``, the same as ``9_eco.def``)
is given below, with the layout after the clock tree beside it.

================================  ======  =====  ======  ========  =====  ========
Class                             Repair  ECO    Final   Area      CTS    Area
================================  ======  =====  ======  ========  =====  ========
Input ports to pin registers      1,957   32     1,989   185.97    1,784  157.84
Input ports to other loads        1       0      1       0.10      1      0.10
``scan_in`` ports                 63      0      63      5.88      54     4.87
Scan paths within one leaf        0       0      0       0.00      0      0.00
Scan paths across leaves          2,409   69     2,478   197.09    1,950  152.89
Functional, to register D         37      0      37      2.96      15     1.15
Functional, to macro inputs       95      0      95      7.54      77     6.20
Functional, other loads           222     0      222     18.90     200    17.00
Total                             4,784   101    4,885   418.43    4,081  340.05
================================  ======  =====  ======  ========  =====  ========

The earlier trace of the final netlist is reproduced exactly for the
total (4,885), the chain links (2,478), the ``scan_in`` ports (63) and the
input ports (1,989). The functional paths come to 355 (the three
functional rows and the input port with other loads). Release 1.0 had 3,883 hold buffers by the same rule.

No chain link within one leaf carries a hold buffer. Of the 10,439 links
from a register to the next register's scan input, 4,256 stay within a
leaf and 6,183 cross to another leaf, and 2,143 of those crossings carry
buffers, 1.16 on average. The scan flops hang on 1,136 leaf nets, and
chains ordered by leaf still cross about once a leaf. The input-port
buffers sit on 711 endpoints, most of them three deep. Functional buffers
are shared between endpoints, so their row counts some buffers more than
once.

=====================================  =====  =====  =====  =====  =====
Buffers on one endpoint                1      2      3      4      5
=====================================  =====  =====  =====  =====  =====
Input ports to pin registers           56     118    451    86     0
Scan paths across leaves               1,823  305    15     0      0
Functional, all classes                75     94     74     7      5
=====================================  =====  =====  =====  =====  =====

The functional buffers other than into registers lie mostly on the
dispatch payload registers' paths into the bank payload macros' write
data (``u_dispatch.payload_q`` to the OAI22 cells ahead of ``wdata_in``).

2. Cells by unit
================

The synthesized netlist names only its registers, clock gates and macros
after the hierarchy, so the logic cells are given the unit of the nearest
registers in their fan-out cone. A cell whose nearest registers belong to
several units takes the unit of the nearest registers in its fan-in cone.
Top-level registers and the output ports give way to a unit found at the
same depth. The layout adds cells that are grouped by name: hold buffers,
the clock tree (``clkbuf_*``, ``clock_*``, including the split clock
gates), taps and end caps, fillers and decaps, and other repair cells
(``rebuffer*``, ``remap*``, ``load_slew*``, ``port_buffer_*``). The table
gives the synthesized netlist and the final layout side by side.

===========================  =============  =============  =============  =============
Unit                         Netlist cells  Netlist area   Layout cells   Layout area
===========================  =============  =============  =============  =============
``u_bank0``                  10,090         1,389.9        9,271          1,410.1
``u_bank1``                  9,542          1,317.3        9,689          1,450.6
``u_bank2``                  9,485          1,314.6        9,325          1,415.1
``u_bank3``                  9,486          1,313.5        9,100          1,385.3
``u_scalar_table``           12,494         1,940.4        11,176         2,026.5
``u_dispatch``               1,762          273.8          2,085          358.1
``u_cancel``                 71             16.4           37             10.5
``u_commit_queue``           5,428          683.8          5,420          729.3
Top-level logic              130            26.6           92             21.0
Logic of several units       57             6.2            400            45.8
Hold buffers                 -              -              4,885          418.4
Clock tree                   -              -              1,167          321.0
Other repair cells           -              -              8,818          782.6
Total without taps, fillers  58,545         8,282.7        71,465         10,374.3
Taps and end caps            -              -              3,479          101.4
Fillers and decaps           -              -              73,127         6,819.7
===========================  =============  =============  =============  =============

The ten macros take 1,285.3 um2 and are not in the table. The totals
match the floorplan report (58,545 cells and 8,282.7 um2) and the placed
count of release 1.1 (71,465 cells). The attribution moves logic between
units by some hundreds of cells: bank 0 comes out about 550 cells larger
than the other three banks, which have the same RTL, so the unit figures
are good to about 5%.

3. Last row and entry term
==========================

3.1 Estimate from the netlist
-----------------------------

Row 23 of a bank has 68 named registers and one clock gate: ``valid_q``,
``granted_q`` and ``held_q`` bit 23, ``src_ready_q[23]`` (3),
``g_entry[23]`` with ``src_tag_r`` (21), ``slot_r`` (5), ``mask_r`` (6),
``cq_idx_r`` (7) and ``u_entry_gate``, and the 23 ``age_q`` bits of the
pairs with entry 23. The entry term has the five ``free_count_q`` bits of
each bank. The logic is counted in three parts:

* logic of the row alone: cells whose every load, or every driver, is a
  removed register or a cell already counted, repeated until nothing is
  added;
* logic reading the row: cells outside that set with at least one input
  from it (select and read trees, the age-matrix terms of other entries
  that read pairs with 23, reductions over all entries);
* for the entry term, the cells between ``free_count_q`` and
  ``u_dispatch.disp_ready`` whose fan-out reaches no other register
  (``bank_ok`` and its reduction).

==============================================  =====  =======
Cells                                           Count  Area
==============================================  =====  =======
Row 23, registers and gates (4 banks)           276    80.4
Row 23, logic of the row alone                  645    54.1
Row 23, logic reading the row                   533    74.8
Entry term, ``free_count_q`` registers          20     5.8
Entry term, counting logic                      189    24.6
Entry term, ``bank_ok`` to ``disp_ready``       15     1.5
Sure to go (all but the logic reading the row)  1,145  166.4
Upper bound (all rows)                          1,678  241.2
==============================================  =====  =======

Each bank gives the same figures within 8 cells. The logic reading the
row is an upper bound, because most of those cells only lose an input
and stay. The first part misses logic that synthesis shares between the
row and the other entries, and the last part counts the final AND gate
ahead of ``disp_ready``, which stays.

3.2 Trial synthesis
-------------------

A copy of the RTL outside the repository was synthesized with the bank's
entry arrays, loops and age pairs sized 23 (``DEPTH - 1``; the slot width,
the count width and the slot vectors stay at 24) and with ``bank_ok`` tied
high. It gave the following figures.

=======================  ========  ========  ========
Figure                   1.1       Trial     Change
=======================  ========  ========  ========
Cells                    58,545    56,940    -1,605
Registers                10,455    10,163    -292
Cell area (LEF)          8,282.7   8,069.9   -212.8
Cell area (Liberty)      9,400.6   9,187.9   -212.7
SLVT cells               2,731     3,413     +682
Slack, synthesis         +2 ps     +4 ps
=======================  ========  ========  ========

The 292 registers are exactly the four rows (272) and the free counters
(20). The area change lies between the sure and the upper estimates of
section 3.1. By the unit attribution of section 2 the banks shrink by
36 to 129 um2 each (257.7 in all) and dispatch grows by 32.6 um2. Both
spreads are taken to come from the attribution and from synthesis moving
logic, since the four banks have the same RTL.

4. Expected sizes of release 1.2
================================

4.1 Core and die
----------------

With ``core_outline`` empty the floorplan sizes the core as Pearlwort-VIQ
specification, section 8.2 asks. Its arithmetic was repeated with the
trial's cell area, three passes of the tap estimate (two taps a row plus
one every 25 um, each 0.108 x 0.270 um), the width rounded up to 0.432 um
and the height, 1.5 times the width, rounded up to 2.16 um. The die adds
2.16 um on each side. The same arithmetic on release 1.1's netlist gives
the 116.640 x 174.960 um of its floorplan report, which checks it.

=========================  =================  =================  =================
Figure                     1.1 netlist        1.2 trial          1.2 bounds
=========================  =================  =================  =================
Synthesized cell area      8,282.7            8,069.9            8,041.5 to 8,116.3
Tap estimate               131.9              130.4
Core area before rounding  20,263.4           19,807.6
Core (um)                  116.640 x 174.960  115.344 x 174.960  114.912 x 172.800
                                                                 to 115.344 x 174.960
Core area                  20,407.3           20,180.6
Die (um)                   120.960 x 179.280  119.664 x 179.280  119.232 x 177.120
                                                                 to 119.664 x 179.280
Die area                   21,685.7           21,453.4
=========================  =================  =================  =================

The expected core of release 1.2 is therefore 115.344 x 174.960 um and the
die 119.664 x 179.280 um (21,453 um2), against the kept 117.072 x 177.120
um core and 121.392 x 181.440 um die of release 1.1. The height rounding
leaves the outline at 1.517:1. The trial lies 0.2 um2 above a width
step: a synthesized cell area of 8,069.7 um2 or less gives the next
smaller core, 114.912 x 172.800 um, with a die of 119.232 x 177.120 um.
The final 1.2 netlist can therefore land on either size.

4.2 Hold buffers
----------------

The expected count is built up by class from section 1.3.

* Scan paths across leaves: with the chains ordered so that neighbours
  share a leaf, only the crossings from one leaf to the next are left.
  About 1,100 remain, one a leaf (1,136 leaves in 1.1, a few fewer without
  row 23). At 1.1's rate of 35% of crossings buffered and 1.16 buffers a
  buffered link this leaves about 440.
* Input ports: clocking the pin registers up to 20 ps early is taken to
  remove these buffers, and up to about 330 buffers move downstream to
  the paths those registers launch.
* ``scan_in`` ports (63) and functional paths (355) are kept.

This gives 440 + 0 + 330 + 63 + 355, about 1,190 hold buffers, against
4,885 in 1.1 and 3,883 in 1.0. One input-port buffer (BUFx2 RVT)
delays about 13 to 17 ps at the fast corner, and 537 of the 711 input
endpoints carry three or four buffers. If 20 ps early removes only one
buffer an endpoint, 1,278 input-port buffers stay and the count is about
2,470. The expected count is therefore between about 1,190 and 2,470,
and the input ports decide where.

5. Commands
===========

The figures were made from the ``clean12`` build as follows, with the
reports written outside it.

.. code-block:: text

   python3 scripts/hold_buffers.py $CLEAN12/pnr/final.def --out hold_buffers_final.rpt
   python3 scripts/hold_buffers.py $CLEAN12/pnr/9_eco.def --out hold_buffers_9_eco.rpt
   python3 scripts/hold_buffers.py $CLEAN12/pnr/7_cts.def --out hold_buffers_7_cts.rpt
   python3 scripts/unit_cells.py $CLEAN12/synth/viq.v --out units_synth.rpt
   python3 scripts/unit_cells.py $CLEAN12/pnr/final.def --out units_final.rpt
   python3 scripts/last_row.py $CLEAN12/synth/viq.v --out last_row.rpt
   make synth THREADS=2                       (trial copy of the RTL)
   python3 scripts/unit_cells.py build/synth/viq.v --out units_synth_1_2.rpt

In a build of the project, ``make hold-buffers`` and
``make hold-buffers-cts`` write the hold-buffer reports of ``final.def`` and
``7_cts.def`` into the layout reports, ``make unit-cells`` the tables of
section 2, and ``make test-hold-buffers`` runs the count on a small layout
and on three broken ones. The broken layouts are rejected as follows.

.. code-block:: text

   HOLD BUFFERS FAIL: build/pnr/tests/hold_buffers/no_components.def has no COMPONENTS section ahead of NETS
   HOLD BUFFERS FAIL: build/pnr/tests/hold_buffers/no_nets.def has no NETS section
   HOLD BUFFERS FAIL: line 21: component hold5 has master BUFx2_ASAP7_75t_Q, which no LEF defines
   hold buffer count rejected the broken layouts

6. Not checked
==============

The split within and across leaves is by connectivity only. No timing was
read, so the hold slack that each buffer covers, and with it the input-port
estimate of section 4.2, is not known. The unit attribution is a heuristic
and is not checked against a hierarchical netlist. The trial synthesis ran
on edited RTL that was not simulated, and no layout of it was made, so the
placed utilization of the smaller core and the hold count of release 1.2
are estimates only. Release 1.0's hold count is taken as given.
