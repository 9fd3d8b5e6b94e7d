.. ==========================================================================
.. bench.rst : record of the testbench, coverage and mutant runs
.. ==========================================================================

=====================================
Testbench, coverage and mutant runs
=====================================

1. Runs
=======

The sign-off command built the testbench in Verilator and ran its twelve
runs, then its coverage and mutant checks, with
``signoff run signoff/viq.toml --only lock,design,bench,coverage,mutants
-j 4``. The first run (``build/signoff/mut1``) had ten runs. The second
(``build/signoff/mut2``) had the twelve runs of commit b86a03d, which added
two runs that fill one bank to 23 of its 24 entries. The third
(``build/signoff/tb2_2``) had the directed runs aimed at the survivors of
the second.

2. Results
==========

The third run passed every check. The figures of the three runs are
listed below.

===============================  ==========  ==========  ==========  ==========
Figure                           Bar         mut1        mut2        tb2_2
===============================  ==========  ==========  ==========  ==========
Runs passed                      every run   10 of 10    12 of 12    12 of 12
Micro-ops per 1,000 cycles       1,990       2,000       1,999       1,999
Same, every tag at 8 cycles      1,990       2,000       2,000       2,000
Line coverage                    90%         pass        100%        100%
Branch coverage                  90%         pass        100%        100%
Mutants caught, all modules      26 of 30    20          21          27
Mutants caught, control logic    14 of 20    14          17          18
Check time, mutants                          637 s       525 s       399 s
===============================  ==========  ==========  ==========  ==========

3. Survivors and the tests that followed
========================================

After the second run most survivors sat in high bank entries (7, 19, 22,
23), in a scalar slot index of 16 or more, in the age-matrix update at
allocation, in the branch-mask resolve of a deep entry, in one tag bit of
a wakeup compare, and in the exception flag of a configuration packet
allocated on lane 0 behind older waiting entries. The directed runs then
gained bank fills to the credit limit with every entry position refilled,
resolves and kills of deep entries, wakeups of every source at every entry
from every bus, replays of slots 16 to 22, and speculative configuration
packets at every commit-queue index. Each new check was seen to fail once
on a broken copy of the bench. Six of the nine survivors were then caught.

Five mutants survive, for the three reasons below. The first two are
argued from the credit rule of Pearlwort-VIQ interface, section 3.1, and
tested by the run directed_e (section 4). They are not proved on the RTL.

* Entry 23 of a bank (two mutants) and a payload write enable held high.
  The credit rule lets a bank hold 23 entries at most, because the slot
  term binds first (specification, section 3.1), so entry 23 is never
  allocated and a stray write always lands in a free row.
* Entry 22 in a bank's free-entry count. The entry term of the rule is
  never the one that turns ``disp_ready`` low, so the mutant only loosens
  a term that never decides.
* The odd commit-queue macro written on the falling clock edge. Every
  input of the macro comes from registers, so the write stores what the
  next rising edge would, and a read of that row at that edge takes the
  forwarded data. Zero-delay simulation cannot tell the two apart.

4. Bank-fill run
================

The run directed_e was added after the claim above had stood without a
test. It sends every micro-op to one bank, keeps 0 to 24 of them waiting
on three scalar tags, streams ready micro-ops behind them for 40 cycles
and then drains, 30 rounds over the four banks (3,229 cycles). After the
last round it rebuilds the slot, entry and commit-queue counts of every
cycle from the ports and checks ``disp_ready`` against the credit rule in
every cycle. Each new check was seen to fail once on a broken copy of the
bench. It printed the lines below.

.. code-block:: text

   directed_e: bank 0 most entries at once 23 of 24   (same for banks 1, 2, 3)
   directed_e: 3221 cycles checked against the credit rule
   directed_e: disp_ready low by slots 469, entries 0, queue 0, entries alone 0

Sign-off takes twelve runs of the main bench, so directed_e stands as an
extra bench of the same top in the sign-off configuration. It counts for
coverage and mutants but not at a release. A mutant run with it on a
scratch copy caught 27 of 30 and 18 of 20, the same as without it, with
the survivors listed above. Those two survivors are thus shown
unreachable by every sequence the run tried and argued unreachable in
general, which the specification now states.

5. Release 1.1 landings
=======================

The fine clock gates landed one module at a time, and each landing had
its own run of ``signoff run signoff/viq.toml --only
design,bench,coverage,mutants`` on the locked testbench. Runs ``mut_scalar``,
``mut_bank`` and ``mut_cq`` hold the scalar table alone, then the banks as
well, then the commit queue as well, which is the RTL of release 1.1. The
results are listed below.

===============================  ==========  ==========  ==========  ==========
Figure                           Bar         mut_scalar  mut_bank    mut_cq
===============================  ==========  ==========  ==========  ==========
Runs passed                      every run   12 of 12    12 of 12    12 of 12
Micro-ops per 1,000 cycles       1,990       1,999       1,999       1,999
Same, every tag at 8 cycles      1,990       2,000       2,000       2,000
Line coverage                    90%         100%        100%        100%
Branch coverage                  90%         100%        100%        100%
Mutants caught, all modules      26 of 30    27          26          26
Mutants caught, control logic    14 of 20    18 (1 set   17          17
                                             aside)
Check time, mutants                          645 s       686 s       694 s
===============================  ==========  ==========  ==========  ==========

The mutant check passes on every landing, so nothing is listed in
``tb/pending``. Seven mutants survive on the RTL of release 1.1. Five
belong to the classes of section 3 (entry 23 twice, entry 22 in the free
count, a payload write enable held high, the odd commit-queue macro
clocked on the falling edge). Two are new with the gates, and the locked
testbench cannot catch them, so they stand as listed misses whose tests
are later work:

* The clock of one bank entry's gate inverted (``u_bank1.g_entry[22]``).
  The entry's fields are then written at the falling edge after the
  allocation, from dispatch registers that still hold the same values,
  and are first read a cycle later. Zero-delay simulation cannot see the
  half-cycle shift. A gate-level check of the gate's clock polarity, or a
  timing check, would catch it.
* ``resolve_valid`` held high in a slot's mask update. The slot's tag
  gate opens only on an allocation, which overwrites the mask, or on a
  resolve that names one of its bits, when ``resolve_valid`` is high
  anyway, so the gate hides the mutant, which is argued equivalent on
  every sequence and not proved. Run ``mut_scalar`` set it aside, and
  runs ``mut_bank`` and ``mut_cq`` counted it as a survivor.

6. Release 1.2 landing
======================

Release 1.2 gives each issue bank DEPTH − 1 = 23 rows and drops the entry
term of the credit rule, which the slot term makes redundant
(Pearlwort-VIQ specification, section 3.1). Each bank holds an immediate
assertion, left out of synthesis, that stops simulation on an allocation
into a full bank.

6.1 Runs
--------

Run ``mut12`` is ``signoff run signoff/viq.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL of release 1.2 with
the locked testbench and directed_e as its extra bench. Run
``mut12_deep10`` is the same command after seed 10 of the deep run was
added to the extra bench (section 6.3). Their results are listed below
beside those of release 1.1.

===============================  ==========  ==========  ==========  ============
Figure                           Bar         mut_cq      mut12       mut12_deep10
===============================  ==========  ==========  ==========  ============
Runs passed                      every run   12 of 12    12 of 12    12 of 12
Micro-ops per 1,000 cycles       1,990       1,999       1,999       1,999
Same, every tag at 8 cycles      1,990       2,000       2,000       2,000
Line coverage                    90%         100%        100%        100%
Branch coverage                  90%         100%        100%        100%
Mutants caught, all modules      26 of 30    26          27          28
Mutants caught, control logic    14 of 20    17          19          19
Check time, mutants                          694 s       534 s       394 s
===============================  ==========  ==========  ==========  ============

Coverage in run ``mut12`` counts 635 of 635 lines and 158 of 158
branches. The full sign-off run ``rec3`` of the final layout repeated the
function checks with the same figures as ``mut12_deep10``: 12 of 12 runs,
100% of lines and branches, 28 of 30 and 19 of 20 mutants, and 27 of 30
and 19 of 20 by the main bench alone, which is what binds at a release.
Its survivors are mutants 4, 5 and 94. The extra bench passed directed_e with every bank at 23
entries at most, and the credit rule held in all 3,221 cycles that it
checks.

6.2 Survivors
-------------

The two entry-23 mutants and the entry-22 mutant of the free count of
release 1.1 are gone with the row and the count. The payload write enable
held high (mutant 6, ``u_bank1.u_payload_high``) is now caught by
directed_c, which sees a wrong payload on the issue port of bank 1 in
cycle 1,203. A bank that holds 23 entries has no free row, the row pick
then gives row 0, and the stray write lands on a live entry.

Four mutants survive in run ``mut12``. They are listed below.

======  ================  ==============================  =============================================
Number  Module            Place                           Mutation
======  ================  ==============================  =============================================
4       viq_issue_bank    viq_clock_gate.sv line 12,      Clock inverted at pin CLK of the entry gate
                          ``u_bank1.g_entry[22]``
5       viq_commit_queue  viq_cq_ram.sv line 15,          Clock inverted at pin wclk of the odd macro
                          ``u_commit_queue.u_ram_odd``
23      viq_issue_bank    viq_issue_bank.sv line 256,     Term ``ready[6] & older[6][11]`` of
                          ``u_bank1.blocked[11]``         ``blocked[11]`` stuck at 0
94      viq_scalar_table  viq_scalar_table.sv             ``resolve_valid`` stuck at 1 as the select of
                          line 289, slot 19               the mask update
======  ================  ==============================  =============================================

Mutant 23 is new. The draw of line 256 follows the expression, and with 23
rows it now falls on the pair of rows 6 and 11. Row 11 then ignores an
older ready row 6, and both are granted in one cycle. The ports show this
only when rows 6 and 11 are the two oldest ready entries of bank 1, row 6
the older. No run of ``mut12`` reaches that state, but the locked
testbench does with other seeds. Of seeds 1 to 40 of the random and deep
runs, deep seeds 10, 12, 27 and 35 catch it with a wrong payload on the
issue port of bank 1, and deep seeds 19 and 22 with a wrong
``disp_ready``. Each of these seeds passes on the RTL. Section 6.3 gives
the test that followed.

Mutant 4 is the survivor of release 1.1 on the same row, which is now the
last. The argument of section 5 holds for an allocation. A resolve is a
second way in: with the gate clock inverted, the resolve clears its bits
from the row's mask at the falling edge, so a kill of the same bit in the
same cycle no longer finds the entry, which the design removes. The
Pearlwort-VIQ interface, section 3.4, allows that pair. The generated
traffic of the locked testbench never sends it, because the generator
takes a killed bit off the branch list before it draws a resolve. The one
such pair of directed_b meets a micro-op in a nearly empty bank 1, far
from row 22. The mutant stays a listed miss, argued and not simulated.
Seeds 1 to 20 of the random and deep runs miss it, as they miss mutant 5.
A directed run that fills bank 1 to 23 entries under one branch bit and
then kills and resolves that bit in one cycle would catch it, and so would
a gate-level check of the gate's clock polarity.

Mutant 5 is the survivor of release 1.1 in the commit queue, unchanged by
this release, for the reason given in section 3.

Mutant 94 changes no output while ``scan_en`` is low, and is argued
equivalent below, not proved. Run ``mut_scalar`` set it aside, and runs
``mut_bank``, ``mut_cq`` and ``mut12`` counted it as a survivor. The
mask register of slot 19 is clocked by the slot's tag gate, whose enable
is ``alloc_hit | resolve_hit | rst`` and whose test pin is ``scan_en``.
The register's next value is the allocated mask when either lane
allocates the slot. Otherwise it is ``mask_q & ~resolve_mask`` in the
mutant, and the same only while ``resolve_valid`` is high in the design,
which keeps ``mask_q`` when it is low. The paths are listed below.

* Allocation. The gate opens and both write ``alloc_mask``.
* Resolve hit. The gate opens only while ``resolve_valid`` is high, when
  both write ``mask_q & ~resolve_mask``.
* Reset. The gate opens with ``resolve_valid`` low (the cancel registers
  reset it), so the two masks can differ by the bits of
  ``resolve_mask``. The same edge clears ``used_q`` and ``held_q``, so
  the slot is free.
* A free slot. Its mask feeds ``killed``, which acts only through
  ``used_q & ~killed`` and ``capture_vec & ~killed``, both low for a free
  slot, and an allocation sets ``used_q`` whatever ``killed`` is. It also
  feeds ``resolve_hit``, which opens the gate with ``resolve_valid``
  high, when both again write ``mask_q & ~resolve_mask``. The mutant's
  mask stays a subset of the design's, so the gate opens in the mutant
  only when it opens in the design. The tag and ``is_tag`` registers on
  the same gate take their own values, so an extra or a missing gate
  pulse changes nothing there.
* Kill and flush. They act through ``killed`` on ``used_q`` and
  ``capture_q`` only, and neither opens the gate nor feeds the mask.
* Test pin. With ``scan_en`` high the gate passes every edge, and a live
  slot loses the bits of ``resolve_mask`` while ``resolve_valid`` is low.
  A later kill of such a bit then removes the micro-op in the design and
  not in the mutant, which the issue and commit ports show. This is the
  only port sequence that tells them apart. The locked testbench ties
  ``scan_en`` low, sign-off holds it low, and the RTL has no scan
  function.

The next allocation of the slot opens the gate and writes the same mask
in both, so a difference left by reset never reaches a port while
``scan_en`` is low.

6.3 Deep run, seed 10
---------------------

Sign-off takes twelve runs of the main bench, so seed 10 of the deep run
was added to the extra bench beside directed_e in the sign-off
configuration. It runs in 8,667 cycles and counts for coverage and
mutants, but not at a release. Run ``mut12_deep10`` gives its effect on
the same draw of mutants. The deep run with seed 10 catches mutant 23,
and the mutant check counts 28 of 30 and 19 of 20. The main bench alone
still catches 27 of 30, which is the figure that binds at a release.

Seeds 18, 24 and 30 of the deep run fail on release 1.2 and equally on
release 1.1, at the same cycles (3,503, 875 and 4,496), with "no issue
and no retire for 400 cycles". None of them is among the runs of
sign-off. A copy of the testbench under ``build/`` printed the design's
credit and bank state at each stall. In each, CTRL holds one bank
disabled, and 23 micro-ops that cannot be granted hold 23 slots: all in
that bank, but for seed 24, where 21 are in bank 1 and two in banks 2
and 3 wait on vector results from bank 1. Their masks are empty, each has
its scalar operand and the vector units hold nothing. One slot is free,
so the slot term of the credit rule keeps ``disp_ready`` low, and the
CTRL write that would enable the bank again waits in the testbench's
queue behind more micro-ops for the same bank. It can never transfer,
and only a flush ends that state. The design follows Pearlwort-VIQ
interface, sections 2.2, 3.1, 3.5 and 3.7, in every cycle, and the
reference model agrees with it.

The stall comes from the testbench. Its deep sequence disables a bank
when 23 slots are free and then sends it up to 21 micro-ops, without
counting those already queued ahead of the write or the consumers of the
bank's results in other banks. Seeds 4, 5, 6, 20, 23 and 32 of 1 to 40
reach the same state and pass because a random flush follows within 400
cycles. The testbench is locked for this release, so the deep run keeps
this limitation as a listed miss. A copy that ends the disable sequence
once held slots and queued micro-ops reach DEPTH − 4 passed seeds 1 to
40, with seeds 1, 2 and 10 unchanged; it was run only as a copy. The
interface now states the rule that the scalar core must keep
(Pearlwort-VIQ interface, section 3.7): micro-ops that cannot issue hold
at most DEPTH − 2 slots until the enabling write has been sent.

6.4 Full-bank assertion
-----------------------

``make test-full-bank`` builds the locked testbench in Verilator three
times, on copies of the RTL: the design unchanged, the slot term keeping
one free slot instead of two, and each bank one row short (DEPTH − 2
rows). It runs directed_e on each. It also builds the test's own harness
(``tests/full_bank/full_bank_tb.sv``) on the unchanged design and on the
copy with the loosened slot term. Every edit is a checked replacement
that fails when its text is missing, and a failed build fails the test.
The test passes when the design passes the testbench, the harness finds
23 entries in bank 0 of the design, the row-short copy stops at the
assertion under the testbench, and the loosened copy stops at the
assertion under the harness. It printed the lines below.

.. code-block:: text

   full bank: design +test=directed_e: pass
   directed_e: bank 0 most entries at once 23 of 24   (same for banks 1, 2, 3)
   full bank: rows +test=directed_e: assertion fired
   [34000] %Error: viq_issue_bank.sv:188: Assertion failed in viq_tb.dut.u_bank0: bank 0: allocation into a full bank
   full bank: slots +test=directed_e: stopped by the bench, not by the assertion
   BENCH FAIL cycle 28: MISMATCH port disp_ready expected 'h0 actual 'h1
   full bank: harness on design: pass
   bank 0 most entries at once 23 of 23 rows, 23 micro-ops sent, 0 issued
   full bank: harness on slots: assertion fired
   [315] %Error: viq_issue_bank.sv:188: Assertion failed in full_bank_tb.dut.u_bank0: bank 0: allocation into a full bank
   FULL BANK TEST PASS

The locked testbench cannot show the assertion on the copy with the
loosened slot term. It compares ``disp_ready`` with its reference model
in every cycle and ends the run at the first mismatch, which comes long
before a bank fills, in cycle 28 of directed_e, 157 of directed_c, 52 of
deep seed 1 and 1,135 of random seed 1. The workload run passes, because
the slot term never binds there. Keeping no free slot (two fewer) stops
directed_e at the same cycle.

The harness drives the block through its ports alone and has no model of
``disp_ready``. After reset it sends one micro-op to bank 0 in every cycle
in which ``disp_ready`` is high, on lane 0 and lane 1 in turn, so the
other lane is idle. Each micro-op carries a scalar tag that is never
written back. The writeback, cancel and completion inputs stay idle and
CTRL keeps its reset value, so no micro-op is granted and every one keeps
its slot and its row. Bank 0 then fills as fast as the slot term allows.
After 200 cycles the harness reads the valid bits of bank 0
(``dut.u_bank0.valid_q``) and requires 23 rows in use, 23 micro-ops sent,
none issued and ``disp_ready`` low. On the design the rule stops the link
at 23 micro-ops. On the loosened copy it lets a 24th through, and its
allocation stops the run at the assertion (the time is in the harness's
default unit of 1 ps, with a 10 ps clock).

The harness covers only the fill in which no entry leaves the bank. The
bound is tight in general on the edge at which one micro-op is granted
while another is allocated, because the granted entry keeps its row for
one edge after its slot is free (Pearlwort-VIQ specification, section
3.1). The harness does not reach that edge. The fill behind waiting tags
is enough to show the assertion firing, and the granted-while-allocated
edge is left to the argument of the specification and to the model
check of the bank bound (Pearlwort-VIQ design review, R33).

The test was seen to fail on bad inputs. Given the workload run alone,
where no bank fills, it ended with "FULL BANK TEST FAIL: the assertion
never fired on the row-short copy". On a copy of the project whose slot
term no longer matched the replacement text, and on one with a syntax
error in the RTL, it stopped before any run with exit status 1. The
harness checks failed as listed below.

=======================================================  ==============================================================
Bad input                                                Result
=======================================================  ==============================================================
Slot term keeping three free slots (``KEEP_SLOTS=3``)    Bank 0 of that copy at 22 entries, "harness on slots: FAIL, no
                                                         assertion", "FULL BANK TEST FAIL", exit status 1
Harness cut to 20 cycles                                 Bank 0 of the design at 17 entries, "harness on design: FAIL",
                                                         "FULL BANK TEST FAIL", exit status 1
Syntax error in the harness                              "full bank: harness build of design failed", exit status 1
Slot term not matching the replacement text              Stopped before any build, exit status 1
=======================================================  ==============================================================

The unit testbench of the bank drops the free count and checks the number
of valid entries against its model in every cycle, fills all 23 rows
behind one tag and issues them oldest first, and requires its random run
to reach 23 entries. It passes with 23 entries at most. On a copy of the
bank with 22 rows it stops at the assertion, and on a copy that keeps
killed entries it reports a bank that is not empty.

7. ECO 1
========

7.1 Patched testbench
---------------------

Release 1.3 changes the issue enable of each bank and the ID register by
ECO 1 (Pearlwort-VIQ specification, section 13). The locked testbench is
patched by ``eco/tb.patch`` into a copy under ``build/eco1/``. The
reference model selects from a disabled bank while its own
``disp_ready`` is low in the cycle and was low in the cycle before. It
takes its own credit computation rather than the design's output, which
the bench compares with the model in every cycle, so that a wrong
``disp_ready`` of the design is caught and cannot steer the model. Every
expected ID is the literal ``64'h5649_5131_0000_0100`` plus DEPTH, in the
model, in directed_a, directed_b and directed_e, and in the top-level
unit bench. The checks that encoded release 1.2's meaning of CTRL moved
to the new one with their purpose kept, as listed below.

==============================  ===================================  ===================================
Check                           Release 1.2                          ECO 1
==============================  ===================================  ===================================
Model select                    A disabled bank never selects        Also selects after two low cycles
                                                                     of ``disp_ready``
directed_b, bank 2 disabled     No issue in 12 idle cycles           ``disp_ready`` high in each of the
                                                                     12 cycles, then no issue
directed_b odd rounds, round 1  Enabling write with the 23rd         Same, and ``disp_ready`` never low
                                micro-op                             twice in a row during the fill
directed_b odd rounds, round 3  Enabling write with the 23rd         Write held back: 23 entries, then
                                micro-op                             release by the stalled link within
                                                                     20 cycles, issue order by the model
Release check                   none                                 A bank that the model releases and
                                                                     the design does not fails the run
Unit bench, bank 3 disabled     No issue in 10 cycles                ``disp_ready`` high in the 10 cycles
==============================  ===================================  ===================================

7.2 Stalled link
----------------

The new run directed_f disables each bank in turn, with one lane and with
two, and queues 23 to 30 micro-ops of that bank and of consumers of its
results in other banks ahead of the enabling write, with a watchdog of
400 cycles on that write. ``make test-eco-stall`` runs it on the patched
bench with release 1.2's RTL, which must stall, and with ECO 1's, which
must pass. It printed the lines below (CI run of commit 96afc24).

.. code-block:: text

   directed_f on release 1.2: stalled
   BENCH FAIL cycle 33: STALL bank 0 disabled by CTRL and not released by two low cycles of disp_ready
   directed_f on ECO 1: pass
   directed_f: bank 0, 23 own and 0 consumers ahead, 1 lanes, 23 held, 1 released, low 3
   directed_f: bank 2, 18 own and 6 consumers ahead, 1 lanes, 23 held, 2 released, low 3
   directed_f: bank 0, 16 own and 9 consumers ahead, 2 lanes, 23 held, 3 released, low 3

Every round holds 23 slots before the stalled link releases its bank.
The watchdog alone fired at cycle 407 on a copy of the bench with the old
select against release 1.2, so it stops a stall that the scoreboard
misses. ``make eco-deep-seeds`` ran seeds 1 to 40 of the deep run on ECO
1, and every seed passed, 18, 24 and 30 among them. Each seed's result
is listed below (deepest is the most entries that one bank held at once,
retired the micro-ops and packets retired), from the table that the
target writes, ``build/eco1/deep_seeds.txt``.

====  ======  =======  =======  ========    ====  ======  =======  =======  ========
Seed  Result  Cycles   Deepest  Retired     Seed  Result  Cycles   Deepest  Retired
====  ======  =======  =======  ========    ====  ======  =======  =======  ========
1     pass    8,614    22       780         21    pass    8,246    23       824
2     pass    8,423    22       788         22    pass    8,373    22       934
3     pass    8,639    23       909         23    pass    8,200    22       695
4     pass    8,349    23       862         24    pass    8,460    23       715
5     pass    8,236    22       741         25    pass    8,089    22       651
6     pass    8,372    22       713         26    pass    8,284    23       688
7     pass    8,265    23       952         27    pass    8,444    22       678
8     pass    8,312    22       917         28    pass    8,286    22       816
9     pass    8,195    22       843         29    pass    8,485    22       850
10    pass    8,667    22       830         30    pass    8,524    23       830
11    pass    8,290    22       805         31    pass    8,293    22       851
12    pass    8,415    23       758         32    pass    8,472    22       1018
13    pass    8,419    22       767         33    pass    8,568    22       997
14    pass    8,294    22       918         34    pass    8,615    23       885
15    pass    8,346    22       941         35    pass    8,423    23       817
16    pass    8,374    23       652         36    pass    8,486    22       667
17    pass    8,372    23       716         37    pass    8,265    22       763
18    pass    8,190    23       806         38    pass    8,378    23       868
19    pass    8,292    22       966         39    pass    8,373    23       918
20    pass    8,586    23       765         40    pass    8,431    22       864
====  ======  =======  =======  ========    ====  ======  =======  =======  ========

The output of the deep run differs from release 1.2's
only for seeds 4, 5, 6, 18, 20, 23, 24, 30 and 32, which reach a bank
disabled with 23 slots held (section 6.3). The workload, random 1, deep 1
and directed_e runs trace the same on both releases, cycle for cycle.

7.3 Coverage and mutants
------------------------

The sign-off run ``eco_rec1`` of the ECO configuration
(``signoff/viq_eco1.toml``) ran the twelve runs of the main bench and the
extra runs directed_e, seed 10 of the deep run and directed_f. Lines and
branches are covered 100% by the main bench alone. Its draw of 30
mutants falls on none of the ECO's lines, and the survivors are release
1.2's: 4 and 5 (a clock inverted, which zero-delay simulation cannot
see) and 94 (equivalent while ``scan_en`` is low, argued in section
6.2). The main bench alone catches 27 of 30 and 19 of 20 in control
logic.

The new gates therefore have mutants of their own. ``make
test-eco-mutants`` builds six copies of the patched RTL, each with one
checked text edit, and runs the bench runs that aim at each. It passes
only when every mutant stops with BENCH FAIL and the same runs pass on
the unchanged copy. It printed the lines below (CI run of commit 96afc24,
about 3 minutes at four threads).

.. code-block:: text

   stalled_0      caught by directed_b, BENCH FAIL cycle 428: STALL bank 0 disabled by CTRL and not released by two low cycles of disp_ready
   stalled_1      caught by directed_b, BENCH FAIL cycle 116: MISMATCH port iss_b2_valid expected 'h0 actual 'h1
   ready_only     caught by directed_b, BENCH FAIL cycle 291: MISMATCH port disp_ready expected 'h0 actual 'h1
   accepted_only  caught by directed_b, BENCH FAIL cycle 291: MISMATCH port disp_ready expected 'h0 actual 'h1
   bank0_only     caught by directed_b, BENCH FAIL cycle 720: STALL bank 1 disabled by CTRL and not released by two low cycles of disp_ready
   revision_0     caught by directed_a, BENCH FAIL cycle 8: MISMATCH port cmt_l0_word expected 'h5649513100000118 actual 'h5649513100000018
   ECO mutants: 6 of 6 caught

Each new check of the patch was seen to fail once on a bad copy: the
release check on release 1.2 and on the override held at 0, the
watchdog on the old select, the held and released counts of directed_f
on a plan of ten micro-ops, the pacing check of round 1 on a copy that
sends the write one micro-op late, and the disabled-bank checks of
directed_b and the unit bench on the override held at 1. The time-out
path of the mutant target, where a run ends without a verdict, was not
seen on its own. The patched unit bench (``make eco-unit-top``) passes
and is not in CI. No netlist simulation of the patched bench was run
outside sign-off's own gatesim check.
