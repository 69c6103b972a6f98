==============================
014 Port partition, mended RTL
==============================

1 Why
=====

Three defects were found in the RTL after partition run 013 and top run 024,
two of them in the partition (commit c3da1a8):

- The lane side of each elastic buffer dropped a word when its copy of the
  read pointer, which lags by a core register and two lane flops, showed the
  buffer full. At 4.0 blocks of lane skew the copy stood four words behind
  the core's read pointer, so a word was dropped at a legal skew and nothing
  reported it. The lane side now writes every word, and the core flags
  overflow when its own view of the occupancy reaches ``EB_DEPTH - 1``
  (partition chapter, section 3.2).
- ``head_marker`` followed the marker position alone once a lane was
  locked, so a round with markers on some lanes only never lost alignment.
  The deskew now compares the position with a flag for a marker of the
  lane's own number.

The top's lookup arbitration changed too (commit f85de64), and its scan
chains are stitched column first (commit ce5f3ec), so the top needs a run of
its own (section 5). The partition flow itself did not change: this run
builds the mended partition from an empty build folder with the flow of
partition run 013.

2 Stages
========

The stages ran from 08:34 UTC, with the partition at four threads and its
routes at twelve, beside the testbench and sign-off work of the same round.
Figures are the flow's own reports, with the partition's cells counted by
``*_cells.rpt``.

=================== ========== =========== ========= ========= ========== ========
stage               setup (ps) hold (ps)   overflow  cells     area (um2) util (%)
=================== ========== =========== ========= ========= ========== ========
synthesis           --         --          --        56,911    7,640.1    --
detail placement    +2.6       not read    --        57,969    8,730.4    54.0
clock tree          +4.6       +2.2 (FF)   --        66,887    9,631.0    59.6
global route        +6.2       +8.0 (FF)   0         69,487    9,825.4    60.8
detailed route      +8.0       +4.6 (FF)   --        not read  not read   not read
=================== ========== =========== ========= ========= ========== ========

The detailed route took 1 h 43 min at twelve threads, with the router's
count at 26,455 / 4,337 / 3,192 / 193 / 15 / 6 / 6 / 0 violations, and
393,492 um of wire; its slack is the route stage's own extraction, with no
setup or hold miss in either corner.

The ECO stage's first run added 225 hold buffers and 118 slew buffers and
resized 13 cells, and removed 2 buffers. The shift stage after it then
stopped: its extraction wrote net ``_047174_``, between a cell and a buffer
the ECO had added, with an empty ``*CONN`` section, which the SPEF reader
rejects (STA-1670). The ECO edits placement only and the nets it touched
kept the route's old wires, which no longer reached their new pins. Run 013
met no such net. ``eco.tcl`` now removes the wires of every net whose pins
the edits changed, and the ECO's route of the whole block routes them again;
the ECO stage ran a second time from the routed database.

On the second run the ECO left 107 nets without wires, the shift stage
repaired hold in shift mode (worst -36.0 ps at SS and -27.9 ps at FF before
it, 684 cells added or resized), and the ECO's route of the whole block ended
with 0 violations (26,512 / 4,565 / 3,882 / 174 / 4 / 2 / 0) and 395,915 um of
wire. Its own extraction reads:

============ ========== ========== ==========================================
corner       setup (ps) hold (ps)  slew
============ ========== ========== ==========================================
SS, func     +21.0      +21.5      5 pins over the 320 ps limit, worst
FF, func     +179.3     +3.8       ``_055910_/A`` at 328.9 ps
============ ========== ========== ==========================================

The threshold-swap stage then swapped 88 cells for hold in shift mode (worst
hold +3.6 ps at FF, lane 2), and its check failed the stage:

.. code-block:: text

   _055910_/A                            320.00  328.93   -8.93 (VIOLATED)
   _090368_/A                            320.00  324.89   -4.89 (VIOLATED)
   ...
   Error: eco_swap_check.tcl, 63 ECO swap check: 1 failures over 88 swapped cells

The five pins are not on swapped cells. Their slew comes from the ECO's route
of the whole block, which lengthened nets after the ECO had repaired slew
with 20% to spare on the first route's extraction, the same effect as at the
top in run 024. Run 013 met none. The run stopped there, with no finished
database, views or sign-off.

.. image:: 014_port_mended_rtl.png

The picture is the ECO's route of the whole block (``eco_route.odb``).

3 Checks on the mended RTL
==========================

These ran on the RTL of this run, apart from the layout:

- Sign-off's function checks (``--only lock,design,bench,coverage,mutants``):
  the partition bench's twelve runs pass (the new ``skew`` and ``realign``
  among them), coverage 100% of lines and 99.7% of branches, mutants 29 of
  30 and 19 of 20 (survivors 29 and 101, specification 10.2). The block's:
  all twelve runs, coverage 98.5% and 97.7%, mutants 29 of 30 and 19 of 20.
- The lane offset measurement (``runs/lane_offset.txt``): 44,523 frames at
  ``EB_DEPTH`` 8 with 4 blocks of skew and 44,522 at 12 with 8 blocks, at
  drawn bit offsets and lane clock phases, none lost or damaged and no
  realignment.
- The mutant proof ``reset_age.sby`` on the mended buffer
  (``tests/mutants/results.txt``).

4 Not run
=========

The finish stage, the views and sign-off of the partition did not run, and
neither did the project's layout checks on it (Gray pointers, clock trees,
scan shift, utilization). The next step is a repair of the five slew pins on
the routed database that moves no other wire, then the swap stage, finish,
views and sign-off.

5 The top
=========

The top's flow ran on the mended RTL through detailed placement, on views
written from this run's detailed placement, to check the new scan order and
the floorplan check's scan mode. It is not the top's next run, which must
start from the views of the finished partition. On that placement the scan
target check passes (every top chain within 1.00 times a serpentine over 10
um columns of its own flops), and the top's own chains measure as below
against the same flops restitched in the old row order.

======= ====== ==================== =====================
chain   flops  column order         row order
======= ====== ==================== =====================
64      1,276  3.9 mm, 1 long hop   50.6 mm, 97 long hops
65      1,276  4.2 mm, 1            31.3 mm, 0
66      1,276  4.3 mm, 0            21.5 mm, 0
67      1,273  4.3 mm, 0            45.6 mm, 88
68      157    0.5 mm, 0            0.5 mm, 0
69      528    1.1 mm, 0            86.2 mm, 211
70      528    1.8 mm, 0            61.0 mm, 149
======= ====== ==================== =====================

A long hop is one over 100 um. The placement's timing at SS on placement
parasitics: core clock WNS -0.2 ps on one endpoint, CSR clock +238.6 ps; the
top's own area is 26.0% used.

Once this run's detailed route existed, the top was placed again on views
written from it (``5_route.odb``, before the partition's ECO): core clock WNS
+0.7 ps and CSR clock +274.6 ps after placement, the scan target check again
at 1.00 times, and core clock WNS -40.6 ps on 180 endpoints after the clock
tree, before any repair. The next stage, the CSR clock's hold repair, needs
the partition's fast view, which only the finished partition writes, so the
top went no further.
