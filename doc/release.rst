===========================
Oyapock-LAD release 1.0
===========================

1 Release
=========

Release 1.0 hands Oyapock-LAD to chip integration: the block top
``oyapock_lad`` in ASAP7 with its eight port partitions ``lad_port``, their
hand-off views, the constraints of both modes and the two measurements that
the specification adds. Every figure in this note comes from one run of
``make -k signoff`` on a clean checkout of the release commit, followed by
``make check-views``. The fields marked *to be filled* are written from that
run, and none is filled from an earlier one.

The release is identified by the fields below.

======================== ==============================================
field                    value
======================== ==============================================
release commit           *to be filled*
run started, ended       *to be filled*
machine                  *to be filled*
top stage of the views   ``final``
======================== ==============================================

2 Sign-off
==========

The design is signed off when ``signoff run`` gives SIGNOFF PASS at both
levels and the project's own checks pass, all in the run named above. The
verdicts of that run are given below.

============================= ================ ================ ====================================
check                         ``lad_port``     ``oyapock_lad``  report
============================= ================ ================ ====================================
``signoff run`` verdict       *to be filled*   *to be filled*   ``build/signoff/LEVEL/report.json``
checks passed                 *to be filled*   *to be filled*
open rows in signoff/pending  *to be filled*   *to be filled*
own checks (``make checks``)  *to be filled*   *to be filled*   ``build/checks/``
four-state reset simulation   *to be filled*   *to be filled*   ``make reset-check``
view check                    *to be filled*   *to be filled*   ``build/handoff/LEVEL/check.txt``
============================= ================ ================ ====================================

3 Added measurements
====================

The specification adds two measurements to the hand-off. Their limits are
the specification's, and their results come from the run above.

=========================================== ====================== =====================
measurement                                 limit                  result
=========================================== ====================== =====================
Gray pointer buses, 32, flat routed block   skew 120 ps,           *to be filled*
                                            delay 500 ps
lane offset simulation at +-100 ppm         no block lost,         *to be filled*
                                            repeated or misaligned
                                            at four blocks of skew
=========================================== ====================== =====================

4 Deliverables
==============

The views are written by ``make handoff`` into ``build/handoff/LEVEL/`` and
are not kept in the repository. Their content and the check that they pass
are described in the integration notes, section 10. The release delivers
the files below for each level.

=============================== ==============================================
deliverable                     files
=============================== ==============================================
layout                          ``LEVEL.gds``
abstract                        ``LEVEL.lef``
timing models                   ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
                                ``LEVEL_fast.lib``
netlist and parasitics          ``LEVEL.v``, ``LEVEL.spef``
constraints                     ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
Gray pointer report             ``build/checks/gray_pointer.txt``
lane offset simulation          ``runs/lane_offset.txt``
=============================== ==============================================

5 Limitations
=============

* The SRAMs have a typical-corner view only. Every timing figure through
  them, and the top's timing models at SS and FF, are estimates.
* The kit has one set of extraction rules, so one SPEF a level serves every
  corner.
* The SDCs source the sign-off command's ``sdc.tcl`` for the mean clock
  arrival at the registers, from which the port budgets count.
* Items still open at the release are the rows of ``signoff/pending`` at the
  release commit: *to be filled*.
