================
Protocol models
================

1 Models
========

Frame order within a flow rests on the lookup protocol between the port
partitions and the top, and on the read-modify-write pipeline of the flowlet
table. Both are checked by two Murphi models in ``model/murphi/``, which the
explicit-state checker Rumur turns into C. ``model/murphi/run_models.sh``
generates, compiles and runs them from the repository root into
``build/model/`` and fails unless every run ends with ``No error found.``. It
runs outside CI (``make model``).

The contract that the models check is the Oyapock-LAD interface specification,
sections 2.4, 3.7, 4.2, 4.4, 4.5, 4.6, 7 and 8. Where a model found that
contract wrong or open, the model follows the rule of section 4, and the RTL
must follow that rule as well.

1.1 Message model
-----------------

``lad_messages.m`` has the partition, the port slice, the crossbar and the
packet buffer as processes that exchange the messages of the interface. A
message that arrives in a state that does not expect it is an error. The
model contains the items below.

* Frames arrive while the port is aligned and get a tag counting from 0 after
  alignment. Each frame's request is presented in frame order and held on
  ``lkup_valid`` until it is transferred.
* The port slice holds two requests in arrival order and takes a request in
  any slot in which it has a free entry. The oldest request is offered to the
  crossbar. The newer one is offered only while the oldest is at the
  crossbar, as at the second of two adjacent slots of an odd port. The
  crossbar answers in the order of the offers and grants only the oldest
  request, so a newer request offered behind a waiting one also waits. A
  waiting request is offered again in a later slot.
* Decisions return in grant order and are matched against the oldest waiting
  frame by tag. Alignment can be lost at any point, and the frames waiting are
  then dropped.
* A decision with the spill flag sends a descriptor when the port holds a
  credit. The packet buffer takes descriptors, frees slots and returns credits.
  A core reset clears the core side of both ports and raises ``sp_restart``,
  after which the packet buffer cancels and regrants as in the interface
  specification, section 2.4.

Timing is left out: every message can be delayed by any number of steps. The
restart is the exception, because the contract depends on a bound there
(section 4.4). The model has one port. Ports share only the slot and the core
reset, and every property is held by each port alone, so a second port adds
states but no behaviour of the first. The sizes are three frames, three tags,
at most four requests and decisions outstanding, two decisions in the
channel and two descriptor slots in the packet buffer.

1.2 Pipeline model
------------------

``lad_pipeline.m`` steps the lookup path one core cycle at a time. It contains
both lookup lanes with the slot rotation of the interface specification,
section 4.2, the two-entry port slices and their waits, the bank, entry and
word rules and the merge into a write-back, the bank's write-back queue with
read bypass, the scrub, the staged member-map write with its forced cycle, and
the lookup outcomes of section 4.2. The model follows the latency table of the
Oyapock-LAD specification, section 3. A request is given the bank in cycle G,
the SRAM data comes out in G+1, the decision and the write-back data are
formed in G+3, and the write-back reaches the bank's queue in G+4. A
write-back that reaches the queue gives its entry to the lookups on the other
entry of its word that were given one or two cycles after it, before they
form their own write-back.
The slice sees the grant or wait one cycle after the crossbar gives it, so at
the second of two adjacent slots the older request is still in flight. The
slice then offers the newer request, which the crossbar makes wait when the
older one waited in the cycle before.

Time is abstracted to three ages: within ``GAP``, beyond ``GAP``, and beyond
``GAP_LONG``. A timer tick can come between any two cycles and ages every copy
of every entry at once. The member hash of a flow is fixed by its entry and
group. Member 1 is slow (below 100 Gb/s) and member 0 is not.

The model is run in three configurations, because one that holds everything
does not finish in five minutes. The table below gives their sizes.

================== ================== ================== ==================
item               flowlet run        traffic run        port run
================== ================== ================== ==================
banks, words       1 bank, 1 word     1 bank, 2 words    1 bank, 2 words
ports              0 and 1            0 and 1            0, 1 and 3
slice entries      1                  2                  2
groups, members    2 groups,          1 group,           1 group,
                   2 members          2 members          2 members
flows              3 a word           2 a word           1 a word
timer              ticks at any cycle stopped            stopped
member-map writes  group 0, any time  none               none
write queue depth  2                  2                  2
forced map write   after 2 cycles     none               none
wait bound         4 slots            4 slots            7 slots
================== ================== ================== ==================

The flowlet run checks the lookup outcomes, the spill rule, the map writes and
the merge on the two entries of a single word. It keeps one slice entry, so a
port never has a newer request to offer at the second of two adjacent slots.
The traffic run checks slots, waits, the queue and the bypass on two words of
two entries each. It is the only run in which a newer request can be given at
the second of two adjacent slots on the other entry of its older request's
word. The port run adds port 3, whose adjacent slots follow a slot of port 1,
so that an older request can wait at the first of them and the newer one is
offered behind it. It sends one flow a word, because a lookup waits for one on
the other entry of its word only as for one on another word of the bank, and
the two entries differ only in the data, which the traffic run checks. The
write queue is cut to 2 places (4 in the design), at which the queue limit
still makes requests wait.

With two slice entries, runs of the flowlet configuration, of the traffic
configuration with three ports and a wait bound of 7 slots, and of the port
run with two flows a word each reached the limit of five minutes without an
error. The flowlet configuration had then explored over 36 million states.

The models leave out parity errors, the rate-class part of the member map
(the rate of each member is fixed), register writes of ``GAP`` and
``GAP_LONG``, the timer wrap, more than one bank, and the hold pipeline's
overflow.

In the flowlet run a staged member-map write reaches its forced cycle after
the two entries of the word are given in two cycles in a row. The entry rule
gives no lookup of the word in the forced cycle that follows, so the forced
cycle never makes a request wait. A copy of the model that asserts this
passes. A traffic run with map writes and a forced write after one cycle
reaches the forced cycle, but did not finish in five minutes with either two
or three ports, so the waits of a forced write are covered only by case M8 of
section 5.

2 Properties
============

The properties below are checked in every reachable state or at the step
named.

========================== ===================================================
property                   check
========================== ===================================================
decisions in order         a decision is taken only by the frame that made
                           the request, and a newer request of a port is
                           never granted while an older one is in its slice
exactly once               no decision is discarded while the port is
                           aligned, no frame is left without one, and every
                           transferred request is held once, in the slice or
                           as a decision
credits                    the port's credits plus descriptors in flight
                           never exceed the packet buffer's free slots, and
                           once the restart has ended and nothing is in
                           flight they equal them
data                       the data taken by a read after its bypass equals
                           the latest write-back of its word
no restored entry          when a write-back is formed, the word it is
                           formed from (the word read, with the other entry
                           taken from an earlier write-back where there is
                           one) equals the latest write-back of its word
entry rule                 no two lookups of one entry are given within two
                           cycles, and at most one earlier write-back gives
                           a lookup its other entry
member kept                a flow whose entry is valid and not expired keeps
                           its member and spill bit while the member is live
spill kept                 a spilled flow keeps spill across a member
                           failure until it is idle beyond ``GAP_LONG``
scrub                      the scrub never clears a flow that is not expired
map                        both map copies equal the last write, and a lookup
                           reads the word as it stood in its read cycle
no deadlock                message model: from every state all frames can be
                           decided (Rumur liveness). Pipeline model: after the
                           traffic stops a port holding a request goes at
                           most the run's wait bound of its slots without a
                           grant
========================== ===================================================

3 Results
=========

Both models pass with the rules of section 4. The runs below were made on 4
threads with ``model/murphi/run_models.sh``.

======================== =========== ============= ========= =======
run                      states      rules fired   time (s)  result
======================== =========== ============= ========= =======
``lad_messages``         50,163      341,375       1         pass
``lad_pipeline``         6,265,476   21,408,779    53        pass
``lad_pipeline_traffic`` 1,142,084   2,117,306     17        pass
``lad_pipeline_ports``   269,992     452,814       5         pass
======================== =========== ============= ========= =======

Once the traffic stops, a port of the traffic run goes at most 4 of its slots
without a grant, and a port of the port run at most 7. A limit of 3 and a
limit of 6 respectively are exceeded. In the port run a request of port 3 on
the word that ports 0 and 1 also use waits five times behind their grants and
the scrub of that word, each one or two cycles before its slot. Twice more it
is still in flight at the second of its two adjacent slots, where it is not
offered. Each of ports 0 and 1 holds two requests when the traffic stops,
which is what lengthens the bound from the one-entry slice's 4.

4 Counterexamples and rules
===========================

4.1 Adjacent slots of an odd port
---------------------------------

Under the slot rotation an odd port has two slots one cycle apart once in
every four frames (port 7 in slot 3 of frame 0 and slot 0 of frame 1). A
request transferred in the first of them is granted or made to wait two cycles
later, which is after the transfer in the second slot. With ``lkup_ready`` at
0 only while a wait is known, the newer request reaches the port slice while
the older one still waits. A one-entry slice then holds two requests, or the
newer one overtakes.

The first rule held ``lkup_ready`` at 0 while any request of the port was in
its slice. An odd port then loses one slot in four frames, which limits the
lookup path to 1.75 lookups a cycle at saturation against the two required.
The slice therefore holds two requests.

Rule: the port slice keeps up to two requests in arrival order, and the top
holds ``lkup_ready`` at 0 only while both entries are in use. Only the oldest
request is granted. At the second of two adjacent slots the older request is
still in flight, so the slice offers the newer one. The crossbar grants it
only if it granted the older one in the cycle before, and otherwise makes it
wait without counting a conflict. A waiting request stays at the head and is
offered again in the port's first slot after its wait is known, before the
newer one. That slot is 4 cycles later for an even port and 5 or 6 cycles
later for an odd port, never the adjacent one.

Correction to the interface specification, section 8: the decision for a
request transferred in cycle 0 stands on ``dec_*`` in cycle 7, and each
conflict delays it by the distance to the port's next slot in which it is
offered (4 cycles for an even port, 5 or 6 cycles for an odd port). A request
behind an older one of its port is decided after it.

4.2 Bypass after a queue drain
------------------------------

A lookup is given the bank in cycle 0, and a lookup or scrub read of the same
word is given it in cycle 3, which the entry and word rules allow. The first
write-back reaches the bank in cycle 4, and because the bank is not read in
that cycle it is written at the end of cycle 4. The second read took its SRAM
data in cycle 3 and matches against the queue in cycle 5, as the latency
table's bypass in cycle 4 would. The queue no longer holds the word, so the
read takes the old data, and its write-back later undoes the first update.

Rule: the read's match against the queue is made in the cycle in which the
SRAM data comes out (G+1, cycle 3 of the latency table), against every queue
entry and the write-back that reaches the bank in that cycle, and the newest
match is taken. Its result is registered. No write of that word can reach the
SRAM between the read and this match, because the bank is not written in the
cycle in which it is read.

4.3 Reused tags after realignment
---------------------------------

Alignment is lost while a frame's request is presented and not yet
transferred, which the partition must keep on ``lkup_valid``. After the port
is aligned again, its first frame gets tag 0, the same tag as the lost frame.
The stale decision returns while that new frame is the oldest one waiting and
is taken by it. The same happens for any request in flight when the tag space
wraps back to the lost frame's tag, and the tag alone cannot prevent it.

Rule: on a loss of alignment the partition counts its requests that are
presented or transferred and not yet decided, and discards that many
decisions, in order, before it matches any decision by tag. With this rule a
tag mismatch never occurs in the model, so the RTL can treat one as an error.

4.4 Restart round trip
----------------------

The packet buffer grants a credit just before it sees ``sp_restart`` rise.
The credit is still in flight when ``sp_restart`` falls again, so the port
counts it, and the packet buffer then regrants every free slot. The port then
holds one credit more than the packet buffer has free slots.

Rule: every credit that the packet buffer sends before it acts on a rise of
``pP_sp_restart`` must reach the port while ``pP_sp_restart`` is still 1. The
shortest ``pP_sp_restart`` lasts 36 core cycles (32 cycles of reset and 4
after), so the packet buffer's round trip, from the rise at the port to its
last credit arriving, must be at most 36 core cycles. This is a requirement
on the packet buffer for the integration notes. The model's restart ends only
after that round trip.

4.5 Write queue limit
---------------------

Section 4.2 of the interface specification makes a request wait when its
bank's write queue is full, and the queue is checked in the grant cycle. At
that time up to four write-backs of the same bank are still in the pipeline.
If one bank is read in every cycle, nothing is drained, the queue holds
``t - 4`` words at cycle ``t``, and grants continue until cycle 7. Eight
write-backs then arrive at a queue of four.

This case needs the bank to be read in eight cycles in a row, which no run of
the model reaches. The flowlet and port runs send to two entries, which the
entry rule gives at most two cycles in a row, and in the traffic run ports 0
and 1 have slots in only 7 cycles of every 16. The case is derived here and is
not a model counterexample.

Rule: a bank counts as full when its queued write-backs plus the lookups and
scrub reads already given the bank and not yet written back reach 4. The model
checks this rule, and with it the queue never overflows.

4.6 Other decisions
-------------------

These points were open in the contract and were fixed as follows in the model.

* The scrub writes both entries of its word, so it waits when its word was
  given to a lookup or to the scrub one or two cycles before, and a lookup
  waits on a word given to the scrub in the same way. The scrub obeys the
  queue limit as a lookup does. It is due every 16 cycles and takes the first
  cycle in which the bank is not given to a lookup and these rules let it.
* A member-map write can take a cycle in which the scrub reads, because the
  scrub does not read the map.
* A lookup that meets ``valid, other group, not expired`` or decides ``none``
  still writes its word back unchanged, so every grant reserves a queue place.

5 Cases for the testbench
=========================

Each counterexample and each limit found above becomes a case of the block
testbench. The table below gives the stimulus that reproduces it at the
block's ports.

======= ======================================================================
case    stimulus and check
======= ======================================================================
M1      In slot 3 of a frame 0 (frame counter a multiple of 4), port 6 and
        port 7 send requests to the same bank, so that port 7's request A
        waits as lane 1. Port 7's next frame B is transferred in its slot one
        cycle later. Check that B is taken while A waits, that A is decided
        first, that ``CONFLICTS`` counts A's wait and not B's, and that both
        frames leave port 7 in order. Repeat without the conflict and check
        that B is granted in its slot one cycle after A.
M2      Two ports send flows on the two entries of one flowlet word, timed to
        be granted 3 cycles apart with no other read of that bank in the
        cycle after the first write-back. Then both flows send again within
        ``GAP``. Check that neither flow is re-picked (``repick`` 0,
        ``REPICKS`` unchanged) and both keep their members.
M3      Reset one lane of a port in the cycle after a frame's first 64 bytes
        are parsed, so that its request is presented or in flight. After the
        port realigns, send a frame of another LAG group. Check that the new
        frame carries its own group's member and that ``REALIGNS`` counts one
        loss.
M4      With the packet-buffer model holding credits in flight with a
        latency of 36 core cycles, assert ``core_rst_n`` for 32 cycles
        during spill traffic. Check that the port's credit count
        (``STATUS`` bits 14:10) never exceeds the free slots and returns to
        them, and that ``CREDIT_ERRORS`` stays 0.
M5      Send flows of eight different words of one bank from both lanes in
        every cycle for at least 16 cycles, then repeat each flow. Check that
        every flow keeps its member and that the waits appear in
        ``CONFLICTS``.
M6      Send two requests each of ports 0, 1 and 3 on one flowlet entry in
        the same frames and then stop all traffic. Check that each port's
        oldest request is decided within 8 of its port's slots and that
        ``LOOKUPS`` equals the frames sent.
M7      Send a spilled flow (slow member), clear its member's ``live`` bit by
        a member-map write, and send again after an idle gap between ``GAP``
        and ``GAP_LONG``. Check that the new member is taken with ``spill``
        still 1, and that after a gap beyond ``GAP_LONG`` the flow is
        re-picked with spill from the new member's rate.
M8      Keep both lookup lanes granted in every cycle and write
        ``MAP_DATA_HI``. Check that the write takes the 17th cycle, that the
        requests of that cycle wait (``MAP_FORCED`` and ``CONFLICTS`` count
        it), and that every lookup decided before the write uses the old word
        and every later one the new word.
======= ======================================================================

6 Checks seen to fail
=====================

Each model was also run on copies in which one rule was put back to the
contract's wording or broken on purpose. Every copy fails as the table below
shows. None of the copies is committed. The number of states explored before
the failure differs from run to run, because the four threads search in
parallel.

==================================== ======== =================================
change in the copy                   run      result
==================================== ======== =================================
stale decisions not counted          message  ``decision discarded outside
                                              realignment`` (175 states)
restart ends before round trip       message  ``write of out-of-range value
                                              into credit_flight[p]``, a credit
                                              too many in flight (94 states)
newer request granted before oldest  message  ``decision discarded outside
                                              realignment`` (159 states)
bypass matched in G+2                flowlet  ``read missed the latest write``
                                              (539 states)
merge into the write-back left out   flowlet  ``write-back would restore an old
                                              word`` (8,971 states)
lookups not waiting on the scrub     flowlet  ``write-back would restore an old
                                              word`` (8,015 states)
lookups waiting over one cycle only  flowlet  ``write-back would restore an old
                                              word`` (1,304 states)
spilled entries expire at ``GAP``    flowlet  ``scrub cleared a live flow``
                                              (1,628 states)
no wait behind a refused request     port     ``newer request overtakes a
                                              waiting one`` (3,546 states)
wait limit 3                         traffic  ``request decided within bounded
                                              slots`` (268,165 states)
wait limit 6                         port     ``request decided within bounded
                                              slots`` (263,309 states)
==================================== ======== =================================

The copy whose lookups wait over one cycle only fails in the traffic and port
runs as well, there on ``two lookups on one entry within two cycles``.

The run script itself was run once on a pair of such copies, the message copy
that does not count stale decisions and the pipeline copy without the wait
behind a refused request, in one folder given to ``model/murphi/run_models.sh``
as its argument. It was run once more without ``rumur`` on the path. Both runs
exit with 1 and print the lines below. The flowlet and traffic runs pass on the
pipeline copy, because only the port run reaches a newer request behind a
refused one.

.. code-block:: text

   FAIL lad_messages: exit 1   Assertion failed: ... decision discarded outside realignment
   PASS lad_pipeline:     6265476 states, 21408779 rules fired in 46s.
   PASS lad_pipeline_traffic:     1142084 states, 2117306 rules fired in 16s.
   FAIL lad_pipeline_ports: exit 1   Assertion failed: ... newer request overtakes a waiting one

   FAIL rumur not found (apt package rumur)
