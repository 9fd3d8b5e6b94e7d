.. ==========================================================================
.. spec.rst : specification of the vector issue queue
.. ==========================================================================

=============================
Pearlwort-VIQ specification
=============================

1. Design
=========

Pearlwort-VIQ is the early-dispatch vector issue queue of a server core's
vector coprocessor. It accepts up to two vector micro-ops a cycle from the
scalar core's rename stage before their scalar operands resolve. It captures
those operands from four scalar writeback broadcasts, wakes micro-ops from
three vector completion buses, issues from four banks in age order and
reports completion and exceptions to the scalar core in program order.

A micro-op takes three resources at allocation: an entry in its bank, a slot
in the scalar operand table and an entry in the 128-entry commit queue. It
waits in its bank until its vector sources are ready and its slot holds the
scalar value. The bank then grants the oldest ready entry, reads its payload
from the bank's macros and sends it on the bank's issue port. The vector
unit reports completion by commit-queue index, and the commit queue retires
up to two done entries a cycle in order. Banks 0 and 1 are arithmetic, bank 2
is permute and bank 3 is load-store.

DEPTH, the number of slots in the scalar operand table, is 24. Each bank
has DEPTH − 1 = 23 entries, because the credit rule never lets a bank hold
more (section 3.1). Every port is registered at the pin, and every output
comes from a register. The ports, ordering rules and registers are
specified in Pearlwort-VIQ interface, sections 2 and 3.

The block is built in ASAP7 for 900 MHz at SS, 0.63 V and 100 C with 5% OCV,
and is placed flat as one level, ``viq``, named after its top module. It
holds ten SRAM macros and about 57,000 synthesized cells (section 8.1).

2. Units
========

Each unit is one module in one file under ``rtl/``. The field positions and
sizes that several units share are held in the package ``viq_pkg``. The
units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``viq``
     - Top level. Wiring between the units and the three completion pin
       registers, which feed the busy table, the four banks and the commit
       queue.
   * - ``viq_dispatch``
     - Dispatch pin registers, the ``disp_ready`` credit register, choice of
       slot, bank entry and commit-queue index, the 128-bit vector busy
       table, the initial readiness of each source, the ID and CTRL
       registers and the commit-queue word of each entry.
   * - ``viq_scalar_table``
     - Writeback pin registers and their copy from the previous cycle, DEPTH
       slots of state, kind, tag (8), value (64) and branch mask (6), four
       tag comparators a slot, the registered capture of each slot, the
       free vector, one read multiplexer a bank and three clock gates a
       slot.
   * - ``viq_cancel``
     - Reset pin register and internal reset, registered replay, kill,
       resolve and flush, sent to every slot, entry, issue stage and
       commit-queue entry.
   * - ``viq_issue_bank`` (four)
     - DEPTH − 1 entries of source tags and ready bits, scalar-held bit,
       slot index, branch mask and commit-queue index, wakeup from the
       three completion buses, age matrix, select, the grant, read and
       issue stages, two payload macros, the bank's clock gate, one clock
       gate an entry and a simulation assertion against allocation into a
       full bank.
   * - ``viq_commit_queue``
     - 128 entries with valid, done, exception and kind flags in flops,
       entry words in two macros (even and odd index), in-order retire of up
       to two entries a cycle, the stop after an exception and one clock
       gate for the flags of eight entries.
   * - ``viq_payload_ram``
     - Wrapper of one 32x46 register-file macro.
   * - ``viq_cq_ram``
     - Wrapper of one 64x64 register-file macro.
   * - ``viq_clock_gate``
     - Wrapper of the integrated clock-gate cell, with ``scan_en`` on its
       test enable.

2.1 Memories
------------

The ten macros are the kit's register files. Each has one read and one write
port on one clock and is used as listed below.

=====================  =====  ==============  ===================================
Macro                  Count  Size (um)       Use
=====================  =====  ==============  ===================================
``fakeregfile_32x46``  8      6.08 x 16.80    Bank payload, bits 45:0 and 91:46
``fakeregfile_64x64``  2      8.36 x 28.00    Commit-queue words, even and odd
=====================  =====  ==============  ===================================

The payload macros are addressed by entry and clocked by their bank's gated
clock. A bank uses rows 0 to 22 of each, and rows 23 to 31 are never
written. The commit-queue macros are addressed by index / 2 and run on the
free-running clock. A bank entry is freed only after its read address has
been latched, and the commit queue forwards write data to a head-pair read
of the same row, so no macro reads and writes one address at one edge.

The macros have a typical Liberty view only (218 ps clock to output, 50 ps
setup and hold). Paths through them are timed with a 10% derate, and every
figure in this document that rests on them is marked as an estimate. That
view also states 1.345 pJ on every clock edge, about 4.8 mW a macro at
900 MHz, against the 1.2 mW (32x46) and 2.0 mW (64x64) required for IR
analysis. Power and IR runs therefore read a copy of each view, made at run
time with its power tables removed and its timing untouched, and the
sign-off limits add the required power to each instance. All macro pins are
on M4 on the macro's west side, and M1 to M4 are blocked over the macro.
Simulation uses the project's own model of each macro, because the kit's
model ORs each write into the stored word.

3. Pipeline
===========

Cycles are counted as in Pearlwort-VIQ interface, section 1. An event on
link cycle x is in its pin register from the end of x. The table below gives
the edge at which each step of the four main paths takes effect.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Edge
     - Allocation (transfer on t)
     - Vector wakeup (completion on c)
     - Scalar tag (writeback on w)
     - Cancel (kill or flush on k)
   * - end of x
     - dispatch pin registers
     - completion pin registers
     - writeback pin registers
     - cancel pin registers
   * - end of x + 1
     - bank entry, slot, commit-queue entry, busy bit of a written vd and
       both payload macros written
     - sources set ready, oldest ready entry granted, busy bit cleared,
       done flag set
     - slot and entry marked scalar-held, capture registered
     - every slot, entry, issue stage and commit-queue entry under the
       mask removed
   * - end of x + 2
     - earliest grant
     - payload read address latched, scalar value read, entry freed
     - slot value written, oldest ready entry granted
     -
   * - end of x + 3
     - payload read address latched
     - issue register loaded
     - payload read address latched
     -
   * - end of x + 4
     - issue register loaded
     -
     - issue register loaded
     -
   * - on the issue port
     - cycle t + 5
     - cycle c + 4
     - cycle w + 5
     -

3.1 Allocation
--------------

At allocation the micro-ops in the dispatch pin registers are treated as
stored entries. The kill, resolve, replay and flush registered at the same
edge apply to them. Their scalar tags are compared with the writeback pin
registers and with the previous cycle's writebacks, less those replayed, and
their vector sources are compared with the completion pin registers. A
source of lane 1 that names the vd written by lane 0 is not ready, because
lane 1 is younger. Slots and entries are picked from registered free vectors, the
lowest free first.

A slot is written at the end of t + 1 and freed at its grant. A micro-op
whose tag resolves r cycles after its transfer (writeback on link cycle
t + r) is captured at the end of t + r + 1 and granted at the end of t + r + 2. ``disp_ready`` counts the slot
free at the end of t + r + 3, and the transfer of cycle t + r + 4 writes it
again at the end of t + r + 5. The slot is thus held for r + 4 cycles as the
credit rule of Pearlwort-VIQ interface, section 3.1, counts it. Section 8.4
derives the throughput from this figure.

Each bank has DEPTH − 1 rows, 23 at DEPTH 24, because the slot term of
the credit rule never lets a bank hold more, and the rule has no term for
bank entries. A micro-op holds its slot until its grant, and its row for
one edge more, until its payload read address is latched. The two lanes of
a transfer never name one bank, so a transfer adds at most one micro-op to
a bank. When ``disp_ready`` is high in cycle t, the slot term checked in
cycle t − 1 has left the slots held in cycle t plus the micro-ops in the
dispatch pin registers at DEPTH − 2 or fewer. Every row in use in cycle
t + 1 belongs to one of those micro-ops, including one granted at the end
of t, whose row outlives its slot by that edge. A bank thus has at most
DEPTH − 2 rows in use when it allocates the micro-op of the transfer on t,
and at most DEPTH − 1 after it.

Release 1.1 had DEPTH rows a bank and a third term, E(b) − A(b) − R ≥ 1,
in which E(b) is the free entries of bank b counted over DEPTH rows, A(b)
the micro-ops for bank b in the dispatch pin registers and R the value of
``disp_ready``. That term follows from the slot term of the same cycle,
because a bank grants at most once a cycle and so holds at most one row
past its slot. It never turned ``disp_ready`` low, and without it
``disp_ready`` is the same in every cycle. Each bank asserts in
simulation that no allocation finds all its rows in use. The directed_e
run of the testbench fills one bank at a time behind waiting scalar tags,
checks every cycle of ``disp_ready`` against the rule from the ports, and
must reach 23 entries in every bank, as it did on the 24 rows of release
1.1.

3.2 Vector wakeup and select
----------------------------

The one-cycle loop runs from the completion pin registers through the tag
compare at every entry, the AND of the three source-ready bits with the
scalar-held bit and the replay mask, the age pick and the grant
multiplexer into the grant stage. The age pick blocks each of the bank's
DEPTH − 1 entries on any of its 22 older entries that is ready. A
dependent of a completion on link cycle c is granted at the end of c + 1
and appears on its issue port in cycle c + 4. Section 8.5 budgets this
loop.

3.3 Scalar tag and replay
-------------------------

A writeback on link cycle w is compared with every slot in cycle w + 1. A
waiting slot with that tag is marked held at the end of w + 1, and its bank
entry can be granted at the end of w + 2. The tag thus reaches an issue
register four edges after its pin register, against the limit of six.

The capture itself is registered at the end of w + 1, with the number of
the matching port, and the value is written at the end of w + 2 from the
previous cycle's writeback registers, which then hold it. The slot's value
gate is thus enabled by a register and not by the late tag compare. The
value is first read in cycle w + 3, by the read stage of a grant made at
the end of w + 2. A slot killed in cycle w + 1 registers no capture, and an
allocation of the slot at the end of w + 2 wins over the write. A
replay registered at the end of w + 1 masks the grant at the end of w + 2
for every entry whose slot captured the tag and returns those slots to
waiting. A replay registered together with its writeback wins over the
capture.

3.4 Cancel
----------

A registered kill acts at the next edge on every slot, bank entry, grant and
read stage, issue register and commit-queue entry whose mask shares a bit
with it, and on the lanes in the dispatch pin registers. A micro-op that is
on an issue port in the cycle after the kill is dropped by the vector unit.
A flush acts in the same way on every micro-op, and also clears the busy
table and ends the stop after an exception. A resolve clears its bits from
every stored mask at the same edge.

3.5 Completion and retire
-------------------------

A completion on link cycle c sets the done and exception flags of its entry
at the end of c + 1, and the entry can retire at the end of c + 2. Up to two
done entries retire a cycle from the head, with the head pair's words read
a cycle ahead. An allocation at the same edge as a completion of its index
takes the entry, and the completion leaves the queue unchanged. Nothing
retires after an entry with its exception flag until a flush.

4. Fixed latencies
==================

The latencies that the block guarantees are listed below with their limits.

=====================================================  ==========  ===================
Path                                                   Limit       Design
=====================================================  ==========  ===================
Vector completion to grant of a dependent              1 cycle     1 cycle
Scalar tag at its pin register to an issue register    6 cycles    4 cycles
Registered cancel to every slot and entry              next edge   next edge
Transfer to allocation                                             2 edges
Grant to issue port                                                3 cycles
Completion to earliest retire                                      2 edges
=====================================================  ==========  ===================

5. Configuration registers
==========================

Configuration packets arrive in band on the dispatch link and take a
commit-queue entry but no slot or bank entry. Read data returns in program
order in the entry word on the commit-status channel. The block has two
registers, ID at address 0x00 and CTRL at 0x01, whose bits, reset values
and access rules are given in Pearlwort-VIQ interface, section 3.7.

From release 1.3 the issue enable of bank b is CTRL[b] OR (NOT
``disp_ready`` AND NOT ``accepted_q``), where ``accepted_q`` is
``disp_ready`` one edge late, so a disabled bank selects once the link
has been held for two cycles in a row (section 13). Both terms are
existing registers of ``viq_dispatch``, and no register is added. ID
carries the revision 1 in bits 15:8 from the same release. In releases
1.0 to 1.2 the enable is CTRL[b] alone and the revision is zero. From
release 1.5 the revision field is read from metal ID tie cells rather
than a constant of the logic, with the same value (section 15.2).

6. Clocks, reset and modes
==========================

The block has one clock, on port ``clk``, and runs in the two modes listed
below. The modes are never active together, and ``scan_en`` is set by case
analysis in each. From release 1.4 one layout serves two speed grades,
which differ only in the functional period (section 14).

=====  ============  ==============  =========  ===============================
Mode   Clock         Period (ns)     scan_en    Use
=====  ============  ==============  =========  ===============================
func   ``core_clk``  1.111 or 1.000  0          Functional, and at-speed capture
shift  ``scan_clk``  10.0            1          Scan shift
=====  ============  ==============  =========  ===============================

Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. Setup is
timed at the slow corner and hold at both the slow and fast corners.

``rst_n`` is active low and synchronous, since the kit's scan flops have no
asynchronous reset. It is registered at the pin, and that register resets
every other synchronously. The ``disp_ready`` register is also cleared by
the pin itself, at the edge that samples it low. The block has one clock
domain, so a reset always resets all of it. Valid inputs on every link are
ignored up to the edge at which reset ends, and ``disp_ready`` is low from
the first low sample to one cycle after that edge, so no transfer is
accepted while the logic behind the port is in reset. The
vector units must be reset with the block. Pearlwort-VIQ interface, section
3.9, gives the edges.

6.1 Clock gating
----------------

Each bank has one clock gate. It clocks the bank's valid, held, granted and
ready bits, its age matrix and its two payload macros, and it is enabled
when any of the following holds in the cycle:

* the bank holds a valid entry
* the bank takes an allocation
* a registered replay, kill, resolve or flush is valid
* the internal reset is asserted

``scan_en`` drives the gate's test enable, so every gated clock runs in
shift. The grant, read and issue stages stay on the free-running clock, so
that a micro-op granted as its bank empties still reaches its issue port and
its valid falls in the next cycle.

The fields that are written only at allocation and at most once more have
fine clock gates of their own, listed below. Each gate is open in the
cycles that write its registers and during reset, and a resolve that
clears one of the registers' mask bits opens it too. A kill, flush or
configuration write changes none of these registers.

============================  =====  =========  ==============================================
Registers                     Gates  Registers  Enable
============================  =====  =========  ==============================================
Slot value, bits 31:0, 63:32  2 x    32 each    allocation of the slot or registered capture
Slot kind, tag and mask       1 x    15         allocation of the slot or resolve of its mask
Bank entry fields             1 x    39         allocation of the entry or resolve of its mask
Commit-queue flags            1 x    24         allocation or completion of one of 8 entries
============================  =====  =========  ==============================================

There are 24 slots, 4 x 23 entries and 16 groups of flags, so 180 gates
clock 5,868 registers. Release 1.1, with 4 x 24 entries, had 184 gates on
6,024 registers. The fine gates hang on the free-running clock,
never below a bank gate, so that no register sees two gates. ``scan_en``
drives every test enable. The layout may split a gate into several copies
on the same enable, one for each cluster of its registers (section 11).
Dispatch, the pin registers, the slot state, the commit queue's pointers,
branch table and word registers are on the free-running clock.

7. Scan
=======

Every flop is a scan flop, on 16 chains balanced to within one flop. The
ports ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en`` stand in the RTL,
with ``scan_out`` held low until the chains are stitched. The chains are
stitched by location after the first global placement, and stitched
again in the clock tree stage once the leaf gates of section 11 exist,
so that each chain is made of whole clock leaves. Where a chain passes
from one leaf to another it goes from the later clock arrival to the
earlier one unless that costs more wire, so the scan paths between chain
neighbours need little hold repair. ``scan_en`` is buffered as a tree. The macros are outside the chains. With the 10,163
flops of release 1.2's synthesis (section 8.1) a chain holds about 635,
and one load takes about 6.4 us at the 100 MHz shift clock.

8. Sizes and margins
====================

8.1 Cells and area
------------------

The flop count follows from the field widths. The table below gives the
estimate by unit that was made before the first synthesis run, for banks of
DEPTH rows at DEPTH 16 and 24. The commit-queue figure assumes a branch mask
in every entry, which accounts for 768 flops.

=========================================  ==========  ==========
Unit                                       DEPTH 16    DEPTH 24
=========================================  ==========  ==========
Dispatch, busy table and registers         510         510
Scalar operand table with pin registers    1,880       2,530
Cancel                                     25          25
Issue banks, four                          4,400       6,530
Commit queue with status registers         1,440       1,440
Completion pin registers                   51          51
Total (estimate)                           8,300       11,090
=========================================  ==========  ==========

The wakeup comparators, the slot comparators, the read multiplexers and the
age matrices grow by a half or more from DEPTH 16 to 24, and the flops by a
third. The estimate of about 50,000 cells and 8,000 um2 at DEPTH 16 was
therefore expected to grow to 65,000 to 75,000 cells and 10,000 to
12,000 um2 at DEPTH 24, within the sign-off ceiling of 100,000 cells. SLVT
cells are held to 25% of all cells, with LVT as the base flavour.

The synthesized netlist of each release is measured as listed below.
Registers are flip-flops by synthesis's count, and the cell area leaves
out the macros.

=======  ============================  ======  =========  ===============
Release  Change                        Cells   Registers  Cell area (um2)
=======  ============================  ======  =========  ===============
1.0      first netlist at DEPTH 24     60,356  10,383     8,375
1.1      fine clock gates              58,545  10,455     8,283
1.2      DEPTH − 1 rows a bank         56,940  10,163     8,069.9
=======  ============================  ======  =========  ===============

Each bank of release 1.2 has 73 registers fewer than in release 1.1. They
are the 45 of its last row (39 entry fields, three source-ready bits and
the valid, granted and held bits), the 23 age-matrix bits that ordered that
row against the others, and the 5-bit free count. The four banks account
for all 292 registers between the two releases.

8.2 Outline and core
--------------------

The outline is 1.5 times as tall as it is wide, with the long edges west and
east. Scan flops, macro hold buffers, repair and the clock tree add about
15% to the synthesized cell area, so the core is sized for 54% utilization
(cells, taps and macros over the core area) as follows.

   core area = (1.15 x synthesized cell area + taps + macros) / 0.54

The macros take 1,285 um2. Taps are placed every 25 um in each row of
0.27 um, with one at each end, and take 130 to 180 um2. The table below
gives the core for the range of section 8.1 and for the netlists of
releases 1.0 and 1.2.

==============================  ==============  ====================
Synthesized cell area (um2)     Core (um2)      Core W x H (um)
==============================  ==============  ====================
8,000                           19,660          114.5 x 171.7
10,000                          23,980          126.4 x 189.7
12,000                          28,270          137.3 x 205.9
8,375 (release 1.0)             20,736          117.072 x 177.120
8,069.9 (release 1.2)           20,181          115.344 x 174.960
==============================  ==============  ====================

In the rows of a release the width is rounded up to 0.432 um (whole sites
and M5 tracks), and the height, 1.5 times that width, to 2.16 um (whole
rows and M4 tracks). Release 1.0 was sized from its first synthesis run at
DEPTH 24, with the taps that the floorplan placed (3,479 cells, 101 um2).
Release 1.1 kept that core of
117.072 x 177.120 um. Its gated netlist of 8,283 um2 would have sized a
core of 116.640 x 174.960 um, but on the kept core it placed at 53.0%, one
point below the target and not more, so the die, pins and bumps stayed
where the chip had them.

Release 1.2 sizes the core from its own netlist. The 8,069.9 um2 of cells
give a core of 115.344 x 174.960 um and a die of 119.664 x 179.280 um
(21,453 um2), and the floorplan places 3,443 taps (100.4 um2). The first
placement of this netlist fills 53.2% by the floorplan check. The bump
array stays centred on the core, so the die, the pins and the bumps move
from where release 1.1 had them.

8.3 Pins
--------

The pins on each edge are counted below from Pearlwort-VIQ interface,
section 2.

======  ====================================================  =====
Edge    Ports                                                 Pins
======  ====================================================  =====
West    ``disp_``, ``wb_``, ``cancel_``, ``cmt_``             831
East    ``iss_``, ``vc_``                                     731
South   ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     34
Corner  ``clk`` (southwest)                                   1
======  ====================================================  =====

On the smallest core of section 8.2 the west edge is 172 um long. On M4
alone its 831 pins take about one track in four, and M6 adds more room.

8.4 Throughput and resolve window
---------------------------------

The scalar operand slot is the binding resource. A slot is held for r + 4
cycles (section 3.1), so two micro-ops a cycle need 2(r + 4) slots, and
every pattern is sustained while

   r ≤ DEPTH / 2 − 4

which is 8 cycles at DEPTH 24. With every tag at r = 8 the sustained rate is
2 x DEPTH / 24 micro-ops a cycle, capped at 2. With r spread evenly over 1
to 8 a slot is held 8.5 cycles on average, so the rate is at most
DEPTH / 8.5, capped at 2. The table below gives these figures.

=====  ==============  ====================  =========================
DEPTH  Window r (max)  Rate at r = 8         Rate, r even over 1 to 8
=====  ==============  ====================  =========================
12     2               1.00                  1.41
16     4               1.33                  1.88
20     6               1.67                  2.00
22     7               1.83                  2.00
24     8               2.00                  2.00
=====  ==============  ====================  =========================

The figures for r spread evenly are bounds from the mean hold time. At
DEPTH 20 the mean need of 17 slots leaves 3 spare, less than two standard
deviations of the occupancy, so short stalls are expected there. The bank
entries do not bind, because in the workload run a bank takes a micro-op
every other cycle and holds it about r + 5 cycles, 7 of 23 entries at r = 8.
The commit queue holds a micro-op for about r + L + 8 cycles, where L is the
vector unit's latency, so its 128 entries bind only when r + L exceeds about
56.

The workload run of the testbench offers two micro-ops every cycle to
alternating bank pairs (0 and 1, then 2 and 3), with every writeback port
matching a valid slot and each tag resolving a random 1 to 8 cycles after
dispatch. It prints the figure ``uops_per_kcycle``, the micro-ops issued per
1,000 cycles over its steady-state window, which must reach 1,990. The
resolve8 run resolves every tag at 8 cycles and is held to the same figure.

8.5 Select loop timing
----------------------

At the slow corner the 1,111 ps period less 33 ps of setup uncertainty, with
a 5% derate on the path, leaves (1,111 − 33) / 1.05 = 1,027 ps. The table
below budgets the one-cycle select loop of section 3.2 for banks of 24
rows, with the figures for 16 rows for comparison. The stage delays are
estimates from gate counts in the slow library, made before the first
synthesis run, which gives the path.

===================================================  ========  ========
Step (ps)                                            16 rows   24 rows
===================================================  ========  ========
Completion pin register, clock to output             85        85
Tag buffering to the farthest comparator             170       200
7-bit compare and ready AND                          130       130
Age pick over the older entries                      150       190
Grant multiplexer and register setup                 150       170
Total                                                685       775
===================================================  ========  ========

On the core for 10,000 um2 of cells the farthest comparator lies about
155 um from the completion pins, against 134 um for 16 rows. Release
1.2's banks of 23 rows shorten the loop a little, so the 24-row column
bounds it. Each tag bit drives 276 comparators,
against 288 for 24 rows and 192 for 16. The age pick ANDs 22 older
entries, against 23 and 15, so it keeps the one gate level that 24 rows
added over 16, and the grant multiplexer has 23 inputs. The loop keeps
about 250 ps, a quarter of the available time.

The writeback path from the pin registers through the slot comparators to
the scalar-held bit of every bank entry also crosses the block in one cycle.
It has no age pick and is timed in the same synthesis run. The payload read
(macro clock to output, 240 ps with derate, then the issue register within
20 um) and the commit-queue head read are short paths, both estimates.

8.6 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers.
Nothing but buffers stands between a pin and its register, so each path
below is a buffer chain and, for an output, the register's clock to output.
The table gives what is left for that path after the external delay, the
setup uncertainty and the 5% derate, and then after the 55 ps by which a
port register's clock may differ from the mean (section 8.7).

=====================  ===  ========  =========  ===============
Ports                  Dir  External  Left (ps)  With 55 ps (ps)
=====================  ===  ========  =========  ===============
``wb_``, ``cancel_``   in   610       446        393
``disp_``              in   500       550        498
``disp_ready``         out  500       550        498
``vc_``                in   445       603        550
``cmt_``               out  500       550        498
``iss_``               out  445       603        550
Other ports            in   610       446        393
Other ports            out  500       550        498
=====================  ===  ========  =========  ===============

In shift mode every port has 40% of the 10 ns period outside the block.
Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

8.7 Clock insertion and skew
----------------------------

Insertion delay must stay within 350 ps and skew within 80 ps at every
register and macro clock pin. The table below budgets the insertion delay by
stage of the tree of section 11 at the slow corner.

================================================  ======
Stage                                             ps
================================================  ======
Trunk, southwest corner to the core centre        50
Tap level, centre to the six taps                 85
Bank clock gate, or the buffer level it replaces  45
Leaves, three levels                              125
Sum                                               305
With 5% derate                                    320
================================================  ======

This leaves 30 ps. The core at DEPTH 24 is 10 to 20% longer on each side
than at 16 (section 8.2), which adds about 14 to 27 ps to the trunk and tap
level and uses most of that margin. SLVT clock buffers are kept in reserve
for that reason. The 80 ps skew is split as 30 ps
between taps, 40 ps within a tap's leaf tree and 10 ps between a gate and the
buffer level it replaces. A fine gate of section 6.1 stands in place of
the last leaf level, so it adds no level, and the leaf gates' own taps
are balanced against the other branches like any tap. Registers on port paths must also lie within 5% of the
period of the mean clock arrival at every corner (55 ps at 900 MHz and
50 ps at 1.0 GHz, which the one layout of release 1.4 keeps), and clock-pin
slew within 60 ps at the typical corner. The project's insertion and skew
script gives the figures after the tree, and sign-off checks the port
registers and slew.

8.8 IR drop budget
------------------

Static IR drop is limited to 3% of the 0.7 V supply per rail at 1.25 times
the workload's power. Static drop is linear in current, so at the workload's
own power the limit is 2.4%, or 16.8 mV per rail. The block is flat, so the
whole figure is this level's. The slow corner's 0.63 V already holds this
budget, and no further voltage derate is applied to timing, since a flat
derate on top of it would only add pessimism ("Timing Robustness: A Way
forward for analyzing timing-voltage sensitive paths for accounting IR-Drop
Variation"). The drop is split between the layers as below, on each of VDD
and VSS.

=================================================  ========  ========
Layers                                             First mV  Final mV
=================================================  ========  ========
M1 and M2 rails, with their via stacks             6.8       3.0
M5 and M6 mesh, with the vias to the macro pins    5.0       1.5
M7 straps                                          2.5       1.0
M8 and M9 straps, from the bump feed points        2.5       11.3
Total                                              16.8      16.8
=================================================  ========  ========

The first split was a guess at floorplan. The solve of the built grid
with each cell's current from the workload (``scripts/ir_layers.py``) put
8.5 to 10 mV of the worst points' drop in the M8 and M9 straps and under
2 mV in the rails. Each rail has three bumps, 50 to 70 um apart, and the
deck limits M8 and M9 straps to 2 um at a 1 um spacing, so the top mesh
cannot carry less than about a third of each rail's area. The final
split follows the solve, with room left on every layer. The ten macros
draw 13.6 mW at full rate. The power of the logic on the workload's
activity comes from the power sign-off run, and the drop from the IR
sign-off run.

8.9 Power at the workload
-------------------------

The register files take a fixed 13.6 mW (section 2.1), so the cells set
the power. In release 1.0 they drew 31.2 mW on the workload at TT, 11.3
mW of it in register clock pins, most of them on registers that hold.
The fine gates of section 6.1 cut that share. Their saving was derived
from 1.0's power table and the workload's enable counts before the RTL
changed, and is listed below with the result.

==================================  ========  ========  =======================
Item                                1.0       1.1       Run
==================================  ========  ========  =======================
Expected total, 184 gates                     37.5      ``power_baseline.rst``
First tree, placement parasitics    44.9      39.1      ``gating.rst``
Sign-off, total                     44.76     38.98     ``power_gating.rst``
Register clock pins                 11.29     5.23      ``power_gating.rst``
Clock tree, gates included          5.87      5.78      ``power_gating.rst``
==================================  ========  ========  =======================

In release 1.1 a slot's value gate was open in 16.7% of cycles, a bank
entry's in 2.2% and a group of commit-queue flags in 15.5%. Its sign-off
figure was 1.5 mW above the estimate, because the 880 leaf gates needed a
level of clock buffers of their own. The goal of release 1.1 was 40.0 mW.
Release 1.2 may draw no more than release 1.1's 38.98 mW. Its sign-off
run ``rec3`` gave 38.50 mW, with register clock pins at 5.08 mW and the
clock tree at 5.80 mW (``release_1_2.rst``). Release 1.4 keeps that goal at
900 MHz and has 43.31 mW at 1.0 GHz, the same energy per cycle. Its one
layout draws 37.96 mW at 900 MHz and 42.18 mW at 1.0 GHz (runs
``rec_900`` and ``rec_1ghz``), with register clock pins at 5.08 and
5.65 mW and the clock tree at 5.20 and 5.78 mW (``release_1_4.rst``).

9. Floorplan
============

Data flows from west to east. The table below places each group.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Placement
   * - Scalar-core pin registers
     - West band, beside the dispatch, writeback, cancel and commit-status
       pins.
   * - Scalar operand table
     - West centre, between the writeback pin registers and the banks.
   * - Commit-queue macros
     - Northwest, one above the other, a few um in from the west edge, with
       their pins facing west towards the dispatch and commit-status
       registers. The flags and retire logic lie east of them.
   * - Issue banks
     - Banks 0 and 1 in the south half and banks 2 and 3 in the north half,
       the lower-numbered bank of each pair to the west. Each bank's issue
       registers lie beside its own issue-port pins.
   * - Payload macros
     - Two a bank, one above the other, 20 um in from the east edge, with
       their pins facing west towards the bank's entries and select. The
       issue registers lie between them and the east edge.
   * - Completion pins
     - Middle of the east edge, between banks 1 and 2, so that the wakeup
       path to the farthest bank is half the edge.
   * - Clock, scan and reset pins
     - Clock at the southwest corner, scan and reset on the south edge.

The banks are not fenced. They hold about 62% of the placed cells (release
1.0), more than the east half can take at the target utilization, so the
placer spreads each pair over its half of the core. In release 1.0's
routed layout the median register of bank 0 lay at (34, 25) um,
bank 1 at (83, 33), bank 2 at (70, 129) and bank 3 at (106, 138).

Every macro has a halo, and no row narrower than the tap rule allows is left
beside one. The project's floorplan check holds the placed design to the
utilization, keep-outs, pin sides, macro orientation, scan chains and
routing layers.

10. Power grid
==============

Supply enters from a bump array over the block at 50 um pitch, two columns
of three, with VDD and VSS alternating in both directions. On the cores of
section 8.2 the array spans 50 x 100 um about the core centre and lies at
least 32 um from every edge. Each bump feeds the M9 straps under its
pad, and those feed points are given to sign-off as the supply sources. The
grid has the layers below.

* M1 and M2 rails along the rows
* an M5 and M6 mesh at 5.4 um, which also crosses every macro and joins
  its M4 supply pins
* M7 straps, one pair every 10.8 um over the centre and every 2.7 um over
  the west column (to 15 um east of the commit-queue macros) and the east
  column (from 6 um west of the payload macros)
* M8 and M9 straps of 2 um at a 6 um pitch, the widest the deck allows,
  which carry power alone and are placed from the bump centres, so that
  each bump keeps its straps under its pad on any die (three of its own
  net under the east VDD bump and under each VSS bump on M9, two under
  each west VDD bump, as the floorplan check counts them)

Signals are routed on M1 to M7. The grid is sized first at floorplan from a
uniform-activity estimate, and then signed off on the activity of the
workload run, as "Vectorless or VCD-IR drop analysis?" recommends. On the
first grid the drop peaked at the payload macros and the east edge (VDD)
and at the commit-queue macros (VSS), the parts of the core farthest from
that rail's bumps, where the macros' current adds to the cells'. The dense
M7 columns and the wider top straps were added there, and each clock
buffer stands on a pair of M5 straps, so that its current meets a via
stack and not a length of rail. Timing is closed on the final grid, and
the drop maps before and after the fixes are kept with their figures.

11. Clock tree
==============

The clock enters at the southwest corner. A trunk on the upper signal layers,
with double width and double spacing, runs to the core centre and feeds six
taps: two in the west half (north and south) and one for each bank. A
bank's tap takes that bank's gated registers and the free-running
registers of one quarter of the east half, and stands at the centre of
its loads. The tree builder makes the leaf clusters under the taps. Each
bank's clock gate stands at its tap in place of a buffer level, so gated
and free branches have the same depth. The payload macros
hang on their bank's gated tree, and the commit-queue macros on the
northwest tap. Section 8.7 gives the budget.

A fine gate of section 6.1 is the last level of its leaf. It stands in
place of a leaf buffer, at the centre of its registers, and drives them
with no buffer below it. A slot's or entry's registers lie beside the
logic that reads them, so one gate's registers spread over up to 60 um,
more than one cell can drive. The tree script therefore halves each
gate's registers along the longer side until every part holds at most 16
registers within 25 um, and gives each further part a copy of the gate on
the same enable and test enable. Release 1.1's 184 gates became 880 such
leaf gates (ICGx5), with about eight registers each, and the 180 gates of
release 1.2 became 881. The leaf gates of
each of the six regions hang on a tap of their own, whose tree the tree
builder ends at the gates' clock pins, and the branch balance treats it
as one more branch.

12. Model checks
================

The replay and ordering rules of the scalar link were model-checked before
the RTL of the scalar operand table, cancel logic and dispatch was written.
Two Murphi models in ``model/`` check ownership, data, order and credit:
one of the link's messages, in which a message that a state does not
expect is an error, and one of the pipeline cycle by cycle with its slots,
bank entries, pin registers, grant, read and issue stages and commit queue.
``make model`` runs them outside CI, and their README gives the sizes, the
last results and what they leave out. The results of the run that decided
the rules are listed below.

=================================  ==========  =====  ==================================
Run                                States      Time   Verdict
=================================  ==========  =====  ==================================
Message model                      19,895,970  67 s   no error
Pipeline model, ten cycles         20,929,750  57 s   no error
Retire under an open branch        8,181,034   21 s   killed micro-op retired
Vector unit completes killed       20,549,505  52 s   micro-op retired before completion
Branch bit reused in one cycle     3,472,750   8 s    removed micro-op issued
=================================  ==========  =====  ==================================

For release 1.1 the pipeline model writes a captured value one edge
after the match, as section 3.3 gives it, with the value unknown until
then. ``make model`` on that model gave the figures below, so no read of
a captured value comes before its write.

=================================  ==========  =====  ==================================
Run                                States      Time   Verdict
=================================  ==========  =====  ==================================
Message model                      19,895,970  82 s   no error
Pipeline model, ten cycles         18,772,673  72 s   no error
Retire under an open branch        6,904,874   16 s   killed micro-op retired
Vector unit completes killed       15,782,801  38 s   micro-op retired before completion
Branch bit reused in one cycle     3,576,438   9 s    removed micro-op issued
=================================  ==========  =====  ==================================

For release 1.2 the pipeline model drops the bank's entry term and
checks the bank bound of section 3.1. With switch ``RELEASE_1_2_BANK``
it runs at three slots, two bank rows and four commit-queue entries,
where the bound is tight and the queue term does not hide it, under the
two-lane slot term. An allocation into a full bank is an error, a run
that must reach both rows in use (one micro-op allocated at the edge at
which the other's row is read) stops on that state, and a run with the
slot term one slot looser stops on the full bank. The replay step of the
pipeline model, never reached before, is reached from this release on,
so an earlier run checked no replay. ``make model`` gave the figures
below.

=================================  ==========  =====  ==================================
Run                                States      Time   Verdict
=================================  ==========  =====  ==================================
Message model                      19,895,970  73 s   no error
Pipeline model, eleven cycles      55,397,032  176 s  no error
Bank bound, 3 slots and 2 rows     41,933,198  188 s  no error
Both rows in use at a row read     140,941     0 s    state reached
Slot term one slot looser          1,523,662   5 s    allocation into a full bank
Retire under an open branch        31,073,029  95 s   killed micro-op retired
Vector unit completes killed       64,623,857  195 s  micro-op retired before completion
Branch bit reused in one cycle     20,441,467  52 s   removed micro-op issued
=================================  ==========  =====  ==================================

The three failing readings led to rules of Pearlwort-VIQ interface: an
entry retires only with an empty branch mask (section 3.6), vector units
apply kill, resolve and flush to all they hold (section 3.4), and a branch
bit is reused only from the cycle after its kill or resolve (section 3.4).
The models also fixed that the writeback after a replay comes from the
next cycle and that a flush keeps the writeback pin registers. They leave
out liveness, which did not finish within five minutes, and they are cut
to one bank, one scalar tag and one branch bit, with two commit-queue
entries (four for the bank bound, whose lane 1 stays idle) and the
pipeline model bounded at eleven link cycles (the bank bound at nine).
Rows R15 to R18 of
Pearlwort-VIQ design review hold the faults.

13. Release 1.3: ECO 1
======================

Release 1.3 is release 1.2 with one functional change, made as an ECO on
release 1.2's routed database, so that the outline, pins, bumps,
placement, clock tree and scan chains stay as they are. At commit
556559b, rtl/ and tb/ are release 1.2's and locked, and the change is a
patch of the RTL and of the testbench, which make applies to copies. From
release 1.4 the change is part of rtl/ and of the locked testbench, and
release 1.3 is rebuilt from its commit. The section below describes the
ECO as release 1.3 built it.

The ECO script reads release 1.2's final database and finds
the pins of the change by query. Each CTRL register drives its bank's
select logic through branches of its QN net's buffer tree, which the
script tells from the CTRL read and next-state logic by the registers
that each leaf's logic reaches. The gates of the change are listed below.

==================  ==============  ===================================================
Gate                Cell            Function
==================  ==============  ===================================================
Ready tap           INVx2           ``disp_ready`` from its register's QN, beside it
Accepted tap        INVx2           ``accepted_q`` from its register's QN, beside it
Enable, one a bank  OA21x2          NOT CTRL[b] AND (``disp_ready`` OR ``accepted_q``),
                                    driving the bank's branches of the CTRL tree
CTRL 2 tap          INVx1           CTRL[2] for the two CTRL read leaves that stand
                                    inside bank 2's branch
Revision, two       OR2x2           bit 8 OR bit 32 of each commit-queue macro's
                                    write word, beside bit 8's driver
==================  ==============  ===================================================

Bit 32 of an entry word is one for a read of ID and zero for a micro-op
and a CTRL read, so ORing it into bit 8 gives the revision field without
a decode of its own. The taps are single inverters because the QN nets
also carry scan inputs and, for ``disp_ready``, the port path. A first
cut with an OR of the taps and one AND a bank missed setup at the slow
corner by 5.8 ps on the bank 1 branch, so each enable is one OA21.

The gates go into fill and decap sites near their drivers, with every
existing instance locked and not to be touched, and only the fill and
decap cells under them removed. Routing is incremental. No general
repair runs: the gates are sized as they are inserted, and an endpoint
that fails after routing would get a delay cell on its own path only.
The ECO's figures and sign-off are recorded in ``runs/eco1.rst``.


14. Release 1.4: the 1.0 GHz grade
==================================

Release 1.4 adds a part whose core clock runs at 1.0 GHz at the same slow
corner and keeps the 900 MHz part. Both take one netlist and one layout,
with release 1.3's function and release 1.2's outline, pins, pin order,
bumps and power grid, so the chip takes new timing models and a new GDS
under the same abstract.

14.1 Speed grades
-----------------

The two grades are listed below. They share every limit of the
specification but the core period and the register files' full-rate
power, which scales with the clock.

======  ==============  ===========  ==========  ====================  =====================
Grade   Level           Period (ps)  Power goal  Register files at     Configuration
                                     (mW)        full rate (mW)
======  ==============  ===========  ==========  ====================  =====================
900     ``viq``         1,111        38.98       1.2 and 2.0           ``signoff/viq.toml``
1,000   ``viq_1ghz``    1,000        43.31       1.333 and 2.222       ``signoff/viq_1ghz.toml``
======  ==============  ===========  ==========  ====================  =====================

The register-file figures are those of the 32x46 and 64x64 macros.
The functional constraints are one file that reads the period from
``CORE_PERIOD_PS``, which each configuration's functional mode sets and
make exports as 1000 for the layout. The port budgets stay the
requirements' figures at both grades, since the logic and wires outside
the block do not get faster with the period. The layout is built,
repaired and closed at 1.0 GHz, and the 900 MHz grade is signed off on the
same layout with its own constraints. The 1.0 GHz power goal is release
1.3's 38.98 mW at the same energy per cycle.

14.2 Timing budget at 1,000 ps
------------------------------

A register-to-register path has (1,000 − 33) / 1.05 = 921 ps at the slow
corner, against 1,027 ps at 900 MHz. The port paths have what the table
below gives, in the way of section 8.6, with the 50 ps by which a port
register's clock may differ from the mean (5% of the period).

=====================  ===  ========  =========  ===============
Ports                  Dir  External  Left (ps)  With 50 ps (ps)
=====================  ===  ========  =========  ===============
``wb_``, ``cancel_``   in   610       340        292
``disp_``              in   500       445        397
``disp_ready``         out  500       445        397
``vc_``                in   445       497        450
``cmt_``               out  500       445        397
``iss_``               out  445       497        450
Other ports            in   610       340        292
Other ports            out  500       445        397
=====================  ===  ========  =========  ===============

``scan_en`` has 610 ps outside the block in the functional mode, as any
other input, so its buffer tree to the 10,347 scan-enable and clock-gate
test pins must reach them within about 340 ps. The layout flow leaves
``scan_en`` free and times that tree at the core clock, so its repair
builds the tree for this budget. Sign-off holds ``scan_en`` low in the
functional mode.

14.3 Commit-queue kill range
----------------------------

A kill removes the entries from the first index of the oldest killed
branch bit to the tail (section 3.4). Up to release 1.3 the queue formed
each open bit's age as its first index less the head, compared the six
ages pairwise, picked the oldest killed bit, added its age to the head
for the new tail and then added the allocations, in one cycle. At
1,000 ps that path was 28 cells from ``head_q`` to ``tail_q``, and with its
cells in LVT it arrived at 1,033.6 ps, beyond the period.

From release 1.4 two bits are ordered by their first indices alone: where
both or neither lies at or after the head, the lower index is older, and
otherwise the one at or after the head is. For every bit the queue forms,
beside the pick, the tail, count, free count and head-window bits that it
would leave as the oldest killed bit. The tail is the bit's first index
plus the allocations, since the old sum of the head and the age equals
the first index. Lanes allocated at a kill edge start at that first
index, so the pick also selects the allocation position: the entry
flags written, the head-window merge, the first index of a bit that a
lane opens, the word macros' rows and the index that dispatch gives each
bank. The flush, kill and no-kill outcomes are formed side by
side, and the pick only selects. No register is added, moved or
re-encoded, so every port keeps its behaviour cycle for cycle. At
placement, before repair, the commit queue's worst path is 17 cells and
arrives at 895.6 ps with its cells in LVT (``runs/release_1_4.rst``).

14.4 Capture and select loop
----------------------------

The scalar capture feeds the banks' select in the cycle of the match: a
slot tag is compared with the four writeback tags, the slot's
``capture_vec`` marks the scalar operand of its bank entries ready, the
bank's age pick grants, and the grant frees the slot (``used_q``,
``held_q``). That loop, and the vector completion tags that enter it
through the banks' wakeup, is the deepest logic of the block at 1.0 GHz.
Its worst path before repair is 27 cells and arrives at 1,123.8 ps with
its cells in LVT, so it meets the period only with SLVT cells, which
synthesis and repair place on it.

14.5 Layout settings
--------------------

The layout keeps release 1.2's core of 115.344 x 174.960 um and every
floorplan, grid, clock-tree and scan setting. Placement and setup repair
give the slack beyond their target to area and power
(``set_opt_config -spend_slack 1 -area_per_power 1``, with power priced on
random inputs). Without them the 1.0 GHz layout met timing with 61 ps to
spare at sign-off and drew 43.79 mW against the 43.31 mW goal
(``runs/baseline_1_4.rst``).

15. Release 1.5: spare cells and metal ID
=========================================

Release 1.5 is release 1.4's function, cycle for cycle, on release 1.4's
outline, pins, pin order, bumps and grid. It adds spare cells spread over
the core and draws the ID revision field from metal-programmable tie
cells, so that a later fix or revision can be made in the metal and via
layers alone, on the base layers of this release.

15.1 Spare groups
-----------------

Forty groups stand in five columns of eight rows, about 22 um apart in y.
Four columns are spread evenly west of the payload macros' halo and the
fifth runs down the middle of the east strip between that halo and the
core's east edge, where the banks' issue registers are. A group whose grid
point falls on a macro, a halo or a tap moves to the nearest free place in
a row. Each group is one row of the 15 LVT cells below, 7.236 um wide and
1.95 um2, with its tie-low cell in the middle. The 600 spares take 78 um2,
0.39% of the core.

=====================  =====  ==========================================
Cell                   Count  Instance names in group ``cCrR``
=====================  =====  ==========================================
SDFHx1 (scan flop)     2      ``spare_cCrR_sdfh0``, ``_sdfh1``
INVx2                  2      ``spare_cCrR_inv0``, ``_inv1``
NAND2x1                2      ``spare_cCrR_nand0``, ``_nand1``
NOR2x1                 2      ``spare_cCrR_nor0``, ``_nor1``
AOI22x1                1      ``spare_cCrR_aoi22``
OAI22x1                1      ``spare_cCrR_oai22``
OA21x2                 1      ``spare_cCrR_oa21``
XOR2x1                 1      ``spare_cCrR_xor``
BUFx4                  1      ``spare_cCrR_buf``
TIELOx1                1      ``spare_cCrR_tielo``
TIEHIx1                1      ``spare_cCrR_tiehi``
=====================  =====  ==========================================

Every gate input and both flop D pins are tied to the group's tie-low
net ``spare_cCrR_low``, and every output is left open, so a spare gate
holds a constant and draws leakage only. The spare flops' clock pins are
on an ungated leaf of the core clock tree near their group, and the flops
are stitched into the scan chains, so a fix that takes a flop gets a
clocked, scanned register with no change to the tree or the chains. The
groups and the metal ID cells are placed as fixed instances after the
macros and before global placement, and every repair leaves them as they
are. Every logic cell of the final layout must lie within 30 um
(Manhattan) of a spare of each kind.

15.2 Metal ID
-------------

Each of ID bits 15:8 has a pair of kit tie cells side by side in the unit
``viq_metal_id`` of ``viq_dispatch``: ``u_rev<bit>_hi`` (TIEHIx1) and
``u_rev<bit>_lo`` (TIELOx1). The bit's net is on the cell that gives its
value, and the other cell's output is open. Release 1.5 has revision 1,
bit 8 on its tie-high cell and bits 9 to 15 on their tie-low cells. The
eight pairs stand in one row beside the CTRL register, on the west edge
by the dispatch pins. A later revision moves a bit's net to the other cell
of its pair in metal.

15.3 Budgets
------------

The spares and the repair that they cause must fit within 57% routed on
the kept core, and every goal of release 1.4 holds at both grades. The
plan allowed about 0.13 mW at 900 MHz and 0.15 mW at 1.0 GHz for the
spare flops' clock pins and leaf wiring, where a free-running register's
clock pin draws about 1.09 uW at 900 MHz. As built, the spare flops draw
0.090 and 0.100 mW and the clock tree 0.30 and 0.34 mW more than release
1.4's, and the block 38.50 and 42.78 mW in all, within both goals, at
56.985% routed (run ``clean17``, ``runs/release_1_5.rst``, section 5).
