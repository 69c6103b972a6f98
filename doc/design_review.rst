=========================
Oyapock-LAD design review
=========================

1 Result
========

The plan was reviewed before design work by reading it against the
requirements, without running anything. Concrete cases were worked through
it: area and pin counts against the floorplan, timing budgets across the
boundary between partition and top, clocks, resets, power and the lookup
protocol. A second reading of the plan found five more cases (D1 to D5).
Each case below held for the plan as first written. The table gives the
failing case, its severity, the fix now in the specification or the reason
for none, and the test or run that covers it.

2 Cases
=======

The cases of the first reading are listed first.

==== =================================== ========= ================================== ===============================
id   failing case                        severity  fix                                covered by
==== =================================== ========= ================================== ===============================
R1   All eight ports present a request   serious   Lookups are slotted. Each port     Block bench, all ports in
     in one cycle. Two lookup lanes                has one slot in every four-cycle   phase; ``FIGURE
     take two a cycle, so the last                 frame and holds its request until  decision_cycles`` in the
     decision comes at cycle 11, over              then.                              workload run
     the limit of 8.
R2   Two lookups on one flowlet word a   serious   A request waits for its next slot  Pipeline model; block bench,
     few cycles apart. The later one               when its word was given to the     two ports on one word at
     reads before the earlier write-               scrub in the two cycles before,    distances 1 to 4, on its two
     back, and its whole-word write                and the scrub waits on its word    entries and on one entry at
     restores the old entry or the                 in the same way. A lookup given    line rate; engine unit test,
     other entry of the word.                      one or two cycles after an earlier pairs of ports on one word
                                                   one on its word takes both entries and on one entry at line
                                                   from the nearer write-back. From   rate
                                                   three cycles on, the read takes
                                                   the queued write-back.
R3   ``EB_DEPTH`` of 6 gives a skew      serious   Depth 8 to 12 only. Pointers step  Lane offset run at four
     tolerance of 2, below the four                through a cyclic Gray sequence of  blocks of skew; pointer unit
     blocks of the required run. At 10             ``2 x EB_DEPTH`` codes.            test at depths 8 to 12
     or 12 a plain Gray count changes
     three bits at the wrap.
R4   A frame decided as spilled has no   serious   Every frame leaves on the egress   Partition bench spill run with
     data path out, because the spill              stream with the spill flag. A      credits exhausted
     port carries no data.                         descriptor spends one credit, and
                                                   without credit the frame carries
                                                   the drop flag and is counted.
R5   A spilled flow is re-picked onto a  serious   The entry records spill at its     Block bench spill run with a
     faster member after an idle gap,              pick. A rate-class change applies  rate-class change; pipeline
     or its member's rate class is                 from the next pick. A spilled      model
     raised, and its next frame                    entry expires only after
     overtakes the frames still in the             ``GAP_LONG``.
     store path.
R6   A member-map write finds no free    serious   The whole 64-bit word is staged    Block bench member-failure run
     cycle during lookups, and a                   and written to both copies in one  with map writes in traffic;
     32-bit write exposes a half-                  cycle without a grant, or after 16 pipeline model
     updated group.                                cycles in a forced cycle.
R7   A lane reset alone clears its Gray  serious   The reset state crosses to the     Reset runs of both benches,
     pointer with several bits                     other side before the pointer      each alone in mid-traffic and
     changing at once. The core reads              moves. The core holds its read     from a random start; four-state
     stale slots and keeps lock. A core            pointer on the write pointer and   reset simulation
     reset fails the same way in the               discards, and the port realigns.
     other direction.
R8   A core reset while an AXI read      serious   The CSR domain sees the core       Block bench reset run with an
     waits leaves ``rvalid`` low for               reset. An access under way ends    access under way and one in
     ever. A CSR reset alone delivers a            with SLVERR. After a CSR reset the the first cycle after each
     stale response to the next read.              slave drains and discards stale    reset
                                                   responses.
R9   A lane loses lock in mid-frame.     serious   Loss of lock ends the frame with   Partition bench lock-loss run
     The frame never ends and the next             its error bit and is counted.
     frame's first beat follows it.                Reads are discarded until the port
                                                   is realigned.
R10  The packet buffer sends a word in   minor     The pass-through stages have no    Block bench pass-through run
     the first cycle after its reset,              reset. The packet buffer holds the
     and a synchronized reset of the               control bits low in its reset.
     stages clears it.
R11  With the pass-through bus in a      serious   Each partition keeps a feed-over   Floorplan checker in CI;
     band of its own the top's area is             corridor about 24 um high on M4    first placement record
     about 24,800 um2 for 8,420 um2 of             and M6 along its north edge, and
     cells and macros, 34% against the             the bus runs through it.
     target of 52%.
R12  The macros put 37 mW into the       serious   Bumps are modelled over their      IR drop run of the first full
     central block. With point sources             pads, and the M8 and M9 strap      pass
     at a 40 um pitch the drop reaches             pitch is halved over the central
     4.1%.                                         block. The shares of 2.0% and 1.0%
                                                   stay.
R13  530 bus pins on one edge within a   minor     Bus pins on M4 and M6 in the end   Floorplan checker in CI (pin
     24 um band on M4 alone need more              strips.                            sides and layers)
     than its 500 slots.
R14  The locked cell counts are twice    serious,  Not adopted. The planned count is  Cell counts at first synthesis
     the planned sizes, so an oversized  as raised an estimate that synthesis         in the run table
     level could pass the size check.              settings move by half.
                                                   ``EB_DEPTH`` is set from the first
                                                   count.
R15  The bound of 1,000 lookups per      minor     The workload uses deficit idle     Workload run
     1,000 cycles lies below the                   count and leaves out the start-up.
     offered 1,016.                                The bound stays, because the bench
                                                   marker interval lowers the ideal.
==== =================================== ========= ================================== ===============================

The cases of the second reading follow.

==== =================================== ========= ================================== ===============================
id   failing case                        severity  fix                                covered by
==== =================================== ========= ================================== ===============================
D1   One flow at line rate on a port.    serious   Write-backs wait in a queue of     Block bench, one flow per port
     The write-back of each lookup                 four words per bank and go in      alone and sharing a bank with
     meets the read of the port's next             cycles without a read, and a read  its slot partner; engine unit
     slot on the same bank, so the port            of a queued word takes it. The odd test at saturation
     gets one lookup in 8 cycles                   ports change slot partner every
     against a need of one in 7.875.               frame, so two flows on one bank
     Two slot partners on one bank                 share a slot one frame in four.
     share one lookup per frame.
D2   Flows of two LAG groups share a     serious   The entry holds its group. A frame Block bench, two groups on one
     flow index. One group's frame                 of another group takes the plain   flow index; pipeline model
     re-picks the other group's entry,             hash pick, leaves a busy entry
     and a flow moves in mid-burst.                unchanged and takes over an
                                                   expired one.
D3   A spilled flow whose member fails   serious   Re-pick at once on member failure. Block bench spill run with a
     keeps sending. Read one way it is             A spilled entry keeps its spill    member failure; pipeline model
     never moved off the dead member;              bit until ``GAP_LONG`` has passed.
     read the other way its new frames
     overtake those in the store path.
D4   A lane that stops without a reset   serious   The core detects elastic-buffer    Partition bench lock-loss run
     leaves the port waiting for it, the           overflow from the pointers and     with a stopped lane
     frame open and the other lanes'               treats it as loss of lock.
     buffers overwritten.
D5   After a core reset alone no         serious   The spill port has a restart       Partition bench spill run
     initial credit count is right,                output. On it the packet buffer    around a core reset; message
     because credits of the old count              cancels its grants and grants its  model
     are still in flight.                          free slots afresh to a count that
                                                   starts at zero.
==== =================================== ========= ================================== ===============================

The protocol models and the lookup path's unit test found the cases below
after the plan was fixed. Each changed the contract, and each change was
checked again by the models.

==== =================================== ========= ================================== ===============================
id   failing case                        severity  fix                                covered by
==== =================================== ========= ================================== ===============================
M1   With rotating slots an odd port     serious   The port slice holds two requests  Pipeline model; engine unit
     has two slots one cycle apart.                in order and offers only the       test at saturation (two
     A one-request slice either lets               oldest; a request behind a         lookups a cycle)
     the newer request overtake or                 refused one waits with it.
     loses the slot, and the path
     completes 1.75 lookups a cycle.
M2   A read matched against the write    serious   The match is made in the cycle the Pipeline model; block bench,
     queue one cycle after its SRAM                SRAM data comes out, against the   two ports on one word
     data misses a write-back drained              queue and the arriving write-back.
     in between, and undoes it.
M3   Tags restart after realignment, so  serious   Tags run on across realignment,    Message model; partition bench
     a stale decision is taken by a new            and a frame cut by the loss keeps  lock-loss run
     frame with the same tag.                      its lookup.
M4   A credit in flight when the packet  serious   The packet buffer's restart round  Message model; integration
     buffer sees the restart arrives               trip is bounded at 36 core cycles. notes
     after it and is counted twice.
M5   The write queue is checked only on  serious   Full counts queued write-backs and Pipeline model (derived)
     queued words, so one bank read in             reads given the bank and not yet
     eight cycles in a row overflows it.           written back.
==== =================================== ========= ================================== ===============================

The physical design found the case below.

==== =================================== ========= ================================== ===============================
id   failing case                        severity  fix                                covered by
==== =================================== ========= ================================== ===============================
P1   Cells placed in the feed-over       serious   The corridor has no rows and holds Partition run 008 (detailed
     corridor cannot reach M5, because             no cells. It is added on top of    route, 952 M4 shorts against
     every via from M3 to M5 needs M4,             the rows that the utilization      the corridor's obstruction);
     which the corridor blocks. The                target sizes, so the partition     partition run 009 and the
     global route still puts M4                    grows from 219.8 to 243.8 um in    floorplan checker's keep-out
     segments there, and the detailed              height. M4 stays open in a 0.48    item; partition run 010
     route cannot remove them.                     um strip at the north edge for the routes with no violation
                                                   pin vias, and the north pins stand
                                                   six tracks apart (partition run
                                                   009).
==== =================================== ========= ================================== ===============================
