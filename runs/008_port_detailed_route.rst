=================================
008 Port partition detailed route
=================================

1 Run
=====

``make lad_port-route`` ran the detailed route of the global route of run
007 (same RTL, same database) at twelve threads, after a first attempt at
four threads had been stopped in its third iteration when the session that
started it ended. The run was stopped by hand in its ninth iteration,
because its violations had stopped falling. No routed database, GDS, views
or sign-off run came from it.

2 Iterations
============

The table gives the router's count after each optimization iteration.

========== ============ =================
iteration  violations   elapsed (min)
========== ============ =================
0          31,913       23
1          6,907        about 20
2          6,438        13
3          1,834        about 8
4          1,260        about 4
5          1,082        about 3
6          1,036        about 2
7          1,029        2
========== ============ =================

After iteration 7 the count was made up as below::

   Viol/Layer          M2     M3     M4
   EOL                  3      0      0
   Metal Spacing        1      7      1
   Recheck              5      3      0
   Short               16     26    952

3 Diagnosis
===========

The router's report at iteration 5 (``route_drc.rpt-5.rpt``) places all 965
M4 shorts between y = 190 and 220 um, inside the feed-over corridor, each
against the corridor's M4 obstruction (``obstruction: net:...``), on clock
and signal nets alike. Cells stand in the corridor, and a net that joins
one of them to M5 needs an M4 landing for its via from M3, which the
obstruction forbids. The global route, which only lowers capacity under an
obstruction, still gave those nets M4 guides there, so the detailed route
cannot remove the shorts. The design review lists this as P1.

4 Next
======

The global route stage must keep M4 over the corridor at no capacity, so
that corridor nets leave it on M3 before they rise, or the corridor must hold
no cells. Either is a change of the floorplan stage or the global route
stage, and the run is then repeated from that stage.
