.. ==========================================================================
.. release_1_1.rst : release 1.1 against release 1.0
.. ==========================================================================

===============================
Release 1.1 against release 1.0
===============================

1. Runs
=======

Release 1.0 is commit 038b470 with its clean sign-off run ``clean``.
Release 1.1 adds the fine clock gates of the specification, section 6.1,
and its figures come from run ``rec2``, the full sign-off with
``--record`` on the gated layout (commit 2bc310f, ``runs/signoff.csv``),
and from the project's clock report and utilization script on the same
layout. The clean ``make signoff`` of commit a49c29d (run ``clean12``,
section 9 of the sign-off record) rebuilt that layout byte for byte and
gave the same figures.

2. Figures
==========

The main figures of both releases are listed below. Slacks are in ps at
the slow (SS), typical (TT) and fast (FF) corners. Insertion and skew are
sign-off's, with the project's clock report in parentheses (latest
register at SS and its skew).

====================================  ==============  ==============  ========
Figure                                1.0 (clean)     1.1 (rec2)      Limit
====================================  ==============  ==============  ========
Power at the workload, TT (mW)        44.76           38.98           40.0
Register clock pins (mW)              11.29           5.23
Clock tree, gates included (mW)       5.87            5.79
Sequential (mW)                       13.49           7.82
Combinational (mW)                    11.71           11.68
Leakage (mW)                          0.10            0.14
Cells, synthesized                    60,356          58,545          100,000
Cells, final                          71,228          71,465
Registers                             10,383          10,455
Clock gates                           4               884
Cell area, final (um2)                10,100.9        10,374.3
Utilization, placed / routed          53.3% / 55.4%   53.0% / 56.7%   54%
SLVT share                            5.7%            9.0%            25%
Setup, func, SS / TT / FF             +43.9 / +303.7  +56.1 / +280.0  0
                                      / +343.8        / +331.4
Hold, func, SS / TT / FF              +19.6 / +13.9   +25.0 / +14.9   0
                                      / +7.0          / +8.2
Setup, shift, SS                      +5,644.9        +5,680.7        0
Hold, shift, SS / TT / FF             as func         as func         0
Insertion, SS                         282.8 (295.7)   288.5 (314.6)   350
Skew, SS                              26.6 (26.1)     42.4 (43.1)     80
Port registers from the mean          13.5            10.7            55
Clock-pin slew, TT                    26.1            37.8            60
Drop, VDD, at 1.0 / 1.25 x power      8.91 mV 1.27%   7.97 mV 1.14%   3.0%
                                      / 1.59%         / 1.42%
Drop, VSS, at 1.0 / 1.25 x power      8.64 mV 1.23%   7.93 mV 1.13%   3.0%
                                      / 1.54%         / 1.42%
Throughput, workload (per 1,000)      1,999           1,999           1,990
Throughput, tags at 8 cycles          2,000           2,000           1,990
Die (um)                              121.392 x       121.392 x       22,030
                                      181.440         181.440         um2
====================================  ==============  ==============  ========

Power by unit and by group, the clock tree's split and the open fraction
of each kind of gate are given in ``power_gating.rst``. The drop at 1.25
times power is the drop at the workload scaled, since static drop is
linear in current. The drop maps of 1.1 are ``ir_1_1_VDD.png`` and
``ir_1_1_VSS.png``, with their 2 um tables beside them, and those of 1.0
are ``ir_after_VDD.png`` and ``ir_after_VSS.png``. The worst points lie
where they did in 1.0, at the bank 0 payload macro (VDD) and the odd
commit-queue macro (VSS), and fell by 0.9 and 0.7 mV with the lower cell
current.

3. Worst paths
==============

The worst setup path at SS runs from ``u_commit_queue.first_q[3][0]`` to
``u_commit_queue.pair_ready_q[0]`` with +56.1 ps. It is the commit
queue's kill range: the age of a branch's first entry (``first_q - head_q``
through a full-adder chain), its compare with the other open bits, the
closing of bits and the head-pair retire decision, 33 cells and 993 ps of
data path. It is the same arithmetic that bound release 1.0 (+43.9 ps,
``head_q`` to ``free_q``), and the gates did not touch it. The next paths
are the same logic ending at ``tail_q`` (+58.5 ps) and ``free_q``
(+69.8 ps).

The worst hold path at FF runs from the input ``wb_p2_value[51]`` to its
pin register ``u_scalar_table.wb_q_value[179]`` with +8.2 ps. An input's
minimum external delay is 0 ps from the mean clock arrival, so the pin
register must see its own edge no earlier than the data, and three hold
buffers stand on the path. The hold ECO pads every endpoint to 9 ps on
the flow's extraction and accepts at 8 ps. The next hold paths (+8.5 ps)
are scan inputs between gated registers, from a register under one leaf
gate to its chain neighbour under another.

4. What changed in the layout
=============================

The 184 fine gates of the RTL became 880 leaf gates, each driving about
eight registers, with a tap and a tree of their own in each of the six
regions (``gating.rst``). The outline, pins and bumps are those of 1.0
(design review R31), and the LEF differs from 1.0's only in its header.
Hold repair at the tree stage added 4,070 buffers against 2,928, which
took the routed utilization from 55.4% to 56.7%.
