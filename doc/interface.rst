.. ==========================================================================
.. interface.rst : ports, registers and ordering rules of viq
.. ==========================================================================

==================================
Pearlwort-VIQ interface
==================================

1. Overview
===========

The block ``viq`` is the early-dispatch vector issue queue of a server
core's vector coprocessor. Micro-ops enter from the scalar core's rename
stage on the dispatch link, wait in one of four issue banks for their
vector sources and their scalar operand, and leave on one issue port a
bank. The commit queue reports them to the scalar core in program order.

Every port is registered at the pin, and every output comes from a
register. All ports are synchronous to the rising edge of ``clk``. In
this document a *link cycle* is a clock cycle as seen at the pins, and
*edge n after X* counts rising edges after the edge that captures X into
its pin register.

The sizing parameter DEPTH is the number of slots in the scalar operand
table. Each issue bank has DEPTH − 1 entries. The built design has
DEPTH = 24, so 23 entries a bank, and register ID reports DEPTH (3.7).
This document describes release 1.3 (release 1.2 with ECO 1). Where a
rule differs from release 1.2, both are given.

2. Ports
========

2.1 Clock, reset and scan
-------------------------

The clock, reset and scan ports are listed below.

=================  ===  =====  ===================================================
Port               Dir  Bits   Description
=================  ===  =====  ===================================================
``clk``            in   1      Core clock, rising edge
``rst_n``          in   1      Synchronous reset, active low
``scan_en``        in   1      Scan shift enable, low in functional mode. High
                               opens every clock gate.
``scan_in``        in   16     Scan chain inputs
``scan_out``       out  16     Scan chain outputs (see below)
=================  ===  =====  ===================================================

The RTL ties ``scan_out`` low. Once the chains are stitched, each bit
shows the last flop of its chain, so in functional mode it carries data
of no defined value and is not part of the functional interface.

2.2 Dispatch link
-----------------

The dispatch link has two lanes, ``disp_l0_*`` and ``disp_l1_*``, and one
ready. Lane 1 is younger than lane 0 in the same cycle. The lane fields
are listed below for lane 0.

=========================  ===  =====  =============================================
Port                       Dir  Bits   Description
=========================  ===  =====  =============================================
``disp_l0_valid``          in   1      Lane holds a micro-op or a configuration packet
``disp_l0_bank``           in   2      Target bank (ignored for configuration)
``disp_l0_config``         in   1      Configuration packet
``disp_l0_payload``        in   92     Payload, see 2.3
``disp_l0_scalar_is_tag``  in   1      Scalar field holds a tag (1) or a value (0)
``disp_l0_scalar``         in   64     Scalar value, or scalar tag in bits 7:0
``disp_l0_br_mask``        in   6      Branches the micro-op is speculative under
``disp_l0_uop_id``         in   16     Micro-op identifier
``disp_l0_old_vd``         in   7      Old destination vector tag
``disp_ready``             out  1      Registered ready for both lanes
=========================  ===  =====  =============================================

A lane transfers in a cycle where its valid and ``disp_ready`` are both
high. The two lanes of one cycle always name different banks. Lane 1 may
be valid without lane 0.

2.3 Payload
-----------

The 92-bit payload is split into fields as listed below. The vector unit
decodes the opcode. Four opcode bits are read by the block.

===========  =======  ===================================================
Field        Bits     Description
===========  =======  ===================================================
opcode       14:0     Bit 14 writes vd, bits 13, 12, 11 use vs1, vs2, vs3
vtype        22:15    Vector type
vl           31:23    Vector length
vd           38:32    Destination vector tag
vs1          45:39    Source vector tag 1
vs2          52:46    Source vector tag 2
vs3          59:53    Source vector tag 3
imm          91:60    Immediate
===========  =======  ===================================================

A micro-op whose opcode bit 14 is low writes no vector register, so its
vd field is ignored. A source whose use bit is low is treated as ready.

2.4 Scalar writeback and cancel
-------------------------------

Four scalar writeback ports ``wb_p0_*`` to ``wb_p3_*`` and the cancel link
are listed below.

==========================  ===  =====  =============================================
Port                        Dir  Bits   Description
==========================  ===  =====  =============================================
``wb_pN_valid``             in   1      Writeback of port N
``wb_pN_tag``               in   8      Scalar physical tag
``wb_pN_value``             in   64     Scalar value
``cancel_replay_valid``     in   1      Scalar load replay
``cancel_replay_tag``       in   8      Replayed scalar tag
``cancel_kill_valid``       in   1      Branch kill
``cancel_kill_mask``        in   6      Killed branches
``cancel_resolve_valid``    in   1      Branch resolve
``cancel_resolve_mask``     in   6      Resolved branches
``cancel_flush``            in   1      Flush of every micro-op in the block
==========================  ===  =====  =============================================

2.5 Commit status
-----------------

The commit-status channel has two lanes, ``cmt_l0_*`` and ``cmt_l1_*``.
Lane 0 is older. It has no ready.

==================  ===  =====  ==================================================
Port                Dir  Bits   Description
==================  ===  =====  ==================================================
``cmt_lN_valid``    out  1      An entry retires on lane N
``cmt_lN_kind``     out  1      Micro-op (0) or configuration packet (1)
``cmt_lN_exc``      out  1      Exception
``cmt_lN_word``     out  64     Entry word, see 3.6
==================  ===  =====  ==================================================

2.6 Issue ports and vector completion
-------------------------------------

Each bank B has one issue port ``iss_bB_*``. Three completion buses
``vc_cN_*`` return from the vector units.

======================  ===  =====  ==================================================
Port                    Dir  Bits   Description
======================  ===  =====  ==================================================
``iss_bB_valid``        out  1      A micro-op is issued from bank B
``iss_bB_payload``      out  92     Payload as dispatched
``iss_bB_scalar``       out  64     Scalar operand value
``iss_bB_cq_idx``       out  7      Commit-queue index
``iss_bB_br_mask``      out  6      Branch mask with resolved bits cleared
``vc_cN_valid``         in   1      Completion on bus N
``vc_cN_writes_vd``     in   1      The completed micro-op wrote a vector tag
``vc_cN_vd``            in   7      Vector tag written
``vc_cN_cq_idx``        in   7      Commit-queue index of the completed micro-op
``vc_cN_exc``           in   1      The micro-op raised an exception
======================  ===  =====  ==================================================

The issue ports have no ready. Each vector unit accepts one micro-op a
cycle.

3. Operation
============

3.1 Dispatch and allocation
---------------------------

A transfer on link cycle t is captured into the dispatch pin registers
at the end of t and allocated at the end of t + 1. A micro-op takes one
bank entry in its bank, one slot of the scalar operand table and one
commit-queue entry. A configuration packet takes only a commit-queue
entry.

Commit-queue entries are taken in order, lane 0 first, at consecutive
indices modulo 128. A lane that is not valid, or that is removed at
allocation by a kill or flush, takes no entry.

``disp_ready`` is a credit check made one cycle ahead. Let F be the
number of free slots at the start of cycle t, Q the number of free
commit-queue entries, A the number of micro-ops and N the number of valid
lanes in the dispatch pin registers in cycle t, and R the value of
``disp_ready`` in cycle t. ``disp_ready`` is high in cycle t + 1 exactly
when the block is out of reset in cycle t and both of the following hold.

* F − A − 2R ≥ 2
* Q − N − 2R ≥ 2

A slot is free from the cycle after the edge at which it is granted,
killed or flushed. A commit-queue entry is free from the cycle after the
edge at which it retires (its commit-status lane is loaded) or is
removed. Lanes removed at allocation by a kill or flush still count in A
and N. The block never drops a transfer that was accepted.

The rule has no term for bank entries. A bank entry is held one edge
longer than its slot, until its payload read address is latched, and the
slot term alone keeps every bank within its DEPTH − 1 entries
(Pearlwort-VIQ specification, section 3.1). ``disp_ready`` is the same in
every cycle as under the rule of release 1.1, whose third term for bank
entries never turned it low.

A micro-op whose scalar tag resolves r cycles after its transfer holds
its slot for r + 4 cycles as ``disp_ready`` counts it: written at the end
of t + 1, captured at the end of t + r + 1, granted and freed at the end
of t + r + 2, counted by ``disp_ready`` at the end of t + r + 3, and
written again by the transfer of cycle t + r + 4 at the end of t + r + 5.
Two micro-ops a cycle therefore need 2(r + 4) slots, and DEPTH = 24
sustains two a cycle for every r up to 8.

3.2 Scalar operand
------------------

A micro-op with a value holds it in its slot from allocation. A micro-op
with a tag waits in its slot until a writeback of the tag is captured.
A micro-op may carry a tag only if the writeback of that tag comes in the
link cycle before its transfer, in the same cycle, or later. Each
writeback is captured as follows.

* Writeback on link cycle w, slot already allocated: the slot captures at
  the end of w + 1, and the micro-op can be granted at the end of w + 2.
* Writeback on the transfer cycle t or the cycle t - 1: the micro-op
  captures at allocation, at the end of t + 1, unless that writeback was
  replayed.
* Two writeback ports with one tag in one cycle: port 0 has priority over
  1, 1 over 2 and 2 over 3.

A slot captures only while it waits. Its comparators see every
writeback, and a writeback of a captured slot's tag changes nothing.

3.3 Replay
----------

A replay of a scalar tag comes in the same link cycle as that tag's
writeback or in the next one. It returns every slot that captured the tag
to waiting, and the writeback of the tag comes again later.

* Replay in the same cycle as the writeback: the capture does not happen.
* Replay on cycle w + 1 after a writeback on w: the registered replay
  masks the grant at the end of w + 2 for every entry whose slot captured
  the tag, and returns those slots to waiting at that edge.
* A micro-op that was already granted is not affected.
* The writeback that follows a replay comes in the cycle after the replay
  at the earliest.

3.4 Branch kill, resolve and flush
----------------------------------

A kill with mask K on link cycle k removes every micro-op whose mask
shares a bit with K, at the end of k + 1. This includes the micro-ops in
the dispatch pin registers in cycle k + 1, which are not allocated, and
the micro-ops in the two stages between grant and the issue register.
The issue register itself is cleared at the end of k + 1, so a micro-op
that is on an issue port during cycle k + 1 with a killed mask bit must
be dropped by the vector unit. No micro-op under K is sent on the dispatch
link from cycle k + 1 on.

A vector unit applies each kill, resolve and flush of link cycle k to
every micro-op that it holds, with the block's timing, and sends no
completion for a removed micro-op from cycle k + 1 on. A completion in
cycle k for a micro-op removed in cycle k leaves the commit queue
unchanged, and its vd still acts as in 3.5 (see 3.6), so a commit-queue
index can be reused at once.

A branch bit that is killed or resolved in link cycle k may be used again
by a micro-op sent in cycle k + 1 at the earliest.

Killed micro-ops form the youngest part of the commit queue. The tail
steps back to the oldest removed entry, and the next allocation reuses
that index. A lane outside K sent in cycle k is allocated at the end of
k + 1 from the stepped-back index. A removed entry never retires.

A resolve with mask R clears the bits of R in every stored mask (slots,
bank entries, issue stages and the commit queue) and in the micro-ops
being allocated in the same cycle.

A flush removes every micro-op in the block, empties the commit queue
(the tail steps back to the head), clears the vector busy table and ends
the exception stop of 3.6. It acts like a kill of every micro-op and
configuration packet, including those in the dispatch pin registers, and
with the issue register timing as above.

A flush leaves the writeback pin registers and the previous cycle's
writebacks as they are, since they hold real scalar values that a
micro-op sent after the flush may still capture (see 3.2).

A kill, resolve, replay and flush may come in one cycle. The order is
free for resolve and kill of different bits. For one bit in both, the
kill acts on the old mask and the bit is then cleared.

3.5 Vector wakeup and issue
---------------------------

A source is ready at allocation if it is unused, if its busy bit is
clear, or if a completion with that tag is in the completion pin
registers in the allocation cycle. A source of lane 1 that names the vd
of lane 0 in the same cycle, where lane 0 writes vd, is not ready. A
completion with ``vc_cN_writes_vd`` high on link cycle c sets every
waiting source with that tag ready and clears the busy bit at the end of
c + 1. A micro-op that writes vd sets the busy bit of vd at allocation.
Where a set and a clear of one busy bit meet at one edge, the set wins.

An entry can be granted when all its sources are ready, its scalar
operand is held, it is not masked by a replay, and its bank is enabled
for issue (3.7). Each bank grants the oldest such entry in a cycle. The micro-op leaves on the issue port three cycles after its
grant. A dependent of a completion on link cycle c can thus be granted
at the end of c + 1 and appears on its issue port in cycle c + 4. A
micro-op whose last writeback comes on link cycle w appears on its issue
port in cycle w + 5. A micro-op is issued exactly once.

3.6 Completion and commit
-------------------------

A completion on link cycle c sets the done flag, and the exception flag
from ``vc_cN_exc``, of entry ``vc_cN_cq_idx`` at the end of c + 1. A
completion for an entry that is not allocated, or that is removed at the
same edge, leaves the commit queue unchanged, and its vd still acts as in
3.5. An allocation at the same edge as a completion of its index takes
the entry; the completion leaves the commit queue unchanged, and its vd
still acts as in 3.5. Two completions
of one index in one cycle both act, and the exception flag is set if
either carries it. An exception flag, once set, stays set until the entry
retires. Configuration packets are done at allocation.

Up to two done entries retire a cycle from the head, in order, one on
each commit-status lane. An entry retires only when its branch mask is
empty, that is when every branch that it was sent under has resolved, so
a micro-op is never reported and then killed. An entry whose last open
branch is resolved on link cycle k retires at the end of k + 2 at the
earliest. An entry retires at the earliest one cycle after it is done,
and an entry that a flush removes at an edge does not retire at that
edge. Once an entry with its exception
flag retires, nothing more retires until a flush, so lane 1 stays empty
when lane 0 carries an exception.

An entry allocated on an empty queue is written at the edge at which
the head pair's words are read. It still retires with its own word, since
the read then takes the write data (R5 of Pearlwort-VIQ design review).

The entry word is ``{41'b0, old_vd, uop_id}`` for a micro-op (bits 22:16
and 15:0), the register value for a configuration read and zero for a
configuration write.

3.7 Configuration registers
---------------------------

A configuration packet carries a read (opcode bit 0 low) or a write
(opcode bit 0 high) of the register addressed by imm bits 7:0. The write
data is the 64-bit scalar field, whatever the kind bit. A write takes
effect at allocation. A read samples the register at allocation, after a
write in lane 0 of the same cycle. The registers are listed below.

=======  ======  ====  =========  ===============================================
Address  Name    Type  Reset      Description
=======  ======  ====  =========  ===============================================
0x00     ID      RO    see text   ``64'h5649_5131_0000_0100`` plus DEPTH
0x01     CTRL    RW    0xF        Bits 3:0 enable issue from banks 0 to 3
=======  ======  ====  =========  ===============================================

The fields of ID are listed below. The built design reads
``64'h5649_5131_0000_0118``.

=====  ========  ============================================================
Bits   Field     Value
=====  ========  ============================================================
63:32  name      ``32'h5649_5131``
31:16            zero
15:8   revision  1 from release 1.3 (ECO 1); 0 in releases 1.0 to 1.2
7:0    depth     DEPTH
=====  ========  ============================================================

Bits of the write data that a register does not hold are ignored and
read back as zero. A grant at the edge of a CTRL write still uses the old
value. A read of another address returns zero, and a write to it is
ignored.

A bank is enabled for issue in a link cycle in which its CTRL bit is
set, or in which ``disp_ready`` is low and was also low in the cycle
before. Its grant at the end of that cycle takes the enable of the cycle.
A bank whose CTRL bit is clear thus holds its micro-ops while the link
runs, and through single cycles of ``disp_ready`` low, which are ordinary
credit pacing. Once ``disp_ready`` has been low for two cycles in a row,
every bank selects as if enabled until ``disp_ready`` rises again. A
grant frees a slot, so the slot term of section 3.1 recovers and a CTRL
write waiting at the pins transfers. The override also holds during
reset and in the cycle after edge E1 (3.9), when no bank holds an entry.
A run that never clears a CTRL bit is the same in every cycle as under
release 1.2.

A CTRL write is a lane like any other and transfers only on
``disp_ready``. The scalar core may send any number of micro-ops to a
disabled bank, and of micro-ops that wait on its vector results, ahead of
the write that enables it again.

Release 1.2 and earlier have no override. There a disabled bank holds its
micro-ops whatever ``disp_ready`` does, and the scalar core must keep
the micro-ops that cannot issue to DEPTH − 2 slots at most until it has
sent the enabling write. With more, the slot term keeps ``disp_ready``
low, the enabling write can never transfer, and only a flush or a reset
frees the block.

A configuration packet with a non-empty branch mask is not applied. It
takes a commit-queue entry with an empty mask and retires with its
exception flag set and a zero word, unless a kill removes it: one of its
mask registered in its allocation cycle, or a later kill whose step-back
reaches its entry.

3.8 Protocol errors
-------------------

The block defines an outcome for the link errors below, so that a fault
of the scalar core cannot leave it in an unknown state.

* Two micro-ops naming one bank in one cycle: lane 0 is taken and lane 1 is
  discarded. Lane 1 takes no entry, never issues and never retires.
* A configuration packet with a non-empty branch mask: see 3.7.
* A completion for an entry that is not allocated: it leaves the commit
  queue unchanged, and its vd still acts as in 3.5.

3.9 Reset
---------

``rst_n`` is sampled into a pin register at each edge, and the
internal reset is that register inverted. Let E1 be the first edge that
samples ``rst_n`` high after a low sample. Every edge up to and including
E1 clears all state: bank entries, slots, the commit queue (head and
tail to 0), the busy table, CTRL to its reset value, the pin registers and
all output registers. Valid inputs on every link up to the cycle that
ends at E1 are therefore ignored. Writebacks, cancels and completions of
the cycle after E1 are taken. ``disp_ready`` falls at the edge that
samples ``rst_n`` low, one edge ahead of the internal reset, and stays
low in the cycle after E1, so the first transfer can come in the cycle
after edge E1 + 1. The scalar core is reset with the block and sends nothing
while ``rst_n`` is low. Every clock gate, the bank gates and the fine
gates of the slots, entries and commit-queue flags, is enabled during
reset. The vector
units must be reset with the block, since a completion for a micro-op
from before the reset would be taken for a new one.
