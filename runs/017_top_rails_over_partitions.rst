=====================================================
017 Top: rails over the partitions, hold repair time
=====================================================

The build folder was gone again, and the machine was another one (its
processor reads "AMD EPYC", 15 cores, 47 GB). Both levels were built again
from the committed files, the partition first. The top's power grid stage
was found to draw its M1 and M2 rails across every partition; that and the
time that hold repair took at global route were changed before the top ran
on the new partition's views.

1 Partition, built a fourth time
================================

``make lad_port-finish`` then ``make lad_port-views`` from an empty build
folder (the partition's files unchanged since partition run 013), at the
pinned twelve threads: synthesis at 10:47 UTC, views at 13:46 UTC. The
route stage went 26,684 / 4,355 / 3,678 / 216 / 56 / 15 / 4 / 1 / 1 / 0
violations (11:21 to 12:35 UTC) and the ECO route 26,539 / 4,452 / 3,540 /
181 / 12 / 0; the threshold ECO made 36 swaps. These are the sequences of
the build of record 015, not those of the build of record 016 on the Xeon
machine, so the route repeats on this machine and did not on that one.

``signoff run signoff/lad_port.toml -j 3 --record`` on it (13:52 to 14:21
UTC): **SIGNOFF PASS lad_port: 26 passed**, not applicable frozen, macros,
antenna, rebuilt, levels, goals, faults and record. Setup +10.48 ps, hold
+1.41 ps, cell area 9,823.2 um2, 22.154 mW: ``--record`` wrote
``runs/signoff.csv`` and left it unchanged, so run 013's figures stand for
this build as well.

2 Rails over the partitions
===========================

Reading the top's grid database of a trial (scratch script, not committed)
showed 903 M1 and 903 M2 rail segments over each of the eight partitions and
rails over the SRAMs: the rows span the whole die when ``pdn.tcl`` runs,
pdngen draws the rails along the rows, and the rows were cut around the
macros only in the taps stage that follows. The partition has its own rails
on the same 0.27 um grid, from 0.27 um above its south edge, and its first
rail is VSS where the top's rail at that height is VDD, so in the merged
layout each rail pair would short the supplies; above its rows, in its
corridor, the top's rails cross the partition's own corridor wiring. No
earlier top reached a GDS, so no check had seen it.

Changes (commits d26ee81, a31ffb0, 69cac2c):

- the floorplan cuts the rows with the taps stage's 1 um halo
  (``cut_rows``) before the grid; the grid stage stops if any M1 or M2 rail
  lies over a partition or macro;
- the 2 um rows between the outer partitions and the die's east and west
  edges stay: they hold the pass-through bus's port buffers. A trial that
  dropped them (``-row_min_width 5``) moved those buffers into the band and
  its global route overflowed by 3,771 at the east corner;
- with the rows cut first, pdngen stopped on the east strip (PDN-0179, a
  channel on M8 for VDD): no M5 strap reaches it, and the M8 VDD straps end
  at their last M9 connection west of it. The grid now has one M5 pair in
  the middle of the strip and one more M9 VDD strap at the east edge, given
  before the regular M9 straps (given after them, pdngen stopped as before;
  found by trying both in scratch sessions);
- the bump source list for the IR drop check was written again from the new
  grid (``make power-sources``): the new M9 strap takes its column's VDD
  points, 552 VDD and 483 VSS points as before.

3 Hold repair at global route
=============================

The global-route stage of commit affe309 repairs hold at SS and FF in one
session, with a 10 ps margin. On the new views it found 2,146 endpoints
below the margin and then printed no progress past its first line in 22
minutes; a stack trace of the running process showed the repair inside the
global router (``FastRouteCore::getOverflow2D`` under
``EstimateParasitics::updateParasitics`` under ``RepairHold::makeHoldDelay``):
with global-route parasitics, every hold buffer re-routes the dirty nets and
checks the whole grid. Repaired on placement parasitics instead, it inserted
3,380 hold buffers, and the legalizer then crashed in the global router
(signal 11 in ``GlobalRouter::addDirtyNet``), because the incremental route
was opened only after the repair and did not know the new nets. The stage
now opens the incremental route first and repairs hold on placement
parasitics inside it (commit 338264d).

4 Top run 018
=============

.. image:: 017_top_rails_over_partitions.png

The picture is the global-route database (``make oyapock_lad-picture
TOP_PICTURE_DB=build/oyapock_lad/groute.odb``): the partitions (blue, the
corridor lighter), the central block's cells (green) beside the SRAM
columns (orange), the north band, and the port buffers in the strips at the
east and west edges.

``make -f flow/oyapock_lad.mk oyapock_lad-groute`` in the build folder, on
the partition's hand-off views of section 1:

- clock-tree stage: ``core_clk`` -22.8 ps (35 endpoints, TNS -353.4 ps),
  ``pbuf_clk`` +190.1 ps;
- global route: no overflow. Round 1: setup from -172.9 ps to +0.6 ps (283
  cells resized, 49 buffers), 1,792 hold endpoints and 3,380 hold buffers;
  round 2: setup from -58.2 ps to +0.4 ps, 94 hold buffers, and the hold
  repair's last line at -0.1 ps (``u_port0/sp_credit``), below its 10 ps
  margin (RSZ-0064; placement parasitics, both corners, hold to and from
  csr_clk left out as the stage's comment says). Round 1 had ended at +2.2
  ps.
  After the stage, on the global route's estimates at SS: ``core_clk`` +0.4
  ps, ``pbuf_clk`` +146.5 ps, ``csr_clk`` +31.5 ps; one slew miss,
  ``clock_trunk_east/A`` 346.6 ps against 320 ps (run 017 had the west
  trunk's at 329.3 ps);
- the stage took about 11 minutes (14:49 to 15:00 UTC) against more than 22
  before the change.

The detailed route (``make -f flow/oyapock_lad.mk oyapock_lad-route``,
twelve threads) started at 15:06 UTC and had not ended when this record was
written (16:17 UTC). Violations at the end of each iteration, from the
router's log:

========= ========== ========= ==========
iteration violations iteration violations
========= ========== ========= ==========
0         44,020     5         185
1         8,308      6         166
2         5,617      7         143
3         501        8         129
4         219        9         110
========= ========== ========= ==========

Record 015's route stood at 1,049 after iteration 3 and 694 after iteration
5. The report after iteration 5 (``route_drc.rpt-5.rpt``, 185 markers) has
3 at the member-map SRAMs' pin edge, where record 015 had 485, so the
columns on the M4 grid cleared them. 164 lie at y 236 to 248 um, 149 of
them from 245.7 um up to the partitions' north edge (247.83 um): 6 to 26 over
each partition and 6 in the west port strip; 156 of them are a top net against obstructions, mostly M5 shorts
and spacing: the top's wires to the north pins run into the partition's
own M5 wires there, which stand as the top's obstructions. 14 lie in the
band and 4 elsewhere. The route, then the ECO stage (which takes the wires
off every net named in a violation and routes them again) and the finish
stage were left running in the build folder.

5 Not done
==========

- The top's detailed route, its ECO stage, GDS and sign-off, and with them
  flat timing, the flat clock trees, the Gray pointer report, the IR drop
  with the bump sources and the top's scan shift.
- The slew miss at ``clock_trunk_east/A``.
