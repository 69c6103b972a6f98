=======================================
Oyapock-LAD interface and register map
=======================================

1 Scope
=======

This document gives what is seen at the ports and registers of the block
``oyapock_lad`` and of its port partition ``lad_port``: every port, the data
formats, the register map, the behaviour of each reset and the outcome
wherever two requests can meet on one address or resource. It is complete
enough to write a testbench from. Unit structure and the derivation of sizes
and budgets are in the Oyapock-LAD specification.

Bit 0 of a field is its least significant bit. A byte of a 128-bit beat or of
a 64-bit block payload is numbered from 0, and byte ``k`` occupies bits
``8k+7`` to ``8k``. Byte 0 is the first byte on the wire.

2 Block ports
=============

2.1 Clocks, resets and test
---------------------------

The block has the clock, reset and test ports below. ``P`` is the port number
0 to 7 and ``L`` the lane number 0 to 3.

================== ===== ======= ============================================
port               dir   width   function
================== ===== ======= ============================================
``core_clk``       in    1       core clock, 1.171875 GHz (853.333 ps)
``core_rst_n``     in    1       core domain reset, active low
``csr_rst_n``      in    1       CSR domain reset, active low
``pbuf_clk``       in    1       pass-through clock, 1.0 GHz
``pP_laneL_clk``   in    1       recovered clock of one lane, 390.625 MHz
``pP_laneL_rst_n`` in    1       reset of one lane, active low
``csr_phase``      out   1       1 in the core cycle before each rising edge
                                 of the CSR clock
``scan_en``        in    1       scan shift enable
``test_mode``      in    1       test mode, 0 in functional operation
``scan_in``        in    71      scan chain inputs (section 2.7)
``scan_out``       out   71      scan chain outputs (section 2.7)
================== ===== ======= ============================================

The CSR clock is made on the block by dividing ``core_clk`` by two. Its rising
edges fall on every second rising edge of ``core_clk``, and ``csr_phase`` is 1
in the core cycle that ends with one of them. The AXI4-Lite ports are sampled
and driven on the CSR clock, so logic outside follows them by ``csr_phase``.
In test mode the CSR clock equals ``core_clk``.

2.2 Lanes
---------

Each port has four lanes, each on its own recovered clock. A lane word is
sampled on the rising edge of ``pP_laneL_clk`` when ``pP_laneL_valid`` is 1.

==================== ===== ======= ==========================================
port                 dir   width   function
==================== ===== ======= ==========================================
``pP_laneL_block``   in    66      66-bit word from the SerDes
``pP_laneL_valid``   in    1       1 when ``pP_laneL_block`` holds a word
==================== ===== ======= ==========================================

Lane words are in transmission order, with bit 0 first, and carry no block
alignment: the block finds the sync headers itself (section 4.1). A lane clock
that runs faster than the far end's block rate delivers cycles with
``pP_laneL_valid`` at 0.

2.3 Egress
----------

Each port sends its frames to the egress crossbar as a valid/ready stream on
``core_clk``. A beat is transferred in a cycle in which ``pP_eg_valid`` and
``pP_eg_ready`` are both 1.

====================== ===== ======= ========================================
port                   dir   width   function
====================== ===== ======= ========================================
``pP_eg_data``         out   128     16 frame bytes, byte 0 first
``pP_eg_valid``        out   1       a beat is offered
``pP_eg_ready``        in    1       the egress crossbar takes the beat
``pP_eg_sop``          out   1       first beat of a frame
``pP_eg_eop``          out   1       last beat of a frame
``pP_eg_empty``        out   4       unused bytes at the top of the last beat
``pP_eg_error``        out   1       the frame is damaged or cut (last beat)
``pP_eg_decision``     out   16      decision (section 3.4), on the first beat
====================== ===== ======= ========================================

Once ``pP_eg_valid`` is 1 the beat and its side signals stay unchanged until
the beat is taken. ``pP_eg_empty`` and ``pP_eg_error`` are meaningful on the
last beat and 0 on the others. ``pP_eg_decision`` is meaningful on the first
beat and 0 on the others. A frame of one beat has ``pP_eg_sop`` and
``pP_eg_eop`` both 1. Frames leave a port in the order in which they arrived
on its lanes, and every frame that started is ended by a beat with
``pP_eg_eop`` at 1, except across a core reset (section 6.2).

2.4 Spill
---------

A frame whose decision carries the spill flag (section 3.4) is announced to the
packet buffer with one spill descriptor, which spends one credit. The port is
on ``core_clk``.

==================== ===== ======= ==========================================
port                 dir   width   function
==================== ===== ======= ==========================================
``pP_sp_valid``      out   1       one descriptor in this cycle
``pP_sp_desc``       out   24      descriptor (section 3.5)
``pP_sp_credit``     in    1       one credit returned in this cycle
``pP_sp_restart``    out   1       the credit count starts again from zero
==================== ===== ======= ==========================================

``pP_sp_valid`` is 1 for exactly one cycle for each descriptor, and is only 1
when the port holds at least one credit. The descriptor is sent, and the
credit count checked, when the frame's first beat leaves the hold pipeline, at
the latest in the first cycle in which that beat is offered on the egress
stream. The credit count is 0 after reset and counts at most 31. Rules for the
credit count:

* In a cycle with ``pP_sp_valid`` and ``pP_sp_credit`` both 1, the count is
  unchanged.
* A credit returned at a count of 31 in a cycle without a descriptor is lost
  and counted in the port's ``CREDIT_ERRORS`` register.
* ``pP_sp_restart`` is 1 while the core domain is in reset and for 4 cycles
  after it leaves reset. While it is 1, ``pP_sp_credit`` is ignored and no
  descriptor is sent.
* On ``pP_sp_restart`` the packet buffer cancels every credit that it has
  granted and not yet seen spent. After ``pP_sp_restart`` returns to 0, it
  grants one credit for each free descriptor slot, and from then on one credit
  for each slot that it frees.
* Every credit that the packet buffer sends before it sees ``pP_sp_restart``
  rise must reach the port while ``pP_sp_restart`` is still 1. The shortest
  restart lasts 36 core cycles, which bounds the packet buffer's round trip.

A spilled frame that finds the count at 0 is sent on the egress stream with
the drop flag set, sends no descriptor and is counted in ``SPILL_DROPS``,
because the lanes cannot be stopped.

2.5 Configuration (AXI4-Lite)
-----------------------------

The configuration port is an AXI4-Lite slave with 32-bit data and a 16-bit
byte address, on the CSR clock and ``csr_rst_n``.

================ ===== ======= ==============================================
port             dir   width   function
================ ===== ======= ==============================================
``axi_awaddr``   in    16      write address
``axi_awprot``   in    3       ignored
``axi_awvalid``  in    1
``axi_awready``  out   1
``axi_wdata``    in    32
``axi_wstrb``    in    4       must be ``1111``
``axi_wvalid``   in    1
``axi_wready``   out   1
``axi_bresp``    out   2       ``00`` OKAY or ``10`` SLVERR
``axi_bvalid``   out   1
``axi_bready``   in    1
``axi_araddr``   in    16      read address
``axi_arprot``   in    3       ignored
``axi_arvalid``  in    1
``axi_arready``  out   1
``axi_rdata``    out   32
``axi_rresp``    out   2       ``00`` OKAY or ``10`` SLVERR
``axi_rvalid``   out   1
``axi_rready``   in    1
================ ===== ======= ==============================================

The slave handles one access at a time. A write is taken when both
``axi_awvalid`` and ``axi_wvalid`` are 1, and ``axi_awready`` and
``axi_wready`` are 1 together in that cycle. When a write and a read are both
pending in the same cycle, the write is taken first. The response follows when
the register has been written or read. These accesses are answered with SLVERR
and change nothing: an address outside section 5, a write with ``axi_wstrb``
other than ``1111``, and an access that was under way on the register bus when
the core domain entered reset. A read answered with SLVERR returns 0. An
offset of a port window without a register reads 0 with OKAY and ignores
writes. The low two address bits are ignored.

2.6 Pass-through bus
--------------------

The packet-buffer bus crosses the block through exactly two pipeline stages on
``pbuf_clk``. ``pt_out`` is ``pt_in`` two rising edges of ``pbuf_clk`` later,
bit for bit. The stages have no reset. Bits 527 to 512 are the bus's control
bits and bits 511 to 0 its data. The packet buffer holds the control bits at 0
while it is in reset, so two cycles of that clear both stages.

========== ===== ======= ========================================
port       dir   width   function
========== ===== ======= ========================================
``pt_in``  in    528     bus from the west, on ``pbuf_clk``
``pt_out`` out   528     bus to the east, on ``pbuf_clk``
========== ===== ======= ========================================

2.7 Scan
--------

Scan chains are stitched after synthesis. In the RTL ``scan_out`` is 0. The
chains are numbered as below.

================= ===========================================================
bits              chain
================= ===========================================================
``8P+L``          port P, lane L domain (``L`` 0 to 3)
``8P+4+c``        port P, core domain chain ``c`` (0 to 3)
64 to 67          top, core domain
68                top, CSR domain
69, 70            top, pass-through domain
================= ===========================================================

In shift mode (``test_mode`` and ``scan_en`` at 1) every clock runs at 200 MHz,
and each chain shifts on its own domain's clock. No chain ends on the first
stage of a synchronizer.

3 Data formats
==============

3.1 Lane blocks
---------------

Once aligned, a 66-bit block has its sync header in bits 1 to 0 and its
payload in bits 65 to 2. Payload byte ``k`` is block bits ``8k+9`` to
``8k+2``. Header ``10`` (bit 1 set) is a data block, and header ``01`` a
control block whose payload byte 0 is the block type. Headers ``00`` and
``11`` are invalid.

The four lanes of a port carry one 64b/66b stream in the manner of IEEE 802.3
Clause 82 (40GBASE-R). The stream is scrambled by the self-synchronizing
scrambler ``1 + x^39 + x^58`` over the payloads, and its blocks are dealt to
PCS lanes 0, 1, 2, 3 in turn. Each PCS lane carries an alignment marker every
``AM_INTERVAL`` blocks (section 5.2). A marker is a control block that is not
scrambled and does not advance the scrambler. Its payload bytes are
``M0 M1 M2 BIP3 ~M0 ~M1 ~M2 ~BIP3``, with the values below for each PCS lane.
The block checks ``M0``, ``M1``, ``M2`` and their complements and ignores both
BIP bytes. The four lanes carry their markers in the same round, so a round of
four markers is removed from the stream.

=========== ====== ====== ======
PCS lane    M0     M1     M2
=========== ====== ====== ======
0           0x90   0x76   0x47
1           0xF0   0xC4   0xE6
2           0xC5   0x65   0x9B
3           0xA2   0x79   0x3D
=========== ====== ====== ======

A PCS lane can arrive on any physical lane of its port. The block reorders the
lanes by the lane number that their markers give.

3.2 Frames
----------

The block decodes these block types, and treats any other control block as
idle between frames and as an error inside one.

========= =================================================================
type      meaning
========= =================================================================
0x1E      eight idle characters
0x78      start: ``/S/`` in byte 0, then seven bytes of preamble and SFD
0x87      terminate with no data byte
0x99      terminate after 1 data byte
0xAA      terminate after 2 data bytes
0xB4      terminate after 3 data bytes
0xCC      terminate after 4 data bytes
0xD2      terminate after 5 data bytes
0xE1      terminate after 6 data bytes
0xFF      terminate after 7 data bytes
========= =================================================================

A frame's first byte is byte 0 of the block after its start block. The egress
beats carry the frame from its destination address to the end of its FCS, 16
bytes a beat, byte 0 first. The FCS is not checked. Data and terminate blocks
outside a frame are ignored. A frame that ends before its first data byte is
not sent and is counted in no register.

A frame is ended with ``pP_eg_error`` at 1 when a control block other than
terminate, an invalid sync header or a start block arrives inside it. A frame
so ended keeps the beats already sent and ends on the last byte before the
damaged block. A start block inside a frame also starts a new frame. A frame
is also ended with ``pP_eg_error`` at 1 by the loss of alignment of its port
(section 4.1) and by the loss of beats in the hold pipeline (section 4.3).

3.3 Flow key and hashes
-----------------------

The parser reads only the first 64 bytes of a frame. A byte beyond the end of a
shorter frame reads as 0. Up to two VLAN tags are skipped, each with TPID
0x8100, 0x88A8 or 0x9100. The EtherType after them selects the key. The LAG
group of the frame is the low seven bits of the outer tag's VLAN ID, or
``DEFAULT_GROUP`` (section 5.2) for an untagged frame.

The flow key is 40 bytes ``K[0]`` to ``K[39]``, all 0 unless set below.

===================== ==========================================================
frame                 key
===================== ==========================================================
IPv4 (0x0800)         ``K[0]`` = 4, ``K[1]`` protocol, ``K[14..17]`` source
                      address, ``K[30..33]`` destination address, ports
IPv6 (0x86DD)         ``K[0]`` = 6, ``K[1]`` next header, ``K[2..17]`` source
                      address, ``K[18..33]`` destination address, ports
any other EtherType   ``K[0]`` = 0, ``K[2..7]`` destination MAC, ``K[8..13]``
                      source MAC, ``K[14..15]`` EtherType
===================== ==========================================================

Multi-byte fields keep their wire order, first byte at the lower index. The
ports are ``K[34..35]`` source port and ``K[36..37]`` destination port. They
are set only when the protocol is TCP (6) or UDP (17), both port fields lie
within the first 64 bytes, and, for IPv4, the frame is no fragment (MF 0 and
fragment offset 0). The IPv4 ports follow the header at ``4 x IHL`` bytes, and
IPv6 extension headers are not followed.

Two hashes are taken over ``K[0]`` to ``K[39]``, first byte first and each
byte most significant bit first, without reflection or final inversion:

* flow hash: CRC-32, polynomial 0x04C11DB7, initial value 0xFFFFFFFF; its low
  12 bits are the flow index.
* member hash: CRC-16, polynomial 0x1021, initial value 0xFFFF.

3.4 Decision
------------

The 16-bit decision on the first beat of each frame has these fields.

======= ============== ======================================================
bits    field          meaning
======= ============== ======================================================
4:0     ``port``       egress port of the chosen member
7:5     ``member``     member index within the LAG group
9:8     ``rate``       rate class of the member (section 3.6)
10      ``spill``      the frame goes to the store path
11      ``drop``       spilled frame without credit, to be dropped
12      ``repick``     the member was chosen anew for this frame
13      ``none``       the group has no live member, to be dropped
14      ``parity``     the flowlet entry failed its parity check
15      ``waited``     the request waited at least once for a later slot
======= ============== ======================================================

With ``none`` at 1 the fields ``port`` to ``spill`` are 0.

3.5 Spill descriptor
--------------------

============ ===============================================================
bits         field
============ ===============================================================
7:0          egress port of the frame's member, zero-extended
19:8         flow index
23:20        frame tag (section 4.4)
============ ===============================================================

3.6 Member map word
-------------------

The member map holds one 64-bit word for each of the 128 LAG groups, one byte
for each of eight members; member ``m`` is in bits ``8m+7`` to ``8m``.

======= ============ =========================================================
bits    field        meaning
======= ============ =========================================================
4:0     ``port``     egress port
6:5     ``rate``     0: 25 Gb/s, 1: 50 Gb/s, 2: 100 Gb/s, 3: 200 Gb/s or more
7       ``live``     the member may carry traffic
======= ============ =========================================================

A member is slow when its rate class is 0 or 1 (below 100 Gb/s).

3.7 Flowlet entry
-----------------

The flowlet table holds 4,096 entries in eight banks of 256 words, two
entries a word. Flow index ``i`` selects bank ``i[2:0]``, word ``i[10:3]`` and
entry ``i[11]``. Entry 0 is in bits 31 to 0 of the word and entry 1 in bits
63 to 32.

======= ============ =========================================================
bits    field        meaning
======= ============ =========================================================
2:0     ``member``   member index
18:3    ``time``     last-seen time, in timer ticks
25:19   ``group``    LAG group that owns the entry
26      ``valid``    the entry holds a flow
27      ``spill``    the flow was spilled at its last pick
28      ``parity``   even parity over bits 28 to 0
31:29   0
======= ============ =========================================================

4 Behaviour
===========

4.1 Lane alignment
------------------

Each lane takes block lock as in IEEE 802.3 Clause 82: 64 valid sync headers
in a row give lock, and 65 invalid headers within a window of 1,024 lose it.
Without lock the search moves by one bit after each invalid header. With block
lock a lane takes marker lock on two markers of the same lane number
``AM_INTERVAL`` blocks apart, and loses it after four markers in a row that are
missing or wrong. The port is aligned once all four lanes have marker lock
with four different lane numbers and the lanes have been deskewed on their
markers. The lane-skew tolerance is ``EB_DEPTH - 4`` blocks between the
earliest and the latest lane. Skew is the difference in arrival time at the
lane inputs of the blocks of one round, at any bit offset of the lane words
and any phase of the lane clocks, as IEEE 802.3 measures it.

The port loses alignment, drops every lane's block and marker lock and starts
again when any of these happens: a lane loses block or marker lock, a round
of lane heads holds its lane's marker on some lanes only, a lane's elastic
buffer overflows, a lane enters reset, or the core domain is reset.
A frame in progress is then ended with ``pP_eg_error`` at 1 on its last kept
beat, and the loss is counted in ``REALIGNS``. Frames already held are still
sent, and no frame starts until the port is aligned again. A lane that slips
by a block while it keeps block lock is found at the first marker round after
the slip, so frames received before that round can leave damaged without
``pP_eg_error``.

A lane's elastic buffer overflows when the core has not read it for as long as
the buffer holds, which happens when another lane of the port stops. The
core side detects it from the pointers, so a lane whose clock stops or whose
``pP_laneL_valid`` stays 0 brings its port out of alignment within about
``EB_DEPTH`` blocks of the other lanes.

4.2 Lookups
-----------

Each frame admitted to the hold pipeline (section 4.3) is looked up once, when
its first 64 bytes have been parsed or its end has arrived, whichever is
first. A frame that ends within its first 64 bytes, cut or damaged, is looked
up on the bytes kept, the rest reading as 0. The top completes up to two
lookups a cycle. A lookup reads the frame's flowlet entry and its group's
member map word, picks the member and writes the entry back. The pick among
the live members ``live`` (an 8-bit mask) of the group, with member hash
``h``, is:

* ``n`` = number of ones in ``live``; if ``n`` is 0 the decision is ``none``;
* ``k`` = ``(h x n) >> 16``;
* the member is the index of the ``k``-th one of ``live``, counting from bit 0
  and from ``k`` = 0.

The age of an entry is ``(now - time) mod 65536`` in timer ticks, where
``now`` is the timer (section 5.1). An entry is expired when its age is greater
than ``GAP``, or than ``GAP_LONG`` if its spill bit is set. A read that fails
its parity check is taken as an entry that is not valid, and is counted. For a
frame of group ``g`` the outcome is:

================================================ ==============================
entry                                            outcome
================================================ ==============================
valid, group ``g``, not expired, member live     keep member and spill bit;
                                                 time = ``now``
valid, group ``g``, not expired, member not live pick; spill = old spill or
                                                 new member slow; time =
                                                 ``now``
valid, group ``g``, expired                      pick; spill = new member
                                                 slow; time = ``now``
valid, other group, not expired                  pick for this frame, spill =
                                                 new member slow; entry
                                                 unchanged
not valid, or other group and expired            pick; spill = new member
                                                 slow; group = ``g``, time =
                                                 ``now``
================================================ ==============================

A decision with ``none`` leaves the entry unchanged. A rate-class change in the
member map therefore applies to a flow only from its next pick, and a spilled
flow keeps its spill bit across a member failure until it has been idle for
``GAP_LONG``, so that it cannot overtake its own frames in the store path.
``GAP_LONG`` must be at least the packet buffer's longest drain time for a
slow member, in timer ticks.

Lookups are slotted in frames of four core cycles. In slot ``s`` of frame
``f``, lookup lane 0 serves port ``2s`` and lane 1 serves port
``2((s - f) mod 4) + 1``, so every port has one slot in each frame and the
odd ports change partner from frame to frame. When both lanes' requests are
on one bank in the same cycle, a request that has waited is given the bank
ahead of one that has not, and lane 0 is given it otherwise. A request waits
for its port's next slot, as a counted conflict, when the other lane was given
the same bank in the same cycle, when its bank's write queue is full, or when
its word was given to the scrub in the two cycles before. A bank's queue counts as full
when its queued write-backs plus the reads already given the bank and not yet
written back reach four. The top holds up to two requests of each port in
arrival order, and holds ``lkup_ready`` at 0 in a port's slot only while it
holds two requests of that port. In each slot of a port the
oldest request of that port not yet given a lane is offered, except that in
the second of two adjacent slots of an odd port the request offered in the
first is passed over and the next one is offered. That next request waits
whenever the request passed over waited. A request waits in every slot of its
port in which it is not given a lane, from the slot of its transfer on. Only
the waits for the conflicts above are counted, and the decision of a request
that waited at least once carries ``waited``. A request of a port is decided
before any later request of that port. A request given a lane in the slot of
its transfer has its decision on ``pP_eg_decision`` 8 core cycles after that
slot, and each wait delays it by the distance to the port's next slot, which
is 4 cycles for an even port and 1 or 5 cycles for an odd port.

A bank completes at most one lookup in two cycles, a read and a write-back,
so one bank carries at most three ports at line rate. Traffic beyond that makes
requests wait until hold pipelines overflow (section 4.3). Because a request
that has waited goes first, a port is never refused twice in a row for a
fresh request of the other lane, whichever lane serves it.

Lookups of one word, on one entry (section 3.7) or on its two entries, can be
given in consecutive cycles, so flows on one entry or one word wait for each
other only as flows on two words of one bank do.

The table is single-ported and has no write mask, so every lookup writes its
whole word back. Write-backs wait in a queue of four words for each bank and
are written in cycles in which the bank is not read. A read whose word is in
the queue, or is being written back, takes that data, so every read sees the
latest write-back formed before it. A lookup given one or two cycles after
another lookup on its word reads the word before that lookup's write-back is
formed. It takes both entries from the nearer such write-back, so it decides
on the entry as every earlier lookup left it, and no write-back undoes
another.

4.3 Hold pipeline and egress
----------------------------

A frame is held in the port's hold pipeline until its decision returns, then
sent with the decision on its first beat. The hold pipeline holds 32 beats.
When it has no room for a beat, because the decision is late or
``pP_eg_ready`` has been 0 too long, the rest of the frame being written is
discarded, the frame is ended with ``pP_eg_error`` at 1 on its last beat that
was kept, and the loss is counted in ``HOLD_OVERFLOWS``. A frame of which no
beat was kept is not sent at all and is counted in the same register. A frame
is also not admitted while 8 frames are held or 4 requests wait, and is then
not sent and is counted in ``HOLD_OVERFLOWS``.

4.4 Frame tags
--------------

Each frame that is looked up gets a 4-bit tag, the next value of its port's
count, which starts at 0 after a core reset and continues across losses of
alignment. The tag travels with its lookup and comes back with its decision. A
frame cut by a loss of alignment keeps its lookup, so every request is
answered by its own decision and tags are never reused while a decision is
outstanding. A decision whose tag is not that of the oldest frame waiting for
one, or that comes with no frame waiting, is discarded.

4.5 Member-map writes
---------------------

A member-map write is staged as a whole 64-bit word and written to both
copies in one cycle in which neither lookup lane is given a request. If no
such cycle comes within 16 cycles, the write takes the next cycle, and the
requests of that cycle wait for their next slot as counted conflicts
(``MAP_FORCED``). A lookup sees the map either wholly before or wholly after
a write.

4.6 Scrub and initialization
----------------------------

After the core domain leaves reset the top clears every flowlet word and every
member-map word (all members not live) in 256 cycles. ``lkup`` requests and
member-map writes wait until it is done, and ``INIT_DONE`` then reads 1. A
background scrub then reads one word every 16 core cycles, in a cycle in which
its bank is free, and writes it back with every expired entry made not valid.
It visits all 2,048 words in 32,768 cycles, so with the default tick an entry
older than ``GAP_LONG`` is cleared well within half a wrap of the timer.

5 Register map
==============

Addresses are byte addresses on the AXI4-Lite port. Registers are 32 bits.
Bits not listed read 0 and ignore writes. Counters are 32 bits, stop at
0xFFFFFFFF and clear on any write.

5.1 Top registers
-----------------

The top's registers are in the core domain and are reset by ``core_rst_n``,
except the three staging registers ``MAP_GROUP``, ``MAP_DATA_LO`` and
``MAP_DATA_HI``. These are held in the CSR front (configuration chapter,
sections 3.2 and 6), so ``csr_rst_n`` clears them and a core reset alone keeps
them.

======= ===================== ===== ========== ==============================
address name                  type  reset      function
======= ===================== ===== ========== ==============================
0x0000  ``ID``                RO    0x4C414401 block identifier
0x0004  ``STATUS``            RO    0          bit 0 ``INIT_DONE``
0x0008  ``TIMER_TICK``        RW    63         bits 15:0, timer advances every
                                               ``TIMER_TICK + 1`` core cycles
0x000C  ``GAP``               RW    16         bits 15:0, idle gap in ticks
0x0010  ``GAP_LONG``          RW    256        bits 15:0, idle gap of a spilled
                                               entry in ticks
0x0014  ``TIMER``             RO    0          bits 15:0, ``now``
0x0018  ``LOOKUPS``           RC    0          decisions returned
0x001C  ``CONFLICTS``         RC    0          waits for a bank, the scrub's
                                               word, a full queue or a map
                                               write
0x0020  ``REPICKS``           RC    0          decisions with ``repick``
0x0024  ``MAX_LATENCY``       RC    0          bits 7:0, longest latency in core
                                               cycles of a lookup that never
                                               waited, to ``pP_eg_decision``
0x0028  ``PARITY_ERRORS``     RC    0          entries read with bad parity
0x002C  ``MAP_FORCED``        RC    0          member-map writes that took a
                                               cycle
0x0040  ``MAP_GROUP``         RW    0          bits 6:0, group to write
0x0044  ``MAP_DATA_LO``       RW    0          member-map word bits 31:0
0x0048  ``MAP_DATA_HI``       RW    0          member-map word bits 63:32; a
                                               write commits the staged word
======= ===================== ===== ========== ==============================

``MAX_LATENCY`` counts from the cycle in which the request was presented in
its slot to the cycle in which the decision stands on ``pP_eg_decision``,
taking the partition's last stage as its fixed one cycle. The response to a
write of ``MAP_DATA_HI`` is sent once both copies are written. A request that
waits only behind an older request of its own port is not counted in
``CONFLICTS``, but its decision carries ``waited``. ``MAP_GROUP``,
``MAP_DATA_LO`` and ``MAP_DATA_HI`` read back the staged values, not the map.

5.2 Port registers
------------------

Port ``P`` has a window of 64 words at ``0x1000 + 0x100 x P``. Its registers
are in the partition, in the core domain, and are reset by ``core_rst_n``.

======= ===================== ===== ========= ==============================
offset  name                  type  reset     function
======= ===================== ===== ========= ==============================
0x00    ``CTRL``              RW    0         bits 6:0 ``DEFAULT_GROUP``
0x04    ``AM_INTERVAL``       RW    16384     bits 15:0, blocks between
                                              markers on a lane
0x08    ``STATUS``            RO    0         bits 3:0 block lock of each
                                              physical lane, bits 7:4 marker
                                              lock, bit 8 aligned, bit 9
                                              ``pP_sp_restart``, bits 14:10
                                              credit count
0x0C    ``LANE_MAP``          RO    0         bits 2L+1:2L, PCS lane on
                                              physical lane L
0x10    ``FRAMES``            RC    0         frames ended on egress
0x14    ``ERROR_FRAMES``      RC    0         frames ended with error
0x18    ``SPILLS``            RC    0         descriptors sent
0x1C    ``SPILL_DROPS``       RC    0         spilled frames without credit
0x20    ``REALIGNS``          RC    0         losses of alignment
0x24    ``HOLD_OVERFLOWS``    RC    0         frames cut or lost in the hold
                                              pipeline
0x28    ``CREDIT_ERRORS``     RC    0         credits returned at a count of
                                              31
======= ===================== ===== ========= ==============================

An ``AM_INTERVAL`` below 16 is taken as 16 and reads back as written. A write
changes the marker interval of a lane from its next marker search, so the port
should be realigned after it.

6 Resets
========

6.1 Reset ports and lengths
---------------------------

Every reset is active low, asserted asynchronously and released synchronously
to its own clock on the block. Each clock must run while its reset is
asserted. The minimum lengths below cover every synchronizer, pipeline and
handshake that a reset must clear.

================== ============================ =============================
reset              clears                       minimum length
================== ============================ =============================
``core_rst_n``     core domain of top and all   32 core cycles
                   partitions
``csr_rst_n``      AXI4-Lite slave state        8 CSR cycles (16 core cycles)
``pP_laneL_rst_n`` write side of one lane's     8 cycles of its lane clock
                   elastic buffer
================== ============================ =============================

The pass-through stages have no reset, so that a word sent in the first cycle
after the packet buffer leaves its own reset is never lost.

6.2 Each reset alone
--------------------

``core_rst_n`` alone returns the top and the core side of every partition to
their reset state. The registers of sections 5.1 and 5.2 return to their reset
values, except ``MAP_GROUP``, ``MAP_DATA_LO`` and ``MAP_DATA_HI``, which keep
theirs. The member map and flowlet table are cleared afresh (section 4.6).
From the first rising edge of ``core_clk`` after it is asserted until it is
released, ``pP_eg_valid`` and ``pP_sp_valid`` are 0, ``pP_sp_restart`` is 1
and lane words are discarded. A frame in progress on the egress stream is not
ended; the egress crossbar shares ``core_rst_n`` and ends it. The AXI4-Lite
port takes no access while the core domain is in reset, and an access that was
under way on the register bus is answered with SLVERR. Each port realigns
after the reset.

``csr_rst_n`` alone resets the AXI4-Lite slave. The configuration and the
traffic are unaffected, except that a member-map word being staged is lost.
After the reset the slave keeps its ready outputs at 0 until no register
access is outstanding, and a response to an access from before the reset is
discarded. The first access after the reset is handled normally.

``pP_laneL_rst_n`` alone clears the write side of that lane's elastic buffer.
The lane's reset state reaches the core before its write pointer is cleared.
While the lane is in reset the core holds the lane's read pointer on the
synchronized write pointer and discards what it reads. The port loses
alignment (section 4.1) and realigns after the reset.

A core reset does not reach the lanes. While the core domain is in reset the
core moves each read pointer onto the synchronized write pointer, so it never
reads a stale or repeated block after the reset.

Every reset reaches its domain through a two-stage synchronizer, which
releases the domain on the second rising edge of its clock after the reset
port rises. ``csr_phase`` is the one output that is not held at a reset value
while ``core_rst_n`` is asserted, because the CSR clock keeps running then
(configuration chapter, section 2.2). Its phase is arbitrary until the third
rising edge of ``core_clk`` after the release of ``core_rst_n``.

6.3 Access in the first cycle after a reset
-------------------------------------------

An AXI4-Lite access presented in the first CSR cycle after ``csr_rst_n`` is
released is taken once the slave has no access outstanding, and is answered
normally. An access presented in the first cycle after ``core_rst_n`` is
released is taken and waits until the core domain is out of reset on the
block, which takes at most 8 core cycles. A lane word presented in the first
cycle after ``pP_laneL_rst_n`` is released may be discarded, because the port
realigns after every lane reset.

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given below, with the distance between the two requests in cycles (0 for the
same cycle).

================================== ========= ==================================
case                               apart     outcome
================================== ========= ==================================
two lanes on one bank              0         the request that has waited is
                                             given the bank, else lane 0; the
                                             other waits for its next slot
                                             (conflict)
two lookups on one word            1 or 2    no conflict; the later one takes
                                             both entries from the nearer
                                             earlier write-back
two lookups on one word            3 or more the later one reads the earlier
                                             one's write-back as it enters the
                                             bank's queue or from the queue,
                                             no conflict
lookup and write-back on one bank  0         the read is done; the write waits
                                             in the bank's queue
lookup and full write queue                  the lookup waits for its next slot
                                             (conflict)
scrub and lookup on one bank       0         the lookup is given the bank; the
                                             scrub waits
scrub and lookup on one word       1 or 2    the later one waits, a lookup for
                                             its next slot (conflict); from 3
                                             cycles on as two lookups on one
                                             word; the scrub never makes a
                                             valid, fresh entry invalid
member-map write and lookups                 section 4.5
two AXI accesses                   0         the write first
register write and traffic                   a port register write takes
                                             effect in the cycle after it is
                                             done; ``GAP`` and ``GAP_LONG``
                                             apply to lookups decided after
spill and credit                   0         count unchanged (section 2.4)
credit at count 31, no descriptor            lost and counted
credit during ``pP_sp_restart``              ignored
================================== ========= ==================================

8 Partition ports
=================

The partition ``lad_port`` has the ports below. Lane, egress and spill ports
are those of section 2 without the ``pP_`` prefix (``lane0_block``,
``eg_data``, ``sp_valid`` and so on). Scan ports are ``scan_en``,
``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``, with chains 0 to 3 on
lanes 0 to 3 and chains 4 to 7 on the core clock. The remaining ports connect
to the top and are on ``core_clk``.

====================== ===== ======= ========================================
port                   dir   width   function
====================== ===== ======= ========================================
``core_clk``           in    1
``core_rst_n``         in    1
``lkup_slot``          in    1       the port's slot is in this cycle
``lkup_ready``         in    1       the top takes a request in this slot
``lkup_valid``         out   1       a request is presented
``lkup_flow_hash``     out   12      flow index
``lkup_member_hash``   out   16      member hash
``lkup_group``         out   7       LAG group
``lkup_tag``           out   4       frame tag
``dec_valid``          in    1       a decision is returned
``dec_tag``            in    4       its frame tag
``dec_decision``       in    16      decision, ``drop`` bit 0
``reg_valid``          in    1       register access, one cycle
``reg_write``          in    1       1 for a write
``reg_addr``           in    6       word offset in the port's window
``reg_wdata``          in    32
``reg_ack``            out   1       access done, two cycles after
                                     ``reg_valid``
``reg_rdata``          out   32      read data with ``reg_ack``, else 0
====================== ===== ======= ========================================

A request is transferred in a cycle in which ``lkup_slot``, ``lkup_ready`` and
``lkup_valid`` are all 1. ``lkup_valid`` and the request stay unchanged until
then, and ``lkup_valid``, ``lkup_*`` and ``reg_ack`` come straight from
registers. ``lkup_valid`` and ``reg_ack`` are 0 from the first rising edge of
``core_clk`` after ``core_rst_n`` is asserted until the partition leaves
reset. ``lkup_slot`` and ``lkup_ready`` come from registers in the top. The
decision for a request transferred in cycle 0 stands on ``dec_*`` in cycle 7,
or later by the distance to the port's next slot for each wait, and the
partition's egress register takes it at the end of that cycle, so that it
stands on ``eg_decision`` in cycle 8 when the frame's first beat is at the
head of the hold pipeline and ``eg_ready`` is 1. The partition sets ``drop``
itself. The register bus has one access outstanding at a time.
