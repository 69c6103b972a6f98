================================
Oyapock-LAD integration notes
================================

1 Block
=======

Oyapock-LAD is delivered as one hard block, ``oyapock_lad``, in the ASAP7
kit. It holds eight hardened port partitions (``lad_port``, instances
``u_port0`` to ``u_port7``) in a row along its south edge, a central block
with the ten SRAM macros, and a band along its north edge. The block uses
M1 to M7 for signals and M8 and M9 for power, so the chip routes nothing
over it. The SerDes should sit along the south edge, where the 32 lanes
enter, each port's four lanes below its own partition. The egress crossbar,
the packet buffer's spill port and the AXI4-Lite master face the north edge,
and the packet-buffer bus runs through the block from west to east.

These notes describe the block of top run 027 on the partition of
partition run 015, both on the current RTL. Figures taken from earlier runs
name their run. The die area goal of 160,000 um2 is not met: four floorplans
at the goal did not reach global route without overflow (top run 020), and
the block keeps the floorplan of runs 021 to 023, placed around the current
partition's outline.

================================== ============================ ===============
figure                             value                        source
================================== ============================ ===============
block outline                      615.888 x 293.490 um         top run 027
block area                         180,757 um2                  top run 027
partition row                      y 2.970 to 245.130 um        top run 027
partitions ``u_port0`` to 3        x 3.024 to 270.864 um,       top run 027
                                   mirrored (MY)
central block                      x 270.864 to 345.024 um      top run 027
partitions ``u_port4`` to 7        x 345.024 to 612.864 um, R0  top run 027
north band                         48.36 um high                top run 027
south strip, end strips            2.97 um, 3.024 um            top run 027
partition outline                  66.96 x 242.16 um            partition 015
partition feed-over corridor       top 24 um of the partition   partition 015
================================== ============================ ===============

2 Pins
======

Every signal pin lies on the block's edge, and each interface keeps to one
edge. The counts below were read from the hand-off abstract of top run 027
(``make check-views``, section 10), which also showed every pin at the same
place and on the same layer as its label in the GDS.

=================================== ====== ======= ======= ======= ======= ========
interface                           edge   M4      M5      M6      M7      total
=================================== ====== ======= ======= ======= ======= ========
lanes: block, valid, clock, reset   south          1,373           835     2,208
egress and spill, eight ports       north          875             565     1,440
AXI4-Lite, ``csr_phase``            north          121                     121
core clock, resets, test and scan   north          83              64      147
pass-through in, ``pbuf_clk``       west   330             199             529
pass-through out                    east   256             272             528
=================================== ====== ======= ======= ======= ======= ========

Each port's 276 lane pins lie under its own partition, and its egress and
spill pins and its eight scan chains above it. The AXI4-Lite pins stand
above the central block (x 306.6 to 345.0 um), and ``core_clk``,
``core_rst_n``, ``test_mode``, ``scan_en`` and the top's own chains beside
them at its east edge (x 344.0 to 344.5 um). ``pt_in``, ``pt_out`` and
``pbuf_clk`` lie within the height of the partitions' corridor (y 221.1 to
245.1 um), because the bus runs through it.

The partition's own pins are listed by edge and layer below, from its
hand-off abstract (partition run 015). Its lane pins face south and its
lookup, decision, register, egress, spill and scan pins face north.

====== ======= ======= =======
edge   M3      M5      total
====== ======= ======= =======
north  286     50      336
south  162     114     276
====== ======= ======= =======

3 Power
=======

The block takes its supply from bumps over it, 40 um apart on each rail,
which land on the M9 straps of the top's grid (66 for ``VDD`` and 64 for
``VSS`` in top run 023, with the central block's pairs every 5.4 um; runs
019 to 022 had 59 and 58, since the grid tool had dropped that set). ``VDD`` and ``VSS`` are the only supply nets, and
the abstract gives their pins on M1, M2, M6, M8 and M9. The top's grid joins
its M8 and M9 straps to its own rows and to each partition's M6 straps, so
the partitions have no bump of their own.

The specification, section 7, shares the 3% static drop of each rail
between the levels, because their drops add. The table gives each level's
share against its latest figure.

========= ============ ======================================= ===================
level     share        measured                                source
========= ============ ======================================= ===================
partition 1.0%         0.25% (1.6 mV), ideal supply at its M6  partition sign-off,
                       pins                                    run record 017
top       2.0%         ``VDD`` 1.82%, ``VSS`` 2.06% (fails)    top run 027
========= ============ ======================================= ===================

Sign-off's power check reads 22.43 mW for one partition (partition run 015)
and 283.32 mW for the block with the eight partitions (top run 023), both on
the block bench's workload at the signed-off period. The IR drop analysis
adds 4 mW for each 256x64 SRAM and 2.5 mW for each 128x64 SRAM.

4 Clocks
========

The chip supplies every clock below, and each must run while its reset is
asserted. The CSR clock is made on the block from ``core_clk``, and logic
outside that samples the AXI4-Lite port follows its phase by ``csr_phase``
(interface and register map, section 2.1).

================== ================= ============ =============================
clock              frequency         entry        note
================== ================= ============ =============================
``core_clk``       1.171875 GHz      north, M5,   from the switch PLL, three
                                     x 344.5 um   times the nominal lane rate
``pP_laneL_clk``   390.625 MHz       south, under recovered clock of each lane,
                   +-100 ppm         partition P  asynchronous to all others
``pbuf_clk``       1.0 GHz           west, M4,    the packet buffer's clock,
                                     y 224.3 um   asynchronous
================== ================= ============ =============================

The insertion delays and skews below were measured on the flat finished
block of top run 027 at SS with extracted parasitics
(``scripts/clock_tree.tcl``), from each block pin to the registers. The lane
figures are the worst of the 32 lane clocks.

============== ================ ============= ============== =============
clock          insertion (ps)   limit (ps)    skew (ps)      limit (ps)
============== ================ ============= ============== =============
``core_clk``   566.8            595           129.0 (fails)  100
``csr_clk``    405.5            420           4.8            80
lane clocks    166.7            350           29.8           80
``pbuf_clk``   416.4            none          12.6           none
============== ================ ============= ============== =============

5 Resets
========

Every reset is active low, asserted asynchronously and released on the block
through a two-stage synchronizer in its own domain, so the chip needs no
timing relation between a reset and any clock. The chip must hold each reset
for at least the length that the interface and register map, section 6.1,
gives, with its clock running. The resets may be asserted and released in
any order and each alone, with the results that section 6.2 of that document
gives.

The rules below are the chip's part.

* The egress crossbar must share ``core_rst_n`` with the block and end every
  open frame when it is asserted, because the block does not end a frame on
  its egress stream across a core reset.
* ``csr_phase`` keeps toggling while ``core_rst_n`` is asserted, and its
  phase is arbitrary until the third rising edge of ``core_clk`` after the
  release.
* An AXI4-Lite access presented in the first cycle after ``core_rst_n`` is
  released waits until the core domain is out of reset, at most 8 core
  cycles.
* The pass-through stages have no reset. The packet buffer must hold the
  control bits 527 to 512 of ``pt_in`` at 0 while it is in reset.

6 Port timing
=============

The port budgets are the specification's, section 8, with ports driven by
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. Each budget counts from the mean
arrival of its clock at the block's own registers, not from the clock pin,
so the chip's share of a path ends where the block's insertion delay
begins. The clock of each interface in each mode is given below.

================================= ================ ===========================
interface                         ``func``         ``shift``
================================= ================ ===========================
lanes                             own lane clock   own lane clock
egress, spill, ``csr_phase``      ``core_clk``     ``core_clk``
AXI4-Lite                         ``csr_clk``      ``csr_clk``, equal to
                                                   ``core_clk``
pass-through                      ``pbuf_clk``     ``pbuf_clk``
scan ports                        chain's clock    chain's clock
resets                            bound of 500 ps  driven around the
                                  to the           synchronizers
                                  synchronizers
================================= ================ ===========================

In ``shift`` every clock runs at 200 MHz with ``test_mode`` and ``scan_en``
at 1. The hand-off timing models keep the scan ports' arcs, so that the
chip can time both modes from them (section 10).

7 Packet buffer
===============

The packet buffer must meet these rules at the spill port of each partition:

* It grants one credit for each free descriptor slot after ``pP_sp_restart``
  falls, and one for each slot it frees after that.
* It cancels every credit that it has granted and not seen spent when
  ``pP_sp_restart`` rises.
* Every credit that it sends before it sees ``pP_sp_restart`` rise reaches the
  port while ``pP_sp_restart`` is still 1. The shortest restart lasts 36 core
  cycles, so the round trip from the rise at the port to the last credit must
  be at most 36 core cycles.

A spilled frame that finds no credit leaves on the egress stream with the drop
flag of its decision set. The egress crossbar must drop it.

8 Configuration
===============

The member map is cleared by every core reset, so software must write all the
groups that carry traffic before traffic starts, and again after every core
reset. ``GAP_LONG`` must be at least the packet buffer's longest drain time for
a member slower than 100 Gb/s, in timer ticks. ``AM_INTERVAL`` must equal the
far end's marker interval on every port.

9 Test
======

The 71 scan chains are numbered in the interface and register map, section
2.7, and each partition's eight chains pass straight through the top to
block ports. The chain lengths below were traced in the finished netlist of
top run 027, where all 71 chains and their 99,546 flops shifted in
simulation (``scripts/scan_shift.py``).

===================== ======== =================== ============
chains                count    flops a chain       clock
===================== ======== =================== ============
partition, lane       32       604                 lane clock
partition, core       32       2,309 or 2,310      ``core_clk``
top, core             4        1,275 to 1,278      ``core_clk``
top, CSR              1        157                 ``csr_clk``
top, pass-through     2        528                 ``pbuf_clk``
===================== ======== =================== ============

A full load of the longest chain takes 2,374 shift cycles in that
simulation, 11.9 us at 200 MHz.

10 Hand-off views
=================

``make handoff`` writes the views below for each level into
``build/handoff/LEVEL/`` from the level's finished database. The top's
stage is chosen by ``HANDOFF_TOP_STAGE`` (``final``, or ``route_final`` for
the detailed route before its ECO). ``make check-views`` then checks that
each view exists and parses, that the abstract's pins match the GDS labels
by name, layer and place, that every metal shape of the GDS lies under the
abstract's pins and obstructions, and that the Liberty pins and the
netlist's ports match the abstract's pins.

==================================== ==========================================
file                                 content
==================================== ==========================================
``LEVEL.gds``                        layout; the top's holds the partitions'
``LEVEL.lef``                        abstract: outline, pins, obstructions
``LEVEL_slow.lib``, ``_typical``,    timing model at SS, TT and FF, each written
``_fast``                            with that corner alone loaded
``LEVEL.v``                          netlist without fill and taps
``LEVEL.spef``                       parasitics for every corner, since the kit
                                     has one set of extraction rules
``LEVEL_func.sdc``, ``_shift.sdc``   the level's constraints of both modes
``source.txt``                       the source files and the commit
==================================== ==========================================

The timing models carry no driving cell, derate or uncertainty, which the
chip applies, and the reset ports have no arcs, since the resets are
asynchronous. The SRAMs have a typical view only, so the top's models rest
on it at every corner. The top's abstract covers each partition's whole
outline on M1 to M6, because the top is laid out on a copy of the partition
abstract whose obstructions are cut back around the partition's pins for
the top's router. Both SDCs source the sign-off command's ``sdc.tcl``, which
works out the mean clock arrival at the registers.

The view check passes on the partition's views (partition run 015) and on
the top's views of the finished database of top run 027 (``final``, after
its ECO), with 614 and 4,975 pins.

11 Open
=======

* The top is not signed off. On top run 027's finished database, sign-off
  passes LVS, routing and 21 other checks, and fails setup at SS by 12.9 ps
  on the engines' forwarding path, hold at FF by 12.0 ps from
  ``p2_sp_credit`` into ``u_port2`` and by 4.2 ps in shift at a member-map
  SRAM, slew at FF on 12 pins, the clock slew at 3 clock pins and the
  ``VSS`` drop (run record 027). The flat core clock skew of 129.0 ps
  exceeds its 100 ps limit.
* The outline misses the die area goal of 160,000 um2 (top run 020).
* Every figure that rests on the SRAMs' typical-only view is an estimate.
