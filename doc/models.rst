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
``build/model/`` and fails unless every run ends with ``No error found.``. Its
two optional arguments name another folder of model files and another output
folder. It runs outside CI (``make model``). A third model, in Python, checks
the slot schedule at line rate (section 1.3).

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
section 4.2, the two-entry port slices and their waits, the bank and word
rules, the entry forwarding, the bank's write-back queue with read bypass, the
scrub, the staged member-map write with its forced cycle, and the lookup
outcomes of section 4.2. The model follows the pipeline table of the chapter
"Lookup path", section 3. A request is given the bank in cycle G (cycle 2 of
that table), the SRAM data comes out and the bypass is applied in G+1, the
entry is taken and decided in G+2, the write-back word is formed with its
other entry in G+3, and the write-back reaches the bank's queue in G+4.

A request waits when the other lane was given the bank in the same cycle,
when the bank's queue is full (section 4.5), when a forced member-map write
takes the cycle, or when its word was given to the scrub one or two cycles
before. It never waits for a lookup given in an earlier cycle. When both
lanes' requests could be given one bank in the same cycle, a request that has
waited is given the bank ahead of one that has not, and lane 0 is given it
when both or neither have waited (section 4.8).

A lookup given one or two cycles after a lookup of its word takes its entry in
G+2 from the nearer of them, from the write-back word being formed one cycle
before or from the write-back register two cycles before. In G+3 it takes the
other entry from the same write-back, which has then moved one register on.
Otherwise both entries come from the read. Because two grants in one cycle are on different banks, a
single bank holds every case of the forwarding.
The slice sees the grant or wait one cycle after the crossbar gives it, so at
the second of two adjacent slots the older request is still in flight. The
slice then offers the newer request, which the crossbar makes wait when the
older one waited in the cycle before.

Time is abstracted to three ages: within ``GAP``, beyond ``GAP``, and beyond
``GAP_LONG``. A timer tick can come between any two cycles and ages every copy
of every entry at once. The member hash of a flow is fixed by its entry and
group. Member 1 is slow (below 100 Gb/s) and member 0 is not.

The model is run in five configurations, because one that holds everything
does not finish in five minutes. The table below gives their sizes.

================== ============ ============ ============ ============ ============
item               flowlet run  traffic run  port run     forwarding   map run
                                                          run
================== ============ ============ ============ ============ ============
banks, words       1, 1         1, 2         1, 2         1, 1         1, 1
ports              0, 1         0, 1         0, 1, 3      0, 1, 3      0, 1, 3
slice entries      1            2            2            1            1
groups, members    2, 2         1, 2         1, 2         2, 2         1, 2
flows              3 a word     2 a word     1 a word     3 a word     2 a word
timer              ticks at any stopped      stopped      ticks at any stopped
                   cycle                                  cycle
member-map writes  group 0      none         none         none         group 0
write queue depth  2            2            2            4            4
forced map write   after 2      none         none         none         after 2
                   cycles                                              cycles
wait bound         1 slot       2 slots      5 slots      2 slots      2 slots
================== ============ ============ ============ ============ ============

The flowlet run checks the lookup outcomes, the spill rule, the map writes and
the forwarding on the two entries of a single word. It keeps one slice entry,
so a port never has a newer request to offer at the second of two adjacent
slots. The traffic run checks slots, waits, the queue and the bypass on two
words of two entries each. The port run adds port 3, whose adjacent slots
follow a slot of port 1, so that an older request can wait at the first of
them and the newer one is offered behind it. It sends one flow a word. In the
traffic and port runs a newer request can be given at the second of two
adjacent slots, one cycle after its older request and on the same word.
The write queue of these three runs is cut to 2 places (4 in the design), at
which the queue limit still makes requests wait.

The forwarding run has ports 0, 1 and 3 on one word and the design's four
queue places. Ports 0, 1 and 3 have slots in three cycles in a row (cycles 4,
5 and 6 of the 16-cycle period), and the queue lets all three be given. In
this run and the map run alone a lookup finds lookups of its word both one
and two cycles before, and it must take the nearer one. The map run is the
forwarding run with member-map writes, two flows and the timer stopped. It is
the only run in which a request is shown in a forced map-write cycle, because
with ports 0 and 1 alone no slot follows two grant cycles in a row.

Each run must reach a lookup that takes its entry from a lookup of that entry
one cycle before, and one that takes it from two cycles before. The
forwarding and map runs must also reach a lookup with lookups of its word at
both distances, and the map run a request made to wait by a forced map
write. The traffic and port runs must reach a cycle in which lane 1 is given
the bank ahead of lane 0. These are Rumur covers, and a run fails when one of
them is never reached.

Runs of the forwarding configuration with member-map writes (two or three
flows) or with two slice entries reached the limit of five minutes without an
error, after more than 35 million states each.

The models leave out parity errors, the rate-class part of the member map
(the rate of each member is fixed), register writes of ``GAP`` and
``GAP_LONG``, the timer wrap, more than one bank, and the hold pipeline's
overflow, which section 1.3 covers.

1.3 Slot schedule model
-----------------------

``model/lad_lookup.py`` holds the reference model of the lookup decision and a
cycle model of the slot schedule, which ``tests/test_lookup.py`` runs under
pytest (``make model-tests``). The crossbar model steps the slot rotation, the
two-entry port slices with the wait behind a refused request, the bank rule
between the lanes of section 4.8 and the queue reservation of four places. It
leaves out the scrub and member-map writes. Each port feeds back-to-back
64-byte frames, one every 7.875 cycles, into a hold pipeline that admits a frame only while fewer
than 8 frames are held and fewer than 4 requests wait, and cuts a frame when
one of its beats finds the 32-beat store full. A decided frame leaves at one
beat a cycle. A table model then runs the granted lookups cycle by cycle, with
a read that sees the write-backs of grants three or more cycles before and the
forwarding from the two cycles before. Every decision and every entry it
leaves is compared with a table that applies the same lookups one at a time in
grant order. Two grants of one cycle are on different banks, so the table
takes them in lane order.

The table below gives the results at line rate. Each pair of ports is run at
the eight phases of the second port against the first (0 to 7 cycles) with
1,500 frames a port. Each of the 56 triples of ports is run on one bank in
three ways (three words, the two entries of one word with the third port on
the first port's entry, and one entry), each at three phases (the second and
third ports 0 and 0, 1 and 2, or 2 and 4 cycles after the first), with 600
frames a port. In the pool runs all eight ports send, each frame takes a
random flow index from its port's own pool of 64 random indices, the phases
are random, and each port sends 1,500 frames.

====================================== =====================================
case                                   result
====================================== =====================================
every pair of the eight ports on one   no frame lost, every frame decided
entry
every pair on the two entries of one   no frame lost, at most 3 requests of
word                                   a port waiting
the same pairs on one entry with the   ports 0 and 2: 46 frames lost, ports
former entry rule (a lookup waits on   1 and 3: 783, every pair loses frames
its entry given one or two cycles
before)
every triple of the eight ports on     no frame lost in the 504 runs, every
one bank                               frame decided, at most 3 requests of
                                       a port waiting
the same triples with lane 0 always    102 of the 504 runs lose frames (6,501
given the bank                         frames), in 15 triples, among them
                                       ports 2, 5 and 6
pool runs, 40 seeds                    no frame lost, every frame decided
the same with lane 0 always given the  9 of the 40 seeds lose 1 or 2 frames
bank
grants of four pairs at line rate,     every decision and entry equal to the
and 4,000 cycles of random grants on   table in grant order
five flows, through the table model
====================================== =====================================

The former rule was run in a copy of the model outside the repository, in
which the crossbar refuses a lookup of an entry given one or two cycles before
and the table model takes the entry from the read. On that copy 36 tests of
``tests/test_lookup.py`` fail: the 28 pairs on one entry, the three forwarding
unit tests, the random grants, the distances of grants on one entry, and three
of the four line-rate grant sequences, whose frames are not all decided. The
pairs of ports on one word pass there as here. The triple and pool tests were
not run on that copy.

Lane 0 always given the bank was run in the same way, in a copy in which the
crossbar gives a bank that both lanes can have to lane 0. The test file runs
every triple and the pool runs of seeds 0 to 7. Of its 173 tests, 16 fail on
that copy: 15 triples, each of them in all three ways, and the pool run of
seed 1. All 173 pass on the model.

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
                           the latest write-back of its word to reach the
                           queue
entry seen                 the entry that a lookup decides on, forwarded or
                           read, equals the entry as every earlier grant
                           left it, in a table that applies the grants one
                           at a time in grant order. The scrub sees its
                           whole word in the same way
complete write-back        every write-back word, when formed, equals that
                           table's word after its own grant, in both entries
table holds every grant    with no grant of a word in flight, the word's
                           newest copy in the queue or the bank equals that
                           table's word
covers                     every cover of section 1.2 is reached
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
threads with ``model/murphi/run_models.sh``, which every run passed with
every cover reached.

======================== =========== ============= ========= =======
run                      states      rules fired   time (s)  result
======================== =========== ============= ========= =======
``lad_messages``         50,163      341,375       1         pass
``lad_pipeline``         8,694,534   30,060,137    70        pass
``lad_pipeline_traffic`` 1,398,584   2,815,856     21        pass
``lad_pipeline_ports``   446,806     799,218       8         pass
``lad_pipeline_forward`` 1,274,020   3,896,686     14        pass
``lad_pipeline_map``     6,069,512   15,007,756    59        pass
======================== =========== ============= ========= =======

Once the traffic stops, a port goes at most 1 of its slots without a grant in
the flowlet run, 2 in the traffic, forwarding and map runs, and 5 in the port
run. A limit one lower fails in each of them. The waits come from the other
lane on the bank, the queue limit at 2 places, the scrub of the word and, for
port 3, the second of its adjacent slots while the first answer is in flight.
In the port run a request of port 3 waits three times on the queue limit and
once on the scrub of its word, and once more it is still in flight at the
second of its two adjacent slots. The model's single word lets the scrub come
back to it within 16 cycles, which the design's 2,048 words do not.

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
word is given it in cycle 3, which the word rules allow. The first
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

At the design's four places this case needs the bank to be read in eight
cycles in a row, which no run reaches, because ports 0, 1 and 3 have slots in
at most three cycles in a row. The case is derived here. The model checks the
limit at 2 places in the first three runs and at 4 in the forwarding and map
runs. A copy that counts only the queued words fails in the port run, where a
full queue writes its oldest word to the bank between a read and that read's
bypass, so the read misses it. A copy without the limit overflows the queue in
the port, forwarding and map runs.

Rule: a bank counts as full when its queued write-backs plus the lookups and
scrub reads already given the bank and not yet written back reach 4. The model
checks this rule, and with it the queue never overflows. A copy that lets one
more read through still passes every run, so the models show the rule safe
but not that it is the loosest safe one.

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

4.7 Lookups of one entry
------------------------

An earlier rule made a lookup wait when its entry had been given to a lookup
one or two cycles before, so grants of one entry were at least three cycles
apart. A lookup given the other entry of the word one or two cycles after an
earlier one took only that other entry from the earlier write-back. Under the
slot schedule the rule gives two ports at most one grant of a shared entry in
each four-cycle frame, 0.25 a cycle, while two ports at line rate need 0.254.
The slot schedule model loses frames in every pair of ports with that rule
(section 1.3). A copy of the pipeline model with the rule put back exceeds
every run's wait bound. On the traffic configuration with a bound of 7 slots
it holds every other property, but never reaches a lookup that takes its
entry from a lookup of that entry.

Rule: a lookup never waits for a lookup given in an earlier cycle. A lookup
given one or two cycles after a lookup of its word takes its whole word from
the nearer of them, one cycle before ahead of two cycles before, and
otherwise from the read. It takes the entry for its decision in cycle 4 and the other entry for
its write-back in cycle 5. Two grants in one cycle are on different banks, so
at most one lookup of the word is found at each distance. Every write-back is
a complete word that holds every earlier grant of its word, so the nearer
write-back is newer than the farther one and than the read, in both entries.
The scrub keeps every lookup off its word for two cycles either way, so it
needs no forwarding. No case was found in which the nearer write-back is not
the newest copy of the word.

4.8 Lanes on one bank
---------------------

With lane 0 always given a bank that both lanes can have, an odd port whose
bank is also used by even ports can be refused in slot after slot. The even
port that shares a slot with it changes from frame to frame, so in each frame
the odd port can meet another even port of its bank and lose again, while the
even ports never wait for it. With ports 2, 5 and 6 on three words of one bank
at equal phases, port 5 loses 192 of its 1,500 frames in the slot schedule
model.

Rule: when both lanes' requests can be given one bank in the same cycle, a
request that has waited is given the bank ahead of one that has not, and lane
0 is given it when both or neither have waited. A request has waited once it
was refused, or once it was left in its slice behind an older request offered
in its port's slot. The queue limit, the scrub, the wait behind a refused
request and the forced member-map write make a request wait before this order
is applied. With this rule no run of section 1.3 loses a frame.

In the pipeline model lane 0 serves port 0 alone, which an odd port meets only
at the second of its two adjacent slots. A waited request is offered there
only in the traffic and port runs, with two slice entries, as the newer request
left behind at the first slot. Those two runs reach lane 1 given the bank
ahead of lane 0.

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
        oldest request is decided within 6 of its port's slots and that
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
M9      In cycles 4, 5 and 6 of the 16-cycle period, port 0 sends flow A on
        entry 0 of a word, port 1 flow B on entry 1 of the same word, and
        port 3 flow A again, all new, so that the three are granted in
        consecutive cycles. Send A and B once more within ``GAP``. Check that
        A is picked once and kept by its next two lookups, that B keeps its
        member, and that ``REPICKS`` counts two.
======= ======================================================================

6 Checks seen to fail
=====================

Each model was also run on copies in which one rule was put back to an
earlier wording or broken on purpose. None of the copies is committed. The
pipeline copies were run with ``model/murphi/run_models.sh``, given the copy's
folder and an output folder. Every copy but one fails as the table below
shows, which gives the runs that fail and the first message of each. The
number of states explored before the failure differs from run to run,
because the four threads search in parallel.

================================================== =========== ==============================
change in the copy                                 runs        result
================================================== =========== ==============================
bypass matched in G+2                              all five    ``read missed the latest
                                                               write`` (97 to 3,278 states)
entry from the farther of two write-backs          forwarding, ``lookup missed an earlier
                                                   map         grant`` (14,069 to 34,715
                                                               states)
entry from the read after its entry 1 cycle before all five    ``lookup missed an earlier
                                                               grant`` (110 to 135,449
                                                               states)
no forwarding                                      all five    ``lookup missed an earlier
                                                               grant`` or ``write-back not
                                                               complete and newest`` (110 to
                                                               5,613 states)
other entry from the read                          all but     ``write-back not complete and
                                                   port        newest`` (126 to 15,372
                                                               states)
other entry of 2 cycles before, register too new   all five    ``write-back not complete and
                                                               newest`` (322 to 33,919
                                                               states)
lookups not waiting on the scrub                   flowlet,    ``lookup missed an earlier
                                                   forwarding  grant`` (1,026 to 1,250
                                                               states)
lookups waiting on the scrub one cycle only        flowlet,    ``lookup missed an earlier
                                                   forwarding  grant`` (4,214 to 10,797
                                                               states)
scrub waiting one cycle only                       all five    ``scrub missed an earlier
                                                               grant`` (84 to 941 states)
spilled entries expire at ``GAP``                  flowlet,    ``scrub cleared a live flow``
                                                   forwarding  (551 to 1,050 states)
no wait behind a refused request                   port        ``newer request overtakes a
                                                               waiting one`` (5,440 states)
queue limit on queued words only                   port        ``read missed the latest
                                                               write`` (35,505 states)
no queue limit                                     port,       ``write queue overflow`` (493
                                                   forwarding, states in the port run)
                                                   map
queue limit one read later                         none        passes every run
entry rule of section 4.7 put back                 all five    ``request decided within
                                                               bounded slots`` (8,943 states
                                                               in the flowlet run)
lane 0 always given the bank                       traffic,    ``cover "lane 1 goes first"
                                                   port        not hit``, every other
                                                               property holds
forced map write without a wait                    map         ``write of out-of-range value
                                                               into staged_wait`` (3,211
                                                               states)
wait bound one slot lower                          each run    ``request decided within
                                                   alone       bounded slots`` (1,065 to
                                                               464,727 states)
================================================== =========== ==============================

Copies that change the lookups' wait on the scrub, or the expiry, fail only in
the runs whose timer runs, because with the timer stopped the scrub clears
nothing. The
copy that takes the other entry from the read passes the port run, which has
one flow a word. The entry-rule copy was run once more on the traffic
configuration with a wait bound of 7 slots. It then fails on its two covers
alone (``cover "entry forwarded from one cycle before" not hit``). A copy in
which that cover can never hold fails every run of the script with the same
line. The copies
with a lower wait bound were made with the run script's own constants and run
with the same commands, outside the script, which sets every run's bound.

The message model is unchanged and its copies were not run again. Its copies
were run when it was last changed, with the results below.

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
==================================== ======== =================================

Each failing copy made the run script print a ``FAIL`` line for every run that
failed and exit with 1, and the copy with the queue limit one read later made
it exit with 0. The script was also run once without ``rumur`` on the path,
where it exits with 1. The lines below are from the copy that takes the
farther write-back, and from the run without ``rumur``.

.. code-block:: text

   PASS lad_messages:     50163 states, 341375 rules fired in 0s.
   PASS lad_pipeline:     7923234 states, 27830855 rules fired in 50s.
   PASS lad_pipeline_traffic:     1304184 states, 2545744 rules fired in 14s.
   PASS lad_pipeline_ports:       414178 states, 721508 rules fired in 6s.
   FAIL lad_pipeline_forward: exit 1   Assertion failed: ... lookup missed an earlier grant
   FAIL lad_pipeline_map: exit 1       Assertion failed: ... lookup missed an earlier grant

   FAIL rumur not found (apt package rumur)
