=============================
015 Port partition, lane path
=============================

1 Why
=====

At the skew tolerance the earliest lane waited at its marker with its word and
block registers often empty, because the lane path moved as a whole on the
deskew's advance. Its buffer then held two words more than once aligned, and a
cycle with valid low between the two words of the latest lane's marker, or the
latest lane sampling its words late in its cycle, took the earliest lane's
view to the overflow threshold in the cycle of alignment. The word and block
registers now also move whenever the register after them is empty (commit
21d232b, partition chapter section 3.2). This run builds the partition with
that RTL and the flow of run 014 from synthesis, and sign-off judges it.

2 Stages
========

The stages ran from 19:41 UTC with the partition at four threads and its
routes at twelve, beside the benches and sign-off's function checks of the
same round. Figures are the flow's own reports, with the partition's cells
counted by ``*_cells.rpt``, and hold at FF.

=================== ========== =========== ========= ========= ========== ========
stage               setup (ps) hold (ps)   overflow  cells     area (um2) util (%)
=================== ========== =========== ========= ========= ========== ========
synthesis           --         --          --        56,779    7,641.1    --
detail placement    -4.5       not read    --        60,258    8,730.0    54.0
clock tree          +7.3       +3.3        --        69,509    9,659.6    59.8
global route        +0.2       +8.0        0         71,463    9,806.3    60.7
detailed route      +7.7       +2.9        --        not read  not read   not read
ECO's route         +8.5       +0.7        --        not read  not read   not read
slew stage's route  +8.2       +1.8        --        not read  not read   not read
=================== ========== =========== ========= ========= ========== ========

The detailed route took 51 minutes (25,963 / 4,127 / 3,438 / 198 / 7 / 1 / 1
/ 0 violations, 388,581 um). The ECO stage inserted 116 buffers on 58 nets
and resized 6 cells, the shift stage 649 hold buffers (worst shift hold
-33.3 ps at SS and -26.4 ps at FF before it), and the ECO's route of the
whole block ended with 0 violations in 56 minutes (390,349 um). On its
extraction one pin was over the slew limit (``_055765_/A`` at 392.6 ps) and
shift hold was 5.92 ps at FF; the hold stage added 38 buffers to 10 ps. The
slew stage found ``test_mode`` as in run 014, buffered it at its pin and,
since 647 nets had lost their wires, routed the whole block again: 0
violations, 390,986 um, no slew or capacitance miss. The swap stage swapped
15 cells for 54 endpoints under 10 ps of hold at FF in shift, and its check
passed. Every stage of the flow ran, so no ECO script of the partition stands
outside it.

.. image:: 015_port_lane_path.png

The picture is the finished partition (``make lad_port-final-picture``).

3 Sign-off
==========

**First finished database** (finish at 23:05 UTC). ``signoff run
signoff/lad_port.toml -j 4 --record --out build/signoff/lad_port015``
passed 26 checks and failed slack only:

.. code-block:: text

   fail setup/func/SS: -0.001992 ns (at least 0), eg_ready to u_hold_pipeline.eg_data[70]$_DFFE_PP_/D; 1 of 23384 endpoints miss
   fail hold/shift/FF: -0.002546 ns (at least 0), reg_wdata[6] to u_port_regs.access_data[6]$_DFFE_PP_/D; 11 of 23359 endpoints miss, by 0.008659 ns in all

Both are input ports, whose budgets the SDC sets from the registers' mean
clock arrival when it is read. Every ECO stage read the SDC before the
extraction. A session on the same database that loaded the extraction first
read those two paths at +0.2 ps and +3.6 ps, where the stages had read
+8.2 ps and +9.0 ps.

**Second round** (commit 7ab8c0a). A setup stage, ``eco_setup.tcl``, after
the slew stage, times the functional mode with the extraction loaded first
and swaps cells to the next faster flavour on paths under 10 ps of setup,
keeping 10 ps of hold through each at FF: 56 endpoints, 11 swaps
(``eg_data[70]`` from +0.2 to +16.5 ps). The swap stage and its check load
the extraction first too: 118 endpoints under 10 ps of shift hold at FF, 33
swaps. Sign-off's slack check on that database (stopped after it) passed
setup and failed hold at ``reg_wdata[6]`` by 2.5 ps on 3 endpoints, with
every cell on that path already RVT.

**Third round.** The hold stage loads the extraction first as well, and
repaired shift hold from 1.55 ps to 10 ps at FF (333 cells added or
resized). The slew stage then found 682 nets without wires, buffered
``test_mode`` as before and routed the whole block again: 25,589 / 4,454 /
3,256 / 205 / 24 / 2 / 2 / 0 violations, 390,848 um, no slew or capacitance
miss. The setup stage swapped 6 cells (34 endpoints), the swap stage 20 (73
endpoints), and its check passed. The finished database reads setup +13.2
ps at SS and hold +1.4 ps at FF in the functional mode on the flow's own
report. The partition's first ECO stages, ``eco.tcl`` and ``eco_shift.tcl``,
still read the SDC first; changing them rebuilds every stage after the
detailed route.

**Sign-off** on the finished database of the third round (``signoff run
signoff/lad_port.toml -j 4 --record --out build/signoff/lad_port015``, 00:58
to 01:17 UTC): **SIGNOFF PASS lad_port: 27 passed**; not applicable: frozen,
macros, antenna, rebuilt, levels, faults, record.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 277 s
   PASS  routing      6 of 6 items passed, 620 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  rtl          6 of 6 items passed, 1100 s
   SIGNOFF PASS lad_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``: setup +7.82 ps, hold +0.41 ps
(shift, FF), cell area 9,833.5 um2, die area 16,215 um2, wire length
390,849 um, power 22.43 mW, 47,295 timed endpoints, 11 exceptions (run 014:
+8.92 ps, +0.39 ps, 9,849.0 um2, 396,140 um, 22.30 mW).

4 The project's own checks
==========================

On the finished database of section 3's last round (``make -f
flow/checks.mk ...``, outputs in ``build/checks``), all pass:

================================ ============================================
check                            result
================================ ============================================
``check-utilization-port``       67.9% of the free area (planned 58%), 70,139
                                 cells, SLVT 18.5% against at most 28%
``check-clock-tree-port``        core clock skew 37.2 ps, insertion 276.4 ps
                                 (80 and 350); lane clocks at most 29.8 ps and
                                 168.9 ps
``check-gray-pointer-port``      4 buses, worst skew 26.1 ps and delay
                                 119.7 ps (120 and 500)
``check-scan-shift``             8 chains, 11,653 flops, 2,374 cycles, no
                                 fault
================================ ============================================

5 Checks on the RTL of this run
===============================

- Sign-off's function checks (``--only lock,design,bench,coverage,mutants``)
  on the partition: the twelve runs pass, coverage 100% of lines and 99.7% of
  branches, mutants 29 of 30 and 19 of 20, one proved equivalent; the
  survivors are 29 and 101 as before (specification 10.2). The skew run
  holds the three new gathers at the tolerance.
- The lane offset measurement (``runs/lane_offset.txt``, commit bb9d0c6):
  45,456 frames at ``EB_DEPTH`` 8 with 4 blocks of skew and 45,454 at 12 with
  8 blocks, each depth with 8 gathers that have a valid-low cycle in the
  latest lane's marker, none lost or damaged and no realignment.
