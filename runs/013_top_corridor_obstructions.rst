==========================================
013 Top with the corridor as its own block
==========================================

1 Why top run 012 did not converge
==================================

Top run 012 was still in its global router's overflow iterations after
110 minutes. Its clock-tree database was global-routed again with no
overflow iterations, once with the routed partition's abstract and once with
the placed one that top run 010 had used (same netlist, placement and tree,
the abstract swapped through a DEF):

=================== ================ ================ ================
figure (first pass) placed abstract  routed abstract  routed, corridor
                                                      as block
                                                      obstructions
=================== ================ ================ ================
M3 capacity         1,780,593        1,351,570        1,358,100
M4 capacity         1,360,501        1,144,161        1,357,790
M6 capacity         956,253          915,953          956,253
M4 overflow         613              10,202           555
M6 overflow         1,175            4,331            1,096
total overflow      2,263            16,781           2,575
=================== ================ ================ ================

The routed partition crosses its own corridor on M3 and M5 to reach its
north pins: its abstract obstructs 87% of M3 and 32% of M5 in the corridor.
As obstructions of the partition's macro, the global router took them off
the corridor's M4 and M6 capacity too (M4 fell by 16%), and 12,435 of the
16,781 overflow lay at the corridor's height. The same shapes, placed as the
top block's own obstructions over each partition, took capacity off M3 and
M5 only. The detailed router sees the same shapes either way.

The flow now does this (commit 7edbbb0): ``corridor_obstructions.py`` moves
the corridor's obstructions out of the top's copy of the abstract and lists
them, and the power grid stage places them over each partition, mirrored
with it. The partition's own hand-off abstract keeps them.

With that and the 36 um band, the global route kept 222 overflow after 50
iterations (46 minutes), 196 of it vertical at the partitions' pin row
beside the central block (u_port3 to u_port5). The partitions' pin row is
where the band's nets meet the corridor's, and the corridor's M3 and M5
are now mostly the partition's. A trial with the global router's grid origin
moved to the partitions' north edge changed nothing.

2 Run
=====

The north band is 44 um (commit 182d9ac), and the top was built again from
its floorplan on the views of partition run 011 with ``make -f
flow/oyapock_lad.mk oyapock_lad-groute``. Die 619.344 x 291.870 um.
A trial at 50 um also reached zero overflow (13 iterations).

.. image:: 013_top_corridor_obstructions.png

The picture shows the top after its clock tree stage (partitions in blue,
their corridors lighter, SRAMs in orange, cells in green).

============================ ============
figure                       run 013
============================ ============
core_clk WNS after the tree  -5.0 ps
core_clk TNS after the tree  -23.9 ps
failing endpoints            9
hold buffers at the tree     1,622
global route overflow        0 after 12 iterations (5.5 minutes)
============================ ============

The floorplan stage reports a top utilization of 22.4%, lower than before,
since the band adds 8 um of height over the die's width.

3 After global route
====================

Before repair, on global-route parasitics, core_clk stood at -257.7 ps
(TNS -20,028.8 ps, 361 of 12,499 endpoints) and csr_clk at -74.5 ps; after
the tree, on placement parasitics, it had been -5.0 ps. The worst path runs
from ``u_csr.bus_port[0]`` to ``u_csr.response_data[8]``:

- its launch flop hangs on the band tree's leaf
  ``clkbuf_leaf_8_core_clk_band_net`` (BUFx8, 13 sinks), which takes
  163.8 ps, so the launch clock arrives at 564.8 ps against 405.7 ps at the
  capture flop on the central tree, 159 ps of skew against the path;
- its data path has a BUFx2 (``place13351``) driving 32 loads (90 ps) and
  an OR3x1 with a 206 ps output slew.

A BUFx8 leaf with 18 fF of load taking 163.8 ps points at long leaf wires on
the global route, in the band that grew from 36 to 44 um; the leaf's
placement was not read. The stage's repair was still running when this
record was written, so no repaired figure, detailed route or GDS of the top
exists from this run.

4 Next
======

Read the band tree's leaf placement on the taller band and rebuild the
tree where its leaf wires are long, look at the
OR3x1 and BUFx2 fan-out in the CSR response path, and judge the result at
global route before starting the detailed route.
