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
