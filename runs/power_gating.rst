.. ==========================================================================
.. power_gating.rst : workload power of the fine clock gates
.. ==========================================================================

==========================================
Power of release 1.1 with fine clock gates
==========================================

1. Runs
=======

Release 1.1 gates the clocks of the scalar slots, the bank entries and
the commit queue's flags. The RTL holds 184 gates on 6,024 registers (per
slot two value gates and one tag and mask gate, one gate per bank entry,
one per group of eight commit-queue entries). The clock tree splits each
gate's registers by location into parts of at most 16 registers within
25 um and copies the gate for each further part, so the layout holds 880
leaf gates (ICGx5_ASAP7_75t_L), 6.8 registers a gate on average. This
record compares the workload power of 1.1 with that of 1.0 and with the
estimate of the record *Power of release 1.0 and the fine clock gates*.
Three runs give the figures.

* Release 1.0 is sign-off run ``clean`` of 038b470, at 44.761 mW.
* Release 1.1 is the partial sign-off run ``q1`` on the layout of commit 0948750, which
  covers the layout, parasitics, activity and power. Its power table
  sums 25.380 mW, and with the register files' fixed 13.600 mW from
  ``signoff/viq.limits.toml`` it comes to 38.980 mW. Its activity is the
  same workload (``FIGURE uops_per_kcycle 1999``, ``BENCH PASS``), a
  zero-delay gate-level simulation of the whole run of 3,124 cycles of
  1.112 ns.
* The placement estimate is that of tree ``cts3`` in the record *Fine
  clock gates in the clock tree*, section 3, made with
  ``scripts/power_placed.tcl`` after the first clock tree of 1.1, with
  ICGx4 leaf gates. Its table sums 25.516 mW (registers 7.82, clock tree
  6.13, logic 11.5), which includes the register files' 0.090 mW of
  read-data switching, so the total with their fixed power is 39.12 mW.
  The same method gave 31.306 mW on
  1.0's first tree, against 31.161 mW at sign-off. It was not rerun for
  this record.

The scripts of the earlier record were run on both sign-off runs, with
``S`` the run's sign-off folder, ``W`` a build folder of its own,
``L=/opt/orfs/flow/platforms/asap7/lib/NLDM`` and ``V`` the build folder
of run ``clean``.

.. code-block:: text

   POWER_ODB=$S/layout/final.odb POWER_PINS=$W/pins.tsv \
     openroad -no_init -exit scripts/power_nets.tcl
   POWER_RUN=$S/power POWER_FLOPS=$W/flops.tsv \
     openroad -no_splash -no_init -threads 1 -exit scripts/power_clock_pins.tcl
   python3 scripts/power_groups.py $S/power/instances.tsv $W/pins.tsv $W/flops.tsv \
     $S/parasitics/TT.spef $S/activity/activity.tcl signoff/viq.limits.toml \
     $L/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $L/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib \
     $S/power/macro0.lib $S/power/macro1.lib --json $W/groups.json

Run ``clean`` used ``S=/var/cache/viq-clean/signoff/viq`` and ``W=$V``.
Run ``q1`` used ``S=/var/cache/so_q1``, with ``--compare $V/groups.json``
added to the last command, which then prints the tables of sections 2
and 3 for both runs side by side. The same command prints the open
fractions of section 4. ``power_groups.py`` now reads the register names
of both releases, tells leaf gates (every clock gate but
``u_bankN.u_clock_gate.u_icg``) from bank gates, and gives a copy made by
the tree the unit of the registers that it clocks. The Tcl scripts are
unchanged. On run ``clean`` the register table came out byte for byte as
before, and the unit, group and clock tables and the estimate of the
earlier record came out unchanged. ``power_clock_pins.tcl`` takes 11
minutes on ``q1``.

2. Power by unit
================

The split by unit of runs ``clean`` and ``q1`` is listed below in mW. The
logic that feeds more than one unit, split evenly, is 2.700 mW in
``clean`` and 2.844 mW in ``q1``.

==================  ========  ========  ========
Unit                clean     q1        Change
==================  ========  ========  ========
u_dispatch             1.341     1.301    -0.040
u_scalar_table         8.092     6.676    -1.415
u_cancel               0.084     0.088    +0.005
u_bank0                3.596     2.669    -0.927
u_bank1                3.433     2.509    -0.924
u_bank2                3.486     2.551    -0.935
u_bank3                3.607     2.508    -1.099
u_commit_queue         1.345     0.992    -0.354
Top level              0.213     0.204    -0.009
Clock tree             5.872     5.788    -0.083
Macros                13.692    13.693    +0.001
Total                 44.761    38.980    -5.781
==================  ========  ========  ========

3. Power by group
=================

The groups are those of the earlier record, with one added for 1.1. Leaf
gate enables are the cells whose every load is the ENA pin of a leaf gate
or another such cell. The groups of both runs are listed below.

===========================  ========  ========  ========  ===========  ===========
Group                        clean     q1        Change    clean cells  q1 cells
===========================  ========  ========  ========  ===========  ===========
Register clock pins            11.291     5.230    -6.062  10,383       10,455
Register data pins              1.251     1.537    +0.286
Register output nets            0.919     1.019    +0.100
Clock tree                      5.870     5.783    -0.088  566          1,355
Enable logic                    0.383     0.060    -0.323  10,155       6,675
Leaf gate enables               0         0.167    +0.167  0            713
Data wiring                     6.802     6.819    +0.017  18,305       19,997
Other logic                     4.453     4.532    +0.079  31,819       32,270
Leakage                         0.099     0.140    +0.041
Macros                         13.692    13.693    +0.001  10           10
Total                          44.761    38.980    -5.781
===========================  ========  ========  ========  ===========  ===========

In ``q1`` the clock pin draws 5.230 of the 6.767 mW of register internal
power (77.3%), and the first reading of ``power_clock_pins.tcl`` equals
the table for every register. The 166 enable nets of the leaf gates are
driven by cells that switch 0.062 mW.

The gated registers' clock pins fell as planned, but the data pins of the
scalar slots rose. The value registers of a slot have no hold path in
1.1, because their gate opens only to write, so their D pins follow the
writeback value in every cycle while the clock is stopped. The data pins
of the scalar slot registers draw 0.459 mW in ``q1`` against 0.178 mW in
``clean``, and a value register whose output never toggles draws up to
0.224 uW more than its clock pin alone. The hold cells and select buffers
that 1.0 had on these registers are gone, which is nearly all of the fall
in enable logic.

The gated groups are listed below in mW for both runs. Leaf nets are the
group's share of the switching power of the nets that clock it (leaf
buffers in ``clean``, leaf gates in ``q1``).

============  =========  ==========  ==========  ==========  ==========  ==========  ==========
Group         Registers  Clock pins  Clock pins  Data pins   Data pins   Leaf nets   Leaf nets
                         (clean)     (q1)        (clean)     (q1)        (clean)     (q1)
============  =========  ==========  ==========  ==========  ==========  ==========  ==========
Scalar slots      1,896       2.039       0.298       0.178       0.459       0.541       0.136
Bank entries      3,744       4.130       0.088       0.082       0.066       1.027       0.030
Commit queue        384       0.425       0.066       0.005       0.006       0.106       0.017
============  =========  ==========  ==========  ==========  ==========  ==========  ==========

3.1 Clock tree
--------------

Each clock cell is sorted by what it drives, and the buffers whose loads
are all leaf gates form a class of their own. The clock cells of both
runs are listed below in mW, leakage included.

=====================================  =======  =======  =======  ========  =========  =======
Cells                                  Count    mW       Count    Internal  Switching  Total
                                       (clean)  (clean)  (q1)     (q1)      (q1)       (q1)
=====================================  =======  =======  =======  ========  =========  =======
Leaf buffers (registers only)              462    4.515      256     0.868      1.268    2.136
Buffers above leaf gates                     0    0          102     0.530      1.040    1.571
Leaf gates (ICGx5)                           0    0          880     0.498      0.182    0.684
Trunk, taps, tree and delay buffers         80    1.013       93     0.461      0.585    1.047
Macro clock buffers                         20    0.334       20     0.111      0.227    0.337
Bank clock gates (ICGx2)                     4    0.010        4     0.005      0.008    0.012
Total                                      566    5.872    1,355     2.473      3.310    5.788
=====================================  =======  =======  =======  ========  =========  =======

The trunk row of ``q1`` holds the leaf gates' taps (``clock_tap_gates_*``)
and the tree between them and the buffers above the gates. Taken without
leakage, the tree's power splits into the gated registers' leaf nets, the
gates and the buffers as below (mW).

=====================================  ========  ========  ========
Part                                   clean     q1        Change
=====================================  ========  ========  ========
Gated registers' leaf nets                1.674     0.182    -1.491
Clock gates, without those nets           0.010     0.510    +0.500
Clock buffers, without those nets         4.187     5.091    +0.904
Total                                     5.870     5.783    -0.088
=====================================  ========  ========  ========

Every leaf gate loads its buffer with a CLK pin of 2.27 fF at every edge,
where a register loads it with 0.49 fF. The 880 gates put 2.0 pF of pin
capacitance on the tree above them, which is clocked in every cycle.

3.2 Cells by kind
-----------------

The cells with signal pins are counted by kind below, with their power in
mW, leakage included. Hold buffers are those that hold repair and the ECO
stage insert (``hold*``, ``eco_hold_*``). The table's macro rows hold
only the register files' read-data switching.

===========================  =======  =======  =======  =======
Kind                         Cells    mW       Cells    mW
                             (clean)  (clean)  (q1)     (q1)
===========================  =======  =======  =======  =======
Registers                     10,383   13.489   10,455    7.815
Leaf gates                         0    0          880    0.684
Bank gates                         4    0.010        4    0.012
Clock buffers                    562    5.862      471    5.092
Hold buffers                   3,883    0.830    4,885    0.832
Other buffers and inverters   17,798    6.286   16,794    6.161
Logic                         38,598    4.592   37,976    4.690
Macros                            10    0.092       10    0.093
Total                         71,238   31.161   71,475   25.380
===========================  =======  =======  =======  =======

The layout of 1.1 has 1,002 more hold buffers, which draw 0.002 mW more.
The 72 added registers are the registered capture of the scalar slots.

4. Open fractions
=================

A leaf gate is open in the cycles in which its GCLK pin pulses, so its
open fraction is the GCLK toggle rate over the CLK rate in the activity
of ``q1``. The copies of a gate share its enable, and each gate is
assigned to a kind and an enable by the registers that it clocks. The
copies of one enable open in exactly the same cycles (no difference in
the sixth decimal). The fractions of the whole run are listed below
against the estimate, which used the bench's 3,000-cycle window.

==================  =======  ==========  =========  ======  ========
Kind                Enables  Leaf gates  Registers  q1      Estimate
==================  =======  ==========  =========  ======  ========
Slot value               24         246      1,536  0.1669  0.1667
Slot tag and mask        24          48        360  0.0843  0.1667
Bank entry               96         554      3,744  0.0223  0.0208
Commit-queue flags       16          32        384  0.1550  0.1545
==================  =======  ==========  =========  ======  ========

The enable counters of the earlier record, taken over the whole run with
``power_estimate.py --span run``, give 0.1669 for the slots, 0.0223 for
the bank entries and 0.1550 for the commit queue, equal to the
measurement. The differences from the window figures come from the 124
cycles outside the window. Five of them are reset cycles, in which every
gate is open, and the gates of unused slots and entries show exactly that
(0.0016). The estimate gave the tag and mask registers the slot's enable,
but 1.1 opens their gate only for allocation, resolve and reset. With no
resolve in the workload that is 0.0827 + 0.0016.

5. Estimate and result
======================

The power figures of 1.0 and 1.1 are listed below.

==========================================  =====  ========
Figure                                      Run    mW
==========================================  =====  ========
Release 1.0, sign-off                       clean    44.761
Estimate of the earlier record, section 5   clean    37.47
Placement estimate, first tree of 1.1       cts3     39.12
Release 1.1, sign-off                       q1       38.980
Goal of release 1.1                                  40.0
==========================================  =====  ========

Release 1.1 meets the goal by 1.02 mW but lands 1.51 mW above the
estimate. The terms of the estimate are set against the change from
``clean`` to ``q1`` below (mW). The result's rows are sums of those of
section 3.

=========================================  ========  ========
Term                                       Estimate  Result
=========================================  ========  ========
Register clock pins                          -6.102    -6.062
Gated registers' leaf nets                   -1.545    -1.491
Clock gates                                  +0.232    +0.500
Clock buffers                                 0        +0.904
Hold cells and select buffers                 0        -0.323
Leaf gate enables                             0        +0.167
Register data pins and outputs               +0.126    +0.386
Data wiring, other logic, leakage, macros     0        +0.138
Total                                        -7.290    -5.781
=========================================  ========  ========

The open fractions, the register clock pins and the leaf nets below the
gates came out within 0.06 mW of the estimate. The difference lies in the
clock tree above the gates, which the estimate left as it was. It counted
160 ICGx2 gates at 0.232 mW, their CLK pins' load on the net above
included. The layout has 880 ICGx5 gates, which draw 0.500 mW. Halving
each gate's registers down to 16 would give 536 of them (a bank entry's
39 registers are halved twice), and the 25 um span gives the rest. Their
CLK pins need a level of 102 buffers of their own, clocked in every
cycle, and the clock buffers draw 0.904 mW more than 1.0's without the
gated leaf nets, although the leaf buffers fell from 462 to 256. The
enable nets add 0.167 mW that the estimate left out. The value registers
lost their hold path, which saves 0.323 mW of hold cells and select
buffers but costs 0.281 mW at the slot registers' data pins. The
estimate's 0.126 mW for the registered capture stands in the data row.
The 1,002 added hold buffers cost almost nothing.

The placement estimate of ``cts3`` was 0.14 mW above sign-off, as the
same method was on 1.0 (0.145 mW). It counts the tree that the layout
has, and so it forecast the result where the estimate could not.

6. Not checked
==============

Run ``q1`` is a partial sign-off run, and its timing, IR drop and the
checks of the full run were not read for this record. The enable
counters were not built on 1.1's RTL, so the open fractions of 1.1 are
known for the whole run only and not for the bench's window, and the
counters' whole-run figures are those of the earlier record's command,
not rerun. The workload opens no branch, so the resolve terms of every
enable were never exercised. The figures of ``cts3`` were taken as
recorded. Its tree has ICGx4 leaf gates and was read before routing and
the ECO stage, and it was not compared cell by cell with that of ``q1``.
Hold buffers are told by instance name. The activity is zero-delay, so
glitch power is left out as in sign-off, and the register files' 13.6 mW
is the limits' figure. The unit table rests on the same heuristic as
before and moves with it by up to the 2.844 mW that was split.
