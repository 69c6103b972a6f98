====================================================
005 Top placed with the bus stages in the north band
====================================================

1 Run
=====

``make -f flow/oyapock_lad.mk oyapock_lad-detail`` was run from synthesis to
detailed placement on the committed RTL, with the partition views written from
``build/lad_port/detail.odb`` of partition run 005. Four changes went in
together: the pass-through flops are placed by script in the north band, the
top maps to SLVT as well as LVT and RVT, the ``core_rst_n`` bound is shared
between the levels, and setup is repaired once more after legalization. Timing
is at SS with 5% OCV, 10% on the SRAMs, the setup uncertainty of each clock,
scan flops and clock gates in and ideal clocks, so every figure is an estimate
from a placed partition and a typical-only SRAM view.

The flow of run 004 was first run again on the rebuilt netlist, because the
databases of run 004 were lost. It gave ``core_clk`` -172.9 ps and
``pbuf_clk`` -164.9 ps, and its paths are the cause list below. The picture
shows run 005. The two pass-through stages are the dark columns in the north
band near x = 134 um and x = 539 um.

.. image:: 005_top_bus_stages_placed.png

2 Causes
========

The worst ``pbuf_clk`` paths ran from ``pt_in`` to ``u_pass_through.stage1``
and from the second stage to ``pt_out``, with both stages pulled towards the
central block. The worst ``core_clk`` paths fell into the six groups below.
In the worst path of each group, repeaters and wire between the north band,
the spines and the logic below the SRAM columns took a third to a half of the
delay.

==================================================== ============
path group (rerun of run 004)                         worst (ps)
==================================================== ============
``scrub_check_data`` to ``scrub_late_data``           -172.9
bank ``read_slot`` and ``wb_valid`` to ``s4_entry``   -137.4
grant history to bank ``read_slot``, ``read_late``    -112.3
``s4_entry`` to ``s5_member_byte``                    -94.3
CSR ``counter_event`` to ``counter``                  -88.7
``u_core_reset_sync.held`` to queue slot data         -87.3
==================================================== ============

The paths are long in logic as well. The scrub's check stage alone is a
16-bit subtract, a compare and a 29-bit parity tree, about 500 ps of cells.

3 Fixes
=======

3.1 Pass-through stages
-----------------------

Each stage's 528 flops are set as an array in the north band before global
placement and held fixed while the rest is placed around them. The stage
positions are those derived in run 003 for equal slack on the three
crossings, and the place stage prints them::

   pass-through crossings: 288 ps slack each, stages at x 133.6 and 539.4 um
   stage1: 528 flops in 40 rows from x 114.7 to 152.5 um
   pt_out: 528 flops in 40 rows from x 520.5 to 558.3 um

The array uses only rows that span the stage whole, with one flop every
2.7 um (half density) and bit order following the ``pt_in`` pins. The flops
are released to the legalizer after global placement. No fence is made, so
the repeaters that repair adds are free to sit anywhere, and legalization
passed at the first attempt.

3.2 Threshold flavours
----------------------

Synthesis now maps to LVT, RVT and SLVT with Yosys's own ABC pass left out
(``SYNTH_ARGS = -noabc``), as the partition does, and the top's stages read
the SLVT libraries so that repair can swap to them. SLVT cells are 2,777 of
53,884 placed cells (5.2%, the specification allows 28%). A second run with
the ABC area script (``ABC_AREA = 1``) in ``build/oyapock_lad_b`` reached
-57.9 ps and was not kept.

3.3 Reset bound
---------------

The partition's model carried a setup arc of -193.2 ps on ``core_rst_n``,
taken against its own clock insertion. With ``-ignore_clock_latency`` the top
then allowed 693 ps to the pin, so the run 004 figure said nothing about the
bound. The views session now writes the model without a check on that pin,
and the top's SDC bounds its share from the block port to every partition pin
at 320 ps. The partition's own share is then 180 ps from its pin to its
synchronizer, against 166.4 ps measured in the partition's detailed
placement. That number belongs to the partition's constraints, which this
run does not change.

3.4 Repair after legalization
-----------------------------

The detail stage repairs design rules and setup once more after legalization
and legalizes the new buffers. In the first attempt the slew repair came
before the setup repair, which left four slew violations (360 ps against
320 ps) on a select line of the crossbar that fans out across the north band,
so it now runs on both sides of the setup repair. The table gives the second
attempt.

4 Results
=========

The table compares run 004 as recorded, the rerun of its flow on the rebuilt
netlist, and run 005.

========================== ============ ============ ============
figure                     run 004      rerun of 004 run 005
========================== ============ ============ ============
core_clk WNS (ps)          -149.9       -172.9       -40.9
core_clk TNS (ps)          -32,196      -35,312      -421.1
core_clk failing           604          1,052        48
pbuf_clk WNS (ps)          -181.6       -164.9       +226.5
pbuf_clk TNS (ps)          -29,186      -26,327      0
csr_clk WNS (ps)           +136.1       +216.6       +310.0
reset to partition pin     not bounded  not bounded  312.6 of 320
hold, ideal clocks (ps)    not read     not read     +38.1
overflow (GPL-0041)        not read     not read     49.2
cell area (um2)            7,554.8      7,630.3      7,500.1
utilization                50.2%        50.8%        50.4%
========================== ============ ============ ============

The targets of 5% of each period are met: ``core_clk`` -40.9 ps against
-42.7 ps, ``pbuf_clk`` and ``csr_clk`` positive. The remaining ``core_clk``
misses are the bank bypass select (``read_late``, -40.9 ps), stage 5 of
engine 0 (``s5_none``, -36.2 ps), the scrub's check stage (-35.9 ps) and the
table word into stage 4 (-25.1 ps). The worst ``pbuf_clk`` path now ends at
``pt_out``, 226.5 ps inside its budget. The electrical report is empty and
``check_setup`` reports the same 88 unconstrained endpoints as run 003 (the
partition's tied scan outputs and spill descriptor bits).

5 Not checked
=============

The margin at ``core_clk`` is 1.8 ps, which the clock tree and routing will
use up, so the paths above remain the next work. Hold at the fast corner,
the clock tree, routing, IR drop and sign-off's early check were not run. The
reset bound holds only while the partition's views carry no check on
``core_rst_n``, so the partition's final views need the same treatment, and
OpenSTA warns when the SDC is read that the partition pins are not valid
endpoints (STA-1551), although it then times them as path-delay endpoints.
The block bench was not rerun, because the RTL is unchanged.
