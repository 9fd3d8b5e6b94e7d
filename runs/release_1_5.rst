.. ==========================================================================
.. release_1_5.rst : release 1.5, spare cells and metal ID
.. ==========================================================================

==============================================
Release 1.5: spare cells and metal ID
==============================================

Release 1.5 is release 1.4's function on release 1.4's outline, pins,
bumps and grid, with 40 spare groups spread over the core and the ID
revision field drawn from metal-programmable tie cells, so that a later
fix or revision can be made in the metal and via layers alone. This
record gives the RTL change and its proofs, the spare plan as built, and
release 1.5 beside release 1.4 at both grades.

1. Metal ID and RTL freeze
==========================

The unit ``viq_metal_id`` (commit 9c90e5a) holds a tie-high and a
tie-low cell of the kit for each of ID bits 15:8, inside ``viq_dispatch``,
and each bit's net sits on the cell that gives its value. Bit 8 is on its
tie-high cell and bits 9 to 15 on their tie-low cells, so ID reads
``64'h5649_5131_0000_0118`` as before. The ``keep`` attribute holds all
16 cells through synthesis, the 8 open ones too. The simulation models
``models/TIEHIx1_ASAP7_75t_L.v`` and ``models/TIELOx1_ASAP7_75t_L.v`` are
written from the cells' function, and the locked file list of the
testbench names them.

Synthesis at 1.0 GHz gives the figures below against release 1.4's RTL
under the same script.

======================  ======================  =====================
Synthesis               Release 1.4 RTL         Release 1.5 RTL
======================  ======================  =====================
Cells                   57,668                  57,344
Tie cells of metal ID   none                    16
Cell area               9,252.0 um2             9,248.1 um2
Worst slack, SS         −83.1 ps                −135.7 ps
Total negative slack    −5,270.0 ps             −5,519.5 ps
======================  ======================  =====================

The worst path of both runs is the configuration read into the commit
queue's forwarding word (``config_q`` to ``fwd_even_word_q``), which
placement repairs. Synthesis now builds the ID bits from cell outputs
rather than constants, and its worst slack moved by 52.6 ps on that path
alone.

The RTL is proved combinationally equal to release 1.4's (ce76a8a) by
``make equiv-metal-id``: both sides are turned into generic gates, every
register is paired by name (10,266 a side), ``scan_en`` is held low and
the tie cells are read by their Liberty function. All 22,683 compare
points hold (exit 0, 10.7 s). ``make test-equiv-metal-id`` repeats the
proof on a copy with revision 8'h03, which moves ID bit 9 to its tie-high
cell, and sees the difference (exit 1, with ``u_rev9_hi`` named as the
cell that can mend it). Both targets run in CI.

Before layout the locked testbench ran in full on the new RTL (run
``ver_1ghz``, ``signoff run signoff/viq_1ghz.toml --only
lock,design,bench,coverage,mutants``), with the project's own runs beside
it. The table below gives the results.

=====================================  ====================================
Run                                    Result
=====================================  ====================================
Lock, design, bench                    3/3, 14/14, 15/15 (12 runs and the
                                       three extra runs pass)
Coverage                               100% of 668 lines, 100% of 162
                                       branches
Mutants, main and control draw         27 of 30 (28 with the extra runs),
                                       19 of 20
Deep seeds 1 to 40                     40 pass
Stalled link (directed_f)              8 of 8 rounds held
Override and revision mutants          6 of 6 caught
=====================================  ====================================

The survivors are release 1.4's: mutants 4 and 5 invert the clock of an
entry gate and of the odd commit-queue macro, which zero-delay simulation
cannot see; mutant 94 holds ``resolve_valid`` high in the slot mask
update, argued equivalent while ``scan_en`` is low and not proved; and
mutant 23, a lost term of the age pick in bank 1, is caught only by the
extra deep run with seed 10. None touches the metal ID. The RTL froze at
commit 9c90e5a.
