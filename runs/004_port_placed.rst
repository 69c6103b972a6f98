==========================================
004 Port partition, detailed placement
==========================================

1 Run
=====

``make -f flow/lad_port.mk detail`` took the partition through setup repair
(``repair_timing -setup``) and detailed placement, at four threads. Two runs
from the same synthesized netlist gave the same figures. The picture shows the placed
partition, north up, with the corridor free of M6 straps.

.. image:: 004_port_placed.png

2 Results
=========

The placed timing per clock is given below, at SS with 5% OCV, the SDC's
uncertainty and ideal clocks.

============ ========== ========== ========== ========= ==========
clock        period     worst (ps) TNS (ps)   failing   endpoints
============ ========== ========== ========== ========= ==========
core_clk     853.3      -43.0      -354.2     21        18,721
lane0_clk    2559.7     +1328.5    0          0         1,227
lane1_clk    2559.7     +1318.8    0          0         1,227
lane2_clk    2559.7     +1317.8    0          0         1,227
lane3_clk    2559.7     +1322.8    0          0         1,227
============ ========== ========== ========== ========= ==========

The worst hold slack with ideal clocks is +39.6 ps. The cell counts of the
placed design follow.

======================== ==========
figure                   value
======================== ==========
instances                60,781
taps and row ends        2,438
scan flops (SDFHx1)      11,694
reset synchronizer flops 10
buffers                  5,692
SLVT share               19.5%
cell area with taps      8,790 um2
utilization              59.5%
======================== ==========

3 Misses
========

Every failing endpoint starts at an input port. Register-to-register paths
meet on every clock.

The worst, -43 ps, runs from ``sp_credit`` into ``u_port_regs.counter[222]``,
a bit of the ``CREDIT_ERRORS`` counter. After the 450 ps input budget and the
port buffer, eleven gates remain: the credit-at-31 event, then the counter's
saturation test (``counter[c] != 32'hFFFF_FFFF``) and increment, as OR and
AND trees into the flop::

    450.0  450.0 ^ input external delay
     24.2  529.1 ^ input321/Y (BUFx12f_ASAP7_75t_SL)
     24.8  553.9 ^ _088829_/Y (AND3x4_ASAP7_75t_SL)
     ...
     25.5  842.1 ^ _088840_/Y (AND3x1_ASAP7_75t_SL)
                 -43.0   slack (VIOLATED)

The same structure from ``eg_ready`` (``frame_done`` in ``lad_port``) into the
``FRAMES`` counter misses by 0.4 ps, and ``eg_ready`` into
``u_hold_pipeline.eg_eop`` by 0.3 ps. Registering each counter event one cycle
before it is counted removes the port from these paths.

4 Not checked
=============

The clock tree, routing, hold repair and the shift mode's own timing are not
part of this run. Scan chains are not stitched yet, so SI still takes its
flop's own D net. Sign-off's early run (``--early`` on the placed database,
with the port budgets of the specification added to the configuration)
passed ``sdc``, ``constrained`` and ``exceptions`` in both modes.
