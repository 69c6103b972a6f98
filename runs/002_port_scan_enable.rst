==========================================
002 Port partition, scan enable buffering
==========================================

1 Cause
=======

Without timing-driven placement, ``repair_design`` buffered the scan enable
(one port, about 11,760 loads on every scan flop and clock gate) as a chain
of twenty buffers, 1.8 ns long::

    Startpoint: scan_en (input port clocked by lane0_clk)
       450.0  450.0 v input external delay
        70.9  525.3 v input320/Y (BUFx12_ASAP7_75t_R)
        ...
       104.9 2307.7 v load_slew1000/Y (BUFx24_ASAP7_75t_R)
        27.0 2334.7 v g_lane[3].u_elastic_buffer.g_slot[4].held[41]$_DFF_P_/SE

which left a worst slack of -1,960 ps on the core clock's SE pins.

2 Fix
=====

The place stage now builds the scan enable tree by location after global
placement (``buffer_by_tile`` in the shared procedures): one BUFx6f for each
tile of about 8 x 9 um that holds loads, one BUFx16f trunk a column, fed from
the port buffer. The tree is five buffers deep (run 003).

Run 003 still missed by -469 ps at the clock gates' SE pins, whose enable
check falls half a cycle after launch, so a 450 ps input budget cannot be met
at the core period. The scan enable settles several tester cycles before a
capture, and sign-off times it at the shift period with the enable held by
case analysis in the functional mode. The functional SDC therefore cuts its
setup in the flow alone, and keeps its hold, so that shift paths are still
repaired for hold.

The table below gives the global placement figures before and after.

========================= ============= ============= ============
figure                    run 002       run 003       run 004
========================= ============= ============= ============
scan enable depth         20 buffers    5 buffers     5 buffers
worst slack (ps)          -1,960.1      -469.0        -133.1
total negative slack (ps) -12,026,434   -4,523,817    -5,616
========================= ============= ============= ============

The CI target (global placement and its checks, after synthesis) ran in 4
minutes at four threads from run 003 on.
