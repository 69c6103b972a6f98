===========
Lookup path
===========

1 Design
========

The lookup path in the top takes the hashed request of each frame from its
port partition, reads the frame's flowlet entry and its group's member-map
word, keeps or re-picks the member and returns a 16-bit decision to the
partition. It completes up to two lookups a cycle on two lanes, each with its
own flowlet engine and its own copy of the member map. The flowlet table is
eight single-port banks of 256 x 64 bits, and a flow index ``i`` selects bank
``i[2:0]``, word ``i[10:3]`` and entry ``i[11]``.

The units are listed below in data-flow order.

========================== ============================================================
unit                       function
========================== ============================================================
``lad_port_slice`` x8      slot strobe, two request entries and the decision register
                           above each partition, latency sample
``lad_lookup_xbar``        slot schedule, lane registers, grant and conflict checks,
                           member-map write arbitration, decision return
``lad_flowlet_table``      eight banks with a write-back queue each, read bypass,
                           initialization and scrub
``lad_member_map``         two copies of the member map, one for each lane
``lad_flowlet_engine`` x2  entry select, parity, timer compare, liveness, pick,
                           decision, write-back word and its other entry
``lad_rate_check`` x2      spill bit at a pick, inside each engine
========================== ============================================================

2 Slots
=======

Time is divided into frames of four core cycles, counted modulo 4. In slot
``s`` of frame ``f`` lane 0 serves port ``2s`` and lane 1 serves port
``2((s - f) mod 4) + 1``. A free-running count of 16 cycles in the crossbar
gives the schedule, and each port slice drives ``lkup_slot`` from a register
loaded one cycle ahead. The table below gives the ports served in each cycle
of the 16-cycle period.

===== ========== ========== ========== ==========
slot  frame 0    frame 1    frame 2    frame 3
===== ========== ========== ========== ==========
0     0, 1       0, 7       0, 5       0, 3
1     2, 3       2, 1       2, 7       2, 5
2     4, 5       4, 3       4, 1       4, 7
3     6, 7       6, 5       6, 3       6, 1
===== ========== ========== ========== ==========

An even port has a slot every four cycles. An odd port has slots 5, 5, 5 and
1 cycles apart. The cycle after a slot is the port's turn, in which the
crossbar copies the port slice's request into its lane register, and the
crossbar answers two cycles after the turn with ``taken`` or ``refused``.

Each port slice holds up to two requests in arrival order. ``lkup_ready`` is
0 only while both entries are in use, or before initialization is done, and it
is driven from a register like ``lkup_slot``. At each turn the slice shows the
oldest request that has no answer outstanding, so a refused request stays at
the head and is shown again at the port's next turn before the newer one.
Every port can use every slot, which gives each port 0.25 lookups a cycle and
the two lanes two lookups a cycle.

The second of two adjacent turns of an odd port comes before the answer for
the first. The slice then shows its newer request, and the crossbar refuses
it whenever it refused the older one in the cycle before. A newer request is
therefore never granted ahead of an older one, and no request is shown twice
while its answer is outstanding.

A request can wait without a conflict of its own, because it was refused
behind an older request in this way or because it stayed in the slice at a
turn in which the older request was shown again. Such a wait is not counted
in ``CONFLICTS``, but the slice marks the request, so its decision carries
``waited`` and is left out of ``MAX_LATENCY``. Each wait delays the decision
by the distance to the port's next turn, which is 4 cycles for an even port
and 1 or 5 cycles for an odd port.

Note that a port with a request ready in every slot keeps one request queued
after a conflict. Its later decisions carry ``waited`` until it leaves a slot
unused, which an odd port does at its next pair of adjacent slots because the
slice is full in the second of them.

3 Pipeline
==========

Cycle numbers count from the transfer of the request on the partition's
output register. The stages are listed below.

===== ===================================================================
cycle stage
===== ===================================================================
0     request transferred from the partition (``lkup_slot``, ``lkup_ready``
      and ``lkup_valid`` at 1)
1     request in the port slice, lane register loaded at the turn, word
      checks against the scrub's last grants precomputed
2     grant, bank, word, queue and map-write checks, addresses at the bank
      and member-map pins, bypass select registered
3     bank and map data out, bypass applied, entry select, word matched
      against stages 4 and 5 of both lanes, registered
4     entry taken from a write-back, parity, age against ``GAP`` or
      ``GAP_LONG``, group, liveness, live count and pick, registered
5     rate check, decision and write-back word with its other entry,
      registered
6     decision to the port slice register, write-back into the bank's queue
7     decision on ``dec_*``
8     decision on ``eg_decision`` with the frame's first beat
===== ===================================================================

The bank read in cycle 3 is the tight path, with about 0.22 ns clock to output
from a typical-only view that takes a 10% derate. Its logic is a two-input
select between the bank data and the bypass data, the bank select and the
entry select. The bypass data itself comes from queue flip-flops and is
selected in parallel with the read. The rank ``k`` of the pick is computed for
every live count from the member hash in cycle 2, so cycle 4 only selects it.

4 Conflicts
===========

A request that is shown and not given the bank is refused. It waits for its
port's next turn and its decision carries ``waited``. Every refusal counts
once in ``CONFLICTS`` except the one in the last row below, which is a
consequence of an earlier refusal. The grant rules are checked in cycle 2 and
are listed below.

=================================================== ===========================================================================
case                                                outcome
=================================================== ===========================================================================
both lanes on one bank                              the request that has waited is given the bank, else lane 0; the other waits
word given to the scrub one or two cycles before    the request waits
bank reserved four times                            the request waits (section 5)
forced member-map write                             both lanes wait (section 6)
odd port's newer request, its older one refused     the request waits, not counted
=================================================== ===========================================================================

The ``waited`` flag comes with each request from its port slice, so the
order needs no compare of ages in cycle 2. An odd port's slot partner changes
from frame to frame, so a fixed order between the lanes would refuse an odd
port that shares its bank with even ports in slot after slot, while the even
ports never wait for it.

Lookups of one word, on the same entry or on its two entries, can be given
in consecutive cycles, because each takes the word from the earlier lookup's
write-back (section 5). Flows on one entry or one word therefore wait for
each other only as flows on two words of one bank do.

5 Write-back queue and bypass
=============================

Every grant writes its whole word back in cycle 6, also when the entry is
unchanged (another group's busy entry, or no live member). Each bank has a
queue of four words. A write-back always enters the queue, and the oldest
queued word is written to the bank in a cycle without a read. A grant reserves
its place when it is given the bank, and a bank with four places reserved
(queued words plus grants not yet written back) takes no read, so the queue
never overflows.

A read takes the newest data of its word. In cycle 2 the bank's read word is
compared with three sources, and the newest match is registered as the select.

=========== ============================================= ====================
priority    source                                        grant of the writer
=========== ============================================= ====================
1           write-back formed in cycle 3 of the read      3 cycles earlier
2           write-back entering the queue in cycle 2      4 cycles earlier
3           newest queued copy                            5 or more earlier
=========== ============================================= ====================

No queued word leaves between the read and the use of its select, because the
bank is read in cycle 2 and writes only in a cycle without a read.

A lookup given one or two cycles after an earlier grant on its word reads
the word before the earlier write-back. It takes the whole word from the
nearer such grant instead, its entry for the decision in cycle 4 and the
other entry for its write-back in cycle 5. The word is compared in cycle 3
with stages 4 and 5 of both lanes, and the matches are registered. The table
below gives the sources.

=================== ================================ ================================
earlier grant       entry taken in cycle 4 from      other entry taken in cycle 5 from
=================== ================================ ================================
1 cycle before      write-back word forming in       write-back register of that lane
                    stage 5 of that lane
2 cycles before     write-back register of that      previous write-back of that lane
                    lane
=================== ================================ ================================

A grant one cycle before takes precedence over one two cycles before, and
two grants in one cycle are on different banks, so one source is taken. The
parity of the entry is checked as for a read one, except that an entry written
in stage 5 one cycle before brings a flag for its parity, whose bit forms
late in that stage. The scrub keeps every lookup off its word for two cycles
either way. Every word written back is therefore complete and newer than every
copy before it, each lookup decides on the entry as every earlier grant left
it, and the read sources above stay as they are.

6 Member-map writes
===================

``lad_csr`` holds a staged 64-bit word and its group on ``map_wr_req`` until
``map_wr_done``. The crossbar writes it to both copies in a cycle in which
neither lane is given a request, and the scrub may read in that cycle. After 16
cycles of waiting the write is forced: both lanes are refused in that cycle and
``MAP_FORCED`` counts the write when at least one lane showed a request.
``map_wr_done`` follows one cycle after the write, and the write is not
repeated in that cycle.

7 Initialization and scrub
==========================

After the core reset the table writes zero to word ``n`` of all eight banks in
cycle ``n``, so all 2,048 words are cleared in 256 cycles. A zero entry is not
valid and has correct parity. The member map clears itself in 128 cycles.
``lkup_ready``, member-map writes and the scrub wait until both are done.

The scrub becomes due every 16 cycles and reads the next word in the order of
the flow index, bank first. It takes a cycle in which its bank is not given to
a lane, waits when its word was given to a lane or the scrub one or two cycles
before, obeys the queue reservation, and follows the lookup pipeline, so that
its write-back enters the queue in cycle 6. An entry is made not valid when it
is valid, has good parity and is older than ``GAP``, or ``GAP_LONG`` when its
spill bit is set. An entry with bad parity is left for the next lookup, which
counts it.

8 Latency
=========

``MAX_LATENCY`` takes a sample for every decision without ``waited``. The port
slice stamps the request with a 4-bit cycle count at the transfer, the stamp
travels with the lookup, and the sample is the count when the decision stands
on ``dec_*``, less the stamp, plus 1 for the partition's egress register.

=============================================== ======
step                                            cycles
=============================================== ======
transfer to port slice register                 1
port slice to lane register (turn)              1
grant to decision register (cycles 2 to 5)      4
decision register to port slice register        1
port slice register to ``eg_decision``          1
total                                           8
=============================================== ======

Each wait adds the distance to the port's next turn (section 2).

9 Unit ports
============

The port slice connects to the partition by the ``lkup_*`` and ``dec_*`` ports
of the interface specification, section 8. Its crossbar side is given below.

=================== ===== ===== ==================================================
port                dir   width function
=================== ===== ===== ==================================================
``slot_ahead``      in    1     the port's slot is in the next cycle
``req_valid``       out   1     a request is shown (1 in the turn only)
``req_*``           out         flow hash, member hash, group, tag, stamp, waited
``req_taken``       in    1     the request shown two cycles ago was given a lane
``req_refused``     in    1     the request shown two cycles ago waits
``rsp_valid``       in    1     a decision for this port, cycle 6
``rsp_tag``         in    4     its tag
``rsp_stamp``       in    4     its stamp
``rsp_decision``    in    16    the decision, ``waited`` included
``lat_valid``       out   1     latency sample, one cycle
``lat_cycles``      out   8     the sample
=================== ===== ===== ==================================================
