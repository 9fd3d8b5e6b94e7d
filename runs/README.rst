.. ==========================================================================
.. README.rst : table of the runs of viq
.. ==========================================================================

==================
Runs of viq
==================

The runs that decided something are listed below, oldest first, each with
its record in this folder. Slacks are at the slow corner for setup and at
the fast corner for hold, in ps. Area is the cell area without the
register files, in um2. A dash marks a figure that the run does not give.

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 7 8 9 7 9 18

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Model checks of the scalar link
     - model
     - -
     - -
     - -
     - -
     - -
     - -
     - ``model/README.rst``
   * - Grid sizing on a stand-in of the outline
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_estimate.rst``
   * - First synthesis, DEPTH 16, 20, 24
     - synthesis
     - +1 (estimate)
     - 0
     - -
     - -
     - -
     - 8,375
     - ``synth_first.rst``
   * - Uniform-activity IR estimate, DEPTH 24
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_estimate.rst``
   * - Testbench, coverage and mutants (three runs)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench.rst``
   * - First placement, DEPTH 24
     - placement
     - +51.7
     - 0
     - -9.9 (before tree)
     - -
     - -
     - -
     - ``layout_first.rst``
   * - First clock tree and routing
     - GDS
     - +30.7
     - 0
     - +3.5
     - 0 (13 edges over the adjusted capacity)
     - 0
     - 11,476 (all cells)
     - ``layout_first.rst``
   * - Full sign-off runs full1 and full2
     - sign-off
     - +46.2
     - 0
     - -0.67
     - -
     - 0
     - -
     - ``signoff.rst``
   * - Hold ECO on the routed database
     - GDS
     - +30.7
     - 0
     - +8.4
     - -
     - 0
     - -
     - ``eco_hold.rst``
   * - Full sign-off run full3 (SIGNOFF PASS)
     - sign-off
     - +44.9
     - 0
     - +8.0
     - -
     - 0
     - 10,091 (all cells)
     - ``signoff.rst``
   * - Power and IR on the first grid again (``base_ir``)
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_fix.rst``
   * - Widened top straps and M7 columns (``g1_ir``)
     - GDS
     - +68.7 (flow)
     - 0
     - +8.4 (flow)
     - 26 tracks
     - 0
     - -
     - ``ir_fix.rst``
   * - Final grid, clock buffers on the straps, scan output buffers
     - GDS
     - +30.0 (flow)
     - 0
     - +7.8 (flow)
     - 17 tracks
     - 0
     - -
     - ``ir_fix.rst``
   * - Full sign-off run rec1 on the final grid
     - sign-off
     - +43.9
     - 0
     - +7.0
     - -
     - 0
     - 10,101 (all cells)
     - ``signoff.rst``
   * - One clean ``make signoff`` of 038b470, run clean
     - sign-off
     - +43.9
     - 0
     - +7.0
     - 17 tracks
     - 0
     - 10,101 (all cells)
     - ``signoff.rst``, ``handoff.rst``
   * - Power split of run clean and the fine-gate estimate
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_baseline.rst``
   * - Power of release 1.1, run q1, against run clean
     - sign-off (partial)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_gating.rst``
   * - Coverage and mutants on each gating landing (mut_scalar, mut_bank,
       mut_cq)
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench.rst``
   * - Fine gates in the tree, cts1 to cts4
     - CTS
     - +42.8 (flow, cts4)
     - 0
     - +6.1 (flow, cts4)
     - -
     - -
     - -
     - ``gating.rst``
   * - Gated layout to GDS, hold pad 9 ps
     - GDS
     - +47.0 (flow)
     - 0
     - +9.0 (flow)
     - 26 tracks
     - 0
     - 10,374 (all cells)
     - ``release_1_1.rst``
   * - Full sign-off run rec2 of release 1.1
     - sign-off
     - +56.1
     - 0
     - +8.2
     - -
     - 0
     - 10,374 (all cells)
     - ``signoff.rst``, ``release_1_1.rst``
   * - Clean ``make signoff`` of 7904593, run clean11 (failed: rebuilt)
     - sign-off
     - +56.1
     - 0
     - +8.2
     - 26 tracks
     - 0
     - 10,374 (all cells)
     - ``signoff.rst``
   * - Clean ``make signoff`` of a49c29d, run clean12 (release 1.1)
     - sign-off
     - +56.1
     - 0
     - +8.2
     - 26 tracks
     - 0
     - 10,374 (all cells)
     - ``signoff.rst``, ``release_1_1.rst``
   * - Release 1.1 baseline for the area recovery, from run clean12
     - analysis
     - -
     - -
     - -
     - -
     - -
     - 8,283 (synthesized)
     - ``baseline_1_2.rst``
   * - Trial early11: early clocks on the input pin registers, not adopted
     - route and ECO
     - +26.9 (flow)
     - 0
     - +9.0 (flow)
     - -
     - 0
     - -
     - ``early_pins.rst``
   * - Release 1.2 against release 1.1, from runs rec2 and rec3
     - sign-off
     - +30.1
     - 0
     - +8.2
     - -
     - 0
     - 9,965 (all cells)
     - ``release_1_2.rst``
   * - ECO 1 baseline: release 1.2's final layout before the change
     - analysis
     - +17.4 (flow)
     - 0
     - +9.2 (flow)
     - -
     - 0
     - 9,965 (all cells)
     - ``eco1_baseline.rst``
   * - ECO 1, first cut: taps, one OR and an AND a bank (ten gates)
     - ECO
     - −5.8 (flow)
     - −10.8 (flow)
     - +9.2 (flow)
     - -
     - 0
     - -
     - ``eco1.rst``
   * - ECO 1, one OA21 a bank (nine gates), the ECO as built
     - ECO
     - +17.4 (flow)
     - 0
     - +9.2 (flow)
     - -
     - 0
     - 9,966 (all cells)
     - ``eco1.rst``
   * - eco_layout: sign-off of the ECO layout's checks alone (``--only``)
     - sign-off
     - +30.1
     - 0
     - +8.5
     - -
     - 0
     - 9,966 (all cells)
     - ``eco1.rst``
   * - eco_rec1: full sign-off of ECO 1 with ``--record``
     - sign-off
     - +30.1
     - 0
     - +8.5
     - -
     - 0
     - 9,966 (all cells)
     - ``eco1.rst``, ``bench.rst``
   * - Clean ``make signoff`` of 556559b, run clean14 (releases 1.2 and 1.3)
     - sign-off
     - +30.1
     - 0
     - +8.5 (ECO 1), +8.2 (1.2)
     - -
     - 0
     - 9,966 (all cells)
     - ``signoff.rst``
   * - release_eco1: ``--release`` of ECO 1 on the clean14 build
     - sign-off
     - +30.1
     - 0
     - +8.5
     - -
     - 0
     - 9,966 (all cells)
     - ``signoff.rst``
   * - base_1ghz: folded RTL at 1,000 ps with release 1.3's flow; rec_base_1ghz: its sign-off
     - sign-off
     - +61.4
     - 0
     - +9.2
     - -
     - 0
     - 10,078 (all cells)
     - ``baseline_1_4.rst``
   * - Power settings at the tree: spend_slack, area_per_power 1 or 2, on the baseline RTL
     - clock tree
     - +3.0 (flow)
     - 0
     - +6.5 (flow)
     - -
     - -
     - -
     - ``release_1_4.rst``
   * - rec_1ghz: release 1.4 layout at 1.0 GHz, full sign-off with ``--record``
     - sign-off
     - +38.8
     - 0
     - +9.1
     - -
     - 0
     - 9,984 (all cells)
     - ``release_1_4.rst``, ``signoff.rst``
   * - rec_900: the same layout at 900 MHz, full sign-off with ``--record``
     - sign-off
     - +149.9
     - 0
     - +9.1
     - -
     - 0
     - 9,984 (all cells)
     - ``release_1_4.rst``, ``signoff.rst``
   * - clean15: clean ``make signoff SIGNOFF_FLAGS=--release`` of ae465af
     - sign-off
     - +38.8 (1.0 GHz), +149.9 (900)
     - 0
     - +9.1
     - -
     - 0
     - 9,984 (all cells)
     - ``signoff.rst``
   * - clean16: clean ``make signoff SIGNOFF_FLAGS=--release`` of ce76a8a, release 1.4
     - sign-off
     - +38.8 (1.0 GHz), +149.9 (900)
     - 0
     - +9.1
     - -
     - 0
     - 9,984 (all cells)
     - ``signoff.rst``
   * - ver_1ghz: release 1.5 RTL, lock, design, bench, coverage and mutants at 1.0 GHz
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_5.rst``
   * - Synthesis of release 1.5's RTL against release 1.4's, same script
     - synthesis
     - -135.7
     - -5,519.5
     - -
     - -
     - -
     - 9,248.1 (synthesized)
     - ``release_1_5.rst``
   * - First spare build, tie nets unmarked: 736 tree buffers on the spare tie nets (failed)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_5.rst``
   * - Release 1.5 layout of 46b70bc, placement and tree judged against release 1.4
     - routed
     - +16.1 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - 0
     - 10,114 (all cells)
     - ``release_1_5.rst``
   * - rec15_1ghz: release 1.5 layout at 1.0 GHz, full sign-off with ``--record``
     - sign-off
     - +28.6
     - 0
     - +8.2
     - -
     - 0
     - 10,114 (all cells)
     - ``release_1_5.rst``, ``signoff.rst``
   * - rec15_900: the same layout at 900 MHz, full sign-off with ``--record``
     - sign-off
     - +139.6
     - 0
     - +8.2
     - -
     - 0
     - 10,114 (all cells)
     - ``release_1_5.rst``, ``signoff.rst``
   * - trial: metal-only trial on release 1.5's layout, layout groups and slack at both grades, not released
     - sign-off, partial
     - +28.6 (1.0 GHz), +139.6 (900)
     - 0
     - +8.2
     - -
     - 0
     - 10,114 (all cells)
     - ``metal_trial.rst``
   * - trial on a new build folder: frozen check stopped, no register-file Liberty at SS (failed; fixed in b50c066)
     - sign-off, partial
     - -
     - -
     - -
     - -
     - 0
     - 10,114 (all cells)
     - ``metal_trial.rst``
   * - clean17: clean ``make signoff SIGNOFF_FLAGS=--release`` of ae06d55, release 1.5
     - sign-off
     - +28.6 (1.0 GHz), +139.6 (900)
     - 0
     - +8.2
     - -
     - 0
     - 10,114 (all cells)
     - ``signoff.rst``
   * - Locked testbench on release 1.5's RTL: reset, directed_b, directed_d fail (Verilator)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_6.rst``
   * - ci_1ghz: release 1.6 RTL, lock, design, bench, coverage and mutants at 1.0 GHz
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_6.rst``
   * - Synthesis of release 1.6's RTL against release 1.5's, same script
     - synthesis
     - -171.1
     - -15,829.6
     - -
     - -
     - -
     - 9,270.5 (synthesized)
     - ``release_1_6.rst``
   * - l16a: first layout of release 1.6, 57.3% routed against 57% (failed)
     - routed
     - +42.1 (sign-off, 1.0 GHz)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 10,177 (all cells)
     - ``release_1_6.rst``
   * - l16b: hold repair with the kit's hold buffer, 57.4% routed (dropped)
     - routed
     - +20.2 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0
     - 10,189 (all cells)
     - ``release_1_6.rst``
   * - l16c: power recovery after the repair on global routes (dropped at global route)
     - global route
     - +10.7 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - -
     - 10,208 (all cells, on global routes)
     - ``release_1_6.rst``
   * - l16d: hold repair on global routes pads only missed ends, 56.98% routed (kept)
     - routed
     - +18.4 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 10,114 (all cells)
     - ``release_1_6.rst``
   * - rec16_1ghz: release 1.6 layout at 1.0 GHz, full sign-off with ``--record``
     - sign-off
     - +42.1
     - 0
     - +5.8
     - -
     - 0
     - 10,114 (all cells)
     - ``release_1_6.rst``, ``signoff.rst``
   * - rec16_900: the same layout at 900 MHz, full sign-off with ``--record``
     - sign-off
     - +153.1
     - 0
     - +5.8
     - -
     - 0
     - 10,114 (all cells)
     - ``release_1_6.rst``, ``signoff.rst``
   * - clean18: clean ``make signoff SIGNOFF_FLAGS=--release`` of 06412e6, release 1.6
     - sign-off
     - +42.1 (1.0 GHz), +153.1 (900)
     - 0
     - +5.8
     - -
     - 0
     - 10,114 (all cells)
     - ``signoff.rst``
