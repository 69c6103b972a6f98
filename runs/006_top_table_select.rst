===============================================
006 Top placed with the table's parallel checks
===============================================

1 Run
=====

``make -f flow/oyapock_lad.mk oyapock_lad-detail TOP_BUILD=build/oyapock_lad_b``
was run from synthesis to detailed placement with the flow of run 005 and a
new ``lad_flowlet_table``. The partition views came from the same partition
database. Timing is at SS with 5% OCV, 10% on the SRAMs, the setup
uncertainty of each clock, scan flops and clock gates in and ideal clocks, so
every figure is an estimate.

.. image:: 006_top_table_select.png

2 Cause
=======

Three of the four worst path groups of run 005 ended in the table. The bank
bypass select (``read_late``, ``read_queue``, ``read_slot``) waited for the
grant, then muxed the read word address by the grant, then compared it with
the late writers, the pushing writer and the four queued slots. The table word
into stage 4 waited for the bank match of the write-back registers in cycle 3
before the pushed data could be selected. The scrub's check stage held a
subtract, a compare, the parity tree and the clearing select in one cycle.

3 Fix
=====

The table does the same work in a different order, and every register that
an output depends on changes in the same cycle as before.

* Every reader's word is compared with the late writers, the writers'
  indexes and the four slots in parallel, and the grant then picks one of the
  results. A bank that no reader is given takes the result for address 0,
  as the old select did. The checks against writers are shared by all eight
  banks.
* A write-back always follows its late valid by one cycle, so each bank
  registers its bank match from the late writers a cycle ahead, and
  ``wb_valid`` is no longer read.
* The scrub compares its entry with both gaps and checks parity in the check
  stage, and clears the entry in the late stage, so its write-back carries
  the same word in cycle 6.

The change was checked three ways. A Yosys equivalence run of the whole top
(partitions, SRAMs and clock gates as black boxes; ``equiv_make``,
``equiv_struct``, ``equiv_simple -seq 2``) proved all 10,589 compared signals
of the new top equal to the committed one::

   Of those cells 10589 are proven and 0 are unproven.
   Equivalence successfully proven!

The same run on a copy whose queue hit on the pushed word selects the head
slot instead of the tail left 16 signals unproven and failed. An earlier bad
copy, which let lane 1 win over the scrub on one bank, was proven equal,
because the crossbar never gives both the same bank in one cycle.
``tests/engine/run.sh`` printed 15 passed, 0 failed, and the block bench
(``signoff run signoff/oyapock_lad.toml --only lock,design,bench -j 4``)
passed all 12 runs with ``bench_lookups_per_kcycle`` 1010 and
``bench_decision_cycles`` 8 in 19.2 s of simulation.

4 Results
=========

The table compares the placed figures of runs 005 and 006.

========================== ============ ============
figure                     run 005      run 006
========================== ============ ============
core_clk WNS (ps)          -40.9        -30.0
core_clk TNS (ps)          -421.1       -124.8
core_clk failing           48           12
pbuf_clk WNS (ps)          +226.5       +197.3
csr_clk WNS (ps)           +310.0       +229.8
reset to partition pin     312.6 of 320 334.2 of 320
hold, ideal clocks (ps)    +38.1        +25.0
overflow (GPL-0041)        49.2         16.4
cell area (um2)            7,500.1      7,552.5
utilization                50.4%        50.6%
SLVT share                 5.2%         6.2%
========================== ============ ============

Repair in the place stage now ends with no failing endpoint (run 005:
-52.5 ps), and legalization after the last repair costs the 30 ps that
remain. All twelve misses are the table word into ``s4_entry`` of either
engine, from the SRAM outputs through the bank and entry selects.

5 Not checked
=============

The ``core_rst_n`` bound to the two westmost partitions is missed by 14.2 and
3.1 ps in this placement, which the repair after the clock tree must take up.
The per-clock summary of the detail stage does not list the path-delay group,
so this miss is read from a separate report. The bench ran on the working
tree's testbench, which held uncommitted changes of its own. The equivalence
script stays in the build folder. Hold at the fast corner, the clock tree,
routing and sign-off's early check were not run on this database.
