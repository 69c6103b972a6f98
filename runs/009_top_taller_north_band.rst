===============================
009 Top with a 24 um north band
===============================

1 Run
=====

The global route of run 008 overflowed on M2, with 79% of the overflow
horizontal in the 12 um north band. The band was therefore made 24 um high
in ``flow/oyapock_lad/floorplan.tcl``. The die becomes 615.9 x 246.2 um, an
aspect ratio of 2.50, which is the plan's outline, and the central block
narrows to 74.2 um. The run went from floorplan to detailed placement in
``build/oyapock_lad_band`` on the netlist and partition views of run 006,
and the router's first pass was then read on the detailed placement with no
overflow iterations (``global_route -congestion_iterations 0
-allow_congestion``), exactly as run 008 read run 006. No clock tree was
built, so the comparison is between the two detailed placements.

.. image:: 009_top_taller_north_band.png

2 Before and after
==================

The table compares the router's first pass on the detailed placements of
runs 006 and 009.

====================== ================ ================
figure                 run 006          run 009
====================== ================ ================
north band             12.2 um          24.0 um
die                    619.3 x 236.0 um 615.9 x 246.2 um
M2 resource            543,202          744,150
M2 demand              987,000 approx.  967,197
M2 usage               181.8%           130.0%
total overflow         853,877          699,605
placed core_clk WNS    -30.0 ps         -34.3 ps
placed pbuf_clk WNS    +197.3 ps        +197.9 ps
====================== ================ ================

The placer's report of run 009 gives ``core_clk`` -34.3 ps on 100
endpoints, so the taller band costs little timing.

3 Diagnosis
===========

The overflow of run 009 was binned by place from the router's congestion
report. It is 83% horizontal. In x, 68% of it lies between 200 and 400 um,
around the central block (273 to 347 um). In y, 98% lies above 204 um, that
is in the partitions' corridors and the band. The picture shows why. The
placer gathers the band's logic over the central block, where the port
slices, the crossbar and the bus between the two pass-through stages all
meet, and leaves the band over the outer partitions nearly empty. A taller
band adds resource everywhere, while the demand stays where it was.

4 Lower placement density
=========================

A second run, in ``build/oyapock_lad_band2``, placed the same floorplan with
a global placement target density of 0.40 instead of 0.62, to spread the
band's logic. It made things worse and was not kept. Spreading lengthened
the nets into the central block, and repair added buffers, so M2 demand
rose from 967,197 to 1,308,778 (175.8% usage), the total overflow from
699,605 to 1,045,968, and placed ``core_clk`` fell from -34.3 to
-62.5 ps. The cure is therefore to move the band's logic towards its
partitions, not to lower its density everywhere.

5 Next
======

The band's logic must be spread along it. The port slices can be held over
their own partitions by regions, and the density over the central block's
north can be capped by partial placement blockages, before the band's height
is decided. The band stays at 24 um, because it brings the outline to the
plan's aspect ratio and lowers the overflow by a fifth. Detailed routing of
the top was not started.
