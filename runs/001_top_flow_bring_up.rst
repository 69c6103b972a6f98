=====================================
001 Top flow brought up to placement
=====================================

1 Run
=====

The top's stages (``make -f flow/oyapock_lad.mk detail``) were run from
synthesis to detailed placement. Three top-level modules (``lad_lookup_xbar``,
``lad_flowlet_table`` and ``lad_flowlet_engine``) did not exist yet, so the
netlist was synthesized from an uncommitted stand-in of the top, kept in the
build folder, with the ports of the interface specification, the instance
names of the real top, the ten SRAM macros, the pass-through stages and the
scan ports. The partition was placed from its planned abstract (40.0 x
129.9 um, pins by side, corridor free on M4 and M6) and a Liberty model with
planned arcs, because no placed partition database existed. Every figure
below is therefore an estimate of the flow's behaviour, not of the design.

.. image:: 001_top_flow_bring_up.png

2 Failures and fixes
====================

The first legalization failed in spine 1, which the floorplan had sized at
its 8 um minimum for the stand-in's small cell area::

   [INFO DPL-0034] Detailed placement failed on the following 327 instances:
   [ERROR DPL-0036] Detailed placement failed.

The two 5 um pin-side strips of columns A and B leave no room in 8 um, so the
minimum spines were raised to 16 um (spine 1) and 8 um (spine 2).

The second attempt failed the placement check on 1,406 end caps::

   [WARNING DPL-0004] Placed in rows check failed (1406).
   [ERROR DPL-0033] detailed placement checks failed.

The legalizer treats the 50% partial blockages in front of the SRAM pins as
hard, and the end caps of the cut rows lie in them. The blockages now guide
global placement only and are removed before legalization.

The first placed timing showed every register on ``core_clk`` and
``pbuf_clk`` failing by up to 1.7 ns. ``scan_en`` had been left free in the
flow with an input delay on every clock, so OpenSTA timed it between
unrelated clocks with windows of a few picoseconds. The functional SDC now
holds ``scan_en`` and ``test_mode`` at 0 in the flow as at sign-off, and the
shift mode times the shift paths. Because the resizer leaves a net under case
analysis alone, the scan enable (2,043 loads) had a slew of 24.5 ns. The
place stage now releases both test inputs while ports and nets are buffered.
Tie cells driving the reset synchronizers' set pins across the block had a
slew of 1.0 ns, which one tie cell per load cured.

3 Results
=========

The table gives the placed figures at SS with 5% OCV, the setup uncertainty
of each clock and ideal clocks, before and after the fixes.

================================ =============== ==============
figure                           first placement after fixes
================================ =============== ==============
``core_clk`` WNS / TNS (ps)      -1698 / -1.75e6 +0.5 / 0
``csr_clk`` WNS / TNS (ps)       -1059 / -1.29e5 +180.5 / 0
``pbuf_clk`` WNS / TNS (ps)      -1680 / -1.26e6 -21.8 / -50.5
lane clocks WNS (ps)             +1328           +1328
max slew violations              about 2,100     6 (worst 358 ps)
utilization of own area          not reached     50.2%
================================ =============== ==============

The remaining ``pbuf_clk`` misses are paths from the second pass-through
stage to ``pt_out``, where the 450 ps output budget leaves about 520 ps for
the flop, the wire to the east edge and the port buffer. ``check_setup`` is
clean. The grid passed ``check_power_grid`` on both nets.

4 Not checked
=============

Sign-off's early check was not run, since the top has no sign-off
configuration yet. Hold, clock tree, routing and IR drop are later stages.
The utilization against the 52% target and the R11 figures rest on the
stand-in and the planned partition and are replaced by the run on the real
RTL.
