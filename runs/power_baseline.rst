.. ==========================================================================
.. power_baseline.rst : power split of release 1.0, fine gate estimate
.. ==========================================================================

==============================================
Power of release 1.0 and the fine clock gates
==============================================

1. Runs
=======

Release 1.0 (commit 038b470) draws 44.76 mW at TT on the workload run,
and the next release is to reach 40.0 mW with fine clock gates in the
scalar table, the issue banks and the commit queue. This record splits
1.0's power by unit and by group and derives the saving of the planned
gates from 1.0's own data. Two runs feed it.

* The power table is that of sign-off run ``clean`` of 038b470
  (``signoff/viq/power/instances.tsv``, corner TT, mode func,
  ``+test=workload``). Its activity comes from a zero-delay gate-level
  simulation of the whole run, 0 to 3473.9 ns, which is 3,124 cycles of
  1.112 ns, reset and drain included. The bench's measurement window is
  only part of that run.
* The enable counts come from ``tests/power/enable_count.sh`` on the RTL
  of 038b470 with the locked testbench, built by Verilator 5.046 with
  the counters of ``tests/power/enable_count.sv`` bound in. The bench
  printed ``FIGURE uops_per_kcycle 1999`` and ``BENCH PASS``, as in
  sign-off.

The scripts read the layout, parasitics and activity that the power run
names, and nothing else of the flow. They were run as below, from the
repository, with ``S=/var/cache/viq-clean/signoff/viq``,
``L=/opt/orfs/flow/platforms/asap7/lib/NLDM`` and ``W`` a build folder.

.. code-block:: text

   POWER_ODB=$S/layout/final.odb POWER_PINS=$W/pins.tsv \
     openroad -no_init -exit scripts/power_nets.tcl
   POWER_RUN=$S/power POWER_FLOPS=$W/flops.tsv \
     openroad -no_splash -no_init -threads 1 -exit scripts/power_clock_pins.tcl
   python3 scripts/power_groups.py $S/power/instances.tsv $W/pins.tsv $W/flops.tsv \
     $S/parasitics/TT.spef $S/activity/activity.tcl signoff/viq.limits.toml \
     $L/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $L/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib \
     $S/power/macro0.lib $S/power/macro1.lib --json $W/groups.json
   tests/power/enable_count.sh 038b470 $W/enable > $W/enable_038b470.txt
   python3 scripts/power_estimate.py $W/groups.json $W/enable_038b470.txt \
     $S/activity/activity.tcl $L/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

``power_clock_pins.tcl`` takes 9 minutes and the bench script about a
minute. Every script takes its inputs as arguments or variables, so the
same commands run on release 1.1's sign-off folder and commit.

2. Power by unit
================

The table holds 31.161 mW. The ten register-file macros appear in it as
rows with no internal or leakage power and 0.092 mW of switching power on
their read-data nets. Sign-off adds their fixed 13.6 mW from
``signoff/viq.limits.toml`` (8 x 1.2 mW and 2 x 2.0 mW), which gives
the 44.761 mW of the run.

The netlist is flat, and only registers, macros and gates keep their RTL
path. Every cell that drives a clock net is counted to the clock tree,
and registers go by their path prefix (top-level pin registers such as
``vc_q_*`` have none). A logic cell goes to the units whose registers or
macros both feed it and are fed by it, and failing that to the units it
feeds. Where that leaves more than one unit, its power is split evenly,
which was the case for 2.700 mW, mostly logic between the banks and the
scalar table (grant and scalar read paths). The split by unit is listed
below.

==================  ========
Unit                mW
==================  ========
u_dispatch             1.341
u_scalar_table         8.092
u_cancel               0.084
u_bank0                3.596
u_bank1                3.433
u_bank2                3.486
u_bank3                3.607
u_commit_queue         1.345
Top level              0.213
Clock tree             5.872
Macros                13.692
Total                 44.761
==================  ========

The clock tree and macro figures equal sign-off's ``clock_power_mw``
(5.872) and ``macro_power_mw`` (13.692).

3. Power by group
=================

Each cell is counted to exactly one group, in the order below, and
leakage of every cell is kept apart. The groups of 1.0 are listed below.

===========================  ========  ===========
Group                        mW        Cells
===========================  ========  ===========
Register clock pins            11.291  10,383
Register data pins              1.251
Register output nets            0.919
Clock tree                      5.870  566
Enable logic                    0.383  10,155
Data wiring                     6.802  18,305
Other logic                     4.453  31,819
Leakage                         0.099
Macros                         13.692  10
Total                          44.761
===========================  ========  ===========

Register rows are the internal power of every register, split into its
clock pin and the rest, and the switching power of the register outputs.
The clock tree is the internal and switching power of the cells that
drive clock nets, so it holds the switching power of every clock net.
Data wiring is the buffers and inverters off the clock. Other logic
holds every remaining cell with signal pins.

3.1 Clock pin share of a register
---------------------------------

``scripts/power_clock_pins.tcl`` repeats the power run's set-up (same
Liberty, database, parasitics, port loads and activity), reads each
register's power, then sets the toggle rate of every register pin but
CLK to zero with its duty kept. What is left of the internal power is
the clock pin's, with its ``when`` states weighted as in the run. The
first reading equals the table for all 10,383 registers, with no gap.

The clock pin draws 11.291 of the 12.543 mW of register internal power
(90.0%). The 5,228 registers whose output never toggles on the workload
draw 1.124 uW each in the table, and their clock-pin figure differs from
the table by at most 5.7 nW, as it should for a register that only sees
its clock. The gated groups' registers draw 1.076 uW (scalar table),
1.103 uW (banks) and 1.106 uW (commit queue) each at their clock pin.

3.2 Clock tree
--------------

The clock cells are sorted below by what they drive.

=====================================  =====  ========  =========  ======
Cells                                  Count  Internal  Switching  Total
=====================================  =====  ========  =========  ======
Leaf buffers (registers only)            462     1.640      2.874   4.515
Trunk, taps, tree and delay buffers       80     0.429      0.583   1.013
Macro clock buffers                       20     0.107      0.227   0.334
Bank clock gates (ICGx2)                   4     0.005      0.005   0.010
=====================================  =====  ========  =========  ======

3.3 Enable logic
----------------

The enable logic is found from connectivity for the registers of
section 4 only. A hold cell lies on a path from the register's own
output (QN, and any buffers or inverters on it up to three deep) to its
own D pin, within eight levels, and feeds nothing but that D pin. A
select buffer is a buffer or inverter off the clock whose loads are all
hold cells or select buffers of one register index (slot or entry). Both
are counted as enable logic. The cells found are listed below.

===============  ==========  ========  ============  ========
Registers        Hold cells  mW        Select bufs   mW
===============  ==========  ========  ============  ========
Scalar slots          3,580     0.099           272     0.238
Bank entries          4,865     0.034            39     0.004
Commit queue          1,258     0.007           141     0.001
===============  ==========  ========  ============  ========

The hold cells are mostly AO22, AO32 and AO332 cells with the register's
inverted output on one product term, and a single-load inverter of QN.
For the bank masks, the scalar masks and the commit-queue flags they
also hold the resolve clear and the completion set, which use the old
value too.

4. Enable activity
==================

The bench marks its window in ``test_workload`` of ``tb/viq_bench.sv``.
The window starts 100 cycles after the reset block and lasts 3,000
cycles, and the bench prints its ends as cycle times the period
(``window_start_ns 117``, ``window_end_ns 3450``). The script runs the
workload once to read these lines, turns them back into cycles 105 and
3105 at 1.111 ns, and runs again with the counters limited to edges 106
to 3105. Edge k of the counters is the bench's cycle k. A run with the
bench's ``+trace`` showed the first bank 0 issue at cycle 13 and
``iss_b0_valid`` high at edge 14. The counters keep whole-run totals as
well, and those of the bank gate enable (3,114, 3,110, 3,108 and 3,107
of 3,124 cycles) equal the GCLK toggle rates of the four bank gates in
sign-off's activity file.

4.1 Scalar slots
----------------

The fractions of the window's 3,000 cycles in which each term is true
are listed below. Open is the slot enable of the plan, with the capture
taken one edge late. No resolve arrives in the workload, so the resolve
overlap is zero for every slot and reset is never asserted in the
window.

=====  ======  =======  ======  =======
Slot   Alloc   Capture  Open    Waiting
=====  ======  =======  ======  =======
0      0.1483  0.1480   0.2963  0.6737
1      0.1467  0.1463   0.2933  0.6783
2      0.1497  0.1497   0.2993  0.6620
3      0.1470  0.1470   0.2940  0.6603
4      0.1430  0.1433   0.2863  0.6703
5      0.1413  0.1410   0.2827  0.6690
6      0.1433  0.1437   0.2870  0.6490
7      0.1427  0.1427   0.2853  0.6330
8      0.1390  0.1393   0.2780  0.6363
9      0.1350  0.1350   0.2700  0.6203
10     0.1293  0.1293   0.2587  0.5733
11     0.1230  0.1230   0.2463  0.5470
12     0.1073  0.1077   0.2150  0.4817
13     0.0877  0.0877   0.1753  0.3963
14     0.0677  0.0673   0.1350  0.2943
15     0.0340  0.0337   0.0677  0.1513
16     0.0123  0.0123   0.0247  0.0523
17     0.0023  0.0023   0.0047  0.0143
18     0.0003  0.0003   0.0007  0.0017
19-23  0       0        0       0
Mean   0.0833  0.0833   0.1667  0.3777
=====  ======  =======  ======  =======

Allocation takes the lowest free slots, so slots 19 to 23 are never
used. A slot is open in 16.7% of cycles on average. Gating on the
waiting state instead would open it in 37.8%. In the window a slot's
allocation and capture never fall on the same edge, so its open fraction
is their sum. Registering the capture moves each capture by one edge,
which changes four slots' counts by one at the window's ends.

4.2 Bank entries
----------------

The entry enable of each bank is listed below as the fraction of
cycles. Entries 6 to 23 were never filled.

=====  =======  =======  =======  =======
Entry  u_bank0  u_bank1  u_bank2  u_bank3
=====  =======  =======  =======  =======
0      0.1187   0.1213   0.1227   0.1197
1      0.1180   0.1163   0.1170   0.1187
2      0.1080   0.1030   0.1063   0.1093
3      0.0917   0.0890   0.0910   0.0890
4      0.0543   0.0610   0.0550   0.0520
5      0.0093   0.0093   0.0080   0.0113
6-23   0        0        0        0
Mean   0.0208   0.0208   0.0208   0.0208
=====  =======  =======  =======  =======

In every bank ``fill[i] & alloc_valid`` holds in 0.0208 of cycles per
entry, ``fill[i]`` alone in 0.0417 (one entry every cycle, because 1.0
loads the lowest free entry whether or not an allocation comes), and
the resolve overlap never. The existing bank gate enable was true in
every cycle of the window and in 99.5% of the whole run.

4.3 Commit queue
----------------

The sixteen groups of eight entries are open in 15.2% to 15.8% of
cycles, 0.1545 on average (allocation 0.0625, completion 0.0920). The
information counts are listed below.

==============================  ==========
Signal                          Fraction
==============================  ==========
``wen_even``                    1.0000
``wen_odd``                     1.0000
``pair_ready_q[0]``             1.0000
``pair_ready_q[1]``             0.9997
``open_q`` nonzero              0
==============================  ==========

5. Expected saving
==================

``scripts/power_estimate.py`` derives each group's saving from the
figures above, as follows.

* A register's clock-pin power, measured in section 3.1 for the same
  registers, scales with the fraction of cycles its clock runs. The
  scalar and commit-queue registers now see every edge and the bank
  registers those of their bank gate (1.0000 in the window).
* Each leaf net is shared among its sinks by pin capacitance (Liberty)
  plus an even part of its wire capacitance (SPEF). The gated registers'
  share of the leaf nets' switching power (in the leaf buffers' rows)
  moves below the gates and switches only when they are open. The leaf
  buffers keep their internal power.
* Hold cells and select buffers stay. One enable a slot covers alloc,
  capture and resolve, so a slot's tag registers must keep their value
  when it opens for a capture, and its value registers when it opens for
  a resolve. A bank entry opened by a resolve must keep its fields, and
  the unwritten entries of an open commit-queue group their flags.
  Synthesis can drop none of these paths.
* Each ICGx2_ASAP7_75t_L is clocked at every edge. At a 20 ps clock slew
  and the group's leaf load per gate (15 to 26 fF), the kit's Liberty
  gives 1.763 fJ a cycle when open (VDD 1.404, VSS 0.359) and 0.391 fJ
  when closed (VDD 0.196, VSS 0.195). Its CLK pin (2.270 fF) adds
  1.000 uW to the net above. Both supply pins are counted, because the
  power run adds them. The run's clock-pin figure for the bank gates,
  0.395 uW, is half of the VDD and VSS tables together at every edge
  (0.798 uW), where VDD alone would give half of 0.617 uW.
* The registered capture adds 72 registers clocked at every edge, each
  with the clock pin and leaf share of a slot register (1.361 uW), and
  at most two output toggles a capture at the scalar registers' 2.64 fJ
  a toggle.

The saving of each group at the window's open fractions is listed below,
in mW.

============  =========  =====  ========  ======  ==========  =====  =====  =======  ======
Group         Registers  Gates  Per gate  Open    Clock pins  Leaf   Gates  Capture  Saving
============  =========  =====  ========  ======  ==========  =====  =====  =======  ======
Scalar slots      1,896     48      39.5  0.1667       1.699  0.451  0.075    0.126   1.949
Bank entries      3,744     96        39  0.0208       4.044  1.005  0.132        -   4.917
Commit queue        384     16        24  0.1545       0.359  0.089  0.025        -   0.424
Total             6,024    160                         6.102  1.545  0.232    0.126   7.290
============  =========  =====  ========  ======  ==========  =====  =====  =======  ======

The expected total is 44.761 - 7.290 = 37.47 mW, 2.53 mW below the 40.0
mW goal. With the whole run's fractions in place of the window's it is
37.48 mW. Without any saving on the leaf nets it would still be 39.02
mW, and with every hold cell and select buffer removed as well it would
be 37.09 mW. The bank entries give two thirds of the saving, because
the bank gate of 1.0 is open in almost every cycle while each entry
loads in 2% of them.

No further group is needed. The information counts also show that none
would help on this workload, since the forwarding word registers
(``wen_even``, ``wen_odd``) and the commit word registers
(``pair_ready_q``) load in nearly every cycle, and no branch is open.

6. Not checked
==============

The estimate assumes that 1.1 keeps 1.0's placement, leaf nets and
activity outside the gated registers. The tree will be rebuilt, and its
buffer count and the leaf buffers' internal power were not estimated.
The gates' enable nets and ENA pins, the logic that forms the enables,
the data path of the registered capture and the leakage of the added
cells were not counted. For the four bank gates, open in every cycle of
the window, Liberty summed per edge gives 1.586 uW against 1.146 uW in
the power run, which weights the CLK pin tables by the GCLK state, so
the gates' 0.232 mW is likely high. The 20 ps slew at the gates was not
measured. The workload opens no branch, so the resolve terms of every
enable were never exercised, and the fractions of ``+test=resolve8``
were not counted. The activity is zero-delay, so glitch power is left
out, as in sign-off, and the macros' 13.6 mW is the limits' figure.
Assigning the flat netlist's logic to units is a heuristic, and the
unit table moves with it by up to the 2.700 mW that was split.
