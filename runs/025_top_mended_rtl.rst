======================================
025 Top: mended RTL on run 014's views
======================================

1 Why
=====

The top's lookup arbitration changed (commit f85de64: lookups wait on an
entry, with the write-back merge), and its scan chains are stitched column
first (commit ce5f3ec), so the top is built again from synthesis. Its
partitions are the finished partition of run 014, whose RTL was mended too
(run record 014). The flow is that of run 024 (commit 27598e7) with two
changes: the column-first scan order and its check before detailed
placement (commit ce5f3ec), and a GDS step that streams a copy of the DEF
with the router's short wire ends mended (commit a3d7dc3). Build folder
``build/oyapock_lad``; machine: AMD EPYC, 15 cores, 47 GB, no swap.

2 Synthesis
===========

``make -f flow/oyapock_lad.mk oyapock_lad-synth`` (13:48 UTC, one minute
at four threads): 38,472 cells, 11,033.9 um2 of cell area before scan and
placement.

3 A trial on the first finished partition
=========================================

The partition's first finished database (run record 014, section 4, before
its hold stage) gave views at 16:07 UTC, and the top ran on them to global
route in 23 minutes. It is a trial: the partition changed after it, so its
databases were built again (section 4). On it:

- the scan target check passed, every top chain at 1.00 times a serpentine
  over 10 um columns of its own flops;
- core clock WNS -12.1 ps (42 endpoints) after detailed placement, -25.8 ps
  (77) after the clock tree, -78.9 ps (214) at global route before repair;
- global route with 0 overflow, and after its repair core clock +0.1 ps and
  4,053 + 11 hold buffers. The worst hold class before that repair was the
  SRAM inputs, -50.7 ps.

4 On the views of the signed-off partition
==========================================

``make -f flow/oyapock_lad.mk oyapock_lad-route`` from the partition's
views of 17:33 UTC (``abstract/source.txt``: routed build/lad_port), which
rebuilt every stage from the abstract on (the netlist was not synthesised
again):

=================== ========== ========== ==================================
stage               core clock pbuf clock other
                    WNS (ps)   WNS (ps)
=================== ========== ========== ==================================
detailed placement  -29.6      --         63 endpoints, TNS -485.6 ps; top's
                                          own area 26.0% used; scan target
                                          check 1.00 times
clock tree          -10.5      +217.5     33 endpoints, TNS -135.2 ps, before
                                          repair
global route,       -73.7      +184.7     338 endpoints, TNS -6,728.8 ps
before repair
global route        +0.1       +184.7     0 overflow; 2 + 31 + 1 buffers for
                                          slew and timing, 3,999 + 9 hold
                                          buffers
=================== ========== ========== ==================================

Figures are the stages' own reports at SS (``reports/*_timing.rpt``); the
global route's are on its estimates.

**Detailed route** (``route.tcl``, twelve threads, 17:53 to 18:31 UTC; the
CI practice ran beside it for 23 minutes): 28,826 / 3,842 / 2,638 / 64 / 9
/ 9 / **0** violations in 36 minutes (run 024: twelve iterations, 49
minutes), 926,700 um of wire. On its own extraction at SS: core clock -38.5
ps on 89 endpoints (TNS -782.7 ps; run 024 -51.8 ps), worst
``u_csr.bus_port[0]`` to ``u_csr.response_data[14]``, then -22.3 and -22.2
ps from ``p3_eg_ready`` and ``p1_eg_ready`` into their partitions; pbuf
clock +215.2 ps, CSR clock +133.5 ps; 31 pins over the 320 ps slew limit
(worst 336.6 ps at ``_47636_/A1``). These are the misses that the ECO
stages exist for; they did not run (section 5).

.. image:: 025_top_mended_rtl.png

The picture is the routed database (``route.odb``; ``make -f
flow/oyapock_lad.mk oyapock_lad-picture
TOP_PICTURE_DB=build/oyapock_lad/route.odb``): partitions in blue with their
corridor lighter, SRAMs in orange, the top's cells in green, pins in red. It
draws cells, not wires.

5 Not run
=========

The ECO stages (``eco.tcl``, ``eco_csr.tcl``, ``eco_shift.tcl``,
``eco_vt.tcl``), the finished database, the GDS, sign-off of the top and the
project's flat checks (flat timing, clock trees, Gray pointers, scan shift of
the top) have not run on the mended RTL.
