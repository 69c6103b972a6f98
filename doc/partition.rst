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

Each lane is a three-stage path that moves as a whole on its own advance
signal: the buffer's word register, the aligned block and the head register.
Block lock keeps the previous word, so the aligned block is a 66-bit slice of
a 132-bit window chosen by a 7-bit offset. The header bits at the offset are
checked in the same cycle, so a slip applies to the next word. Marker lock
compares ``M0`` to ``M2`` and their complements, and counts blocks from the
last marker. It marks the head block that sits at the expected marker place.

The deskew unit has three states. In the search state every lane runs freely
and relocks on its own. Once the four lanes have marker lock with four
different lane numbers, each lane stops at its next marker. A lane that stops
lets its marker go when another lane has passed a marker less than half an
interval ago, because that lane will stop at the next round. When all four
heads are markers, the round is removed and the port is aligned. From then on
a round of four blocks is taken only when all four heads are valid and the
decoder has a free round buffer, and marker rounds are removed. A round in
which only some heads are markers loses alignment.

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
``EB_DEPTH`` 66-bit slots, each with its own ``lad_clock_gate``. A full buffer
drops the word rather than overwrite one. The core reads the slot that its
read pointer selects once the synchronized write pointer shows the word.

Both pointers count through ``2 x EB_DEPTH`` positions coded as the middle
codes of the reflected Gray code of ``2^W`` with ``W = ceil(log2(2 x
EB_DEPTH))``. Position ``p`` has code ``g(p + 2^(W-1) - EB_DEPTH)`` with
``g(i) = i xor (i >> 1)``. The code is symmetric about its middle, so the last
and first positions differ in one bit and exactly one bit changes at every
step. The table below gives the widths.

========== ======= ============ ==================
EB_DEPTH   W       codes used   code offset
========== ======= ============ ==================
8          4       16           0
9          5       18           7
10         5       20           6
11         5       22           5
12         5       24           4
========== ======= ============ ==================

Each write pointer crosses to the core in ``u_wr_gray_sync`` and each read
pointer to its lane in ``u_rd_gray_sync``, one ``lad_sync`` each, which makes
eight Gray buses a partition. The lane's activity crosses in
``u_lane_active_sync`` and the core's in ``u_core_active_sync``.

3.2 Skew tolerance and overflow
-------------------------------

A word takes one lane cycle and up to four core cycles to show at the core,
about two blocks, and the lane path holds up to two more. The skew tolerance
is therefore ``EB_DEPTH - 4`` blocks, 4 blocks at the default depth. The core
reports overflow when its view of the occupancy reaches ``EB_DEPTH``, which
happens when another lane of the port has stopped. Overflow is a loss of
alignment.

Skew beyond the tolerance is not always seen as overflow. A lane-side write
that finds the buffer full is dropped before the core's delayed view of the
occupancy reaches ``EB_DEPTH``, so at 5 blocks of skew damaged frames can pass
without a realignment. This was seen in simulation of the partition and is an
open weakness of the design, not a case of normal operation.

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
                the first 12 cycles of the reset, long enough for every lane
                to see the core inactive, and then follow the write pointers.
                The core becomes active 8 cycles after the reset ends, and
                ``sp_restart`` falls 4 cycles after it ends. The port then
                realigns.
=============== ==============================================================

The lane side checks for a full buffer only while it sees the core active.
Before that it writes freely, and the core follows its write pointer.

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
