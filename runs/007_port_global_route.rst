===================================================
007 Port partition, port buffers and global route
===================================================

1 Cause and fix
===============

Run 006 missed setup on ``core_clk`` by 12.7 ps from ``sp_credit``, and its
first 70 ps were the SDC's ``BUFx2`` driving 20 fF into the pin. Global
placement had pulled the port buffer ``input319`` 103 um away from its pin,
toward its loads in the spill logic. A count on the placed database found 88
port connections more than 10 um from their pins, among them ``sp_valid``
(100 um), ``core_clk`` (the roots of both core trees, 72 and 101 um) and the
register bus (35 to 47 um)::

   1   20.0  119.8   76.6  826.4 v sp_credit (in)
   2    2.2   18.1   37.5  863.9 v input319/Y (BUFx12f_ASAP7_75t_SL)

The clock tree stage now moves every buffer on a port net, the trees' roots
included, next to its pin once the tree is built, and legalizes them with
the rest (187 cells moved, at most 3 um of displacement). The long wire then
hangs on the buffer's output instead of the pin.

The global route stage routes on M2 to M6 with the platform's 25% capacity
adjustment and the corridor's M4 and M6 obstructions in place, and repairs
setup and hold in two rounds, because legalization and the incremental route
after the first round moved the estimates by a few ps.

The run was made from synthesis, on RTL with the block lock's reset change,
at four threads: the clock tree stage in 4.5 minutes and the global route
stage in 17. The picture shows the partition after the global route stage,
north up.

.. image:: 007_port_global_route.png

2 Before and after
==================

The table gives the figures at SS for setup and FF for hold, with 5% OCV and
the SDC's uncertainty. Clock figures are without the derates, from the pin.

=============================== ============= ============= ==============
figure                          run 006 tree  run 007 tree  run 007 route
=============================== ============= ============= ==============
``core_clk`` setup WNS          -12.7 ps      +8.8 ps       +1.8 ps
``core_clk`` setup TNS          -12.7 ps      0             0
worst hold (FF)                 +4.6 ps       +4.4 ps       +4.1 ps
``core_clk`` insertion, skew    297.3, 41.7   237.0, 39.2   269.4, 50.4
lane insertion, worst skew      174.3, 26.5   155.3, 32.3   164.6, 36.6
hold buffers                    5,977         6,149         6,162
global route overflow           --            --            0
instances without taps          65,919        67,161        68,754
SLVT share                      17.8%         17.0%         16.6%
cell area with taps             9,566.5 um2   9,671.9 um2   9,790.2 um2
utilization                     65.7%         65.5%         66.3%
=============================== ============= ============= ==============

The first repair round at global route left setup at -9.5 ps on 8 endpoints
and hold at -3.0 ps on 2, and the second round met both. The global route
used 55% of M2, 60% of M3, 18% of M4, 29% of M5 and 2% of M6, with no
overflow on any layer.

3 Detailed route
================

The first detailed route of this global route was killed by the kernel's
out-of-memory handler after 46 minutes, in its second iteration, with
19.4 GB resident while other sessions on the machine held about 24 GB. The
second attempt ran the first iteration in 33 minutes to 31,913 violations,
at up to 16 GB, and the second iteration took over 40 minutes. A detailed
route of this partition therefore needs about 20 GB free and more than an
hour at four threads.

4 Not checked
=============

Skew and insertion rose between the tree and the global route, as the trees
were rerouted and extracted from routes instead of the M5 estimate. The
detailed route had not finished when this record was written, so no
extracted timing, DRC count, GDS, views or sign-off run exists for it yet.
