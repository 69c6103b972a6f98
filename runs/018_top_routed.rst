==================================================
018 Top: detailed route, first GDS and sign-off
==================================================

Top run 018 (record 017 took it to global route) was routed in detail, its
database was finished to a GDS, and ``signoff run`` judged the routed top in
both modes for the first time. The ECO stage then ran on the routed
database to its own GDS (section 5). Machine: AMD EPYC,
15 cores, 47 GB, no swap; the build folder of record 017.

.. image:: 018_top_routed.png

The picture is the finished database of the detailed route
(``route_final.odb``; ``make oyapock_lad-picture``): partitions in blue with
their corridor lighter, SRAMs in orange, the top's cells in green, pins in
red. It draws cells, not wires.

1 Detailed route
================

The route of record 017 had ended with the session at iteration 10. It was
started again from the same ``groute.odb`` (``make -f flow/oyapock_lad.mk
oyapock_lad-route``, twelve threads, 16:40 to 18:50 UTC; the router's own
time 2 h 06 min, peak 28.9 GB). The first ten counts equal record 017's
(44,020 / 8,308 / 5,617 / 501 / 219 / 185 / 166 / 143 / 129 / 110), so the
top's route repeats on this machine too. It ran all 64 iterations and ended
at **13 violations**; wire length 1,363,090 um, 779,769 vias. Global route
had no overflow (record 017).

The 13 markers left (``reports/route_drc.rpt``):

- 7 M4 spacing markers where two SRAMs of a column abut (y 46.08, 67.68,
  88.08 and 89.28 um): the lowest output pin ``rd_out[0]`` lies 0.048 um above
  the macro's lower edge, and its access runs within spacing of the M4
  obstruction of the macro below. The columns stack the macros with no gap
  (``floorplan.tcl``); a gap of a few M4 pitches would clear it. Not changed
  in this run.
- 6 shorts with the partitions' obstructions on M3 and M5 within 3.2 um of a
  partition's north edge (y 244.6 to 247.6 um), on the nets of north pins
  (``reg_rdata[45]``, ``u_slice1.lkup_valid`` and four buffered nets). After
  iteration 5 there were 164 such markers; the router cleared all but these.

The route stage's own extraction read ``core_clk`` at **-60.5 ps** (158
endpoints, -2,162.3 ps in all) against +0.4 ps on the global route's
estimates: the worst path runs from ``u_table.g_bank[0].pushing[2]`` through a
38-load net to ``u_engine1.s4_entry[6]``, and 221.8 ps of it is one gate's
input wire. ``pbuf_clk`` +160.2 ps, ``csr_clk`` +144.0 ps, lane clocks met.

2 The finish stage made to run
==============================

No top had reached the finish stage before. A trial on the global-route
database in a scratch build folder (``finish.tcl`` with ``eco.odb`` linked to
``groute.odb``) found three faults before the real run (commit 150ff94):

- ``filler_placement`` with the LVT fillers alone stopped with DPL-0050 (no
  filler for RVTN): the top holds cells of all three flavours, so each
  flavour's fillers are offered.
- KLayout could not write ``final.gds.partial`` (no format from the name);
  the GDS is written as ``final.partial.gds`` and moved.
- In the written netlist ``scan_out[64]`` to ``scan_out[70]`` had two
  drivers: stitching hands each port to its chain's last flop and left the
  RTL's tie cell and buffer driving a net that kept the port's name. The
  finish stage removes tie cells, buffers and inverters whose nets reach no
  pin or port; on the routed top it removed those 14 cells and one repair
  buffer without a load. A first version, run on the trial, removed 511
  cells, most of them the clock tree's load cells (``clkload*``), whose
  outputs are open on purpose; cells with an open output now stay.

A trial ``signoff run`` of the global-route trial's GDS (a copy of the
configuration pointed at the scratch files) then failed structure, crossings
and macros; the configuration gained crossing entries for the reset inputs
and the partitions' constant descriptor bits, the allowed constant and
unread AXI bits, and the abstract that the layout was made with as the
partition's LEF (``signoff/oyapock_lad.toml`` gives the reasons). The same
trial passed structure, crossings, macros, equiv, rtl and gatesim.

The finish stage can finish another routed database under another name:
``make -f flow/oyapock_lad.mk oyapock_lad-route-final`` finishes the detailed
route's database as ``route_final.*``, and ``signoff run
signoff/oyapock_lad.toml -D stage=route_final`` judges it. That is the
database of sections 3 and 4: 1,100,888 fillers, GDS 280 MB, finish and GDS in
3 minutes.

3 Sign-off of the routed top
============================

``signoff run signoff/oyapock_lad.toml -D stage=route_final`` in two parts
beside each other: ``--only timing,layout,lvs,project -j 3`` (18:53 to
20:07 UTC) and ``--only logic,gatesim -j 3`` (18:57 to 19:03 UTC).
Function's lock, design, bench, coverage and mutants run in CI; drc is left
out of the top's runs until the rest passes. Both modes (func and shift) at
SS, TT and FF.

============ ======= ==========================================================
check        result  figure
============ ======= ==========================================================
size         pass    synth_cells 37,570
equiv        pass    final netlist equal to the synthesised one (scan held off)
rtl          pass    final netlist matches the RTL
structure    pass    2 constant outputs and 10 unread inputs, listed
crossings    pass    5 items; the lane resets and the constant descriptor bits
                     are taken on their reasons
gatesim      pass    24 runs on the synthesised and the final netlist
placement    pass
grid         pass
macros       pass    on the abstract the layout was made with
power        pass    282.73 mW (each partition at its own 22.15 mW)
corners      pass
parasitics   pass
sdc          pass
exceptions   pass
lvs          fail    51 shorts (below)
ir           fail    VDD 4.09% (25.7 mV at 84.591, 0.54), VSS 314.75% (at
                     581.526, 250.29), limit 2%
slack        open    setup func SS -60.5 ps (158 endpoints); hold func FF
                     -87.9 ps (269), func SS -42.1 ps (8); hold shift SS
                     -68.1 ps (2,184 endpoints); removal shift SS -32.4 ps
                     (4, the core reset synchronizer)
electrical   fail    slew at SS 45 pins over, worst 387.4 ps against 320
clocks       fail    clock slew at TT 171.9 ps against 60 at 147 of 6,178
                     clock pins, behind the table's clock gates
constrained  fail    24 endpoints, ``p*_sp_desc[5..7]``: the partition's view
                     gives its constant outputs no arc
routing      fail    the 13 router markers of section 1, 1 M1 minimum area,
                     and 4 shorts of ``pt_in`` pins with the M6 straps
levels       pass    the partition passed a whole run on this GDS and RTL
goals        error   the bench's figures are not measured in these runs
record       error   ``runs/signoff.csv`` has no row for the top
============ ======= ==========================================================

The LVS shorts, as the check traced them from the GDS:

- ``pt_in`` bits shorted to VDD or VSS and to each other at the die's west
  edge (and ``pt_out`` at the east edge): the pins are placed on M6 at the
  edge in the floorplan, before the grid, and the grid's M6 straps run to the
  die edge, so every pin that lands on a strap's tracks overlaps it
  (``pt_in[351]`` at y 238.848 um on the VDD strap at 238.623 to 238.911 um).
  The pin placer must be kept off the strap tracks.
- top nets shorted to partition pins (``reg_addr[5]`` to ``reg_rdata[128]``
  and ``reg_rdata[131]`` through a top net): top wires where the partition
  has metal. The top's abstract cuts the partition's obstructions back 0.1 um
  around each pin (``corridor_obstructions.py``), so its router does not see
  the partition's own wire stubs there.

The IR drop figures come from the bump sources of the specification,
section 7 (``signoff/oyapock_lad.power.toml``). The worst VDD point lies on
the lowest row's rail in the south strip under partition 1; the worst VSS
point lies in the north band above partition 7, and a drop of three times
the supply there points to a part of the VSS grid that reaches the sources
only through a long, thin path. Neither was analysed further in this run.

4 The project's own measurements
================================

On ``route_final`` (``make -f flow/checks.mk CHECKS_TOP_STAGE=route_final
CHECKS_BUILD=build/checks_route ...``):

- scan shift through every chain of the routed netlist (Icarus, the
  partition's final netlist for its eight copies): **pass**, 71 chains,
  99,782 flops, 2,376 cycles, no fault;
- utilization: 29.5% against 52% (fail, as listed), SLVT 5.4% of 60,055
  cells;
- flat timing across the hierarchy (``scripts/flat_timing.tcl``, both
  netlists with their SPEF, SS and FF in both modes, four sessions of about
  13 minutes): **fail**, setup -60.5 ps at SS in func (``core_clk``),
  hold -87.9 ps at FF in func (411 endpoints on ``core_clk``, the worst on
  ``u_csr``; ``pbuf_clk`` -15.1 ps, 27), and -325.7 ps at SS in shift on
  ``u_csr.core[1]``; the lane clocks inside the partitions meet hold at FF
  (+4.1 ps and more);
- flat clock trees (``scripts/clock_tree.tcl``, SS): **fail**, ``core_clk``
  skew 132.2 ps against 100 ps over 78,949 sinks (insertion 583.6 ps, within
  595 ps), ``csr_clk`` insertion 426.2 ps against 420 ps (skew 6.8 ps); the
  lane clocks (31.4 ps, 167.4 ps) and ``pbuf_clk`` (38.2 ps, 516.0 ps) meet
  theirs;
- arrival skew and delay on the 64 Gray pointer buses of the flat routed
  block (``scripts/gray_pointer.tcl``): **pass**, worst skew 92.8 ps
  (limit 120 ps) and delay 117.1 ps (limit 500 ps).

5 The ECO stage on the routed top
=================================

``make -f flow/oyapock_lad.mk oyapock_lad-eco`` read the route's extraction:
13 violations on 12 nets, setup -60.5 ps, hold -49.8 ps. Its first threshold
swap crashed in the global router (signal 11 in ``GlobalRouter::addDirtyNet``
under ``dbInst::swapMaster``): the resizer re-routes each net it edits on a
routed block, and the session held no global route. The stage now routes
globally first and repairs inside an incremental global route; buffering
then stopped with RSZ-0074 (the global route of a 59-pin net reached one
pin), so setup is repaired by sizing, threshold swaps and pin swaps only
(commit 6b5177f). So changed, the repair took setup from -60.5 ps to
**+0.005 ps** (149 cells resized, 135 of them threshold swaps, 4 pin swaps)
and hold from -49.8 ps to -37.8 ps with 5 buffers (365 endpoints; the worst
at ``u_port2/sp_credit``), on the extraction with the global route's
estimates for the edited nets. 1,330 nets were unrouted for the detailed
route.

Its detailed route was stopped three times by the kernel's OOM killer while
it ran beside the sign-off above (it grows to 30 GB; 19:11, 19:32 and 19:56
UTC). Run again once the sign-off had ended (20:11 to 21:16 UTC, the
router's time 59 min, peak 32.8 GB), it went from 5,383 violations after
its first iteration to **7**, the SRAM column markers of section 1; the six
shorts at the partitions' north edge are gone. The stage's own extraction,
SS and FF in one session (hold to and from ``csr_clk`` left out, as in every
two-corner session of the flow):

========== ============ ============== ============= ==============
clock      setup SS     fails at SS    hold FF       fails at FF
========== ============ ============== ============= ==============
core_clk   -21.9 ps     21 (-199.3 ps) -36.1 ps      17 (-388.3 ps)
pbuf_clk   +160.2 ps    0              +5.2 ps       0
csr_clk    +11.6 ps     0              not timed     --
========== ============ ============== ============= ==============

So the repair's +0.005 ps on the global route's estimates for the edited
nets came out 21.9 ps short once they were routed and extracted; hold at SS
is +14.9 ps. ``make -f flow/oyapock_lad.mk oyapock_lad-finish`` then wrote
``final.*`` and the GDS (21:16 to 21:19 UTC). ``signoff run signoff/oyapock_lad.toml --only
slack,electrical,lvs,routing -j 4`` on it (from 21:23 UTC): setup func SS
**-21.9 ps** (21 endpoints), hold func FF -86.7 ps (117 endpoints, on
``u_csr``), func SS -39.0 ps (6), shift SS -68.1 ps (2,182 endpoints),
removal shift -32.6 ps; slew 43 pins over at SS and 41 at FF (worst
386.7 ps and 334.2 ps); LVS the same 51 shorts; routing the 7 SRAM
column markers, the M1 minimum area and the 4 ``pt_in`` shorts with the M6
straps (the partitions' north-edge shorts are gone). Verdict SIGNOFF
PARTIAL, with routing, lvs, slack and electrical open.

6 Findings for the next run
===========================

- Pins on M6 at the west and east edges over the grid's M6 straps (LVS).
- Obstructions cut back around the partition's pins in the top's abstract
  (LVS, router markers at the north edge).
- SRAMs abutting in their columns (7 router markers).
- IR drop in the south strip and the north band.
- Hold: the flow leaves hold to and from ``csr_clk`` out of its two-corner
  sessions (``setup.tcl``), and sign-off finds 269 misses at FF and 8 at SS on
  ``u_csr``; shift-mode hold is never repaired at the top (2,184 misses, at
  partition inputs from the block's ports).
- Clock slew behind the table's clock gates, and the partition's constant
  outputs unconstrained at the top.
