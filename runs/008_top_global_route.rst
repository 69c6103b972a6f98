====================
008 Top global route
====================

1 Run
=====

``make -f flow/oyapock_lad.mk oyapock_lad-groute TOP_BUILD=build/oyapock_lad_b``
started the global route of the clock-tree database of run 007 on M2 to M7,
with the platform's layer adjustment of 0.25 (``flow/oyapock_lad/groute.tcl``).
It did not finish. The router's congestion was then read from two runs with
no overflow iterations (``global_route -congestion_iterations 0
-allow_congestion``), one on the run 007 database and one on the detailed
placement of run 006, so the figures below are the router's first pass and
not a routed result. Detailed routing, fill and the GDS were not started.

2 Clock rules
=============

The first attempt spent most of its time on the clock nets. The tree builder
gives its nets a double-spacing rule, and the router dropped those rules one
net at a time, each with a new round of up to 50 overflow iterations::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_pbuf_clk
   [INFO GRT-0102] Start extra iteration 1/50

The stage now takes the rules off before routing. The second attempt still
needed about two minutes an iteration and had reached iteration 10 of 50 with
overflow left when it was stopped.

3 Congestion
============

The table gives the router's first pass by layer on the run 007 database.

====== ========== ========= ========= ==========
layer  resource   demand    usage     overflow
====== ========== ========= ========= ==========
M2     543,202    1,009,152 185.8%    708,341
M3     2,128,668  314,144   14.8%     15,273
M4     2,865,730  394,827   13.8%     92,999
M5     3,040,990  194,887   6.4%      14,914
M6     1,969,238  234,283   11.9%     35,141
M7     2,138,955  48,160    2.3%      3,054
total  12,686,783 2,195,453 17.3%     869,722
====== ========== ========= ========= ==========

The detailed placement of run 006 gave nearly the same pass (M2 at 181.8%,
total overflow 853,877), so the hold buffers of the clock-tree stage are not
the cause. Sorted by place, 78.7% of the overflow is horizontal in the north
band, spread from x = 100 to 500 um with its peak over the central block,
11.5% is vertical and 8.2% horizontal in the feed-over corridors, and the
central block's own area holds 1.2%.

The north band is 12.2 um high and holds, in run 007, 1,056 pass-through
flops, 1,994 other flops, 9,684 logic cells and 14,624 buffers. Its
horizontal tracks carry the pass-through bus between the two stage arrays
(528 wires over about 400 um) together with the lookup, decision and
register-bus wiring of the eight port slices. Over the partitions only the
corridor's M4 and M6 are free, about 650 tracks after the adjustment, which
the bus alone nearly fills. M2, the first horizontal layer, has a fifth of
M4's resource under the grid's rails and vias, and the first pass puts
almost half of all demand on it.

4 Next
======

One cause was ruled out. A placement in ``build/oyapock_lad`` with the 528
nets between the stages left unbuffered (driven by SDFHx4 and held from
repair) gave nearly the same first pass (total overflow 848,849, of which
182,423 horizontal in the band against 194,025), so the bus repeaters are not
what fills the band. That placement also broke the slew limit on those nets
(1,121 ps against 320 ps) and was not kept.

The band cannot carry this traffic at its planned height, and a taller band
or moving the port slices' wiring out of it is a change of the floorplan, so
it goes to the plan's review first. ``route.tcl`` and ``finish.tcl``
(detailed route, fill, DEF, netlist, SPEF and GDS) and their make targets are
written but have not been run.
