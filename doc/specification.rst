=========================
Oyapock-LAD specification
=========================

1 Design
========

Oyapock-LAD is the link-aggregation distributor behind the eight stacking
ports of a stacking Ethernet switch, in the ASAP7 kit at a core clock of
1.171875 GHz. Each stacking port brings four 25.78125 Gb/s 64b/66b lanes from
the SerDes, 100 Gb/s in all. A port partition aligns and decodes the lanes into
a 128-bit frame stream, parses the first 64 bytes of each frame and hashes its
flow. The top looks the flow up in a flowlet table of 4,096 entries, keeps the
flow on its member or picks one anew after an idle gap or a member failure, and
returns a 16-bit decision. The partition releases every frame to the egress
crossbar with its decision on the first beat. A flow whose member is slower
than 100 Gb/s is marked for the store path, and each of its frames is announced
to the packet buffer by a credit-based spill request. A 528-bit packet-buffer
bus crosses the block through two pipeline stages of its own.

The block is hierarchical, with two hardened levels that are signed off
separately.

=============== =============== =========== ================= ===========================================
level           module          instances   planned cells     macros
=============== =============== =========== ================= ===========================================
port partition  ``lad_port``    8           24,000 each       none
top             ``oyapock_lad`` 1           16,000 own        8 x ``fakeram_256x64``, 2 x ``fakeram7_128x64``
=============== =============== =========== ================= ===========================================

What is seen at the ports and registers is given in the Oyapock-LAD interface
and register map, which is part of this specification. The units of each level
are described in the chapters "Port partition", "Lookup path" and
"Configuration and clocks of the top", and the protocol models in "Protocol
models".

2 Rates
=======

The rates below set the clocks and the lookup capacity. A lane carries
25.78125 Gb/s, or 390.625 million 66-bit blocks a second, and four lanes carry
100 Gb/s of payload. The core clock is three times the block rate of one lane,
so the core can read a lane on demand and needs no idle insertion or deletion.
A lane clock that runs faster than the far end delivers a cycle with ``valid``
low.

=================================================== ===================
quantity                                            value
=================================================== ===================
block rate of one lane                              390.625 M/s
core cycles per lane block                          3
frame of 64 bytes with preamble and mean gap of 12  84 bytes, 6.72 ns
core cycles per such frame                          7.875
lookups offered by one port at line rate            0.127 a cycle
lookups offered by eight ports                      1.016 a cycle
lookup capacity, two lanes                          2 a cycle
slots of one port                                   0.25 a cycle
=================================================== ===================

Frames start only at a block boundary, so a 64-byte frame with its start block
and terminate block takes ten or eleven blocks, which deficit idle count keeps
at 10.5 on average.

3 Lookup slots and decision latency
===================================

Lookups are slotted, so that no request waits for a lane. Time is divided into
frames of four core cycles. In slot ``s`` of frame ``f`` lane 0 serves port
``2s`` and lane 1 serves port ``2((s - f) mod 4) + 1``. Every port has one slot
in each frame, so a conflict-free request waits at most three cycles (even
ports) or four cycles (odd ports) for its slot. The odd ports change partner
every frame, so that two flows on one bank share a slot in only one frame of
four.

The decision latency counts from the cycle in which the partition presents its
request in its slot to the cycle in which the decision stands on
``pP_eg_decision``. It is 8 core cycles without a bank conflict, planned as
below. The crossbar and the timer compare cannot take another stage.

===== ======================================================================
cycle stage
===== ======================================================================
0     request on the partition's output register
1     port slice register above the partition
2     lane grant, bank, word and queue checks, SRAM and member-map address
      at the macro pins
3     SRAM read (about 0.22 ns clock to output, typical view), entry and
      bypass select, word match against the later stages, registered
4     entry from a write-back, parity, timer compare, member liveness and
      pick, registered
5     rate check, decision and write-back with its other entry, registered
6     decision to the port slice register, write-back to the bank queue
7     decision on ``dec_*`` at the partition pins
8     decision on the egress register with the frame's first beat
===== ======================================================================

The banks are single-ported and have no write mask, so every lookup writes its
whole word back. The queue of write-backs, the rules that keep every read and
every write-back on the latest data, and the conflict rules are given in the
interface specification, sections 4.2 and 7.

4 Memories
==========

All memories are the kit's macros behind the wrappers ``lad_sram_256x64`` and
``lad_sram_128x64``. ``fakeram7_128x64`` ships no simulation model, and the
kit's model of ``fakeram_256x64`` ORs a write into the old word, so the project
keeps its own models of both. The macros have a typical-corner Liberty view
only. They take a 10% derate, and every figure that rests on them is an
estimate.

=================== =================== ====== ============== ====================
use                 macro               count  size (um)      power for IR (mW)
=================== =================== ====== ============== ====================
flowlet banks       ``fakeram_256x64``  8      16.72 x 42.0   4.0 each
member-map copies   ``fakeram7_128x64`` 2      16.72 x 21.6   2.5 each
=================== =================== ====== ============== ====================

5 Clocks, resets and modes
==========================

The clock names below are the SDC names.

=================== ======================= ============ =========== ==============================
clock               source                  period (ps)  setup unc.  domain
=================== ======================= ============ =========== ==============================
``core_clk``        port ``core_clk``       853.333      25          partitions and top
``csr_clk``         ``core_clk`` gated      1706.667     50          top's AXI4-Lite slave
                    every second cycle
``pbuf_clk``        port ``pbuf_clk``       1000         30          pass-through stages
``pP_laneL_clk``    one port a lane         2559.7       75          write side of one elastic
                                                                     buffer (``laneL_clk`` in the
                                                                     partition)
=================== ======================= ============ =========== ==============================

The lane period is that of 390.625 MHz plus 100 ppm. Hold uncertainty is 10 ps
on every clock. The lane clocks are asynchronous to each other and to the core,
and ``pbuf_clk`` is asynchronous to all. ``csr_clk`` is synchronous to
``core_clk``, and the partitions have no CSR-clock registers. There are two
modes: ``func``, and ``shift``, in which every clock runs at 5 ns with
``test_mode`` and ``scan_en`` at 1.

Every clock domain but the pass-through domain has its own active-low reset,
asserted asynchronously and released synchronously by ``lad_reset_sync``. All
other flip-flops use a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. What each reset alone does and its minimum length are given
in the interface specification, section 6.

The crossings are the 32 Gray pointer buses (the write pointer of each of the
32 lanes), the elastic-buffer words that they qualify, each lane's reset state,
which crosses to the core, and the resets. Every crossing and asynchronous
input is bounded by ``set_max_delay`` of at most 0.5 ns, which is the
source-to-synchronizer limit of the Gray pointers. The bits of one Gray pointer
must reach their first synchronizer within 120 ps of each other.

6 Floorplan
===========

The outline is a rectangle of about 2.5:1 with the long edges north and south.
The partitions stand abutted in one row along the south edge, four west of a
central block (mirrored) and four east of it. The top's own area is the central
block, a band along the north edge, a strip along the south edge and narrow
strips at the west and east ends. Data flows north: lanes enter each partition
on its south edge, and lookups, egress, spill and register pins leave its north
edge.

6.1 Outline
-----------

The die area goal is 160,000 um2: eight partitions at their signed-off outline
and the top's own cells and SRAMs at 52% of the rest. Top run 019 routed
14,554 um2 of cells, taps and SRAMs, which at 52% needs 27,990 um2 of the
top's own area. The central block is as narrow as its three SRAM columns and
their two spines allow (74.16 um), so the die's width is fixed at 619.344 um
by the partitions. The height follows from the die area, and the north band
is what is left above the partitions and the 2.97 um south strip.

Four floorplans at the goal were tried (top run 020) and none reached global
route without overflow. The flow's default die area therefore stays at run
019's outline, 180,766 um2, until one at the goal routes. The regions then
take the following areas, with the outline of the goal's floorplans B and D
of run 020 beside them.

=================== ====================== ============ ============ =================================
region              size (um)              run 021      run 020 B, D holds
=================== ====================== ============ ============ =================================
partitions          8 x 67.392 x 243.78    131,431      131,431      the ports
central block       74.16 x die height      21,625       19,142      SRAMs (6,340 um2), engine, CSR
north band          545.18 x band           24,452        6,199      pass-through stages, port slices
south strip         545.18 x 2.97            1,619        1,619      lane input buffers
end strips          2 x 3.024 x 243.78       1,474        1,474      pass-through pins and buffers
die                 619.344 x height       180,601      159,865
=================== ====================== ============ ============ =================================

The die heights are 291.6 um (band 44.85 um) and 258.12 um (band 11.37 um).

6.2 Horizontal tracks
---------------------

The 528-bit pass-through bus needs about 20 um of M4 and M6, which the top's
own area cannot give at its utilization target. Each partition therefore keeps
a feed-over corridor 24 um high along its north edge, in which it routes
no signal on M4 or M6 and places no M6 strap. The corridor has no rows and
holds no cells, because a cell there would need an M4 landing for each via
from M3 to M5. The partition's own wires cross it on M2, M3 and M5, and its
utilization target applies to the rows below it. M4 stays open to the
partition in a 0.48 um strip along the north edge, where the vias of its
pins land, and its north pins stand six tracks apart, because each pin's net
can leave the corridor only straight down its own track.

Every horizontal top net between the west end and the central block crosses
the partitions over their corridors or in the north band. At the central
block's west edge these are the 528 pass-through bits, 97 nets a port for
the four western ports (63 for lookups and decisions, 34 for register reads),
39 shared register-write nets and three shared controls, 958 in all, and the
same stand at its east edge. The corridor holds no cells, and the routed
partition's own metal in it (113 um2 of M3, 34 um2 of M5 and 4 um2 of M2 in
1,617 um2) is given to the top as obstructions shape by shape. The abstract's
merged obstructions covered most of the corridor's M3 and M5, which left the
top almost no vertical access into it. The tracks at that edge are counted
below. The global router derates every layer by a quarter.

=============== ============== ============== ===================
layer (pitch)   corridor       band, 8.13 um  usable after derate
=============== ============== ============== ===================
M2 (0.036 um)   667            held by rails  500
M4 (0.048 um)   500            169            502
M6 (0.064 um)   375            111            365
total           1,542          280            1,367
=============== ============== ============== ===================

The table counts the band of the goal's first floorplan (8.13 um). The 958
nets take 70% of the usable tracks by this count, yet global route left
21,171 overflow with that band, the nets beside the central block going
round through the south strip, and 166 with an 11.37 um band, in the central
block's logic (top run 020).

The stages are placed for equal slack on the bus's three crossings of the
1,000 ps ``pbuf_clk`` period, 286 ps each, which puts them at x 134.8 um and
541.7 um.

The pass-through pins are on M4 and M6 in the end strips, within the
corridor's height and between the top's M6 strap pairs.

6.3 Blocks and macros
---------------------

The central block holds the ten macros in three columns, two facing one logic
spine and the third facing a spine of its own. Macros are placed R0 or MY only,
flush along their non-pin edges, with room on the pin side for about five hold
buffers an input.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

7 Power
=======

Power comes from bumps over the block, 40 um apart on each rail. Each bump is
modelled as points over its 16 um pad on the M9 straps. The top's grid is M8
and M9 straps joined to its own rows by M2, M5 and M6 and to each partition's
M6 straps. In the end strips an M3 and an M7 pair take the M5 pair's place:
the pass-through pins fill the strips' rows between the M6 straps, and no
grid metal on M4 to M6 stands there. Over the central block, where the macros alone draw 37 mW, the M8
and M9 strap pitch is halved. The partitions' grid is M1 and M2 rails with M5
and M6 straps, and their supply pins are on M6 outside the corridor.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 2.0% for the top and 1.0% for a partition, at the SS corner
with 4 mW per 256x64 macro and 2.5 mW per 128x64 macro.

8 Timing budgets
================

All targets are at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at
FF. The block's port budgets are the specification's limits for the top.

================================ ============ ================== ==================
interface                        clock        input (max, min)   output (max, min)
================================ ============ ================== ==================
lanes                            own lane     1.0 ns, 0.15 ns    none
egress, spill, ``csr_phase``     core         0.4 ns, 0.0 ns     0.4 ns, 0.0 ns
AXI4-Lite                        CSR          0.7 ns, 0.0 ns     0.7 ns, 0.0 ns
pass-through                     pbuf         0.45 ns, 0.0 ns    0.45 ns, 0.0 ns
every port in ``shift``          its clock    1.5 ns, 0.0 ns     1.5 ns, 0.0 ns
================================ ============ ================== ==================

Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The
partition's budgets are derived from these by taking out the top's own path
from each block port to the partition pin, as given in the partition's
constraints.

Clock-tree targets are 80 ps of skew within each lane clock and within
``csr_clk``, and 100 ps for ``core_clk`` across all partitions and the top.
Insertion delay is at most 350 ps for a lane clock from the partition pin,
595 ps for ``core_clk`` from the block pin and 420 ps for ``csr_clk``. The top
delivers ``core_clk`` to every partition pin with equal delay, and the
partition's own tree takes the rest of the 595 ps.

9 Test
======

Scan chains are stitched per clock domain, so no chain needs a lockup latch,
and no chain ends on a synchronizer's first stage. The partition has one chain
a lane domain and four on the core clock. The top has its own core, CSR and
pass-through chains, and brings each partition's chains to its own ports. Scan
ports stand in the RTL of both levels, and the shift mode is timed at 200 MHz
on every domain.

10 Verification
===============

This specification, the interface specification and a Python reference model
(``model/``) come before the RTL. Each level has a self-checking bench written
from them, ``lad_port_tb`` and ``oyapock_lad_tb``. The block bench's workload
run carries back-to-back 64-byte frames on all eight ports at line rate, with
the mean gap of 12 bytes kept by deficit idle count, and prints two figures
that the specification bounds. The figures leave out the start-up before all
ports are aligned.

=============================== ======================================================= =================
figure                          meaning                                                 bound
=============================== ======================================================= =================
``lookups_per_kcycle``          lookups completed per 1,000 core cycles                 at least 1,000
``decision_cycles``             longest decision latency of a lookup without conflict   at most 8
=============================== ======================================================= =================

The lookup engine's capacity of two lookups a cycle is shown by a saturating
test of the lookup path at unit level, since the ports cannot offer more than
about one a cycle. The request-decision exchange and the flowlet pipeline are
checked in Murphi before their RTL.

10.1 Resets in traffic
----------------------

Each reset of the interface specification, section 6, is applied alone at its
minimum length while the ports are aligned and carry frames, with spilled
frames on the odd ports, and every output is judged throughout. From the first
core edge after ``core_rst_n`` is asserted until it is released, every port
must show ``pP_eg_valid`` and ``pP_sp_valid`` at 0 and ``pP_sp_restart`` at 1.
From the eighth core edge the AXI4-Lite ready outputs must be 0 as well,
because the core reset reaches that port through a synchronizer on the CSR
clock. From the first CSR edge after ``csr_rst_n`` is asserted, every
AXI4-Lite ready and valid output must be 0. The pass-through bus is compared
word by word in every cycle. A reset held from time zero has no falling edge,
so its synchronizer clears only at the first edge of its clock, and that reset
alone is judged from the second edge.

The block bench applies the resets in the runs below, with these further
requirements.

================== ================ ==========================================================
reset              run              required
================== ================ ==========================================================
``core_rst_n``     ``core_reset``   The access under way ends with SLVERR. An access presented
                                    during the reset is taken after the release and answered
                                    normally, as is one presented in the first CSR cycle after
                                    it. The registers read their reset values, except
                                    ``MAP_GROUP``, ``MAP_DATA_LO`` and ``MAP_DATA_HI``, which
                                    keep the values staged before the reset. Credits sent
                                    during ``pP_sp_restart`` are ignored, and every port
                                    realigns and sends exact frames again.
``csr_rst_n``      ``lane_reset``   The read under way is not answered, and the first access
                                    after the release reads its own register. Configuration,
                                    frames, decisions and spill descriptors go on unchanged.
``pP_laneL_rst_n`` ``lane_reset``   All 32, one at a time, each 40 to 47 data blocks into a
                                    512-byte frame. The frame in progress ends with
                                    ``pP_eg_error``, and each port counts exactly one
                                    realignment and one cut frame a reset. No frame starts
                                    before the port is aligned again, frames stay in order,
                                    tags go on counting, and the other ports stay exact. An
                                    access in the first CSR cycle after each reset is answered
                                    normally.
================== ================ ==========================================================

The lane resets fall late in long frames because a frame cut inside its first
64 bytes is looked up under an index that the block bench cannot know. Cuts at
any point of a frame are left to the partition bench, whose stand-in for the
top answers any request.

10.2 Mutants the benches leave
------------------------------

The mutant check of each level leaves the survivors below. One change is
proved to change no output by the proof in ``tests/mutants``, which
``tests/mutants/run.sh`` runs outside CI and summarizes in
``tests/mutants/results.txt``. The proof has a task on a bad input that must
fail: a buffer word compared while it is not valid differs within 20 steps.
The other changes are not proved equivalent. The reasons given for them are
read from the RTL, and they show only in behaviour that the specification
leaves open, so no bench can require it.

========== ====== ============================================== ==================================================
level      number change                                         outcome
========== ====== ============================================== ==================================================
partition  29     bit 1 of lane 3's ``write_gray`` stuck at 0 in Survives. The change acts only while the lane is in
                  the lane reset's clearing branch               reset. The core then tracks the write pointer and
                                                                 discards what it reads, and the pointer is cleared
                                                                 to position 0, whose code is 0000, before the
                                                                 lane's active flag returns.
partition  101    lane 1's reset synchronizer output not cleared Survives. Lane 1's write side then enters reset one
                  by the reset                                   lane cycle later, so the block taken at the last
                                                                 edge before the reset still reaches the core. The
                                                                 frame in progress is cut either way, and the
                                                                 specification leaves its cut point open.
top        29     ``u_port4.core_reset_age[10]`` stuck at 0      Equivalent. ``reset_age.sby`` proves with PDR, for
                                                                 any lane and core clocks, that an elastic buffer
                                                                 and its block lock, the only reader of its word,
                                                                 give the same outputs whether or not the read
                                                                 pointer follows the write pointer during a core
                                                                 reset.
top        110    bit 2 of ``warmup`` inverted in lane 2's       Survives. The lane's core side then becomes active
                  elastic buffer of port 0                       four cycles after a core reset instead of eight, and
                                                                 reads the lane's words from then on. The port
                                                                 realigns after the reset either way, and the
                                                                 specification does not fix the cycle in which it
                                                                 starts.
========== ====== ============================================== ==================================================

11 Sizing
=========

The cells were counted at the first synthesis of each level, with the flow's
settings of the first placement runs. ``EB_DEPTH`` was to be set within 8 to 12
to come nearest 24,000 cells a partition. Every step above 8 adds 264
flip-flops and their read selects, so the depth stays at 8, and the planned
sizes are corrected to the counts below. The partition's height includes its
24 um corridor, which holds no cells.

=================== ============ ============ ==============================
level               planned      synthesized  corrected planned size
=================== ============ ============ ==============================
``lad_port``        24,000       57,226       57,000 cells, 67.4 x 243.8 um
``oyapock_lad`` own 16,000       33,871       34,000 cells
=================== ============ ============ ==============================

The first sizing assumed about 0.13 um2 a cell, and the partition's cells
average 0.134 um2, so the estimate of the function's size was short, not the
cell size. The partition holds 11,694 flip-flops. ASAP7 flip-flops have no
enable and every one must have a scan twin, so each stored bit with a load
condition takes a flip-flop and a select. The largest items are the hold
pipeline's 32 beats of 135 bits and their read select, the four elastic
buffers of 8 blocks, the four 132-bit block-lock windows with their bit-slip
selects, the 64-byte header store and the two CRC trees over the 40-byte key.
The top holds 5,742 flip-flops, of which the 32 write-back queue words, the
1,056 pass-through bits and the CSR registers are the largest part. Neither
level was padded or cut to reach a size. The locked cell limits (48,000 and
32,000) allow 1.5 times their value in the synthesized netlist, which both
counts meet.
