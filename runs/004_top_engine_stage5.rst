=========================================
004 Top placed with the shorter stage 5
=========================================

1 Run
=====

``make -f flow/oyapock_lad.mk oyapock_lad-detail`` was run from synthesis to
detailed placement on the current RTL, with the placement of run 002. Two
changes from run 003 are in: stage 5 of ``lad_flowlet_engine`` selects the map
byte of the entry's member and of the picked member side by side, so that the
keep decision drives only the last select, and the partition views read the
SLVT Liberty, so that the arcs through the partition's SLVT cells are in its
timing model. The fences of run 003 are not, because they failed
legalization. The partition views came from ``build/lad_port/detail.odb`` of
partition run 005. Timing is at SS with 5% OCV, 10% on the SRAMs, the setup
uncertainty of each clock and ideal clocks, so every figure is an estimate.

.. image:: 004_top_engine_stage5.png

2 Before and after
==================

The table compares the placed figures of runs 002 and 004.

================== ============ ============
figure             run 002      run 004
================== ============ ============
core_clk WNS (ps)  -187.8       -149.9
core_clk TNS (ps)  -35,487      -32,196
core_clk failing   875          604
pbuf_clk WNS (ps)  -159.1       -181.6
pbuf_clk TNS (ps)  -30,544      -29,186
csr_clk WNS (ps)   +177.9       +136.1
lane clocks WNS    +1,340.6     +1,340.4
cell area (um2)    7,128        7,554.8
utilization        48.7%        50.2%
================== ============ ============

The worst ``core_clk`` paths now start at ``u_engine1.wb_valid``,
``u_xbar.given_before`` and ``u_table.g_bank[2].read_slot``, the write-back
queue and word-rule logic of the table and crossbar, and run from the spine to
the north band. The ``core_rst_n`` bound into the partitions is missed as
well, because the partition's model takes 178 ps of the 500 ps inside it. The
``pbuf_clk`` misses are still the crossings from the end strips to the
pass-through stages, which the placer leaves near the central block.

3 Next
======

Both misses stay above 5% of the period. The pass-through stages need fences
of their flops alone in the north band at the positions derived in run 003,
re-placed before repair. The table's queue and word checks need their
registers kept beside the banks, or a shallower select. The reset bound must be
split between the levels.
