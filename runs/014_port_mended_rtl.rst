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
top in run 024. Run 013 met none. The run went on from the ECO's route with
the stages of section 4.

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

4 After the ECO's route
=======================

The flow after ``eco_route.odb`` gained two stages and one step in this
run; the stages before it were not run again (their content keys matched).

**Slew stage** (``eco_slew.tcl``, commit 03dedbe). The five pins lay on two
nets. Four were loads of ``u_port_regs.access``, whose QN drives 24 fF over
67 um; its swap from LVT to SLVT (same layout) cleared them. The fifth,
``test_mode``, runs 207 um from its pin to one inverter with the slew of the
SDC's driving cell: design repair skips a net that case analysis holds
constant, in placement and in the ECO alike. It got a ``BUFx4f`` beside its
pin. An incremental route of the buffer's two nets stopped in its first
iteration with DRT-1231 on an untouched scan-enable pin beside the new wire
(``u_decoder.state[46]/SE``); each retry after taking that pin's net off
started from the partial route before it (547 and 461 violations, then a new
DRT-1231 on a lane buffer's pin), and was stopped. The stage now routes the
whole block again, as ``eco_route`` does: 0 overflow, 26,481 / 4,590 / 3,725
/ 165 / 15 / 8 / 8 / 0 violations in 50 minutes, 395,968 um, setup +27.6 ps
at SS, hold +3.5 ps at FF, no slew or capacitance miss.

**First finished database.** The swap stage swapped 91 cells (268 endpoints
under its 10 ps margin) and its check passed; finish and the views followed.
Sign-off on it (``signoff run signoff/lad_port.toml -j 4 --record --out
build/signoff/lad_port014``, stopped after 22 minutes, before mutants, with
nothing recorded) passed lock, size, placement, structure, design, equiv,
crossings, grid, parasitics, electrical, corners, bench, power, gatesim and
ir, and failed three checks:

- slack: hold -3.6 ps at FF in shift on nine lane inputs (worst
  ``lane2_block[1]`` to ``block_in[1]``, through three BUFx2 already in
  RVT), where the swap stage had read +3.2 ps. The flow's shift sessions
  pass no edge through a clock gate held open by scan enable, so the lane
  buffers' slot registers leave the mean arrival that the port budgets
  follow; sign-off times them and its budgets come out earlier.
- routing and drc: Min_Area, corner spacing and V1 enclosure markers in the
  thousands. The slew stage had saved its database a second time after
  ``extract_parasitics``, which drops the router's patches.
- lvs, ``gds/wires``: 33 wires of the database missing from the GDS, each
  where the router ends a wire a few nm past the point before it with an
  extension of 0 (``( 37050 21375 ) ( 37053 * 0 )`` on M2), which KLayout's
  DEF reader joins into the path with that extension (its warning "Joining
  path ... short-edged begin or end segments", 36 times).

**Mends** (commit a3d7dc3): a hold stage, ``eco_hold.tcl``, after the ECO's
route repairs shift hold to the swap stage's 10 ps on that route's
extraction (262 cells; 1.67 ps to 10.02 ps in its own session), and the slew
stage routes the block again when nets lack wires; the slew stage writes
swaps made after its extraction into the database saved before it; and both
levels stream their GDS from a copy of the DEF in which
``scripts/def_path_ends.py`` mends those wire ends. On the first finished
database the script mended 36 ends, and ``signoff --only lvs`` on the GDS
streamed from the copy passed 7 of 7.

**Second round** (16:20 to 17:33 UTC, twelve threads for the routes):

=================== ========== =========== ==========================================
stage               setup (ps) hold (ps)   other
=================== ========== =========== ==========================================
hold                --         +10.02      262 cells, shift mode at FF, old wires
                                (shift FF)
slew                +18.5      +1.4 (FF)   one swap, one port buffer; 69,482 nets
                                           routed again: 27,037 / 4,257 / 3,609 /
                                           139 / 8 / 5 / 2 / 0, 396,140 um; no slew
                                           or capacitance miss
swap                --         +1.4 (FF,   14 cells swapped, 71 endpoints under
                               shift)      10 ps; its check passed
=================== ========== =========== ==========================================

Slacks are the stages' own reports on the slew stage's extraction, both
corners in one session; the swap row is in shift mode.

.. image:: 014_port_mended_rtl.png

The picture is the finished partition (``6_final.odb``, ``make -f
flow/lad_port.mk lad_port-final-picture``).

5 Sign-off
==========

``signoff run signoff/lad_port.toml -j 4 --record --out
build/signoff/lad_port014`` on the finished database (flow at commit
a3d7dc3), 17:33 to 17:53 UTC: **SIGNOFF PASS lad_port: 27 passed**; not
applicable: frozen, macros, antenna, rebuilt, levels, faults, record.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 123 s
   PASS  slack        39 of 39 items passed, 287 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  drc          3 of 3 items passed, 972 s
           note: the deck ran on 36 of the die's 175 windows; --seed draws others
           note: 21854 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 944 s
   SIGNOFF PASS lad_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``: setup +8.92 ps, hold +0.39 ps
(worst of both modes and every corner), cell area 9,849.0 um2, die area
16,215 um2, wire length 396,140 um, power 22.30 mW at the signed-off period,
47,295 timed endpoints, 11 exceptions. The hold margin is smaller than run
013's +1.41 ps. The swap stage's worst endpoint stayed at +1.40 ps at FF in
its own session: a scan hop from
``g_lane[1].u_elastic_buffer.write_position_core[3]`` QN straight to the SI
of ``g_lane[2].u_block_lock.header_count[8]``, with no cell between the two
flops to swap.

6 The project's own checks
==========================

On the finished database (``make -f flow/checks.mk ...``, outputs in
``build/checks``):

- ``check-utilization-port``: 68.0% of the free area against the planned
  58% (run 013: 66.9%), 70,552 cells, SLVT 19.3% against at most 28%.
- ``check-clock-tree-port`` (routed, extracted, SS): core clock skew 40.1
  ps and insertion 279.0 ps against 80 and 350; lane clocks at most 30.7 ps
  and 166.3 ps.
- ``check-gray-pointer-port``: the partition's 4 Gray pointer buses (one
  write pointer a lane), worst skew 27.4 ps and delay 118.1 ps against 120
  and 500 ps.
- ``check-scan-shift``: the 8 chains, 11,653 flops, shift on the finished
  netlist in 2,374 cycles with no fault.

7 The top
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

The top's next run, 025, starts from synthesis on the views of this run's
signed-off database (run record 025).
