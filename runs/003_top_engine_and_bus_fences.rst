================================================
003 Top with engine and bus-stage fences
===============================================

1 Run
=====

``make -f flow/oyapock_lad.mk detail`` was run from synthesis towards detailed
placement, with the partition views written from the partition's detailed
placement (``build/lad_port/detail.odb`` as it stood at the start of the run).
Three changes went in together, one for each cause found in run 002: a
shorter stage 5 in ``lad_flowlet_engine``, fences that keep each engine's
stages beside its own member-map copy, and fences that place the two
pass-through stages where every crossing of the bus fits its budget. All
timing is at SS with 5% OCV, 10% on the SRAMs, the setup uncertainty of each
clock and ideal clocks, so every figure is an estimate from a placed
partition and a typical-only SRAM view. The run reached the end of timing
repair and then failed in legalization (section 6).

The picture shows the database after repair and before legalization, with the
fences outlined in purple.

.. image:: 003_top_engine_and_bus_fences.png

2 Engine stage 5
================

The worst ``core_clk`` path of run 002 ran from ``s4_entry`` to
``s5_member_byte``: the age subtract and its compare with the gap, member
liveness, the keep decision, then the 8:1 select of the map byte by the chosen
member. The pick path from ``s4_map`` was nearly as long (-164.1 ps), because
it counted the live members, chose the rank and found the k-th live member
before the same select.

The stage now selects the map byte of the entry's member and of the picked
member side by side, so that the keep decision drives only the last 2:1
select. Both gaps are compared with the age at once and the spill bit picks
the result. The live members are counted as the map word leaves its macro in
stage 3 and registered, because that path had 325 ps of slack in run 002.
The latency stays at eight cycles.

The change was checked three ways. A Yosys equivalence run
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proved all
621 compared signals of the new engine equal to the committed one, and the
same run reported 9 unproven signals for a copy with the last select swapped.
``tests/engine/run.sh`` printed the same lines for both engines (15 passed,
0 failed). The block bench is covered in section 7.

3 Pass-through stages
=====================

In run 002 the global placer put both stages near the east edge (x 450 to
618 um), so every input bit crossed 470 to 640 um after its 450 ps port
budget. The repeated wire delay was measured on 14 bits of that database
(flop and pin locations against arrival times) and fitted as a line.

============================ ============ ============= =============
crossing                     length (um)  slope (ps/um) fixed (ps)
============================ ============ ============= =============
``pt_in`` to stage 1         470 to 639   0.76          114
stage 2 to ``pt_out``        3 to 183     1.38          139
============================ ============ ============= =============

The budget of each crossing is what the period leaves for repeated wire. The
table derives it from the 1,000 ps period with 30 ps of uncertainty, 39 ps
of setup and the fixed parts measured above.

================ =========================================== ==========
crossing         period less                                 budget (ps)
================ =========================================== ==========
input            450 port delay, 6 port pin                  475
stage to stage   75 clock to output                          856
output           450 port delay, 125 flop and port buffer    395
================ =========================================== ==========

With the slower slope of 1.4 ps/um for all three, the 619.3 um die leaves
``(475 + 856 + 395 - 1.4 x 619.3) / 3 = 286`` ps of slack on each crossing
when the slacks are made equal. Stage 1 then stands 135 um from the west edge
and stage 2 78 um from the east edge (x 542 um), 407 um apart. Each stage is
fenced in the north band, 43 to 49 um wide and 8.9 um high with a 1.5 um
channel above and below, at half density. The bus pins stay in the end strips
within the corridor's height, and the estimate uses the platform's average
signal layer, so the routed bus on M4 and M6 should come out faster.

4 Engine fences
===============

Each engine's group is found by query: the registers of stages 3 to 5 and
of the write-back (``u_engineN.s3_*``, ``s4_*``, ``s5_*``, ``wb_*``), and every
combinational cell whose loads all lie in the group. The decision registers
stay free so that they can move towards the port slices in the north band.
The fences span spine 1 inside the macros' halo (14 um) and are sized for 65%
density. Engine 0 ends at the middle of its map copy and engine 1 starts at
the middle of the other copy, which leaves the 21.6 um between them and both
ends of the spine to the crossbar.

The first attempt made the fences before global placement. The placer counted
the same 770 um2 of fixed cells into every region and then diverged::

   [INFO GPL-0017] Fixed instances area:          770.378 um^2
   [INFO GPL-0019] Utilization:                  -233.973 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The fences are therefore made after global placement. Each group's cells are
mapped into their fence with their placed order kept, before scan stitching
and repair, and the legalizer holds them there. Repair buffers join no group,
so before legalization each one that stands inside a fence joins it, up to
85% of the fence.

5 Partition model arcs
======================

The 120 unconstrained endpoints of run 002 had a simpler cause than a
missing clock tree. The partition's flow maps to SLVT as well, while the
views session read only the LVT and RVT Liberty, so every arc through an SLVT
cell was lost from the model. ``eg_valid``, for example, is driven by
``u_hold_pipeline.eg_valid`` through an ``INVx1_ASAP7_75t_SL``. The inputs
``eg_ready``, ``sp_credit``, ``dec_valid`` and two ``dec_tag`` bits had lost
their checks the same way, which no report showed. The session now reads the
SLVT views as well.

The new model has arcs on all of them. Two groups of top outputs still have
none, and no model can give them one, because the partition drives them from a
tie cell: ``pP_sp_desc[7:5]`` is the zero extension of the 5-bit port number,
and the partition's ``scan_out`` pins are tied low in its detailed placement,
whose chains are not stitched yet. The first stays constant by design and
needs the top to drive those bits itself. The second goes away once the
partition's database carries its chains. Until then the top keeps 88
unconstrained endpoints (8 x 3 descriptor bits and 64 partition scan outputs).

6 Results
=========

The table compares the end of timing repair in the place stage, which is the
last point that both runs reached. WNS and TNS are those that
``repair_timing`` reports over all clocks.

=============================== ================ ================
figure at the end of repair     run 002          run 003
=============================== ================ ================
WNS (ps)                        -161.6           -108.8
TNS, endpoint sum (ps)          -54,347          -30,501
violating endpoints             1,213            714
worst endpoint                  ``s5_member_byte`` ``read_queue`` of bank 1
buffers from ``repair_design``  7,092            12,432
=============================== ================ ================

The engine's stage 5 left the list of worst paths. The worst endpoint is now
in the flowlet table's read queue and the crossbar's bank match, logic that
lives in spine 1 beside the engine fences.

Legalization then failed twice::

   [ERROR DPL-0017] cannot place instance u_pass_through.stage1\[375\]$_DFF_P_.
   [ERROR DPL-0036] Detailed placement failed.
   [INFO DPL-0034] Detailed placement failed on the following 221 instances:

The first time, 2,804 repair buffers had joined the stage 1 fence, which left
no row for some of the wide scan flops. The second time, with the fences
filled to 70% at most, 221 free cells of the crossbar and of repair could not
be placed in spine 1, which the two engine fences fill for 79 of its 127 um.
Both faults come from the fence sizes. The stage 1 group also took in the
2,831 input repeaters that the timing-driven placer had kept on ``pt_in``,
because their only loads were the stage's flops, so its fence grew from 43 to
140 um wide.

A third attempt from the same database, with the engine fences removed before
legalization, still left 183 cells unplaced. The picture shows why. Repair
put many of its 12,432 buffers along the nets that the mapping into the fences
had stretched, on top of the SRAM columns and the partitions, and the
legalizer's reach of 100 rows cannot bring them all back to free rows. The
fences therefore have to exist during global placement, which this placer
cannot do here, or the fenced cells must be placed again after the mapping
(an incremental global placement without regions) before any repair.

7 Not checked
=============

The placed timing of this run does not exist, so section 6 compares the
repair figures only. The engines' fences must be made narrower than the spine
(or one placed in spine 2) and sized with the crossbar's cells counted, and the
stage fences must hold the flops alone, before the next run. The ``core_rst_n``
bound to the partitions (-42.2 ps in run 002) is not changed by this run: the
partition model takes 178 ps of the 500 ps inside the partition, and the top
needs about 350 ps to reach the far partitions from the north edge, so the
split of the specification's 500 ps between the two levels has to be set.

The block bench (``signoff run signoff/oyapock_lad.toml --only design,bench``)
passed ``design`` and failed two runs (``test=line_rate`` and
``test=member``) on a bench that had changed since the last full pass. Since
the new engine is proven equivalent to the old one, those failures do not come
from it. Hold, clock tree, routing, IR drop and sign-off's early check were
not run.
