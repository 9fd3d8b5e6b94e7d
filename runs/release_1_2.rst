.. ==========================================================================
.. release_1_2.rst : release 1.2 against release 1.1
.. ==========================================================================

===============================
Release 1.2 against release 1.1
===============================

1. Runs
=======

Release 1.1 is commit a49c29d with its clean sign-off run ``clean12``
and its record run ``rec2``. Release 1.2 gives each issue bank DEPTH − 1
rows and drops the entry term of the credit rule (RTL commit 8adff84),
sizes the core from the new netlist with the M8 and M9 straps placed
from the bump centres, and stitches the scan chains again by clock leaf
after the clock tree. Its figures come from run ``rec3``, the full
sign-off with ``--record`` on the final layout (commit b5d754e,
``runs/signoff.csv``), and from the project's scripts on the same
layout: the floorplan check, the clock report, the SLVT share and
utilization scripts, ``scripts/hold_buffers.py``,
``scripts/unit_cells.py``, ``scripts/power_groups.py`` and the drop
split by layer. The release 1.1 baseline of the same scripts is in
``baseline_1_2.rst``.

2. Figures
==========

The main figures of both releases are listed below. Slacks are in ps at
the slow (SS), typical (TT) and fast (FF) corners. Insertion and skew are
sign-off's, with the flow's clock report in parentheses (latest register
at SS and its skew).

====================================  ==============  ==============  ========
Figure                                1.1 (rec2)      1.2 (rec3)      Limit
====================================  ==============  ==============  ========
Power at the workload, TT (mW)        38.98           38.50           38.98
Cells, synthesized                    58,545          56,940          100,000
Cell area, synthesized (um2)          8,282.7         8,069.9
Cells, final                          71,465          67,679
Cell area, final (um2)                10,374.3        9,965.4
Registers                             10,455          10,163
Clock gates, leaf and bank            880 + 4         881 + 4
Hold buffers, final                   4,885           3,289           3,883
Utilization, placed / routed          53.0% / 56.7%   53.2% / 56.2%   54%
SLVT share, final                     9.0%            3.4%            25%
Setup, func, SS / TT / FF             +56.1 / +280.0  +30.1 / +283.3  0
                                      / +331.4        / +336.1
Hold, func, SS / TT / FF              +25.0 / +14.9   +27.0 / +15.3   0
                                      / +8.2          / +8.2
Setup, shift, SS                      +5,680.7        +5,633.8        0
Setup, shift, TT / FF                 not recorded    +5,749.0        0
                                                      / +5,815.9
Hold, shift, SS / TT / FF             as func         as func         0
Insertion, SS                         288.5 (314.6)   292.5 (307.2)   350
Skew, SS                              42.4 (43.1)     41.8 (42.8)     80
Port registers from the mean          10.7            14.7            55
Clock-pin slew, TT                    37.8            39.9            60
Drop, VDD, at 1.0 / 1.25 x power      7.97 mV 1.14%   11.11 mV 1.59%  3.0%
                                      / 1.42%         / 1.98%
Drop, VSS, at 1.0 / 1.25 x power      7.93 mV 1.13%   7.83 mV 1.12%   3.0%
                                      / 1.42%         / 1.40%
Throughput, workload (per 1,000)      1,999           1,999           1,990
Throughput, tags at 8 cycles          2,000           2,000           1,990
Core (um)                             117.072 x       115.344 x
                                      177.120         174.960
Die (um)                              121.392 x       119.664 x       21,454
                                      181.440         179.280         um2
Die area (um2)                        22,025          21,453
====================================  ==============  ==============  ========

The power limit of 1.2 is release 1.1's figure, and the die limit is the
die of the core that the 54% rule gives the new netlist; the locked limit
of 22,030 um2 holds too. The drop at 1.25 times power is the drop at the
workload scaled, since static drop is linear in current.

3. Hold buffers
===============

A hold buffer is an instance named by hold repair (``holdN``) or by the
hold ECO (``eco_hold_N``). ``scripts/hold_buffers.py`` follows each one
to its first other load and back to its first other driver. The split of
both releases, after the clock tree stage and in the final layout, is
listed below.

================================  =========  =========  =========  =========
Class                             1.1 tree   1.2 tree   1.1 final  1.2 final
================================  =========  =========  =========  =========
Input ports to pin registers      1,784      1,888      1,989      2,376
Input ports to other loads        1          1          1          1
``scan_in`` ports                 54         55         63         68
Scan paths within one leaf        0          0          0          0
Scan paths across leaves          1,950      232        2,478      360
Functional, to register D         15         20         37         59
Functional, to macro inputs       77         131        95         153
Functional, other loads           200        234        222        272
Total                             4,081      2,561      4,885      3,289
Area (um2)                        340.1      217.9      418.4      288.0
================================  =========  =========  =========  =========

The chains are now re-stitched in the clock tree stage once the leaf
gates exist (``flow/scan_order.tcl``). Each chain is made of whole
leaves, and where it passes from one leaf to another it goes from the
later arrival to the earlier one, unless the wire costs more. Leaf
changes fell from 5,968 as stitched after placement to 1,108, of which
614 rise in arrival, and hold repair on scan links fell from 2,478 to 360
buffers. The scan wire grew from 18.6 to 32.8 mm. The 16 chains hold 635
or 636 flops, and the shift run passes through every chain.

At the first tree, hold before repair had 882 failing endpoints, worst
−67.2 ps and total −25,132 ps, against 1,797 endpoints, −61.8 ps and
−24,560 ps in release 1.1. Insertion was 293.5 ps at SS, skew 40.0 ps,
port-register spread 16.9 ps at SS and 10.6 ps at FF, and clock-pin slew
60.6 ps at SS (the limit of 60 ps is judged at TT, where it was within).

Input paths now hold 72% of the hold buffers. Their minimum input delay is
0 ps from the mean clock arrival, and each needs 20 to 45 ps at FF. A
trial that clocked the pin registers early (``early_pins.rst``) could
give them only about 7.6 ps at FF, because the paths that they launch
bind, and ended with more buffers than before. It is not in the flow.

4. Area
=======

Cells and cell area by unit, synthesized and final, are listed below.
A logic cell takes the unit of the nearest registers that it feeds
(``scripts/unit_cells.py``), which is good to about 5%.

==================  ===============  ===============  ===============  ===============
Unit                1.1 synth        1.2 synth        1.1 final        1.2 final
==================  ===============  ===============  ===============  ===============
u_bank0             10,090 / 1,390   9,101 / 1,261    9,271 / 1,410    8,983 / 1,361
u_bank1             9,542 / 1,317    9,345 / 1,282    9,689 / 1,451    8,988 / 1,358
u_bank2             9,485 / 1,315    9,233 / 1,278    9,325 / 1,415    8,890 / 1,354
u_bank3             9,486 / 1,314    9,038 / 1,257    9,100 / 1,385    8,527 / 1,307
u_scalar_table      12,494 / 1,940   12,416 / 1,942   11,176 / 2,027   11,407 / 2,070
u_dispatch          1,762 / 274      2,033 / 306      2,085 / 358      2,088 / 355
u_cancel            71 / 16          74 / 17          37 / 11          32 / 10
u_commit_queue      5,428 / 684      5,482 / 688      5,420 / 729      5,452 / 730
Top and shared      187 / 33         218 / 39         492 / 67         525 / 67
Hold buffers                                          4,885 / 418      3,289 / 288
Clock tree                                            1,167 / 321      1,147 / 323
Other repair                                          8,818 / 783      8,351 / 741
Total               58,545 / 8,283   56,940 / 8,070   71,465 / 10,374  67,679 / 9,965
==================  ===============  ===============  ===============  ===============

Synthesis lost 1,605 cells and 212.8 um2, within the bounds that the
baseline derived for the last rows and the entry term (1,145 to 1,678
cells). Registers fell by 292, the 68 of each last row and each bank's
five-bit free count. The split of logic between the banks and the
dispatch unit moves between syntheses, so the cells by unit show the
loss only in sum. The core that the rule of the specification, section 8.2, gives came
out as the baseline predicted, 115.344 x 174.960 um, and the placed utilization is
53.2%.

5. Power
========

The power of both releases was split with ``scripts/power_groups.py`` in
the way of ``power_gating.rst``, section 1, on the sign-off folders of
``rec2`` and ``rec3``. The split by unit is listed below in mW. The logic
that feeds more than one unit, split evenly, is 2.844 mW in 1.1 and
2.625 mW in 1.2.

==================  ========  ========  ========
Unit                1.1       1.2       Change
==================  ========  ========  ========
u_dispatch             1.301     1.232    -0.069
u_scalar_table         6.676     6.591    -0.085
u_cancel               0.088     0.084    -0.004
u_bank0                2.669     2.502    -0.167
u_bank1                2.509     2.402    -0.107
u_bank2                2.551     2.493    -0.057
u_bank3                2.508     2.521    +0.013
u_commit_queue         0.992     0.997    +0.006
Top level              0.204     0.178    -0.026
Clock tree             5.788     5.810    +0.021
Macros                13.693    13.692    -0.001
Total                 38.980    38.503    -0.476
==================  ========  ========  ========

The split by group is listed below.

===========================  ========  ========  ========  ==========  ==========
Group                        1.1       1.2       Change    1.1 cells   1.2 cells
===========================  ========  ========  ========  ==========  ==========
Register clock pins             5.230     5.078    -0.151  10,455      10,163
Register data pins              1.537     1.530    -0.007
Register output nets            1.019     0.977    -0.042
Clock tree                      5.783     5.804    +0.021  1,355       1,331
Enable logic                    0.060     0.063    +0.003  6,675       6,465
Leaf gate enables               0.167     0.177    +0.010  713         704
Data wiring                     6.819     6.795    -0.024  19,997      17,488
Other logic                     4.532     4.305    -0.227  32,270      31,528
Leakage                         0.140     0.083    -0.057
Macros                         13.693    13.692    -0.001  10          10
Total                          38.980    38.503    -0.476
===========================  ========  ========  ========  ==========  ==========

The banks lost 0.32 mW with their last rows and the scalar operand table
and dispatch 0.15 mW, mostly in logic and register clock pins. The rows
that went were never allocated, so their clock gates were shut and they
drew little. Most of the rest comes from fewer repair cells. The open
fractions of the gates are those of 1.1 (slot value 16.7%, slot tag 8.4%,
bank entry 2.3%, commit-queue flags 15.5%).

6. Drop
=======

The drop maps of 1.2 are ``ir_1_2_VDD.png`` and ``ir_1_2_VSS.png``, with
their 2 um tables beside them. The worst VDD point is the clock buffer of
bank 0's payload macro (``clock_payload0_217`` at 86.8, 20.8 um), where
1.1's worst point lay too, and it rose from 7.97 to 11.11 mV. The map
shows it as one of a row of points along the west side of the payload
macros, about 3 mV above their surroundings, where the macros' clock
buffers stand. The worst VSS point is a gate tap of bank 1 (7.83 mV).
The split by layer of the project's solver on the same currents is
listed below in mV at its three worst VDD nodes.

====================  =======  =====  =======  =======  =======
Place (um)            Total    Rails  M5/M6    M7       M8/M9
====================  =======  =====  =======  =======  =======
(83.7, 149.8)         10.42    2.85   1.27     −0.27    6.57
(83.7, 20.8)          9.06     1.90   0.70     −0.34    6.80
(116.1, 157.4)        8.58     0.87   0.46     0.01     7.24
Budget                16.80    3.00   1.50     1.00     11.30
====================  =======  =====  =======  =======  =======

Every layer stays within its share of the budget (Pearlwort-VIQ
specification, section 8.8), and both rails within the limit with a
third of it to spare. The first routed layout of the new outline, before
any timing closure, gave the same places and 10.09 mV and 7.97 mV (run
``first12``, with power and drop alone). The cause of the rise on VDD was
not studied further in this release.

7. Worst paths
==============

The worst setup path at SS runs from ``u_commit_queue.first_q[0][0]`` to
``u_commit_queue.tail_q[6]`` with +30.1 ps, both registers on one leaf
buffer. It is the commit queue's kill range, as in releases 1.0 and 1.1:
the age of a branch's first entry through a full-adder chain, its compare
with the other open bits and the new tail, 28 cells and 1,024 ps of data
path. The change of the bank depth did not touch it, and it lost 26 ps to
the new synthesis and placement of that logic.

The worst hold path at FF runs from the input ``disp_l0_payload[5]`` to
its pin register ``u_dispatch.payload_q[5]`` with +8.2 ps. An input's
minimum external delay is 0 ps from the mean clock arrival, and the
hold ECO pads every endpoint to 9 ps on the flow's extraction and
accepts at 8 ps. In shift mode the worst hold is the same path.

8. What stays open
==================

The input-path hold buffers are the largest class (2,376), and the trial
of early clocks did not reduce them. The VDD drop rose by 3.1 mV at the
payload macros' clock buffers and was not analysed. Setup at SS has
+30.1 ps of margin, against +56.1 ps in release 1.1.
