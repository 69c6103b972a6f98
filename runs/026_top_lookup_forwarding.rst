===========================================
026 Top: lookup forwarding, to global route
===========================================

1 Why
=====

The top's lookups on one flowlet entry one or two cycles apart now take the
entry from the earlier write-back, with no entry rule in the crossbar (commit
bb9d0c6), and the partitions' lane paths fill while their heads wait (commit
21d232b, partition run 015). The top is therefore built again from
synthesis with the flow of run 025. Build folder ``build/oyapock_lad``.

2 Stages
========

``make oyapock_lad-route`` from 23:08 UTC on the views of partition run 015
written at 23:07 (its first finished database, before its last hold, setup
and swap stages; ``abstract/source.txt``: routed build/lad_port). The table
gives the stages' own reports at SS; the global route's are on its
estimates.

=================== ========== ========== ==================================
stage               core clock CSR clock  other
                    WNS (ps)   WNS (ps)
=================== ========== ========== ==================================
synthesis           --         --         39,114 cells, 11,103.5 um2 (run
                                          025: 38,472, 11,033.9)
detailed placement  -44.7      +240.3     17 endpoints, TNS -615.5 ps; top's
                                          own area 26.3% used; scan order
                                          1.00 times a column serpentine
clock tree          -30.9      +164.4     29 endpoints, TNS -383.6 ps, before
                                          repair; worst
                                          ``u_engine1.wb_data[9]`` to
                                          ``u_engine1.s5_member_byte[2]``
global route,       -58.6      +3.4       291 endpoints, TNS -5,788.4 ps
before repair
global route        +0.2       +3.4       0 overflow; 41 buffers for timing,
                                          6,066 + 12 hold buffers (run 025:
                                          3,999 + 9)
=================== ========== ========== ==================================

The clock tree's worst path is the new forwarding path: a write-back
register of one engine, the entry select of the other engine's stage 4, its
age compare and keep decision, to the member byte. Synthesis alone read it
at +150 ps before placement (commit bb9d0c6). The global route's repair
closed it on the stage's estimates.

.. image:: 026_top_lookup_forwarding.png

The picture is the global route's database (``groute.odb``, drawn by
``flow/oyapock_lad/picture.tcl``): partitions in blue, SRAMs in orange, the
top's cells in green. It draws cells, not wires.

3 Detailed route, stopped
=========================

The detailed route started at 23:36 beside the partition's slew-stage route
of the whole block. Each takes about 25 GB, and the machine has 47 GB with no
swap, so the kernel ended the top's router with SIGKILL (make: Error 137)
in its first optimization iteration, at 22,036 violations 40% through. It
was not started again, because the partition's views changed after 23:07
(partition run 015, section 3) and the top must be built again from them.

4 Not run
=========

The top's detailed route, ECO stages, finished database, GDS, sign-off and
the flat checks have not run on this RTL. Which of the top's ECO stages
(``eco.tcl``, ``eco_csr.tcl``, ``eco_shift.tcl``, ``eco_vt.tcl``) the new
layout needs is not known.
