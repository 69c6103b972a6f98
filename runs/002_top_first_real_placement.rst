=====================================
002 Top placed on the real RTL
=====================================

1 Run
=====

``make -f flow/oyapock_lad.mk detail`` was run on the committed top RTL, with
``lad_port`` as a black box. The partition views were written by the flow
from the partition's placed database (``build/lad_port/place.odb``, 67.4 x
219.8 um). Because that database has no clock tree, a tree was built in the
views session only, which brought the model's clock-tree arcs from about
5 ns to 309 to 372 ps. All timing is at SS with 5% OCV, 10% on the SRAMs,
the setup uncertainty of each clock and ideal clocks, so every figure is an
estimate from a placed partition and a typical-only SRAM view.

.. image:: 002_top_first_real_placement.png

2 Synthesis and floorplan
=========================

Synthesis gave 33,871 cells (4,231 um2 of standard cells, 5,742 flops, 33
clock gates) against the planned 16,000. The partition instances came out of
Yosys with a parameter list that OpenSTA cannot read::

   [ERROR STA-0171] /work/main/build/oyapock_lad/1_synth.v line 203165, syntax error

The synthesis step now drops the black box's parameters, since the partition
is hardened with its defaults. The floorplan sized the outline as below.

========================== =========================
figure                     value
========================== =========================
die                        619.3 x 236.0 um (2.62:1)
partition                  67.4 x 219.8 um
central block width        74.2 um (three columns and their minimum spines)
north band, south strip    12.2 um, 4.1 um
end strips                 3.0 um
top own area               27,661 um2
utilization at floorplan   38.2%
utilization when placed    48.7%
========================== =========================

The partition is 2.8 times the planned 40 x 130 um, so the central block and
the bands are 1.7 times as tall as in the plan. With the 52% target the
central block would be 43 um wide, which cannot hold the three SRAM columns,
so it stands at its minimum and the top stays below target. The corridor fix
of the plan's review (R11) still holds: the bus runs in the partitions'
corridors and the north band keeps its 12 um.

3 Placed timing
===============

The table gives the worst and total negative slack of each capture clock.

============== ========= ========== =========
clock          WNS (ps)  TNS (ps)   failing
============== ========= ========== =========
``core_clk``   -187.8    -35,487    875
``csr_clk``    +177.9    0          0
``pbuf_clk``   -159.1    -30,544    474
lane clocks    +1,340.6  0          0
============== ========= ========== =========

The worst ``core_clk`` path runs in ``lad_flowlet_engine`` (``u_engine0``)
from ``s4_entry[1]`` to ``s5_member_byte[2]``, the member choice of stage 5.
It has about 12 logic levels (OA211, OR3, OA21, AND2, AND3, OR4, OAI21, NAND2,
OR4) and 9 repeaters. The engine's 407 registers are spread over the whole
central block and north band (x 165 to 358 um, y 37 to 235 um), and this path
goes from the north band at (197, 230) to the spine at (296, 120). About
550 ps are logic and 300 ps wire, so both the logic depth of the stage and
the spread of the engine add to the miss.

The worst ``pbuf_clk`` paths run from ``pt_in`` to the first pass-through
stage. After the 450 ps input budget, ten repeaters carry the bit from the
west end strip to ``u_pass_through.stage1`` near the central block, about
270 um away, and arrive at 1,074 ps. The second stage misses the same way
towards ``pt_out`` on the east edge. The cause is floorplan distance: a
register in the central block cannot be reached from an end strip within what
the port budget leaves. Placing stage 1 beside the west strip and stage 2
beside the east strip would give the crossing between them a whole cycle.

4 Not checked
=============

``check_setup`` reports 120 unconstrained endpoints, all top outputs driven
straight from partition pins that have no arc in the partition's model
(``eg_valid``, ``eg_error``, ``sp_valid``, ``sp_restart``, ``sp_desc[7:5]``
and ``scan_out``). The placement check passed and no slew or capacitance limit
is broken. The grid passed ``check_power_grid`` in 001; in this run the
partitions' M6 straps were joined to M9, with 432 VDD and 391 VSS source
points. Hold, clock tree, routing, IR drop and sign-off's early check were
not run.
