===============
Port partition
===============

1 Design
========

The port partition ``lad_port`` turns the four 64b/66b lanes of one stacking
port into a 128-bit frame stream. It looks each frame up in the top and
releases the frame to the egress crossbar with its decision on the first beat.
Each lane has its own recovered clock up to the elastic buffer. Everything
after the buffer runs on ``core_clk``, which is three times the nominal lane
rate, so the core reads a lane only when it holds a block and no idle block is
ever inserted or deleted. The ports, formats and registers are those of the
Oyapock-LAD interface specification, sections 2, 3, 5 and 8.

1.1 Units
---------

The units are listed below in data-flow order.

========================= ========== =============================================
unit                      clock      function
========================= ========== =============================================
``lad_reset_sync`` x5     lane, core one per lane and one for the core
``lad_elastic_buffer`` x4 lane, core ``EB_DEPTH`` blocks, Gray pointers, reset hand-off
``lad_block_lock`` x4     core       sync-header lock and bit slip
``lad_am_lock`` x4        core       marker lock and PCS lane number
``lad_deskew``            core       hold on markers, lockstep rounds, reorder
``lad_descrambler``       core       1 + x^39 + x^58 over the round payloads
``lad_decoder``           core       two blocks a cycle into beats and closes
``lad_hold_pipeline``     core       staging, 32-beat store, decisions, egress
``lad_header_parser``     core       first 64 bytes into the 40-byte flow key
``lad_flow_hash``         core       CRC-32 and CRC-16, request queue
``lad_spill_request``     core       descriptors, credit count, ``sp_restart``
``lad_port_regs``         core       register bus, configuration, counters
========================= ========== =============================================

The parameter ``EB_DEPTH`` (default 8, legal 8 to 12) is the only parameter of
``lad_port``.

2 Core pipeline
===============

2.1 Lane path
-------------

Each lane is a three-stage path: the buffer's word register, the aligned
block and the head register. The head moves on the lane's advance signal from
the deskew unit, and the word and block registers also move whenever the
register after them is empty, so a lane that waits at its head keeps its next
two words in the path.
Block lock keeps the previous word, so the aligned block is a 66-bit slice of
a 132-bit window chosen by a 7-bit offset. The header bits at the offset are
checked in the same cycle, so a slip applies to the next word. A block is
therefore formed when the word after the one in which it starts reaches the
word register, at any offset. Marker lock compares ``M0`` to ``M2`` and their
complements, and counts blocks from the last marker. It gives the head block
two flags. ``head_marker`` marks the expected marker place, which follows the
count alone once the lane is locked. ``head_own_marker`` marks a block that is
a marker of the lane's own number.

The deskew unit has three states. In the search state every lane runs freely
and relocks on its own. Once the four lanes have marker lock with four
different lane numbers, each lane stops at its next marker place. A lane that
stops lets its marker go when another lane has passed a marker less than half
an interval ago, because that lane will stop at the next round. When all four
heads stand at their marker place, the round is removed, and the port is
aligned if all four are markers of their own lane numbers. Otherwise it loses
alignment. From then on a round of four blocks is taken only when all four
heads are valid and the decoder has a free round buffer, and the rounds at the
marker place are removed. A round of valid heads in which some, but not all,
heads are markers of their own lane numbers loses alignment. It shows a lane
that has slipped by a block, whose marker then arrives a round early or late,
and a marker damaged on one lane, at the first marker round after the fault.

2.2 Decode
----------

The round is reordered by PCS lane number, descrambled and classified as it
is written into one of two round buffers. The first round after alignment only
fills the descrambler history and is decoded as idle. The decoder takes two
blocks a cycle and writes at most one beat a cycle. Where the pair would give
two beats, or a close followed by a beat, it takes one block. A terminate block
without data after a full beat is passed on as a close, which ends the frame
on the beat already written. The decoder therefore handles a round in two or
three cycles, while the lanes deliver a round every three core cycles at most.

2.3 Hold pipeline and lookup
----------------------------

The newest beat of each frame waits in a staging register until the next beat
or the frame's end arrives, so a close, a cut or a realignment can still set
``eop`` and ``error`` on it. The staging register writes into a 32-beat store
of clock-gated slots. The parser reads the same writes, collects the first
four beats of a frame and starts when the fourth beat or the frame's end is
written. Two stages then select the layer-3 window and build the key, and two
stages take the hashes, each output bit being the XOR of four registered
partial sums over 80 key bits. The request enters a four-entry queue whose
first entry drives the ``lkup_*`` pins.

The latencies below are counted in core cycles at line rate and without
conflicts.

=========================================== =========================
path                                        cycles
=========================================== =========================
lane word sampled to word register          2 lane cycles and 4
word register to round buffer               3
round buffer to staging register            2
fourth beat stored to ``lkup_valid``        5
request in its slot to ``eg_decision``      8
=========================================== =========================

A 64-byte frame presents its request about 10 cycles after its first beat is
stored (section 4). The egress register takes ``dec_*`` in the cycle in which it
arrives when the frame's first beat is at the head of the store and the skid
register is empty, so the decision latency of 8 cycles holds. The egress
register and a skid register drive ``eg_*``, and the head is taken only while
the skid register is empty, so ``eg_ready`` reaches no further than the two
registers.

3 Elastic buffer
================

3.1 Storage and pointers
------------------------

The lane side registers its inputs once and writes each valid word into one of
``EB_DEPTH`` 66-bit slots, each with its own ``lad_clock_gate``. It has no
full check, and the core detects an overflow (section 3.2). The core reads the
slot that its read pointer selects once the synchronized write pointer shows
the word.

Both pointers count through ``2 x EB_DEPTH`` positions. The write pointer is
coded with the middle codes of the reflected Gray code of ``2^W`` with
``W = ceil(log2(2 x EB_DEPTH))``. Position ``p`` has code
``g(p + 2^(W-1) - EB_DEPTH)`` with ``g(i) = i xor (i >> 1)``. The code is
symmetric about its middle, so the last and first positions differ in one bit
and exactly one bit changes at every step. The read pointer stays in the core
and is not coded. The table below gives the widths.

========== ======= ============ ==================
EB_DEPTH   W       codes used   code offset
========== ======= ============ ==================
8          4       16           0
9          5       18           7
10         5       20           6
11         5       22           5
12         5       24           4
========== ======= ============ ==================

Each write pointer crosses to the core in ``u_wr_gray_sync``, one
``lad_sync`` a lane, which makes four Gray buses a partition. The lane's
activity crosses in ``u_lane_active_sync``. Nothing crosses from the core to a
lane.

3.2 Skew tolerance and overflow
-------------------------------

The core checks each buffer from its own view of the occupancy, which is the
synchronized write position less the read position, modulo ``2 x
EB_DEPTH``. Overflow is reported when the view reaches ``EB_DEPTH - 1``
words, and it is a loss of alignment. The lane side cannot check, because a
copy of the read pointer would reach it through a core register and two lane
flops, while the core reads up to three words a lane cycle.

The skew tolerance is ``EB_DEPTH - 4`` blocks. Skew is measured at the lane
inputs between the first bits of the blocks of one round. Block lock forms a
block when the word after its first word arrives. For a skew of ``S`` blocks
the words that complete the blocks of one round are therefore written less
than ``S + 1.99`` lane cycles apart, 0.99 because the first bits can lie
anywhere in their words and one because each lane clock samples a complete
word at any phase. A lane clock faster than the far end samples each word
earlier in its cycle until one edge finds none (valid low), so that cycle
falls within the same lane cycle. The figures below use the
shortest lane cycle ``T_lane`` of 2559.7 ps, the core cycle ``T_core`` of
853.3 ps, and a delay of up to 500 ps from each write pointer register to its
first synchronizer stage. A word shows in ``write_position_core`` two to
three core cycles after its pointer reaches the first stage, because the
first stage captures it within one cycle.

While the port gathers, the earliest lane stops with its marker in the head, and its word
and block registers take the next two words as they show. The latest lane's
last marker word shows at most 3,060 ps after it is written, then passes the
word, block and head registers in three cycles, and the round is released at
the next edge. The overflow register at that edge takes the earliest lane's
view, which counts the words written up to ``4 x T_core`` plus 500 ps, or
3,913 ps, after the latest lane's word, less the two words in its registers.
The earliest lane writes at most one word a lane cycle, so its view is below
``S + 1.99 + 3913 / 2559.7 - 2 = S + 1.52``, which is at most
``EB_DEPTH - 3`` words for any skew up to ``EB_DEPTH - 4`` blocks. Once
aligned, the earliest lane's head waits for the latest lane's block in the
same way, so its view has the same bound.

The view would reach the threshold only with the words 1.48 lane cycles
(3.8 ns) further apart than the skew allows. A round that waits for a free
round buffer lets the view grow, and a wait of up to four core cycles keeps
it below the threshold. The decoder frees a round buffer within three cycles
(section 2.2). The table below gives the largest views at the tolerance.

========== ========= ========== =========
EB_DEPTH   skew      view       threshold
========== ========= ========== =========
8          4 blocks  5          7
12         8 blocks  9          11
========== ========= ========== =========

A word is lost only when word ``n`` is written while word ``n - EB_DEPTH`` is
unread. At least two lane cycles (5,119 ps) before that write, the write
position already counted ``n - 1`` words, which against a read position of at
most ``n - EB_DEPTH`` is a view of ``EB_DEPTH - 1``. The table below adds up
the delay until the overflow register holds it.

============================================== =========
step                                           ps, most
============================================== =========
write pointer register to first stage          500
capture by the first stage                     853
second stage                                   853
``write_position_core``                        853
``overflow``                                   853
total                                          3,913
============================================== =========

Overflow is therefore registered 1.2 ns before the overwrite, and the
realignment one core cycle later, so a word read from the overwritten slot
enters a lane path that is already restarting. A lane that stops brings its
port out of alignment when the other lanes' views reach ``EB_DEPTH - 1``.

4 Hold pipeline depth
=====================

The first beat of a 64-byte frame waits for the parse of its four beats, the
hashes, the slot and the lookup. The table below adds up that wait at line
rate.

========================================= =========
step                                      cycles
========================================= =========
fourth beat stored after the first        5
parse, key and hashes to ``lkup_valid``   5
slot wait, up to (odd ports)              4
request to decision on the egress pins    8
total                                     22
========================================= =========

The lanes deliver at most two beats every three cycles, so about 15 beats
arrive in 22 cycles. The 32-beat store leaves 17 beats, about 25 cycles, for
bank conflicts of 4 cycles each and for ``eg_ready`` at 0, so six conflicts
are absorbed at line rate. A frame is admitted only while fewer than 8 frames
are held and fewer than 4 requests wait. Otherwise it is not sent and counts
in ``HOLD_OVERFLOWS``. Eight frames of four beats fill the store, and the
queue then never overflows. A beat that finds the store full cuts its frame
as section 4.3 of the interface specification states.

Frame tags count from 0 after the core reset and continue across a
realignment. Every admitted frame is looked up, including a frame cut short,
so every frame in the store gets its decision. A decision is accepted only
when a request is outstanding and its tag is that of the oldest one.

5 Resets
========

Each lane's ``laneL_rst_n`` and ``core_rst_n`` pass through their own
``lad_reset_sync``. Every other flip-flop with a reset uses it synchronously.
Storage slots, data registers and ``lad_sync`` stages have no reset, because
a valid flag qualifies each of them. The table below gives what each reset
alone does inside the partition.

=============== ==============================================================
reset           effect
=============== ==============================================================
``laneL_rst_n`` The lane's active flag falls at once. Two lane cycles later
                its write pointer is cleared, after the core has seen the flag
                fall. While the core sees the lane inactive it sets its read
                pointer to the synchronized write pointer each cycle and
                discards the lane, and the port realigns.
``core_rst_n``  The core side, registers and counters return to their reset
                values and ``sp_restart`` is 1. The read pointers stay put for
                the first 12 cycles of the reset and then follow the write
                pointers.
                The core becomes active 8 cycles after the reset ends, and
                ``sp_restart`` falls 4 cycles after it ends. The port then
                realigns.
=============== ==============================================================

6 Decided rules
===============

The interface specification leaves these points open, and the partition uses
the rules below.

* Loss of block or marker lock realigns the port only while it is gathering or
  aligned. While searching, each lane relocks alone.
* ``REALIGNS`` counts losses of alignment of an aligned port.
* A counter write clears the counter, and an event in the same cycle is
  counted after the clear.
* Register writes take effect at the end of the cycle after ``reg_valid``.
* ``AM_INTERVAL`` is sampled while the port is searching.
* ``sp_restart`` counts its 4 cycles from the end of the partition's
  synchronized reset, two core cycles after ``core_rst_n`` rises.
* Unused bytes of the last beat are 0.
