=====================================
011 Port partition, ECO and new route
=====================================

1 Run
=====

The ECO of run 010 was rebuilt in three stages (commit 1078484), started
with ``make lad_port-views`` from the routed database of run 010:

- ``eco`` reads the route's own extraction. On run 010 it gave sign-off's
  slew misses pin for pin (118 pins, worst 389 ps at ``_089240_/A2``),
  where the routed estimates that the earlier ECO read showed one. Repair
  then found 7 slew misses (one cell resized, 12 buffers in 7 nets) and 36
  setup endpoints at -1.2 ps (five threshold swaps), 18 cells in all.
- ``eco_shift`` reads the shift SDC on a new extraction and found hold
  misses on 274 endpoints (worst -36.3 ps at SS, -28.8 ps at FF), repaired
  to zero with 542 hold buffers.
- ``eco_route`` unroutes all 68,648 signal nets and routes the block again
  from new guides, at twelve threads. Only the new and resized cells moved
  (legalized with every other cell locked). Global route: no overflow.
  Detailed route: 27,370 / 4,354 / 3,476 / 193 / 5 / 5 / 0 violations,
  57 minutes.

The earlier ECO routed incrementally. Its detailed route stopped with
DRT-1231 on pins next to moved cells, and each retry started from the
partial route of the one before, which stood at 1,003 violations after
three iterations; it was stopped.

.. image:: 011_port_eco_reroute.png

2 Flow figures after the new route
==================================

From ``eco_route_corners.rpt`` (the route's own extraction):

=========== ====== ========== =========
clock       corner setup (ps) hold (ps)
=========== ====== ========== =========
core_clk    SS     +5.0       +11.9
core_clk    FF     +177.0     0.0
lane clocks SS     +1,272.8   +24.4
lane clocks FF     +1,355.4   +4.3
=========== ====== ========== =========

3 Sign-off run
==============

``signoff run signoff/lad_port.toml -j 6 --record`` on the final database:
24 checks passed, drc, lvs, gatesim, mutants, coverage, equiv, crossings, ir,
routing and structure among them.
Setup now passes in both modes at every corner. Two checks stay open:

================ ===================================================================
check            finding
================ ===================================================================
slack            hold in shift at FF -2.1 ps, 6 endpoints (``dec_decision[10]`` to
                 ``u_hold_pipeline.decision_store[3][10]``), 6.5 ps in all
electrical       34 pins over the 320 ps slew limit at SS (worst 410 ps at
                 ``_056426_/A``), 1 pin at TT (340 ps)
================ ===================================================================

The new route moved slews: the one net that the routed estimates had shown
before the ECO (``_056426_``) is the worst one now. Hold was repaired to
zero on the flow's extraction, and sign-off read 2.1 ps less.

4 Next
======

Run 012 runs the same stages with design rules repaired at a 20% slew
margin and shift hold at a 5 ps margin.
