=======================================
Configuration and clocks of the top
=======================================

1 Design
========

The top's configuration path is the CSR block ``lad_csr``. Its AXI4-Lite
front runs on the CSR clock and holds only the handshake state and the
member-map staging registers. The top registers, their counters and the
master of the register bus to the partitions are in the core domain. Beside
it stand four small units, which are listed below.

======================= ====================== ================================
unit                    instance               function
======================= ====================== ================================
``lad_csr``             ``u_csr``              AXI4-Lite slave, top registers,
                                               register bus master, member-map
                                               write request
``lad_clock_divider``   ``u_clock_divider``    CSR clock and ``csr_phase``
``lad_timer``           ``u_timer``            flowlet time base ``now``
``lad_member_map``      ``u_map``              two copies of the member map,
                                               cleared after reset
``lad_pass_through``    ``u_pass_through``     two stages of the packet-buffer
                                               bus
======================= ====================== ================================

The register map, the port list and the reset lengths are given in the
Oyapock-LAD interface and register map, sections 2.5, 5 and 6. This chapter
gives the timing and the behaviour behind them.

2 CSR clock
===========

2.1 Divider
-----------

``csr_clk`` is ``core_clk`` passed through one clock gate (``u_gate``). The
gate's enable is a toggle register on ``core_clk``, so the gate lets every
second rising edge through. That register is also the ``csr_phase`` output,
which is 1 in the core cycle that ends with a rising edge of ``csr_clk``.
Since both clocks come from one source, signals pass between the two domains
without a synchronizer, and every such path is timed as one core cycle
(853.333 ps).

The table below gives the divider's behaviour in each mode.

===================== ======================= ===============================
condition             ``csr_clk``             ``csr_phase``
===================== ======================= ===============================
functional            ``core_clk`` / 2        1 on alternate core cycles
``test_mode`` at 1    equal to ``core_clk``   1
shift mode            gate held open          scan data
===================== ======================= ===============================

2.2 Divider and core reset
--------------------------

The toggle register keeps running while the core domain is in reset, because
the CSR domain and its own reset need ``csr_clk`` then. In the first core
cycle after the core reset is released the register is set to 0. This can
stretch one CSR cycle to three core cycles, and it never shortens one. In a
four-state simulation ``csr_phase`` and ``csr_clk`` are therefore unknown
until the first release of the core reset, and known from then on.

3 AXI4-Lite slave
=================

3.1 Handshake
-------------

The slave handles one access at a time and drives every ready output from
its state register. A write is taken when ``axi_awvalid`` and ``axi_wvalid``
are both 1, a read when ``axi_arvalid`` is 1. The slave sees the request at
one CSR edge, raises the ready signals for the channels of that access at
that edge, and completes the handshake at the next edge. When a write and a
read are both pending, the write is taken first. A write counts as pending
only once both its address and its data are valid, so a lone
``axi_awvalid`` does not hold back a read.

A new access is taken only when the core domain is out of reset, the
slave's response has been accepted, and the core side of the block has
finished and released the previous access. The response stays valid until
``axi_bready`` or ``axi_rready`` is 1.

3.2 Address decoding and errors
-------------------------------

The two low address bits are ignored. The slave sorts each access by its
address as below.

=================== =============================== ==========================
addresses           target                          served by
=================== =============================== ==========================
0x0000 to 0x002C    top registers                   core side
0x0040, 0x0044      ``MAP_GROUP``, ``MAP_DATA_LO``  CSR front
0x0048              ``MAP_DATA_HI``                 CSR front (read), member
                                                    map (write, section 5)
0x1000 to 0x17FC    window of port ``addr[10:8]``,  register bus
                    word ``addr[7:2]``
any other           none                            SLVERR
=================== =============================== ==========================

The whole 64-word window of each port is passed to its partition, including
offsets that hold no register, because the register bus has no error
response. Such a read returns 0 from the partition. A write whose
``axi_wstrb`` is not ``1111`` is answered with SLVERR at any address. An
access answered with SLVERR changes nothing, and a read answered with SLVERR
returns 0.

3.3 Response time
-----------------

The response time depends on the target. The table below counts CSR cycles
from the handshake edge to the edge after which ``axi_bvalid`` or
``axi_rvalid`` is 1.

=============================== ==============================================
access                          CSR cycles
=============================== ==============================================
SLVERR, staging register        0 (valid in the cycle after the handshake)
top register                    1
port register                   3
write of ``MAP_DATA_HI``        1 plus the wait for ``map_wr_done``
=============================== ==============================================

4 Core side
===========

4.1 Access service
------------------

The front raises a request level and holds the access fields steady until
the core side reports the access done. The core side takes the request at
the next core edge, which lies halfway through the CSR cycle, and copies
every field that it needs later. A CSR reset that clears the front therefore
never changes an access that is under way. The core side keeps its done
level until the front drops the request, and only then returns to idle.

4.2 Register bus
----------------

The register bus carries one access at a time. ``reg_valid`` is 1 for
exactly one core cycle on the bit of the addressed port, in the cycle after
the take, with ``reg_write``, ``reg_addr`` (word offset ``addr[7:2]``) and
``reg_wdata``. The partition answers with ``reg_ack`` two cycles later, and
the core side takes read data from that port's field of ``reg_rdata`` in the
same cycle. The fields of the bus keep their values after the access.

4.3 Top registers and counters
------------------------------

A write to a top register takes effect one core cycle after the take. The
configuration registers drive ``cfg_timer_tick``, ``cfg_gap`` and
``cfg_gap_long`` directly. Writes to ``ID``, ``STATUS`` and ``TIMER`` are
answered with OKAY and ignored.

The event inputs are registered before they are counted, so an event is
counted one core cycle after it is presented. Each counter adds up to two
events a cycle and stops at 0xFFFFFFFF. It is split at bit 16 and keeps a
flag that its upper half is all ones, so the saturation test waits only for
the carry of the lower half. A write to a counter clears it in the cycle in
which the write takes effect, and events counted in that cycle are lost.
``MAX_LATENCY`` compares both samples of ``lat_cycles`` that ``lat_valid``
marks with its stored value and keeps the largest.

5 Member map
============

5.1 Write path
--------------

A member-map word is staged in ``MAP_GROUP`` and ``MAP_DATA_LO`` by ordinary
writes, which the front answers at once. A write of ``MAP_DATA_HI`` is passed
to the core side. That side raises ``map_wr_req`` and holds it with
``map_wr_group`` and ``map_wr_data`` (``MAP_DATA_HI`` in bits 63 to 32)
until ``map_wr_done``, a one-cycle pulse, and the write response follows.
The staged ``MAP_DATA_HI`` takes the written value only when the write
completes, so a write that ends in SLVERR leaves the staged word as it was.

5.2 Storage
-----------

``lad_member_map`` holds two copies of the map, one for each lookup lane.
After the core reset is released it writes 0 (all members not live) to the
128 words of both copies, one word a cycle, and sets ``init_done`` after 128
cycles. Lane 0 reads copy 0 and lane 1 reads copy 1, and the data stands on
``rd_data0`` and ``rd_data1`` in the cycle after the read. In any other cycle
the data is unknown, because the macro output is undefined after a cycle
without a read. A write goes to both copies in the same cycle. The caller
never reads in a cycle in which it writes, and never writes before
``init_done``; assertions in the unit check both rules.

6 Resets
========

The CSR front sees the state of the core reset through a two-stage
synchronizer on ``csr_clk``, although the clocks are related. Its behaviour
under each reset is given below.

=================== ==========================================================
reset               behaviour
=================== ==========================================================
``core_rst_n``      The top registers return to their reset values, the
                    member map is cleared again, and ``map_wr_req`` and the
                    register bus fall. Within three CSR cycles the front
                    answers an access waiting on the core side with SLVERR,
                    and it takes no access until the core is out of reset.
                    An access taken in those three cycles is answered with
                    SLVERR unless it is served by the front alone.
``csr_rst_n``       The front returns to idle and the staged word is cleared.
                    The core side finishes any access under way, the
                    member-map write included, and drops its response. The
                    ready outputs stay 0 until the core side is idle, so the
                    first access after the reset gets its own response.
both                The front waits until the core is out of reset, then
                    takes the first access.
=================== ==========================================================

The first access after a reset is taken with the delays below, counted from
the release of the reset port at the block, with no earlier access
outstanding.

============== =============================================================
reset          ready outputs rise after
============== =============================================================
``core_rst_n`` at most 9 core cycles (2 for the reset synchronizer, 2 CSR
               cycles for the state synchronizer, one CSR cycle to decide,
               and one core cycle that the divider may add)
``csr_rst_n``  3 CSR cycles
============== =============================================================

7 Timer
=======

``lad_timer`` advances ``now`` by one every ``TIMER_TICK + 1`` core cycles
and starts from 0 after the core reset. When ``TIMER_TICK`` is lowered below
the cycle count already reached, the current tick ends at once.

8 Pass-through stages
=====================

``lad_pass_through`` holds two 528-bit register stages on ``pbuf_clk``, so
``pt_out`` follows ``pt_in`` two rising edges later, bit for bit. The stages
have no reset and no other logic. The packet buffer holds the control bits
(527 to 512) at 0 during its own reset, which clears both stages in two
cycles.

9 Verification
==============

The unit testbench in ``tests/csr`` drives ``lad_csr`` behind the clock
divider and both reset synchronizers, with a partition stub that acknowledges
two cycles after ``reg_valid`` and a member-map stub with a chosen delay. It
is run by ``tests/csr/run.sh`` and covers the cases below.

=============================== ==============================================
case                            checks
=============================== ==============================================
reset values and readback       every top and staging register, unknown
                                outputs after reset
configuration                   ``cfg_*`` outputs, ignored bits, writes to
                                read-only registers, low address bits
counters                        each event input alone, clear by write, carry
                                into bit 16, saturation, ``MAX_LATENCY``
port windows                    every port, register bus fields, one access
                                outstanding
errors                          addresses outside the map, partial strobes,
                                no bus or map activity
member map                      staging, commit fields held until done,
                                response after ``map_wr_done``
write first                     write and read presented together
core reset                      SLVERR for a bus read and a commit, no ready
                                in reset, access in the first cycle after
``csr_rst_n``                   commit and bus read under way, stale
                                responses dropped, first access served
both resets                     access in the first cycle after release
``csr_phase``                   predicts every CSR edge, edges two core
                                cycles apart
=============================== ==============================================
