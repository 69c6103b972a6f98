=====================================
027 Top: finished on the current RTL
=====================================

1 Why
=====

The crossbar gave a bank that both lookup lanes wanted to lane 0 every time,
so an odd port that shared its bank with even ports was refused in slot after
slot and lost frames at line rate. A request that has waited now goes first
(commit 64077d6, lookup path chapter section 4). With the lookup forwarding of
commit bb9d0c6 and the partition of run 015, this is the RTL that the top had
not yet been laid out on. This run builds the top from synthesis with the
flow of run 026 on the views of partition run 015's finished database, to a
finished database and GDS, and sign-off judges it. Build folder
``build/oyapock_lad``, twelve threads for the physical stages.

2 Stages
========

``make -f flow/oyapock_lad.mk oyapock_lad-route`` ran from 01:59 UTC; the
abstract was made from the partition's hand-off views (``abstract/source.txt``:
routed build/lad_port). The table gives the stages' own reports at SS; the
global route's are on its estimates.

=================== ========== ========== ==================================
stage               core clock CSR clock  other
                    WNS (ps)   WNS (ps)
=================== ========== ========== ==================================
synthesis           --         --         38,816 cells, 11,067.9 um2 (run
                                          026: 39,114, 11,103.5)
detailed placement  -67.8      +229.1     30 endpoints, TNS -701.8 ps; top's
                                          own area 26.2% used; scan order
                                          1.00 times a column serpentine
clock tree          -31.7      +166.8     90 endpoints, TNS -487.2 ps, before
                                          repair
CSR hold stage      --         --         390 hold buffers
global route,       -112.0     +13.1      414 endpoints, TNS -12,031.5 ps
before repair
global route        -27.1      +12.9      0 overflow; 69 buffers for timing,
                                          7 for slew, 7,040 + 16 hold
                                          buffers (run 026: 6,066 + 12)
detailed route      -53.3      +145.4     146 endpoints, TNS -1,808.5 ps, on
                                          its own extraction; 1 pin over the
                                          slew limit
=================== ========== ========== ==================================

The worst path from the clock tree on is the engines' forwarding path, from
one engine's stage-5 registers through the other engine's stage-4 entry
select to its member byte (``u_engine1.s5_member_byte``). The global route's
hold repair is mostly at the SRAMs' inputs (575 endpoints, worst -74.1 ps)
and the table's bank registers (1,076 endpoints, worst -7.0 ps).

The detailed route took 57 minutes, peak 27.3 GB: 29,261 / 4,425 / 3,091 /
97 / 10 / 9 / 7 / 7 / 1 / 1 / 1 / **0** violations.

3 The ECO stages
================

``make -f flow/oyapock_lad.mk oyapock_lad-finish`` from 03:41 UTC:

============================ ===================================================
stage                        result
============================ ===================================================
``eco.tcl``                  setup -53.3 ps to +4.8 ps on the route's extraction
                             (502 cells resized, 453 of them threshold swaps, 66
                             pin swaps); 1 slew miss mended; hold -34.4 ps with
                             the partitions' margin, -15.5 ps after 165 buffers
                             at ``u_port1/eg_ready`` (RSZ-0066)
``eco_csr.tcl``, func        hold +11.7 ps on the CSR clock's paths at FF, no
                             cell added: **not needed** by this layout
``eco_csr.tcl``, shift       -13.1 ps to +8.5 ps, 2 cells
``eco_shift.tcl``            shift hold -53.6 ps at ``u_port2/lane0_rst_n``, 165
                             buffers; the route of the whole block, 66,413 nets:
                             29,718 / 4,273 / 3,251 / 102 / 6 / 1 ... 1 / **0**
                             violations in 38 minutes, peak 29.2 GB
``eco_vt.tcl``, setup        -22.5 ps to -12.9 ps at SS alone with 218 swaps to
                             SLVT; 7 paths stay below its 5 ps aim
``eco_vt.tcl``, hold         -20.6 ps to -12.0 ps at FF alone, 29 swaps put back
``finish.tcl`` and the GDS   done at 04:34 UTC
============================ ===================================================

The finished database reads setup -12.9 ps at SS on 7 endpoints, all on the
forwarding path into ``u_engine1.s5_member_byte`` (from
``u_engine0.s5_near_high``), and one pin at 320.6 ps of slew against 320 ps.
The route of the whole block cost the setup that the functional ECO had met
(+4.8 ps before it, -22.5 ps after it), as in run 024.

.. image:: 027_top_finished_current_rtl.png

The picture is the finished database (``final.odb``, drawn by
``flow/oyapock_lad/picture.tcl``): partitions in blue with their corridor
lighter, SRAMs in orange, the top's cells in green. It draws cells, not wires.

4 Sign-off
==========

``signoff run signoff/oyapock_lad.toml --only
function,logic,layout,lvs,timing,project -D top=build/oyapock_lad -D
stage=final -j 6 --out build/signoff/top027`` (drc left out) ran from 04:35
UTC. The kernel ended it for lack of memory at 04:53, after 18 checks, while
the project's flat checks and the layout picture ran beside it (sign-off's
own process held 27 GB). The checks that it had not reported ran again
alone (``--only ir,lvs,clocks,routing,macros,sdc,constrained,exceptions,
levels,goals,mutants``, ``--out build/signoff/top027b``), and ir a third
time on the corrected feed points (``--out build/signoff/top027c``).

::

    PASS  lvs          7 of 7 items passed, 1007 s
    OPEN  electrical   9 of 13 items passed, 1079 s
    OPEN  slack        42 of 45 items passed, 1080 s
    FAIL  clocks       20 of 22 items passed, 2366 s
    FAIL  ir           1 of 2 items passed, 820 s

- Pass: lock, size, design, equiv, structure, crossings, placement,
  coverage, bench, rtl, gatesim, power, grid, parasitics, corners, lvs,
  mutants, macros, exceptions, constrained, sdc, routing and levels (23
  checks). antenna, rebuilt and frozen do not apply. The power check
  passed, but its figure was lost with the first run.
- **ir fails**: ``VDD`` 1.82%, ``VSS`` **2.06%** against 2%, 13 mV at
  ``u_table.u_bank5.u_macro`` (328.7, 23.8 um), on the feed points of
  commit aba0330. The first two runs stopped on feed points that lay on no
  wire: the committed list was written for top run 023's grid, and the
  grid stage's own list held three points above the east edge's short
  ``VDD`` strap. The cause of the ``VSS`` figure, against 1.42% on run 023,
  was not looked into.
- **electrical fails** on slew: 1 pin over 320 ps at SS (``_63205_/Y``,
  320.6 ps) and 12 at FF (worst ``_49007_/B``, 330.1 ps), in both modes;
  TT passes.
- **slack**, 42 of 45 items:

  - setup func SS **-12.9 ps** from ``u_engine0.s5_near_high[1]`` to
    ``u_engine1.s5_member_byte[3]`` (7 endpoints, -41.2 ps in all);
  - hold func FF **-12.0 ps** from ``p2_sp_credit`` to ``u_port2/sp_credit``
    (13 endpoints, -78.5 ps in all; run 024: -28.6 ps on 26);
  - hold shift FF **-4.2 ps** from ``u_csr.map_wr_data[42]`` to
    ``u_map.u_copy1.u_macro/wd_in[42]`` (3 endpoints; run 024: -8.9 ps on
    11).

- **clocks fails** on the clock slew at TT: 3 of 6,326 clock pins over 60
  ps, worst 224.6 ps at ``u_engine0.s4_map[3]``, whose clock comes from the
  central tree's level-5 net ``clknet_5_18_0_core_clk_central_net`` rather
  than a leaf (read in ``final.v``). The cause was not looked into further.
- goals was not judged: run alone it finds none of its figures, which the
  bench and size checks of the first run would have given. The die area
  misses its goal as before (pending row).

Verdict: **SIGNOFF FAIL**, 23 checks passed; ir, clocks, electrical and
slack fail; goals not judged; drc not run; record open.

The setup miss is the engines' forwarding path: the functional ECO met it
on the route's extraction, the ECO's route of the whole block took it to
-22.5 ps, and its cells were already at SLVT when the threshold swaps
stopped at -12.9 ps. The functional hold miss lies at the north inputs, as
in run 024: they go straight into the partitions, whose registers the routed
trunk clocks after the top's, so the hold buffers that FF needs cost SS
setup.

5 Own measurements
==================

The commands of ``flow/checks.mk`` on the finished database, and the
hand-off targets of ``flow/handoff.mk``:

- utilization: **28.8%** against 52% (fails; 63,282 cells, SLVT 6.3%).
- Gray pointers: **pass**, 32 buses, worst skew 60.0 ps and delay 119.7 ps;
  the table is ``runs/gray_pointer_027.txt``. The check first stopped on its
  count of 32 synchronizer inputs a partition, which the mended elastic
  buffer halved, and then read a worst skew of 0.0 ps, because every bus
  came out negative against the clock's early arrival (commit 8f30d2b).
  On the partition alone the corrected check reads 60.1 ps and 119.7 ps.
- scan shift: **pass**, 71 chains, 99,546 flops, 2,374 cycles, no fault.
- clock trees, flat at SS: ``core_clk`` skew **129.0 ps** (limit 100 ps;
  run 024 109.5 ps) and insertion 566.8 ps (limit 595 ps); ``csr_clk``
  4.8 ps and 405.5 ps (limit 420 ps, met; run 024 453.9 ps); ``pbuf_clk``
  12.6 ps and 416.4 ps; lane clocks 29.8 ps and 166.7 ps.
- flat timing (``scripts/sta_check.py flat_timing ... --modes func``),
  functional mode only: setup at SS **-77.0 ps** on ``core_clk`` (1,177
  endpoints; run 024 -90.8 ps), worst at the partition's credit counter
  ``u_port0/u_spill_request.credit_count[4]``, as on run 024; hold at FF
  **-4.7 ps** on ``core_clk`` (7 endpoints).
  The shift sessions were not run.
- hand-off views (``make -f flow/handoff.mk handoff-LEVEL
  check-views-LEVEL`` for each level): both levels pass, the partition's
  views of run 015 with 614 pins and the top's with 4,975.

6 Not run
=========

- drc of the top, left out as in runs 023 and 024.
- Flat timing in the shift mode.
- An ECO for the misses of section 4: the setup path needs cells sized
  and wires routed again, and the top's incremental routes stopped on
  DRT-1231 in earlier runs, while a route of the whole block moved the
  engines' path by 27 ps here.
- The cause of the ``VSS`` drop and of the clock slew at
  ``u_engine0.s4_map[3]``.
