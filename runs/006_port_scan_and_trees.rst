=================================================
006 Port partition, scan chains and clock trees
=================================================

1 Run
=====

``make -f flow/lad_port.mk cts`` took the placed partition of run 005 through
two new stages at four threads: ``stitch`` (3 s of its own) and ``cts``
(4.5 minutes). From the clock tree on, every stage reads the SS and FF
Liberty as two corners, and repairs at both.

The stitch stage sorts the scan flops by the clock port behind them, through
clock gates, and cuts each domain into the chains that ``SCAN_CHAINS`` gives,
in equal stripes by x. Each stripe is walked in columns about 8 um wide, down
one column and up the next, so that both ends of a chain lie at the north
edge beside the scan pins. A synchronizer's first stage is always followed
by its own second stage, which keeps every chain from ending on one. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, as the interface document
numbers them. Each scan input got a ``BUFx4`` at its pin, and the
synthesized buffer of each scan output was moved from the RTL's tie onto the
chain's last ``QN``. The order is written to ``build/lad_port/scan_chains.txt``
for the shift simulation.

The table lists the chains.

===== =========== ====== ===================================================
chain clock       flops  last flop
===== =========== ====== ===================================================
0     lane0_clk   614    ``g_lane[0].u_elastic_buffer.g_slot[5].held[64]``
1     lane1_clk   614    ``g_lane[1].u_elastic_buffer.g_slot[4].held[49]``
2     lane2_clk   614    ``g_lane[2].u_elastic_buffer.g_slot[6].held[17]``
3     lane3_clk   614    ``g_lane[3].u_elastic_buffer.g_slot[5].held[6]``
4     core_clk    2,311  ``u_hold_pipeline.decision_store[2][5]``
5     core_clk    2,310  ``u_hold_pipeline.eg_data[97]``
6     core_clk    2,312  ``u_hold_pipeline.eg_data[51]``
7     core_clk    2,312  ``u_hold_pipeline.eg_data[30]``
===== =========== ====== ===================================================

The trees use ``BUFx12_ASAP7_75t_SL`` only, with the clock wires estimated
on M5 (19 ohm/um against the platform's 51). After the tree the SDC is read
again with ``::clock_tree_built`` set, so that the port budgets count from
the built tree, and then setup and hold are repaired.

.. image:: 006_port_scan_and_trees.png

The picture shows the partition after the tree, north up, with the
corridor's M4 and M6 obstructions hatched along the north edge.

2 Results
=========

The clock figures are taken from the register clock pins with the OCV
derates removed, after repair. Insertion counts from the partition pin,
including the ramp of the SDC's ``BUFx2`` driver into the pin.

============ ======== ============= ========= ============= =========
clock        target   insertion SS  skew SS   insertion FF  skew FF
============ ======== ============= ========= ============= =========
core_clk     see note 297.3 ps      41.7 ps   172.4 ps      20.1 ps
lane0_clk    350, 80  174.3 ps      26.5 ps   100.4 ps      11.4 ps
lane1_clk    350, 80  165.5 ps      23.3 ps   96.0 ps       10.0 ps
lane2_clk    350, 80  163.7 ps      21.7 ps   94.9 ps       8.0 ps
lane3_clk    350, 80  164.9 ps      22.9 ps   95.4 ps       8.7 ps
============ ======== ============= ========= ============= =========

The core clock's 595 ps from the block pin and 100 ps of skew are shared
with the top's own trunk, which has the rest of both.

The timing and cell figures before and after the two stages follow, at SS
for setup and FF for hold, with 5% OCV and the SDC's uncertainty.

=========================== ============== ==============
figure                      run 005        run 006
=========================== ============== ==============
clocks                      ideal          propagated
``core_clk`` setup WNS      -3.0 ps        -12.7 ps
``core_clk`` setup TNS      -3.0 ps        -12.7 ps
worst hold (FF)             not read       +4.6 ps
hold buffers added          --             5,977
instances without taps      57,488         65,919
SLVT share                  16.8%          17.8%
cell area with taps         8,690.7 um2    9,566.5 um2
utilization                 59.6%          65.7%
=========================== ============== ==============

3 Hold buffers
==============

The hold repair found 5,757 endpoints short, down to -22.8 ps, nearly all of
them scan inputs. A chain link is one flop's ``QN`` straight into the next
flop's ``SI``, about 30 ps at FF, against 10 ps of hold uncertainty, the
8 ps margin, the SI hold time and the skew between neighbours. The flow
leaves ``scan_en`` free, so these links are timed in the functional SDC and
repaired here, and the shift mode, which times them at sign-off, sees them
fixed. The buffers cost 4.8% of area and six points of utilization.

4 Misses and not checked
========================

The one setup miss, -12.7 ps, runs from ``sp_credit`` into
``u_spill_request.credit_count[4]``. Its capture flop hangs on the ungated
branch of the core tree, about 50 ps earlier than the gated hold-pipeline
flop that the SDC's mean arrival picks as its reference. The path also
starts with 70 ps of the SDC's ``BUFx2`` driving 20 fF, because global
placement pulled the port buffer 103 um from its pin. The global route stage
with two repair rounds left it at -6.1 ps, with hold met at FF and no
overflow, and run 007 moves the port buffers to their pins.

Routing, extraction and the shift mode's own timing were not run here.
