====================================================
001 Port partition, first synthesis and placement
====================================================

1 Run
=====

The partition RTL was synthesized by ORFS (WC corner, LVT RVT SLVT, no adder
map, ``-noabc``, flat) and taken through the own stages to global placement,
with timing-driven and routability-driven placement. Run by
``make -f flow/lad_port.mk place`` with four threads.

2 Size
======

Synthesis gave 56,653 cells, of which 11,694 are flip-flops, 10 are the reset
synchronizers' asynchronous flops and 68 are clock gates, for 7,605 um2. The
plan expected about 24,000 cells. The outline, sized at 58% with every flop
counted at its scan twin's area and kept at 3.25 to 1, came out larger than
the planned 40 x 130 um, as the floorplan stage reported::

    Outline: 66.960 x 217.620 um for 8457.1 um2 of cells (58.0%)
    [INFO IFP-0102] Core area:                        14571.835 um^2

The top's floorplan must take this outline, or the RTL must shrink. On the
placed database the floorplan checker passed every item (utilization 58.0%)
but the chain item, where it took the repair buffers on D nets for stitched
chains. It now judges chains as stitched only once a scan input drives
something.

3 Timing
========

The placed design reported a worst slack of -519 ps. The worst paths ran
from the ``test_mode`` port through the reset synchronizers' bypass muxes
into the synchronous reset of every flop, because the flow's SDC left
``test_mode`` free with a 450 ps input budget::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: g_lane[3].u_block_lock.header_count[9]$_SDFFE_PP0P_
                                -211.1   slack (VIOLATED)

The reset ports' 500 ps bound then also covered those bypass paths, which
gave the worst figure. Register-to-register paths met (worst +82 ps, from
``u_hold_pipeline.read_pointer`` to ``u_hold_pipeline.eg_data``).

4 Fix
=====

The functional SDC now holds ``test_mode`` at 0 by case analysis in the flow
as well, since only the scan enable needs to stay free for hold repair of the
shift paths. The place stage took about 11 minutes with timing-driven placement and 2
minutes without, so it was dropped, and timing is repaired after placement.

The table below compares the place stage before and after the fix (run 002).

================================ ============ ==========
figure                           run 001      run 002
================================ ============ ==========
place stage time                 about 11 min 2 min
worst slack at global placement  -519.4 ps    -1,960.1 ps
================================ ============ ==========

Run 002 then showed the scan enable problem of record 002.
