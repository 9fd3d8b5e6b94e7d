.. ==========================================================================
.. eco1.rst : ECO 1 on release 1.2, runs and figures
.. ==========================================================================

==============================
ECO 1 on release 1.2
==============================

ECO 1 lets a bank disabled by CTRL select once ``disp_ready`` has been
low two cycles in a row, and adds a revision field to ID (Pearlwort-VIQ
specification, section 13; Pearlwort-VIQ interface, section 3.7). It is
made by ``eco/eco1.tcl`` on release 1.2's final database, whose pins,
slack and free sites before the change are in ``runs/eco1_baseline.rst``.
The sign-off run ``eco_rec1`` (``signoff run signoff/viq_eco1.toml
--record``, commit 96afc24) recorded its figures in ``runs/signoff.csv``.
Release 1.2's figures are those of run ``clean13``.

1. Trials
=========

The first cut took the two taps into one OR gate and gave each bank an
AND of that with its CTRL bit, ten gates in all. On the layout tool's
extraction it left two slow-corner setup endpoints at −5.8 and −5.0 ps,
both in the scalar table's ``held_q`` and ``used_q``, reached from
``disp_ready`` through the bank 1 branch. The lines below are from that
path.

.. code-block:: text

   415.6 ^ u_dispatch.disp_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   467.8 v eco1_ready_tap/Y (INVx1_ASAP7_75t_L)
   529.0 v eco1_running/Y (OR2x4_ASAP7_75t_L)
   568.1 v eco1_enable1/Y (AND2x2_ASAP7_75t_L)
   624.2 v rebuffer51/Y (BUFx3_ASAP7_75t_R)
   728.0 ^ rebuffer1315/Y (INVx2_ASAP7_75t_R)
   ...
   -5.8   slack (VIOLATED)

The register's QN is slow (103 ps, 99 ps slew, since it also drives the
port path), and the select after the branch is the path that CTRL
already used, so the three gates in front of it cost the whole margin.
The second cut merges the OR and the AND into one OA21 a bank, NOT
CTRL[b] AND (``disp_ready`` OR ``accepted_q``), and drives it from two
INVx2 taps, which takes one gate out of the path. It met timing with no
delay cell and no other change, and it is the ECO.

2. Change
=========

The ECO's report (``build/eco1/pnr/reports/eco1.rpt``) gives the cells
below, with the worst path through each on the layout tool's extraction
(ps).

======================  ============  ==============  ==========  =========
Cell                    Master        Place (um)      SS setup    FF hold
======================  ============  ==============  ==========  =========
``eco1_ready_tap``      INVx2         48.44, 59.40    +48.9       +164.1
``eco1_accepted_tap``   INVx2         25.06, 57.78    +83.2       +144.1
``eco1_enable0``        OA21x2        24.14, 59.40    +139.5      +128.1
``eco1_enable1``        OA21x2        52.16, 59.67    +48.9       +161.3
``eco1_enable2``        OA21x2        24.52, 62.91    +68.3       +205.2
``eco1_ctrl_tap2``      INVx1         24.89, 62.37    +521.2      +56.5
``eco1_enable3``        OA21x2        23.98, 62.64    +73.3       +171.2
``eco1_revision_even``  OR2x2         10.96, 96.12    +222.5      +50.0
``eco1_revision_odd``   OR2x2         10.21, 90.72    +218.5      +49.9
======================  ============  ==============  ==========  =========

The gates took the sites of 14 fill and decap cells, and fill placement
put 23 smaller ones into the gaps beside them. 19 nets lost their wires
and were routed again: the nine new nets and ten existing ones, as the
baseline expected. The detailed router found no violation, and no
endpoint fell under the 8 ps hold margin or under zero setup, so no
delay cell was added. The whole script, with both extractions, runs in
about 40 s at four threads.

The layout picture below shows the nine gates circled: the taps and
enables beside the dispatch registers west of the centre, and the two
revision gates beside the drivers of the commit-queue words, south of
the macros.

.. image:: eco1_layout.png
   :width: 300
   :alt: ECO 1 layout with the new gates circled

3. Release 1.2 against ECO 1
============================

The figures of the two sign-off runs are listed below. Slacks are in ps
at the slow (SS), typical (TT) and fast (FF) corners. The clock figures
are sign-off's, with the flow's clock report in parentheses, and the
hold buffers are counted by ``scripts/hold_buffers.py``.

========================================  ================  ================  ========
Figure                                    1.2 (clean13)     ECO 1 (eco_rec1)  Limit
========================================  ================  ================  ========
Cells added / removed                                       9 / 0             40
Cells resized / moved                                       0 / 0             0 / 0
Nets rerouted (sign-off's count)                            21                200
Cells, final                              67,679            67,688
Hold buffers, final                       3,289             3,289
Setup, func, SS / TT / FF                 +30.1 / +283.3    +30.1 / +284.2    0
                                          / +336.1          / +336.5
Hold, func, SS / TT / FF                  +27.0 / +15.3     +27.0 / +15.3     0
                                          / +8.2            / +8.5
Setup, shift, SS / TT / FF                +5,633.8          +5,633.5          0
                                          / +5,749.0        / +5,748.1
                                          / +5,815.9        / +5,815.6
Hold, shift, SS / TT / FF                 as func           as func           0
Port ``disp_ready``, setup SS / TT / FF   +298.9 / +392.1   +289.2 / +384.1   0
                                          / +444.8          / +438.9
Port ``disp_ready``, hold SS / FF (flow)  +199.5 / +94.0    +207.3 / +98.1    0
Insertion, SS                             292.5 (307.2)     292.5 (307.2)     350
Skew, SS                                  41.8 (42.8)       41.8 (42.8)       80
Port registers from the mean              14.7              14.7              55
Clock-pin slew, TT                        39.9              39.9              60
SLVT share, final                         3.4%              3.4%              25%
Utilization, routed                       56.2%             56.3%             57%
Power at the workload, TT (mW)            38.50             38.50             38.98
Drop, VDD, at the workload                11.11 mV, 1.59%   11.1 mV, 1.59%    2.4%
Drop, VSS, at the workload                7.83 mV, 1.12%    7.83 mV, 1.12%    2.4%
Throughput, workload (per 1,000)          1,999             1,999             1,990
Throughput, tags at 8 cycles              2,000             2,000             1,990
Lines and branches, main bench            100% / 100%       100% / 100%       90%
Mutants caught, main bench, all           27 of 30          27 of 30          26
Mutants caught, control logic             19 of 20          19 of 20          14
Die (um2)                                 21,453            21,453            21,454
========================================  ================  ================  ========

The workload never disables a bank, so it runs the same on both
releases cycle for cycle, and its activity, power and drop move only
with the new cells and wires. The hold buffers of the final netlist are
unchanged in every class, since the ECO added none.

4. Worst paths
==============

The worst setup path at SS is release 1.2's: the commit queue's kill
range from ``u_commit_queue.first_q[0][0]`` to ``u_commit_queue.tail_q[6]``
at +30.1 ps, through the full-adder age chain, which the ECO does not
touch. The worst path through a new gate is the bank 1 enable at +48.9
ps on the flow's extraction, from ``disp_ready``'s register through its
tap, ``eco1_enable1``, the existing branch buffers and the bank's select
into the scalar table's slot state. It is limited by the register's slow
QN and the two buffer levels of the bank 1 branch. The ``disp_ready``
port path lost 9.7 ps at SS to the tap's load and keeps +289.2 ps.

The worst hold path at FF is also release 1.2's, from the input
``disp_l0_payload[5]`` to its pin register, at +8.5 ps (+8.2 ps in
``clean13``), padded by the hold ECO of release 1.2. The new gates only
add delay, and the nearest hold figure through one of them is +49.9 ps
at the odd revision gate, into the commit-queue macro.

5. Checks and what was not run
==============================

Sign-off's frozen check kept ports, pins, pin order, outline, placement
and clock tree against release 1.2's final DEF. It leaves fill and decap
cells out of its counts, so the 14 replaced cells need no entry. Its
equiv check proved the ECO netlist against the patched RTL's synthesized
netlist with scan listed as inserted, and its rtl check against the
patched RTL. Release 1.2's own checks of the final layout passed on the
ECO layout (``make eco-signoff`` runs them): the shift run through all 16
chains, the four-state reset run (no unknown control output after reset,
one micro-op issued and retired), the clock report at three corners
(insertion 307.2 ps and skew 42.8 ps at SS), SLVT share 3.4%,
utilization 53.2% placed and 56.3% routed, and the hold buffer count of
3,289. The LEF body equals release 1.2's, and the Liberty models keep
every pin and direction (``make eco-compare-views``).

The equivalence checker was run twice on the ECO's routed netlist
against the patched RTL, with release 1.2's job. It gave no answer
either time (no relation
found without a reset; with ``rst_n`` held low for two cycles, the
budget ran out at 2,655 s with the tree's 256 split leaf clock gates
left without a partner). Release 1.2 proves its placed netlist, before
the tree, so that job does not serve a routed one, and the target was
dropped. The ECO's netlist rests on sign-off's equiv and rtl checks.
