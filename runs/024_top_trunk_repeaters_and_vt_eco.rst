=======================================================================
024 Top: trunk repeaters, clocks on M4 to M7 and the threshold-swap ECO
=======================================================================

Run 024 puts the three changes that record 023 tried on that run's
databases into a whole run, and adds a stage after the ECO's route. It
starts from run 023's detailed placement: the stages before the clock tree
read the same netlist, views and scripts (commit ee05dc1 changed
``setup.tcl`` only in the clock layers, which the stages from global route
on use), so their databases were copied from ``build/top023``. Flow at
commit 3954072 up to the detailed route, at 7974a31 for the first ECO
stages, and at 27598e7 from the shift stage's second run on (section 4).
Machine: AMD EPYC, 15 cores, 47 GB, no swap; the partition's merged views
of record 021.

.. image:: 024_top_trunk_repeaters_and_vt_eco.png

The picture is the finished database after the ECO (``final.odb``; ``make
oyapock_lad-picture TOP_PICTURE_DB=build/top024/final.odb``): partitions in
blue with their corridor lighter, SRAMs in orange, the top's cells in green,
pins in red. It draws cells, not wires.

1 Changes
=========

From record 023, each tried there on run 023's databases:

- **Trunk repeaters and clock layers** (commit ee05dc1): a repeater halfway
  along each of the trunk root's two branches, and clock nets given M4 to
  M7 in the global route, the route and the ECO's global routes.
- **Phase register** (commit 8cd7d74): the divider's phase register hangs
  on the top's leaf within 50 um whose registers' mean arrival is nearest
  that of the partitions' registers. In this run's clock tree stage:
  ``clkbuf_leaf_28_core_clk_central_net``, 40.4 um away, 464.1 ps against
  463.9 ps in the stage's estimate.

Made for this run (commit 7974a31):

- **Threshold swaps after the ECO's route.** The shift stage routes the
  whole block again, and in run 023 that route turned the functional
  repair's +28.7 ps on ``u_slice1.dec_valid`` to ``u_port1`` into -33.6 ps
  (the launching flop's net went from 10.7 to 17.5 fF). A new stage,
  ``eco_vt.tcl``, reads the rerouted extraction in a session of SS alone,
  swaps each cell on a functional setup path below 5 ps to its SLVT twin
  (same layout, so no wire changes), and then, in a session of FF alone,
  puts back each swapped cell through which hold falls below 3 ps. On run
  023's rerouted database: -33.6 ps to +6.1 ps with 357 swaps, 15 put back
  (10 hold buffers, 3 port input buffers); a new SS session on the result
  read -8.8 ps at ``u_port0/eg_ready``, whose hold buffers went back.
  Without the registers in the swap it ended at -17.5 ps.
- **Shift repair margin.** The shift stage's hold repair kept 6 ps (0
  before), since run 023's route moved its 0 ps to -5.2 ps in the stage's
  own session and to -11.3 ps in sign-off. Its route did not converge
  (section 4), and commit 27598e7 replaced it: repair at 0 ps, with 6 ps
  more hold uncertainty on the table's registers only.

2 To global route
=================

``make -f flow/oyapock_lad.mk TOP_BUILD=build/top024 oyapock_lad-route``
from run 023's detailed placement (20:09 UTC), with the same clock tree
stage as the trial of record 023 (its log matches that trial's line for
line): leaf balance with 128 early leaves and 149 delay stages, 16 late
leaves upsized; the trunk at 255.3 ps in the stage's estimate with no delay
stage; the CSR tree 8 stages to 415.4 ps; 1,596 hold buffers; ``core_clk``
-19.6 ps (TNS -131.9 ps, 24 endpoints).

- CSR hold stage: 382 buffers.
- Global route: **no overflow**; before the stage's repair ``core_clk``
  -135.9 ps and ``csr_clk`` -119.7 ps (run 023: -159.1 and -178.9 ps); the
  repair inserted 192 and 3 buffers for slew and capacitance and 4,414 and
  14 hold buffers (run 023: 4,477 and 16), and ended with setup met
  (``core_clk`` 0.0 ps, ``csr_clk`` +16.7 ps, ``pbuf_clk`` +166.8 ps) and
  no slew or capacitance miss in its estimate.

3 Detailed route
================

Twelve threads, 20:29 to 21:18 UTC, peak 28.7 GB. Counts after each
iteration: 39,848 / 7,787 / 6,500 / 292 / 87 / 20 / 5 / 4 / 4 / 1 / 1 /
**0** in 49 minutes (run 023: twelve iterations, 51 minutes). On its own
extraction, setup -51.8 ps at SS (200 endpoints, TNS -2,820.6 ps; run 023:
-38.4 ps), ``pbuf_clk`` +169.5 ps and ``csr_clk`` +117.5 ps.

4 The ECO stages
================

``make -f flow/oyapock_lad.mk TOP_BUILD=build/top024 oyapock_lad-finish``
(twelve threads):

- ``eco.tcl`` (functional mode): no router marker; setup -51.8 ps and hold
  -65.6 ps on the route's extraction (-71.6 ps with the partitions' 6 ps
  margin); 5 slew misses, mended with 10 buffers; setup to +19.9 ps against
  the 20 ps margin (561 cells resized, 497 of them threshold swaps); the
  hold repair placed 468 buffers and stopped at -41.5 ps with the margin on
  ``u_port1/sp_credit`` (RSZ-0066; run 023: 884 buffers, -20.6 ps). 996
  cells added or resized, 2,138 nets to route again.
- ``eco_csr.tcl``, functional mode at FF: -11.9 ps on the CSR clock's
  paths, +5.1 ps after 12 cells; shift mode on ``csr_clk`` to ``csr_clk``:
  -22.6 ps, +9.4 ps after 3 cells.
- ``eco_shift.tcl``, first with a 6 ps margin on every endpoint (commit
  7974a31): hold -55.2 ps with the partitions' margin, 263 buffers (run
  023: 160), ending at +6.0 ps on ``u_port0/lane3_rst_n``. The route of the
  whole block counted 42,553 / 8,525 / 6,898 / 1,005 / 870 / 861 / 799 /
  768 / 758 violations and was stopped by its process id after that tenth
  iteration, 75 minutes in. Its report after iteration five placed about
  760 of its 861 markers within 10 um of the die's west edge above
  ``u_port0`` (x 0 to 10 um, y 240 to 250 um; 360 on M3), on pass-through
  inputs' nets and the nets of hold buffers placed just east of the end
  strip's blockage.
- ``eco_shift.tcl`` again (commit 27598e7): repair at 0 ps, with 6 ps more
  hold uncertainty on the table's registers only: 156 buffers; the route of
  the whole block, 66,312 nets: 41,703 / 8,439 / 6,500 / 600 / 222 / 143 /
  65 / 64 / 64 / 2 / 2 / **0** in 74 minutes (the CI practice ran beside
  it for its first 23; peak 30.9 GB). On its own extraction, both corners
  in one session, shift hold read +2.0 ps at FF on ``core_clk`` (run 023:
  -5.2 ps) and -2.9 ps on ``pbuf_clk`` (6 endpoints).
- ``eco_vt.tcl``: setup at SS alone from -26.1 ps to +6.5 ps with 543
  swaps to SLVT; at FF alone 49 of them (all BUFx2 hold buffers) put back,
  hold at FF from -40.3 ps after the swaps to -28.6 ps.
- ``finish.tcl`` and the GDS: done at 00:10 UTC.

5 Sign-off of the finished database
===================================

``signoff run signoff/oyapock_lad.toml --only
function,logic,layout,lvs,timing,project -D top=build/top024 -D stage=final
-j 5 --out build/signoff/top024_final`` (00:10 to 01:17 UTC; drc left out):

- Pass: lock, size, design, structure, equiv, crossings, placement, bench,
  coverage, rtl, gatesim, lvs, mutants, grid, power, macros, parasitics,
  corners, exceptions, constrained, sdc, routing, levels and **ir** (24
  groups; worst drop 1.80%, 11.3 mV). antenna, rebuilt, frozen and faults do
  not apply.
- **clocks passes** but for its pending row: the port skew of ``core_clk``
  and the clock slew, which run 023 missed at the phase register (132.6 ps
  early, 88.9 ps of slew at TT), now meet their limits with the register on
  a central leaf. The row is removed with this record.
- slack, 42 of 45 items:

  - setup func SS **-11.8 ps** from ``p7_sp_credit`` to ``u_port7``
    (5 endpoints, -37.0 ps in all); the ``dec_valid`` path of run 023
    (-33.6 ps) and the rest of the functional setup are met after the
    threshold swaps.
  - hold func FF **-28.6 ps** from ``p2_sp_credit`` to ``u_port2`` (26
    endpoints, -337.3 ps in all; run 023: -16.1 ps).
  - hold shift FF **-8.9 ps** from the table's slot registers to
    ``u_table.u_bank0.u_macro/wd_in[45]`` (11 endpoints; run 023: -11.3 ps
    on 54 of the table's scan inputs, which now pass).

- **electrical fails** again: slew over 320 ps at 14 pins at SS, 7 at TT
  and 16 at FF (worst ``_44708_/B``, 328.7 ps at SS, 335.3 ps at FF), on
  the nets of a BUFx10 of the global route's repair (``place13626``) and
  of ``_57875_``, which the ECO's route of the whole block made longer. A
  trial that also swapped the drivers of such nets to SLVT in the
  threshold-swap stage cleared SS (0 pins) but left 15 pins at FF (332.7
  ps), where the wire sets the transition; it was not kept.
- goals: the die area (listed); record waits for a passing run.

Verdict: **SIGNOFF FAIL**, 24 groups passed; clocks failed only on its
pending row; electrical failed; slack, goals and record open; drc not run.
Cell area 8,386.7 um2, power 283.3 mW.

6 Own measurements
==================

The commands of ``flow/checks.mk`` with ``CHECKS_TOP_STAGE=../top024/final``:

- utilization: **30.5%** against 52% (fails; 63,672 cells, SLVT 6.4%).
- Gray pointers: **pass**, 64 buses, worst skew 96.8 ps and delay 117.1 ps;
  the table is ``runs/gray_pointer_024.txt``.
- scan shift: **pass**, 71 chains, 99,782 flops, 2,376 cycles, no fault.
- clock trees, flat at SS: ``core_clk`` skew **109.5 ps** (limit 100 ps;
  run 023 239.8 ps) and insertion 574.9 ps (limit 595 ps, met);
  ``csr_clk`` 12.1 ps and **453.9 ps** (limit 420 ps; run 023 435.8 ps);
  ``pbuf_clk`` 31.1 ps and 517.0 ps; lane clocks 31.4 ps and 167.4 ps.
- flat timing (``scripts/flat_timing.tcl``), functional mode: setup at SS
  **-90.8 ps** on ``core_clk`` (1,379 endpoints; run 023 -68.8 ps), worst
  from ``p6_sp_credit`` to ``u_port6/u_spill_request.credit_count[3]``,
  the north input clocked late inside the partition (section 7); hold at
  FF **-8.9 ps** on ``core_clk`` (63 endpoints) and -2.3 ps on
  ``pbuf_clk`` (5). The shift sessions had not finished after 30 minutes
  and were stopped by their process ids; shift is not measured on this
  run.

7 The core clock as routed
==========================

Read on the detailed route's extraction (``route.spef``) in sessions of one
corner each, with the functional SDC, on the clock arrival midway between
early and late as the port budgets take it:

============================ ================== ==================
figure                       run 023 (route)    run 024 (route)
============================ ================== ==================
top's registers, SS          mean 459.6 ps,     mean 460.5 ps,
                             327.0 to 526.7     432.5 to 511.7
band / central block, SS     484.1 / 455.9 ps   478.4 / 457.7 ps
partition pins, SS           west 272, east 261 west 317, east 296
partition pins, FF           west 199, east 189 west 233, east 214
top's registers, FF          mean 291.2 ps      mean 292.3 ps
============================ ================== ==================

(Run 023's column is from its finished database; its 327.0 ps is the phase
register on the trunk.) The phase register now sits among the top's
registers. The clock tree stage aligned the partitions' registers (pin plus
the partition's mean insertion, 211.5 ps at SS) with the top's on its own
estimate, where the trunk reached the pins at 255.3 ps; routed, the pins
come 41 to 62 ps later, so the partitions' registers run about 47 to 68 ps
after the top's mean at SS and more at FF. The ECO's functional hold repair
met that at the partitions' inputs: -71.6 ps with its margin at
``u_port1/sp_credit``, -41.5 ps after 468 buffers (RSZ-0066).

Stage by stage at SS, the trunk's routed delays against the stage's
estimate are: root 72.9 ps (57.4 ps), root to the west repeater 83.0 ps
(43.5 ps to the east one), to the west half 58.6 ps (43.4 ps), leaf 42.7 ps
(37.8 ps). The routed wires show why:

=================================== ===================================== ===========
net                                 routed length by layer (um)           extracted
=================================== ===================================== ===========
``clock_trunk_root_net``            M2 108.0, M3 43.8, M4 25.3, M5 60.3,  7.6 kOhm
                                    M6 33.1
``clock_trunk_west_repeater_net``   M4 83.9, M5 13.9                      2.0 kOhm
``clock_trunk_east_repeater_net``   M6 82.2, M5 17.8                      1.5 kOhm
``clock_trunk_leaf0_net``           M2 67.5, M3 4.1                       2.3 kOhm
``core_clk_port_buffer_net``        M2 16.3, M3 33.0, M4 22.3, M5 45.9,   3.8 kOhm
                                    M6 7.3
=================================== ===================================== ===========

The root's two 83 um branches read 45.7 Ohm/um where the stage estimates
clock wires at M5's 19.3 Ohm/um. The global route puts them there: the
same layers stand in the guides of ``groute.odb`` and in a global route of
the clock-tree database alone, before any repair, although clock nets are
given M4 to M7 and the router reports 2,389 clock nets. A trial that cut
M2 and M3 capacity by 95% in a 5 um strip along the trunk's row moved the
root's net up (M6 92, M4 72, M7 40, M2 8, M3 6 um) but sent the west
repeater's net down to M2 (79 um) and the west half's to M2 (55 um), with
no overflow: the router treats the trunk's nets as signal nets.

The clock tree stage's estimate decides the alignment, so its error on the
trunk is the run's error. On this run's clock-tree database, with placement
parasitics and the midway arrival:

=================================== ============== =============== ==========
clock wires in the estimate         partition pins top's registers difference
=================================== ============== =============== ==========
M5 (``set_wire_rc -clock -layer``)  235 ps         427.9 ps        +18.6 ps
the platform's clock wire           309 ps         486.0 ps        +34.5 ps
routed (``route.spef``)             296 to 317 ps  460.5 ps        +47 to +68
=================================== ============== =============== ==========

(difference: partitions' registers, pin plus 211.5 ps, after the top's
mean.) The platform's clock wire (51.4 Ohm/um) matches the routed trunk,
and neither reads the top's tree as routed (M5 25 ps early, the platform's wire 25 ps late), so neither gives the routed
difference.

8 Tried and not taken
=====================

- **Leaf balance on the global route.** On this run's clock-tree database,
  a copy of the global route stage balanced the top's leaves again on the
  global route's parasitics after its first route, as the clock tree stage
  does on its own estimate (both corners loaded, late arrivals): median
  507.6 ps, 29 early leaves with 30 delay stages, 19 late leaves upsized;
  the registers went from 473.9 to 556.6 ps to 487.1 to 566.8 ps. The band's
  late leaves did not come in by upsizing, so the step was not taken; the
  stage then stopped in its repair (EST-0104, inconsistent parasitics) and
  was not pursued. On that global route one of the clock tree stage's own
  delay stages before a band leaf (``leaf_balance6_delay0``, a BUFx4) read
  90.9 ps against 64.6 ps in the stage's estimate.
- **Threshold swaps without the registers** (section 1): -17.5 ps on run
  023's rerouted database against +6.1 ps with them; the registers stay in.

9 Causes found for the next run
===============================

- **The trunk's wires.** The global route does not keep the trunk's nets
  on M4 to M7 (section 7); ``set_routing_layers -clock M4-M7`` in the
  stages changed the top's clock layers only where the router chose so.
  The root's branches on M2 and M3 put the partition pins 41 to 62 ps
  after the clock tree stage's estimate, and every later stage inherits
  that: the partitions' registers run about 47 to 68 ps after the top's
  at SS, which is the hold the ECO could not repair at the partitions'
  inputs and the flat skew. Two ways forward, neither tried: find what
  keeps the router from the clock layer range on these nets (their signal
  type is ``CLOCK``; a capacity cut on M2 and M3 along the row moved the
  root's net up and two others down), or make the stage's alignment read
  the trunk as it will be routed (the platform's clock wire reads the
  routed trunk within a few ps on this run's clock-tree database, but the
  top's tree about 25 ps late).
- **North inputs' window.** ``eg_ready`` and ``sp_credit`` enter at the
  north edge and go straight into the partitions. At SS their setup counts
  from the reference register's late arrival plus 400 ps; at FF their hold
  from its early arrival, against the partition's view (setup 261 ps, hold
  98 ps at the pin, clocked from the trunk). With 5% OCV on about 460 ps of
  the top's tree and the trunk's own path, the two do not both meet: on
  run 023's rerouted database, with the threshold swaps, ``u_port0/eg_ready``
  read -8.8 ps at SS where its hold buffers stood, and ``sp_credit``
  -16.1 ps at FF with them. Clocking the partitions earlier at FF than at
  SS (a trunk of buffers rather than wire, whose delay shrinks at FF as the
  top's tree does: the trunk's FF/SS ratio was 0.73 in run 023 against
  0.63 for the top's registers) would widen it; the trunk's routing above
  comes first.
- **Slew after the ECO's route.** The functional ECO repairs slew 5% under
  the limit on the route's extraction, and the route of the whole block
  then lengthens some nets (section 5). A repair of slew with more margin
  before that route, or a repeater after it with a route of its nets only,
  is the next step; threshold swaps do not reach FF.
- drc: not run on the top.
