===================
007 Top clock trees
===================

1 Run
=====

``make -f flow/oyapock_lad.mk oyapock_lad-cts TOP_BUILD=build/oyapock_lad_b``
built the clock trees on the detailed placement of run 006 and repaired setup
and hold after them (``flow/oyapock_lad/cts.tcl`` with
``flow/oyapock_lad/clock_trunk.tcl``). Timing is at SS with 5% OCV, 10% on
the SRAMs, propagated clocks, placement parasitics with clock wires estimated
on M5, and the partition's placed views, so every figure is an estimate. The
partition's internal insertion is that of its views (305 to 370 ps), which
came from a tree built in the views session only.

2 Tree structure
================

The stock tree builder gave insertion far above the specification's 595 ps
(top registers 750 to 880 ps, partition pins 350 to 417 ps). Four causes were
found, each from a clock path, and each has its own step in the stage.

================================== ========================================== ==========================================
cause                              seen                                       step
================================== ========================================== ==========================================
macro tree rooted at the clock     partition pins reached through the         partition pins taken off the tree and fed
gates in the central block         central block, 350 to 417 ps               by a three-level trunk in the north band
port driver (BUFx2 in the SDC)     121 ps and 231 ps of slew on the port      one BUFx16f beside the port takes every
driving both tree roots            net                                        load of its net
delay chain before the divider's   18 delay buffers, CSR registers at         chain removed after the build
clock gate                         about 990 ps against 550 ps for core
queue slot gates on the macro      gates clocked about 280 ps before the      each gate moved to the input net of the
tree                               registers driving their enables            nearest register leaf buffer
================================== ========================================== ==========================================

The SRAM clock pins are taken off the net before the build and hung on the
nearest leaf net of the register tree, as the platform notes advise. The
partition trunk places a root buffer at the port, one BUFx16f at the middle
of each half of the partition row and one BUFx12f between each pair of
partitions. The eight pins are reached within 41 ps of each other, the west
half later because its arm is 198 um against 132 um.

A second attempt in ``build/oyapock_lad`` without the builder's repair of long
clock nets (``-repair_clock_nets``), and with plain net repair released from
``scan_en``, ended at -133.1 ps instead of -110.1 ps. The committed stage is
the first one, although one of the buffers of that repair puts 170 ps between
two registers of one bank (section 4).

3 Results
=========

The table gives the clock arrival at the sinks of each group, rise at SS,
after repair.

====================== ======= ========== ==========
sink group             sinks   min (ps)   max (ps)
====================== ======= ========== ==========
partition pins         8       226.8      267.3
core registers         2,449   386.9      551.0
queue slot registers   2,112   473.8      593.1
SRAM clock pins        10      411.8      529.5
CSR registers          561     411.7      548.1
pass-through registers 1,056   440.7      454.6
====================== ======= ========== ==========

Adding the partition's internal insertion, the partitions' registers are
clocked at about 532 to 637 ps, so ``core_clk`` spreads over about 250 ps
across the top and the partitions against the specification's 100 ps, and
its insertion reaches about 637 ps against 595 ps. ``csr_clk`` reaches its
registers within 137 ps of each other (80 ps) and at most 548 ps from the
block pin (420 ps).

The table gives the timing after repair and legalization.

============================ ============
figure                       run 007
============================ ============
core_clk WNS (ps)            -110.1
core_clk TNS (ps)            -4,983.8
core_clk failing             238
pbuf_clk WNS (ps)            +193.1
csr_clk WNS (ps)             +200.1
hold (ps)                    +15.1
hold buffers                 6,757 (3,726 endpoints)
slew violations              20
============================ ============

Setup repair ended at -70.0 ps, and legalizing the hold buffers cost 40 ps.
The worst hold endpoints before and after the repair were scan inputs.

4 Open
======

The worst paths show what remains, each with a cause that the next run must
take up.

* ``g_bank[3].head`` to ``read_slot`` (-110.1 ps): the launching register is
  clocked 170 ps after the capturing one, through a buffer that the long-net
  repair added and a leaf that drives a long wire (133 ps).
* Partition outputs to ``p*_sp_valid`` and ``p*_sp_restart`` (-86.4 ps on
  P2): the partition's registers are clocked about 165 ps after the top's
  mean arrival, against which the port budget counts. A faster trunk or a
  later top tree would close it, and the second breaks the insertion limit.
* Table word into stage 4 and stage 4 into stage 5 of the engines (-45 to
  -66 ps).
* The 20 slew violations are on the scan enable pins of queue slot clock
  gates, because the stage repairs nets with ``scan_en`` held by case
  analysis.

The hold repair used the slow corner with a 20 ps margin, because only slow
views of the partition exist. The fast corner, the flat timing with the
partition's own tree, and sign-off's checks were not run.
