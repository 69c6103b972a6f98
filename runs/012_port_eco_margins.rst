================================
012 Port partition, ECO margins
================================

1 Run
=====

The stages of run 011 ran again from the routed database of run 010 with
the margins of commit 1f1e376: design rules repaired with a 20% slew margin
on the route's own extraction, shift hold with 5 ps.

- ``eco``: 49 slew misses at the margin (10 cells resized, 87 buffers in 44
  nets) and 36 setup endpoints at -1.2 ps (5 threshold swaps), 102 cells.
- ``eco_shift``: 284 hold endpoints (worst -36.3 ps at SS, -28.8 ps at FF),
  751 hold buffers.
- ``eco_route``: all 68,648 nets routed again, no global-route overflow,
  26,539 / 4,452 / 3,540 / 181 / 12 / 0 violations, 53 minutes at twelve
  threads.

.. image:: 012_port_eco_margins.png

2 Flow figures after the new route
==================================

From ``eco_route_corners.rpt`` and ``eco_route_electrical.rpt`` (the
route's own extraction, which gave sign-off's slew misses pin for pin on
runs 010 and 011):

=========== ====== ========== =========
clock       corner setup (ps) hold (ps)
=========== ====== ========== =========
core_clk    SS     +12.8      +12.8
core_clk    FF     +182.2     +1.4
lane clocks SS     +1,246.6   +22.0
lane clocks FF     +1,341.5   +4.1
=========== ====== ========== =========

No pin is over the slew or capacitance limit.

3 Sign-off
==========

``signoff run signoff/lad_port.toml --only slack,electrical -j 8`` on the
final database (the two checks that run 011 left open; the other checks of
the full run were not run on this database):

- electrical passes in both modes at every corner; its pending row was
  removed.
- slack: setup +10.5 ps; one miss, hold in shift at FF -0.6 ps on
  ``reg_wdata[12]`` to ``u_port_regs.access_data[12]``, an input that the
  shift ECO repaired with 5 ps on the flow's extraction.

The full sign-off run of this database, and the partition's own routed
measurements (clock trees, Gray pointers, scan shift), were not made in this
run.
