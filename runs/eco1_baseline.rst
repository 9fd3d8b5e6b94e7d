.. ==========================================================================
.. eco1_baseline.rst : release 1.2 layout before ECO 1
.. ==========================================================================

====================================
Release 1.2 layout before ECO 1
====================================

ECO 1 changes the issue enable of each bank and the ID register on
release 1.2's routed database (Pearlwort-VIQ specification, section 13).
This record takes the pins, slack and free sites that the change is
judged against from release 1.2's final database, before any change.
The database is the one that ``make`` builds from release 1.2's sources
(synthesis to hold ECO, every stage found current by content), the same
layout as run ``clean13``. ``make eco-plan`` runs the first part of
``eco/eco1.tcl``, which finds every object by query and stops before
the first edit. Its report is ``build/eco1/pnr/reports/eco1_plan.rpt``.
Slack here is on the layout tool's own extraction, as the hold ECO
reads it, which runs about 13 ps below sign-off's on setup at the slow
corner (17.4 against 30.1 ps for the worst path).

1. Drivers and free sites
=========================

The registers that the change reads, and the drivers of bit 8 of the two
commit-queue write words, are listed below with the fill and decap
sites within 5 um of each. The core holds no empty site, so fill and
decap cells are the only free sites.

======================================  ==========  ==============  ==========
Driver                                  Cell        Place (um)      Fill sites
======================================  ==========  ==============  ==========
``u_dispatch.disp_ready``               SDFHx1      48.44, 59.67    3,505
``u_dispatch.accepted_q``               SDFHx1      25.06, 58.05    2,544
``u_dispatch.ctrl_q[0]``                SDFHx1      24.14, 59.13    2,662
``u_dispatch.ctrl_q[1]``                SDFHx1      52.00, 59.40    3,848
``u_dispatch.ctrl_q[2]``                SDFHx1      24.89, 62.91    3,014
``u_dispatch.ctrl_q[3]``                SDFHx1      24.35, 62.64    2,977
Bit 8, even macro (``rebuffer8503``)    INVx1       6.64, 96.12     264
Bit 8, odd macro (``rebuffer2145``)     BUFx3       5.51, 90.72     202
======================================  ==========  ==============  ==========

2. Pins of the change
=====================

Every register has only a QN output, and each QN net also carries one
scan input. The script follows each CTRL bit's QN net through its
buffers and inverters to its logic loads and sorts them by the registers
that their logic reaches: a load whose logic reaches bank b's registers
belongs to bank b's select logic, and the rest are the CTRL read word
and the register's next state. A branch is a load pin on the QN net with
select logic behind it. The pins found are listed below.

======  ====================  ===========================================
Bank    Branch pin            Other loads inside the branch
======  ====================  ===========================================
0       ``_061915_/A``        none
1       ``rebuffer51/A``      none
2       ``rebuffer8115/A``    ``_085790_/A3``, ``remap6973/B1`` (CTRL read,
                              true polarity)
3       ``_061389_/A``        none
======  ====================  ===========================================

Bit 8 of the even macro's write word is net ``net9394``, with loads
``u_ram_even.u_macro/wdata_in[8]`` and ``_091747_/A2``, ``A3`` (the
forwarding register's input). Bit 8 of the odd word is ``net2145``, with
loads ``u_ram_odd.u_macro/wdata_in[8]`` and ``_091715_/B1``. The ID read
is taken from a copy of bit 32 of the same word, ahead of or behind its
buffers, whichever driver stands nearest bit 8's driver: ``net2450``
(even) and ``_039435_`` (odd). No SI or SE pin is among the loads.

3. Slack
========

The slack before the change is listed below (ps).

=======  ======  ==========  ==================
Corner   Check   Worst path  Port ``disp_ready``
=======  ======  ==========  ==================
SS       setup   17.4        255.6
SS       hold    28.2        199.5
FF       setup   211.5       420.8
FF       hold    9.2         94.0
=======  ======  ==========  ==================

4. Expected change
==================

The enable of bank b is NOT CTRL[b] AND (``disp_ready`` OR
``accepted_q``) on the branch, from the CTRL register's QN and inverter
taps of the other two. The expected cells are two taps, four enables
(an OR and an AND each, or one OA21), one inverter for the two CTRL read
loads in bank 2's branch and two OR gates for the revision bit: 9 to 14
cells. The nets routed again are the new output nets and the existing
nets whose pins change: the two QN nets that gain a tap, the four CTRL
QN nets that lose a branch and gain an enable input, the two bit 8 nets
and the two bit 32 copies, which gain an input. That is 10 existing nets
and one new net a gate.
