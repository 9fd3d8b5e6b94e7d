.. ==========================================================================
.. metal_trial.rst : metal-only trial on release 1.5's final layout
.. ==========================================================================

==========================================
Metal-only trial on release 1.5's layout
==========================================

Release 1.5 carries 40 spare groups and a metal ID row, so that a later
fix can be made in the metal and via layers alone. The trial makes two
such changes on a copy of release 1.5's final database: it moves
revision bit 9 of the ID register from its tie-low cell to its tie-high
cell, and it puts the two spare inverters of one group in series into
the D net of a register beside them. It is built by
``flow/metal_trial.tcl`` (``make metal-trial``) into ``build/trial/pnr``
and checked by ``signoff/viq_trial.toml`` and ``make test-metal-trial``.

The trial is not released. Release 1.5's layout stays as it was built,
and no view of the trial is handed off. Its ID reads
``64'h5649_5131_0000_0318`` where release 1.5 reads ``...0118``, so the
synthesized netlist and the RTL no longer describe it.

1. Change
=========

Every change is a new connection of an existing pin. The table below
lists them, with the nets of release 1.5's final netlist.

===========================================  ====================  =====================
Pin                                          Release 1.5           Trial
===========================================  ====================  =====================
``u_dispatch.u_metal_id.u_rev9_lo/L``        ``_014173_`` (bit 9)  ``_011374_`` (open)
``u_dispatch.u_metal_id.u_rev9_hi/H``        ``_011374_`` (open)   ``_014173_`` (bit 9)
``spare_c0r5_inv0/A``                        ``spare_c0r5_low``    ``_019332_``
``spare_c0r5_inv0/Y``                        open                  ``trial_c0r5_middle``
``spare_c0r5_inv1/A``                        ``spare_c0r5_low``    ``trial_c0r5_middle``
``spare_c0r5_inv1/Y``                        open                  ``trial_c0r5_d``
``u_scalar_table.prev_value[37]$_DFF_P_/D``  ``_019332_``          ``trial_c0r5_d``
===========================================  ====================  =====================

The two cells of the bit 9 pair trade nets, so that the tie-low cell is
left on a net of one pin, as the open cell of every other pair is. The
register's D net keeps its driver (``_066087_``, an INVx1) and every
other load, and the inverter pair restores the register's polarity. No
cell is added, removed, moved or resized, and the fill and decap cells
stay where they were.

2. Group and register
=====================

The script takes every group whose two inverters are still on its tie-
low net with open outputs (all 40), and every functional register, which
is a flop that is neither a spare nor a clock gate and whose D net a
logic cell drives (10,163). Each pair of group and register is ranked by
the distance from the register's centre to the midpoint of the two
inverters, then by name, so that the choice does not depend on the
database's order. The first register with at least 150 ps of setup slack
at SS on 1,000 ps and no negative hold slack at FF is taken. The nearest
pair passed both bars, so no register was passed by. The plan (``make
metal-trial-plan``) gives the figures below, on the layout tool's
extraction with ``scan_en`` held low.

=====================================  ==================================================
Item                                   Value
=====================================  ==================================================
Group                                  ``c0r5``
``spare_c0r5_inv0``, centre            (19.710, 122.445) um
``spare_c0r5_inv1``, centre            (24.030, 122.445) um
Register                               ``u_scalar_table.prev_value[37]$_DFF_P_`` (SDFHx1)
Register, centre                       (22.113, 122.175) um
Distance to the inverters' midpoint    0.513 um
Setup at SS, 1,000 ps, before / after  +773.2 / +734.2 ps
Hold at FF, before / after             +48.8 / +64.0 ps
=====================================  ==================================================

The register's worst setup path starts at
``u_scalar_table.wb_q_value[37]``. The pair costs it 39 ps of setup at
SS on this extraction, and sign-off reads 37 ps (section 5).

3. Routing
==========

The script opens an incremental global route before the change, removes
the wires of the six nets whose pins changed, closes the global route
and runs the detailed router with the flow's layers (M2 to M7) and its
adjustment of 0.25. The layout is written before any extraction, which
would drop the router's patches. The script's report
(``build/trial/pnr/reports/metal_trial.rpt``) gives the figures below.

==================================================  ==========
Figure                                              Trial
==================================================  ==========
Cells added, removed, moved, resized                0, 0, 0, 0
Nets created                                        2
Nets with changed pins                              6
Changed nets of two or more pins left without wire  0
Router violations                                   0
Rule check of the whole layout, violations          0
==================================================  ==========

The sixth net, ``_011374_``, holds only the open tie-low pin and has no
wire. The worst slacks on the layout tool's extraction did not move, with
+16.1 ps of setup at SS and +9.1 ps of hold at FF before and after.

4. Sign-off of the layout
=========================

The frozen check compares the trial's DEF with release 1.5's final DEF,
keeping ``base_layers`` (the same cells in the same places, fill
included), ``pins`` and ``outline``. The run below, the first of ``make
metal-trial-signoff``, added ``bench`` to the layout groups, because the
goals of the locked limits include the workload's throughput, which only
that check measures.

.. code-block:: text

   signoff run signoff/viq_trial.toml --only frozen,placement,routing,antenna,drc,lvs,bench,goals -j 3 --out build/signoff/trial
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  frozen       3 of 3 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 209 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      5 of 5 items passed, 454 s
   PASS  drc          3 of 3 items passed, 907 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 85687 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PARTIAL viq_trial (not signed off): 7 passed; not applicable: antenna; not run: ...

The frozen check's items and figures are listed below.

=================  ==========================
Item or figure     Trial
=================  ==========================
``base_layers``    pass, 0 changes
``pins``           pass, 0 changes
``outline``        pass, 0 changes
``cells_added``    0 (goal: at most 0)
``cells_removed``  0 (goal: at most 0)
``cells_moved``    0 (goal: at most 0)
``cells_resized``  0 (goal: at most 0)
``nets_rerouted``  5
=================  ==========================

The DRC deck samples windows of 10 um. Of the four squares that the
changed wires cross, the default draw held only one in the ID row and
missed those of group ``c0r5``. A second run with ``--seed 1765``, a
draw that holds all four, is given in section 7. The lvs check traced
the GDS's metal and vias to every pin: 0 opens in 70,316 nets, 0
shorts, and every one of the 1,597 ports labelled. The routing check
found 0 open signal nets of 70,314, 0 shorts and 0 rule violations.

5. Timing at both grades
========================

The functional mode was timed by sign-off's slack check at 1,000 ps
(``--only slack``) and at 1,111 ps (``--only slack -D period_ps=1111``).
Release 1.5's figures come from its sign-off runs of levels ``viq`` and
``viq_1ghz`` in run ``clean17``, on the same final DEF. The four runs of
``make metal-trial-signoff`` took 2,329 s with 3 threads. The worst slacks in ps are
listed below.

==============  ===============  ===============  ===============  ===============
Func mode       1.5, 900 MHz     Trial, 900 MHz   1.5, 1.0 GHz     Trial, 1.0 GHz
==============  ===============  ===============  ===============  ===============
Setup, SS       +139.6           +139.6           +28.6            +28.6
Setup, TT       +294.4           +294.4           +183.4           +183.4
Setup, FF       +337.0           +337.0           +226.0           +226.0
Hold, SS        +26.1            +26.1            +26.1            +26.1
Hold, TT        +16.3            +16.3            +16.3            +16.3
Hold, FF        +8.2             +8.2             +8.2             +8.2
==============  ===============  ===============  ===============  ===============

Every slack check of both runs passed (36 of 36 items each), the shift
mode included. The worst paths are release 1.5's, and no figure moved
by more than 0.1 ps. The slack of the register whose D net took the
inverters is listed below, from the same runs.

==========================  ===============  ===============  ===============  ===============
``prev_value[37]``          1.5, 900 MHz     Trial, 900 MHz   1.5, 1.0 GHz     Trial, 1.0 GHz
==========================  ===============  ===============  ===============  ===============
Setup, SS                   +888.3           +851.6           +777.3           +740.6
Setup, TT                   +946.4           +921.7           +835.4           +810.7
Setup, FF                   +979.7           +961.6           +868.7           +850.6
Hold, SS                    +111.0           +140.5           +111.0           +140.5
Hold, TT                    +73.9            +89.5            +73.9            +89.5
Hold, FF                    +46.9            +61.6            +46.9            +61.6
==========================  ===============  ===============  ===============  ===============

6. ID read on the netlist
=========================

``tests/trial/metal_id_tb.sv`` resets the trial's netlist
(``build/trial/pnr/trial.v``) with the kit's cell models, sends one
configuration read of address 0 on lane 0 and takes the word that
retires on the commit lanes. ``make test-metal-trial`` runs it on the
trial's netlist, which must read ``5649513100000318``, and on release
1.5's final netlist, which must fail the same test. Both runs gave the
lines below.

.. code-block:: text

   METAL ID read 5649513100000318, exception 0, expected 5649513100000318
   METAL ID PASS
   METAL ID read 5649513100000118, exception 0, expected 5649513100000318
   METAL ID FAIL
   ID test read the trial's ID and rejected the final netlist's

7. Checks that failed or were not run
=====================================

The first sign-off runs were made on a trial of an earlier build of
release 1.5's final layout, which was built again before the release's
own sign-off. The run of the layout groups with ``goals`` but without
``bench`` failed its goals check with an error, because the locked
limits' goal ``bench_uops_per_kcycle`` had no figure in that run, and
its other checks passed. A run of ``frozen``, ``bench`` and ``goals``
alone then failed on ``die_area_um2``, which the placement check
measures. The trial was made again on the rebuilt layout, and the run of
section 4 holds all of these groups.

On a new build folder the first run of ``make metal-trial-signoff``
stopped in its frozen check with an error: ``corner SS: there is no file
build/pnr/lib/fakeregfile_32x46.lib``, and its goals check then had no
cell figures. The target names the register files' views as a
prerequisite, but ``flow/trial.mk`` was included before the Makefile set
the variable that names them, so make read it as empty; its placement,
bench, lvs, routing and drc checks passed. The variable is now set before
the includes (commit b50c066), and the run of section 4 is the next run
of the target.

The DRC run with ``--seed 1765`` held all four squares in its 44
windows and passed. Its 86,836 markers lie in rules that stock blocks
break too, and no marker of another rule was found.

.. code-block:: text

   signoff run signoff/viq_trial.toml --only drc --seed 1765 -j 3 --out build/signoff/trial_drc
   PASS  drc          3 of 3 items passed, 534 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 86836 markers lie in 13 rules that stock blocks break too, and are not judged

The checks ``equiv``, ``rtl`` and ``gatesim`` were not run. They compare
the final netlist's function with the synthesized netlist, the RTL and
the RTL's testbench, and the trial changes the ID on purpose, so each
would report the revision field. The ID is covered by the test of
section 6 alone. The checks of power, drop, clocks, electrical limits,
constraints and the hand-off views were not run either, so the trial
has no full sign-off run and no record in ``signoff.csv``.
