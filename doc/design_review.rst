.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

=============================
Pearlwort-VIQ design review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work. Each
fault was shown with a failing case and is fixed in the specification or in
Pearlwort-VIQ interface. Rows R1 to R10 come from that review, and rows R11 to
R14 from later work on the plan. The findings are listed below with the test
or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The slot turnaround was counted one cycle short. At 16 slots the
       workload gave about 1,882 micro-ops per 1,000 cycles with tags
       resolving evenly over 1 to 8 cycles, and 1,333 with every tag at 8.
     - high
     - Replay window cut to one cycle, and a slot rewritten at the edge after
       its grant. The resolve window is derived from DEPTH in the
       specification, and the throughput goal raised to 1,990. R14
       completes this fix.
     - Workload run (``uops_per_kcycle``, sign-off goal of 1,990) and the
       resolve8 run, which prints its own figure.
   * - R2
     - The bank clock gate closed once the last entry was freed, so a
       micro-op granted in that cycle never reached its issue register and
       the port's valid stayed high. A bank with no valid entry had no
       clock during reset.
     - high
     - Grant, read and issue stages on the free-running clock. The gate is
       enabled throughout reset.
     - Directed runs in which a bank's last one and last two micro-ops
       issue exactly once. Reset run with a bank idle and in mid-traffic,
       and an access in the first cycle after reset. Four-state simulation
       script, with no unknown control output after reset.
   * - R3
     - Events registered at the edge of an allocation missed the micro-ops
       being allocated. A kill let a wrong-path micro-op retire, a resolve
       left a stale mask bit, a completion of a source left it waiting for
       ever, and lane 1 took lane 0's destination as ready.
     - high
     - At allocation the dispatch pin registers are treated as stored
       entries for kill, resolve, replay, writeback and completion. Lane 1's
       sources are compared with lane 0's destination.
     - Directed runs for each same-edge case, and the counterexamples of
       the model checks as tests.
   * - R4
     - A writeback during a link stall, or one or two cycles before the
       transfer, matched no slot, and the micro-op waited for ever.
     - high
     - A micro-op carries a tag only if its writeback comes in the cycle
       before the transfer or later, and the value otherwise. Allocation
       also compares with the previous cycle's writebacks, less those
       replayed (Pearlwort-VIQ interface, section 3.2).
     - Directed runs with the writeback one cycle before, in the same cycle
       as and after the transfer, and during a stall. Testbench assertion
       on the scalar side of the link.
   * - R5
     - On an empty commit queue a configuration read was written and read
       on one macro row at one edge, so the response carried the previous
       occupant's word.
     - medium
     - The head-pair read takes the write data when its row is written at
       the same edge.
     - Directed runs of a configuration read on an empty queue, and of a
       micro-op that retires right after allocation on an empty queue.
   * - R6
     - A configuration write under a branch stayed applied after a kill. A
       lane 1 read of the register written by lane 0 in the same cycle
       returned the old value.
     - medium
     - Configuration packets are never speculative. One with a non-empty
       mask is not applied and retires with its exception flag and a zero
       word (Pearlwort-VIQ interface, section 3.7). A lane 1 read sees lane
       0's write.
     - Directed runs of both cases, and of a packet with a non-empty mask.
   * - R7
     - The macros' Liberty states 1.345 pJ on every clock edge, about 4.8 mW
       a macro at 900 MHz. With the required 1.2 and 2.0 mW added on top,
       IR was computed on about 60 mW of macro power instead of 13.6 mW.
     - high
     - Power and IR read copies of the macro views made at run time without
       their power tables, and the sign-off limits add the required power.
     - Sign-off power check, whose macro power must be 13.6 mW within
       rounding, recorded in the run record.
   * - R8
     - A core sized from the synthesized cell area alone reached 59% before
       the clock tree and 62 to 70% routed, against 54%.
     - medium
     - Core sized as (1.15 x synthesized cell area + taps + macros) / 0.54.
       The bump array is rechecked on that outline.
     - The project's utilization script on the placed and the routed
       design.
   * - R9
     - Port budgets count from the mean clock arrival, and sign-off holds
       port registers within 55 ps (5% of the period) of it. Only an 80 ps
       skew had been set, and the pin-to-register figure of the writeback
       inputs was about 10 ps high.
     - medium
     - The 55 ps port-register window is a clock-tree target, and the port
       budgets are recomputed in the specification.
     - Sign-off clocks check at both corners, and the project's insertion
       and skew script.
   * - R10
     - Four quadrant taps did not match the four bank bands in the east
       half, so the gates could not stand at their banks' taps, and the
       gated branches added a stage to an insertion budget of about 330 of
       350 ps.
     - medium
     - Taps placed from the floorplan, two west and one in each bank band.
       Each gate replaces a buffer level, and insertion is budgeted by
       stage with SLVT clock buffers in reserve.
     - The project's insertion and skew script after the tree, and the run
       record of the first tree.
   * - R11
     - A killed micro-op that still completed late could mark a new
       micro-op with the same commit index done, and wake readers of its
       reused vd tag.
     - high
     - Vector units drop killed micro-ops, including one on the issue port
       in the cycle after the kill, and complete none after that cycle. An
       allocation overrides a completion of its index at one edge. Vector
       units are reset with the block (Pearlwort-VIQ interface, sections
       3.4, 3.6 and 3.9).
     - Directed runs of a kill with a micro-op on the issue port, and of an
       allocation and a completion of one index at one edge. Random run
       with kills. Reset run.
   * - R12
     - Nothing could remove the younger micro-ops after an exception, so
       the queue could hang.
     - high
     - A flush bit on the cancel link clears every slot, entry, issue stage
       and commit-queue entry and the busy table. Retire stops after an
       exception until the flush (Pearlwort-VIQ interface, sections 3.4 and
       3.6).
     - Directed runs of an exception followed by a flush with micro-ops in
       every stage, and of a transfer right after the flush. Random run
       with exceptions.
   * - R13
     - A micro-op without a vector destination left a busy bit set for
       ever, and an unused source could wait on a stale busy bit.
     - high
     - Opcode bit 14 marks a written vd, and bits 13 to 11 the sources used
       (Pearlwort-VIQ interface, sections 2.3 and 3.5).
     - Directed runs of a micro-op without vd followed by a reader of that
       tag, and of unused sources that name busy tags. Random run with
       random use bits.
   * - R14
     - DEPTH 16 cannot sustain two micro-ops a cycle, because the slot
       turnaround as ``disp_ready`` counts it is r + 4 cycles, not r + 3.
     - high
     - DEPTH set to 24. Two micro-ops a cycle need 2(r + 4) slots, so the
       window is r ≤ DEPTH / 2 − 4, 8 at DEPTH 24. The run with every tag
       at 8 cycles is also held to 1,990 (Pearlwort-VIQ interface, section
       3.1).
     - Workload and resolve8 runs, each at 1,990 or more.

2. Model checks
===============

The two models of the scalar link (section 12 of Pearlwort-VIQ
specification) found the faults below. Each failing reading is kept as a
switch of the model that must still fail, and each counterexample is a
directed case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - A done micro-op under an open branch retired at the edge before the
       registered kill of that branch, so the scalar core was told of a
       micro-op that it then killed.
     - high
     - An entry retires only with an empty branch mask (Pearlwort-VIQ
       interface, section 3.6).
     - Model switch ``RETIRE_UNDER_BRANCH`` in both models. Directed run of
       a done micro-op at the head under an open branch, killed later.
   * - R16
     - A flushed micro-op already in a vector unit completed late, after
       its commit index had gone to a new micro-op, which then retired
       before it issued.
     - high
     - Vector units apply every kill, resolve and flush to all micro-ops
       they hold, with the block's timing (section 3.4).
     - Model switch ``VECTOR_UNIT_COMPLETES_KILLED``. The testbench's
       vector model follows the rule, and a directed run reuses a removed
       index at once.
   * - R17
     - A branch bit resolved and given to a new branch in one link cycle
       lost the new bit at allocation, so a later kill of the new branch
       missed the micro-op.
     - medium
     - A bit killed or resolved in cycle k is reused from cycle k + 1 at
       the earliest (section 3.4).
     - Model switch ``BRANCH_REUSE_SAME_CYCLE``. Testbench assertion on
       its own branch stimulus.
   * - R18
     - The plan did not say whether the writeback after a replay may come
       in the replay cycle, nor whether a flush clears the writeback pin
       registers.
     - low
     - The rewrite comes from the cycle after the replay, and a flush
       keeps the writeback registers (sections 3.3 and 3.4).
     - Testbench assertion on the replay rule. Random run with flushes.

3. Later rows
=============

Faults found by later work are listed below. Rows R22 to R27 come from
the closure on the final grid and from reading the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - Each scan output was tied low through a port buffer in the
       synthesized netlist. Stitching moved the port to the chain's last
       flop but left the buffer driving a net of the port's name, so
       sign-off's structure check saw two drivers on every ``scan_out``.
     - medium
     - The stitching stage removes every driver left without a load, back
       along its inputs.
     - Sign-off structure check, run ``full2`` onwards.
   * - R20
     - The testbench compared ``scan_out`` with zero in every cycle. On the
       stitched netlist it shows the chains' last flops, so the workload
       failed at cycle 2 in gate-level, power and IR runs.
     - medium
     - ``scan_out`` is not part of the functional interface once the
       chains are stitched (Pearlwort-VIQ interface, section 2.1), and the
       testbench no longer compares it.
     - Sign-off gate-level simulation, power and IR checks, run ``full3``.
   * - R21
     - Sign-off's extraction read one input-port hold path 6.5 ps worse than
       the flow's, -0.67 ps at the fast corner.
     - low
     - A hold ECO stage on the routed database adds delay cells where the
       fast-corner hold slack is under 8 ps.
     - Sign-off slack check, run ``full3`` (+8.0 ps).
   * - R22
     - The IR budget gave the M8 and M9 straps 2.5 mV. The solve of the
       built grid with the workload's cell currents put 8.5 to 10 mV there
       at the worst points of the first grid, and under 2 mV in the rails.
     - medium
     - M8 and M9 widened to the deck's 2 um, dense M7 over the west and
       east columns, and the budget split again from the solve
       (specification, section 8.8).
     - Sign-off IR check before and after, ``runs/ir_fix.rst``.
   * - R23
     - The floorplan put the four banks in bands across the east half.
       The banks hold about 62% of the placed cells, which the east half
       cannot take at the target utilization, and the placed layout
       spreads each pair of banks over its half of the core.
     - low
     - The specification describes the placement as built (section 9) and
       the taps by bank (section 11). Timing, clock and drop targets are
       met on it.
     - Layout picture coloured by unit, ``doc/layout.png``.
   * - R24
     - A bank never holds its 24th entry: the slot term of the credit
       rule binds first, and the entry term never turns ``disp_ready``
       low. The last row of each bank and the entry term serve no
       function, and three mutants survive there.
     - low
     - The specification states the reachable depth and why (section
       3.1). The RTL was frozen before this was shown and keeps them. The
       mutants stay listed as survivors.
     - Testbench run directed_e, which reaches 23 entries in every bank.
   * - R25
     - The sign-off configuration holds a hand copy of the bump feed
       points. A grid change left it stale without an error.
     - medium
     - ``make check-sources`` compares the copy with the grid's own file,
       in CI and in ``make signoff``. It rejected the first grid's copy
       against the final grid.
     - ``make test-check-sources``.
   * - R26
     - Where a scan chain ended on an issue-port register, one port buffer
       drove both ``scan_out`` and the issue port, and the block's timing
       model could only bound those outputs, about 370 ps late at SS.
     - low
     - Each scan output has a buffer of its own from the stitch stage.
     - Liberty timing check of the hand-off views.
   * - R27
     - Clock buffers stood 0.49 mV above the cells within 4 um on average,
       up to 1.5 mV, and the worst VDD pin of the widened grid was a
       clock buffer at a row end beside a payload macro.
     - low
     - Each buffer of the tree is centred on a pair of M5 straps.
     - Sign-off IR check, ``runs/ir_fix.rst``.

4. Release 1.1 rows
===================

The plan for release 1.1 (fine clock gates for 40.0 mW at the workload)
was reviewed in the same way before its RTL was written. Its faults and
the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R28
     - The 40.0 mW goal was not derived. A slot value gate enabled by the
       registered waiting state stays open for 11 of 24 slots in every
       cycle of the workload, which leaves 0.8 to 1.0 mW and puts the goal
       on the line, and the leaf clock nets below the gates (about 2 mW)
       were not counted.
     - high
     - The saving of each group was derived from release 1.0's power
       table and enable counts before the RTL changed (37.5 mW expected).
       The slot value is gated by a registered capture pulse, open in
       16.7% of cycles against 37.8% on the waiting state. The placed
       netlist was estimated at 39.1 mW before routing.
     - ``runs/power_baseline.rst``, the placement estimate of the first
       tree and the sign-off power figure against the goal
       (``runs/power_gating.rst``).
   * - R29
     - One more gate level takes insertion from 295.7 ps to about 343 ps
       against 350, and entry gates below the bank gate put two gates in
       series. The 1.0 tree script stops on a gate that lies in no bank,
       and registers one gate later than their drivers eat the 7 ps of
       fast-corner hold.
     - high
     - Each fine gate replaces a leaf buffer as the last level, at the
       centre of its registers. Entry gates hang on the free-running
       clock. The tree script tells bank gates from leaf gates by name,
       splits a gate whose registers spread beyond one leaf cluster into
       copies on the same enable, and hangs each region's leaf gates on a
       tap of their own.
     - Own clock report at three corners and fast-corner hold at the
       first tree (``runs/gating.rst``), sign-off clocks check.
   * - R30
     - Release 1.0 caught 27 of 30 mutants against 26, and the testbench
       is locked, so an enable forced open or shut that the twelve runs
       do not observe becomes a survivor that no new test can answer in
       this release.
     - medium
     - Enables cover exactly the loads that the runs exercise
       (allocation, capture, resolve, completion). Coverage and mutants
       ran on the landing of gating in each module. A survivor is listed
       as a miss and its test is later work. The design and the draw are
       never changed to remove it.
     - Sign-off coverage and mutants on each landing, and the survivors
       listed in ``runs/bench.rst``.
   * - R31
     - Shrinking the outline with the netlist moves the die, the bump
       array centre, the feed points and the 1,597 pins by which the
       chip's 64 instances are placed.
     - medium
     - The core shrinks only if the placed utilization falls more than a
       point below 54%. It placed at 53.0% on release 1.0's core by the
       floorplan check, one point below and not more, so the outline is
       kept, and the 1.1 LEF equals the 1.0 LEF apart from its
       header.
     - Floorplan report, utilization script and floorplan check, and the
       LEF comparison in Pearlwort-VIQ integration notes.

5. Release 1.2 rows
===================

Release 1.2 recovers area. Each bank has DEPTH − 1 rows and the credit
rule has no entry term, since R24 showed that the last row and that term
served no function, and the core is sized from the smaller netlist. Rows
R32 to R34 come from the review of release 1.2's area recovery, made on
its plan in the same way. They are listed below with the runs that
cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R32
     - On a die sized again by the 54% rule (core about 115.3 um wide),
       the M8 and M9 straps keep their offset from the core origin while
       the bumps stay centred. The east VDD bump moves about 0.9 um west
       and loses one of its three feed straps (the strap at x 93.16 falls
       outside its pad), which moves VDD feed away from the east edge,
       where the VDD drop peaks.
     - medium
     - Strap offsets are taken from the bump centres. Every bump keeps at
       least the feed straps it had in release 1.1 (three under the east
       VDD bump and under each VSS bump, two under each west VDD bump),
       and the floorplan check counts them. The drop is solved before
       timing closure.
     - The floorplan check counts the straps under each bump and fails
       on a fault case with VDD's M9 straps moved 0.9 um. The first
       routed layout of the new outline (run ``first12``) dropped 10.09
       mV on VDD and 7.97 mV on VSS, and sign-off run ``rec3`` 11.11 and
       7.83 mV, with maps ``runs/ir_1_2_*``.
   * - R33
     - The pipeline model is cut to two commit-queue entries, so its queue
       term holds ``disp_ready`` low while one micro-op is in flight and a
       bank never holds two. At 2 slots and 1 row the freed row is always
       idle for two edges. The check of the bank bound passes without
       reaching the state that it is about.
     - medium
     - The bound is checked at 3 slots, 2 rows and at least 3 commit-queue
       entries, or with the queue term left out. A reachability run must
       reach both rows in use (a micro-op allocated at the edge at which
       the other's row is read) within five minutes. What the cut leaves
       out is recorded with the model's sizes.
     - ``make model`` at 3 slots, 2 rows and 4 commit-queue entries: no
       full-bank allocation, the reachability run reaches both rows in use,
       and a slot term one slot looser fails (``model/README.rst``). The
       RTL assertion runs in every testbench run, and
       ``make test-full-bank`` shows it firing on a copy with the slot
       term loosened, driven by the project's own harness.
   * - R34
     - Clocking the input pin registers 20 ps early at SS (about 11 ps at
       FF) takes that slack from every path they launch. The 288
       writeback copy registers (``prev_tag``, ``prev_value``) keep about
       23 ps of hold slack before skew and fail where a copy's clock lags
       by more than 12 ps. The commit-queue write data into the
       typical-only macros was repaired to a 5 ps margin. Up to about 330
       buffers thus move downstream instead of going away.
     - medium
     - Each pin register's offset was taken as the smaller of its input's
       need and the fast-corner hold slack of the paths it launches, with
       the copies on the same early branch, left out of the branch
       balance. In a trial the launched paths held the offset to about
       7.6 ps at FF, 101 buffers moved downstream and the total rose, so
       release 1.2 keeps the pin registers on the tree as built and
       reaches its hold-buffer target by the scan order alone.
     - Trial ``early11`` (``runs/early_pins.rst``). The hold-buffer split
       by class at the first tree and in the final netlist, fast-corner
       hold in both modes and the port-register spread of run ``rec3``
       (``runs/release_1_2.rst``).

6. Release 1.3 rows
===================

Release 1.3 is release 1.2 with ECO 1: a disabled bank selects once
``disp_ready`` has been low two cycles in a row, and ID carries a
revision field, made on release 1.2's routed database. Rows R35 to R39
come from the review of the ECO's plan, made in the same way. They are
listed below with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R35
     - With the enable CTRL[b] OR NOT ``disp_ready``, ordinary credit
       pacing releases a disabled bank. In the odd rounds of the
       full-bank runs (directed_b), the testbench disables bank b and
       sends one micro-op a cycle, ``disp_ready`` is low for one cycle
       after 21 allocations, bank b grants, and the check of 23 entries
       fails, although the scalar core kept release 1.2's rule.
     - high
     - The override waits for two low cycles in a row (NOT
       ``disp_ready`` AND NOT ``accepted_q``, both existing registers),
       so pacing does not release a bank and a stall does. Interface 3.7
       and the integration notes state the new meaning of CTRL. The
       checks of the testbench that encoded the old meaning moved to
       the new one with their purpose kept, and the commit names each.
     - The patched directed_b fills the disabled bank to 23 entries in
       both odd rounds, checks that ``disp_ready`` is never low twice in
       a row during the fill, and in round 3 requires the release by the
       stalled link. directed_f stalls on release 1.2 and passes on ECO
       1 (``make test-eco-stall``, in CI). Deep seeds 1 to 40 pass on
       ECO 1 (``make eco-deep-seeds``). ``runs/bench.rst``, section 7.
   * - R36
     - Every expected ID in the testbench is written as the RTL
       package's ``CFG_ID_BASE`` plus DEPTH. A revision put into the
       design's ID value fails directed_a, one put into the package
       constant passes whatever its value, and a stuck revision bit
       survives.
     - medium
     - Every expected ID is the literal ``64'h5649_5131_0000_0100``
       plus DEPTH, in the model, the directed runs and the top-level
       unit bench.
     - The ID reads of the patched testbench. The mutant with the
       revision at 0 is caught by directed_a (``make
       test-eco-mutants``, in CI).
   * - R37
     - A general repair pass on the ECO database (release 1.2's hold
       ECO notes 830 buffers and 283 resized cells from one such pass
       for seven endpoints) breaks the 40-cell goal, and resized cells
       among locked neighbours move, which the frozen placement check
       fails.
     - medium
     - No general repair. The new gates are sized at insertion, a
       failing endpoint would get a delay cell on its own path only, and
       every existing instance is locked and not to be touched. The
       ECO's goals allow no cell moved or resized.
     - The frozen check and the ECO's goals in run ``eco_rec1``: 9 cells
       added, none moved, resized or removed, 21 nets rerouted. No
       endpoint needed a delay cell.
   * - R38
     - The registers have only QN outputs, and their nets carry scan
       inputs (``disp_ready`` reaches bank 0 only through an SI pin; the
       CTRL bits feed other registers' SI). A tap chosen by unit
       re-drives a chain, and any tap on ``disp_ready`` loads its port
       path.
     - medium
     - Loads are chosen by pin and never SI or SE, and the taps are one
       small inverter beside each register. The slack of the
       ``disp_ready`` port path is recorded before and after.
     - The ECO's plan report (``runs/eco1_baseline.rst``) lists every
       pin. The shift run passes through all 16 chains on ECO 1,
       sign-off's equiv with scan listed as inserted passes, and the port
       budget check passes at every corner, with the ``disp_ready`` path
       at +289.2 ps at SS against +298.9 ps (``runs/eco1.rst``).
   * - R39
     - The hand-off stamp names the last commit of the layout's sources,
       which leaves out ``eco/``, so the 1.3 views carry release 1.2's
       stamp and cannot be told apart by it.
     - low
     - The stamp of ECO 1's views also names the last commit of the
       ECO's script and RTL patch (``layout commit
       b5ea0df51054+eco-446bdafa6440``).
     - The rebuilt check of the committed views ``views/eco1/`` in run
       ``eco_rec1``, and the view headers.

7. Release 1.4 rows
===================

Release 1.4 adds a 1.0 GHz grade to the 900 MHz part on one netlist and
one layout, with release 1.3's function and release 1.2's outline, pins
and bumps. Rows R40 to R46 come from the review of its plan, made in the
same way. They are listed below with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R40
     - The lock held release 1.2's RTL and testbench. Folding ECO 1 into
       ``rtl/`` fails the lock check, and the 1.2 testbench fails on
       the folded RTL, whose full-bank checks and directed_e encode the
       old meaning of CTRL.
     - high
     - The lock holds release 1.3's testbench, and ``rtl/`` and the
       ECO's limits left it. ECO 1 is folded in by commit aa68cd7, equal
       byte for byte to the patched RTL of release 1.3
       (``scripts/check_fold_in.sh 556559b``).
     - ``signoff lock`` in CI and in both sign-off runs. The full
       testbench on the folded RTL in every sign-off and CI run (15 of 15
       bench items), the stalled-link run and the six override mutants
       (``make test-stall``, ``make test-override-mutants``, in CI).
   * - R41
     - About 140 um2 of cells remain under the 57% routed rule on the
       kept core, and register copies, upsizing and the hold buffers of
       faster cells exceed it, so ``make signoff`` fails its own
       utilization check.
     - high
     - No register copies. Placement and repair give spare slack to area
       and power, and the one RTL change adds 602 cells of logic. The
       core stays release 1.2's.
     - Utilization at each stage: baseline 53.2% placed and 56.8%
       routed, release 1.4 53.4% and 56.3% (``runs/baseline_1_4.rst``,
       ``runs/release_1_4.rst``). The utilization script in ``make
       signoff``, and the die goal of both configurations.
   * - R42
     - A power goal of 40.0 mW at 900 MHz lets a layout draw about 65 mW
       more per 64-block chip than the released part's goal.
     - medium
     - 38.98 mW at 900 MHz and 43.31 mW at 1.0 GHz, the same energy per
       cycle. The baseline missed the 1.0 GHz goal at 43.79 mW, and the
       repair settings of ``flow/settings.tcl`` recover the difference.
     - The power goals of both configurations in the sign-off runs, and
       the power split by grade in ``runs/release_1_4.rst``.
   * - R43
     - Port budgets scaled by 0.9 take 44 to 61 ps from each port that
       the logic outside the block cannot give back. With the
       requirements' budgets, ``scan_en`` in the functional mode fails
       835 endpoints at −59.1 ps on the 900 MHz layout.
     - high
     - The locked limits keep the requirements' budgets. The flow leaves
       ``scan_en`` free, so its repair builds the tree for the 610 ps
       budget at 1.0 GHz.
     - The sdc and slack checks of ``viq_1ghz``. The ``scan_en`` class
       after repair: +32.2 ps on the baseline and +30.2 ps on release
       1.4 over all 10,347 pins (``make timing-classes``).
   * - R44
     - A retimed or pre-decoded pointer that is off by one on a wrap
       under a kill passes sign-off's equiv and rtl checks, which
       compare the netlists with the new RTL only.
     - high
     - Each RTL change for timing is proved against the fold-in
       commit's RTL, sequentially from reset with ``scan_en`` low. The
       commit-queue change adds no register and is proved at unit
       level. The proof of the whole block gave no answer and is listed
       as open.
     - ``make equiv-rtl`` (exit 0) and ``make test-equiv-rtl`` (a
       difference on a copy with one compare changed), in CI up to
       commit 16f74ee, where the RTL is release 1.5's. The kill-edge
       allocation changes the commit queue's function after it, so the
       proof runs at that commit (``tools/earlier/equiv_rtl.mk``). The
       full testbench, whose ``directed_b`` run sends lanes at a kill
       edge, and deep seeds 1 to 40 before layout, and the commit
       queue's unit test (``make test-unit-cq``, in CI).
   * - R45
     - The baseline was timed without ECO 1's gates, and their override
       path, about −62 ps at 1.0 GHz, is in no class.
     - medium
     - The class table lists the override path, on the folded RTL's own
       layout, before any fix.
     - ``runs/baseline_1_4.rst``: +49.9 ps before repair and +125.8 ps
       routed, since synthesis builds the override with the dispatch
       unit. Release 1.4: +70.3 ps routed (``runs/release_1_4.rst``).
   * - R46
     - A 1.0 GHz grade that misses its target would still move the
       900 MHz part onto a release signed off only at 900 MHz.
     - medium
     - Release 1.4 is made only when both levels pass, with
       ``--release`` on both from a clean build.
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, and
       the README's release section.

8. Release 1.5 rows
===================

Release 1.5 adds 40 spare groups and a metal ID row to release 1.4's
function, outline, pins, bumps and grid, so that later changes can be
made in metal alone. Rows R47 to R51 come from the review of its plan.
They are listed below with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R47
     - With groups kept off the pin-register bands, no group can sit
       between the payload macros' halo (x 87.4 to 101.5 um) and the east
       edge, where the banks' issue registers are. A cell at (117.3, 24)
       is then 41.8 um from the nearest group, and thousands of cells in
       the east strip fail the 30 um reach.
     - high
     - Five columns: four west of the payload halo and one down the
       middle of the east strip (x 105.9 to 113.1 um as placed). A group
       moves only off a macro, a halo or a tap, to the nearest free place
       in a row.
     - The reach script on the final layout by kind, with its worst cell
       (``make spare-reach``, in ``make signoff``), and its failing case
       (``make test-spare-reach``). The layout picture with the groups
       (``runs/layout_1_5.png``).
   * - R48
     - The locked testbench builds from the locked ``tb/files.f``. Once
       the RTL instantiates the kit's tie cells, every locked run stops
       at compile with a missing module, and adding files to the
       project's copy fails the lock check.
     - high
     - The locked file list names ``rtl/viq_metal_id.sv`` and the two
       tie-cell models, and the design description and the extra runs of
       both sign-off configurations list them too.
     - ``signoff lock`` (PASS), and the locked testbench's full set of
       runs on the new RTL before layout (run ``ver_1ghz``, 15 of 15
       bench items), in CI and in both sign-off runs.
   * - R49
     - The floorplan check runs on the detail-placed layout, after scan
       stitching has connected every spare flop's scan pins and clock,
       and every spare gate input is on its tie-low net, so a check that
       fails on any connected spare fails on every landing.
     - medium
     - The allowed connections are named: gate inputs and flop D pins on
       their own group's tie-low, flop clock pins on the clock tree, and
       the flops' scan input, scan enable and output on their chain. Any
       other connection fails.
     - The spares part of the floorplan check in CI (``make
       check-floorplan``), and its faulty layout with a spare on a
       functional net, a moved, a resized and a removed spare (``make
       test-check-floorplan``).
   * - R50
     - The listed mix holds 15 cells, not 16, so a count of 640 spares is
       wrong, and a check or table built from it would fail or mislead.
     - low
     - 15 cells a group and 600 in all, 7.236 um wide and 1.95 um2 a
       group.
     - The spare table of the hand-off (``views/viq_spares.csv``, held by
       a ``[[rebuilt]]`` check in both configurations) and the floorplan
       check's count.
   * - R51
     - The spare flops' clock power was taken from the mean register,
       but the spares are on ungated leaves, where a register's clock pin
       draws about 1.09 uW at 900 MHz, so 0.04 mW is two to three times
       low.
     - low
     - About 0.13 mW at 900 MHz and 0.15 mW at 1.0 GHz with the leaf
       wiring, within the headroom of both power goals.
     - The power split by group at both grades against release 1.4's
       (``runs/release_1_5.rst``, section 5, run ``clean17``): the spare
       cells draw 0.090 and 0.100 mW, and the clock tree 0.302 and
       0.336 mW more than release 1.4's, above the estimate; the totals,
       38.50 and 42.78 mW, keep within both goals.
