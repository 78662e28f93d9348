===============================
Directory slice specification
===============================

1 Design
========

The directory slice is one of four coherence directory slices of a
radiation-tolerant processor with eight cores. It tracks every L1 line that
the cores hold in its quarter of the 32-bit physical address space, as an
inclusive directory of 256 sets by 8 ways of 64-byte lines. The directory
covers twice the L1 capacity of the cores.

The L2 bank asks the slice for permission on behalf of a core, and the slice
answers every request with one grant. Both travel on the L2 link at the west
edge. Where other cores hold the line, or a full set must give up a line, the
slice sends probes over the network and collects the replies of the cores on
the east edge. Configuration, counters, error logs and error injection are
reached over the register ring of the chip, at the north edge with the scan
ports.

Within the slice a line address is 24 bits. A 32-bit address of 64-byte lines
has 26 line bits, and two of them select the slice. The set index is bits 7:0
of the line address and the tag is bits 23:8. Each directory entry is 32 bits
wide and holds a 16-bit tag, a 2-bit state, an 8-bit presence vector and six
check bits of a Hsiao SEC-DED code over the other 26. In the check matrix the
26 data bits take the 20 columns of weight 3 and the 6 columns of weight 5,
and the check bits the 6 columns of weight 1. Each check bit is then the XOR
of 15 data bits, so each syndrome bit is a 16-input XOR. An odd syndrome
names the flipped bit, and an even nonzero one marks a double error. All-zero
data encode to the all-zero word, which is an invalid entry. Every read
corrects one flipped bit in each entry. An entry that cannot be corrected has
lost its tag, so the slice rebuilds its whole set from the reports of the
cores (section 9).

The slice accepts one request per cycle when lines do not conflict, and a
request reaches its probe or grant port six cycles after it was accepted.
The design is flat, with one level for each revision. Rev A is the level
``dir_slice`` with top module ``dir_slice``. Rev B adds a background scrubber
and is the level ``dir_slice_revb``, in the outline and pin placement of
Rev A (section 16).

1.1 Units
---------

The slice is built from the units in the table.

===============================  ==============================================================  =========
Unit                             Function                                                        Section
===============================  ==============================================================  =========
Request intake                   Skid buffer, arbitration, busy-line table (BLT),                5, 6
                                 pending-request table (PRT)
Directory pipeline               Eight way lanes beside the way macros, central decision logic   4, 7, 8
                                 (DECIDE), update broadcast
Probe generator                  Invalidations, downgrades, back-invalidations, recovery         4.2
                                 probes, probe queue
Reply collector                  Acknowledge counts, grant arbiter, grant queue                  4.3
Set-recovery engine              Hold queue, rebuild buffer, rewrite of the set                  9
Ring registers                   Ring node, configuration, counters, logs, error injection       12.1
Initialization walker            Writes every entry invalid after reset                          10
===============================  ==============================================================  =========

1.2 Main figures
----------------

The main figures of Rev A are the following.

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Clock ``clk_mem``                           133 MHz (7.5 ns)
Throughput, non-conflicting lines           1 request per cycle
Latency, accepted to probe or grant port    6 cycles
Directory                                   256 sets, 8 ways, 32-bit entries
Busy-line table                             ``BLT_ENTRIES`` = 24 entries (24 to 40 accepted)
Pending-request table                       128 requests
SRAM macros                                 10 (8 ways, 2 PRT)
Standard cells                              31,852 logic cells at synthesis (section 14.2)
Core outline                                3:2 at 50% starting utilization (section 14.1)
==========================================  ==============================================

2 Targets
=========

The targets of the customer's requirements apply to the slice as the table
shows. The same figures stand as limits in the sign-off configuration of each
level.

===================================  ====================================================  =========
Target                               Value                                                 Section
===================================  ====================================================  =========
Setup corner                         Slow, 1.08 V, 125 C, 5% OCV                           14.4
Hold corners                         Slow and fast (1.32 V, -55 C), 5% OCV                 14.4
``clk_mem``                          133 MHz (7.5 ns)                                      12.1
``clk_ring``                         25 MHz (40 ns), asynchronous to ``clk_mem``           12.1
Clock uncertainty                    Setup 0.25 ns, hold 50 ps                             14.4
L2 link, west edge                   Input and output delay 4.9 ns                         14.4
Network link, east edge              Input and output delay 3.8 ns                         14.4
Ring and scan, north edge            Input and output delay 18 ns                          14.4
Clock tree                           Insertion delay at most 3.0 ns, skew within 0.6 ns    13.3
Modes                                Functional, scan shift at 25 MHz                      12.3
Test                                 Full scan, clock gating                               12.3
Outline                              About 3:2, long side east-west                        13.1
Starting utilization                 50% for Rev A, about 54% for Rev B                    14.1
Routing layers                       Signals on Metal1 to Metal5, grid on Metal5 and       13.4
                                     TopMetal1, TopMetal2 left to the top
Static IR drop                       Within 3% on each rail                                13.4
Size                                 About 31,000 cells for Rev A, 33,500 for Rev B,       14.2
                                     10 SRAMs
Revision check                       Rev B equal to Rev A at the ports with the scrubber   16
                                     disabled, by a sequential miter
===================================  ====================================================  =========

3 Requests and transactions
===========================

The L2 bank sends three kinds of request: READ_SHARED for a readable copy,
READ_UNIQUE for a writable one, and EVICT when a core has dropped its copy.
The formats of requests, grants, probes and replies are given in *Directory
slice interface and behaviour*, section 2, and the outcome of each request for
each entry that it can find is given in section 3 of that document. The order
in which requests that meet on one line, set or resource are handled is given
in its section 4.

A request starts a transaction on its line. The transaction sends at most one
probe (INVALIDATE, DOWNGRADE or BACK_INVALIDATE) and exactly one grant. Where
it sends a probe, the grant waits until every probed core has acknowledged.
The transaction ends when its last acknowledge is in and its grant has been
transferred on the L2 link. Until then its line is busy, and later requests
for the line wait in the order they were accepted.

A miss that must evict a valid line starts a second transaction for the
victim line. It sends the BACK_INVALIDATE and has no grant, and it ends when
the last acknowledge is in. The grant of the miss does not wait for it.

4 Pipeline
==========

4.1 Stages
----------

A request passes through the stages in the table. Cycle 0 is the cycle that
ends with the transfer on the L2 link.

=====  ======  =====================================================================
Cycle  Stage   Work
=====  ======  =====================================================================
0      IN      Request captured at the west edge
1      MATCH   Arbitration, BLT match and allocate, set index to port A of all ways
2      READ    SRAM read, 256 bits captured by flops at the pins of the ways
3      CHECK   Forwarding, SEC-DED correction and tag compare in each lane
4      DECIDE  Hit, miss or victim, next state, probe or grant, updates, errors
5      OUT     Update written on port B, acknowledge count loaded, probe or grant sent
6      PORT    Probe or grant valid at its port
=====  ======  =====================================================================

**IN.** The request is captured in a register before it drives any logic.
The register stands near the middle of the BLT region, not at the west pins
(section 13.2). ``l2_req_ready`` is driven from a register, so it falls one
cycle after the intake decides to stop, and a two-entry skid buffer takes the
requests that arrive in that cycle and the next. The ready's next value is
prepared beside MATCH for both values of the push, and ``l2_req_valid`` only
selects one at the ready register, which synthesis maps as a unit of its own
(``dir_ready``) so that the select is not folded into the skid buffer's
count beside MATCH. The request that MATCH takes
next is held in a register of its own, loaded in each cycle with the skid
buffer entry that the read pointer will name, or from the pins when that
entry loads in the same cycle, and cleared while a replay holds MATCH. Its
address therefore drives the BLT compares with no select in front of them,
and MATCH's late decision only picks one of the two values prepared for it.

**MATCH.** One operation enters the pipeline per cycle. Replays have
priority, then the recovery probe and rebuild writes, then new requests from
the skid buffer. The line address of the operation is compared with every
BLT entry in this cycle. A new request that matches a busy line or a set hold
is appended to that list in the PRT and leaves the pipeline, and one that
matches a victim line waits in the skid buffer (section 8). Any other new
request takes a BLT entry for its line (section 5). The set index is sent to
the read port of all eight ways in the same cycle, before the match is known,
so that the read can start at the end of MATCH. A read for a request that
then joins a list is discarded. A request that enters the pipeline also
reserves one place in the probe queue and one in the grant queue.

**READ.** The ways read the set. Each way's 32 read bits are captured by
flops at its pins and drive nothing else, because the read data arrive late
in the cycle (section 11).

**CHECK.** Each of the eight lanes replaces its read data with any newer
update of the same set and way (section 7), corrects the entry, classifies the
error as none, corrected or uncorrectable, and compares the tag. An entry
whose state reads 3 after correction counts as uncorrectable. Each lane
registers 29 bits for DECIDE: hit, corrected, uncorrectable, and the
corrected tag, state and presence vector.

**DECIDE.** The central logic first replaces the lane result of the way that
the request one stage ahead is writing with that request's update
(section 7). It then picks the hit way, or for a miss the way to fill
(section 8), and computes the next state of the entry and the probe or grant
from the outcome table of *Directory slice interface and behaviour*,
section 3. It broadcasts one update entry with its way number, writes the BLT
entry (way, grant kind and source, outcome), and releases the queue places
and the spare BLT entry that the request does not use. With the write-back of
corrected entries enabled, a request that found a corrected entry and writes
no way of the set writes the lowest corrected way back.

Each pass of a request through DECIDE that finds a corrected entry counts
once in CORRECTED_COUNT and logs its set and lowest corrected way, so a
request that passes twice (after waiting for a way, or parked by a
recovery) can count twice. An uncorrectable entry starts or re-arms set
recovery (section 9).

**OUT.** The lane of the updated way encodes the check bits and writes the
entry on port B. The probe or grant is written into its queue at the edge, and
with the queue empty it passes straight to the output register. The number
of acknowledges to expect is counted from the registered probe and loaded
into the BLT entry in this cycle, before the probe can reach its port.

4.2 Link queues and ready
-------------------------

The probe queue at the east edge and the grant queue at the west edge have
eight entries each, which with the output register makes nine places. A
request needs at most one of each, reserves both at MATCH and returns what it
does not use at OUT. A used place returns to the count one cycle after its
transfer at the port, and MATCH counts the places that return in the current
cycle (the registered transfer and DECIDE's release) as free, because an
admitted request needs its place only at OUT. At one request per cycle with
ready high, a grant sent at OUT holds its place for at most six cycles, and a
probe likewise, so nine places cover the requests in flight.

A probed request returns its grant place at OUT, and its grant needs a place
again once its acknowledges are complete. Such a grant can fall due in the
same cycle as the grant of a request that sends none, and at one request per
cycle the grant port then has no idle cycle in which the queue could drain:
only the empty grant slot of a later probed request drains it. The queue
therefore grows with every such meeting until the next probed request, by a
number that depends on the mix. MATCH may take every grant place, and the
grant arbiter moves a grant whose acknowledges are complete only while at
least two places are free, counting those that return in the cycle, so that
MATCH always finds one beside it. A grant that finds no place waits in its
BLT entry until the empty slot of a later probed request drains the queue.
Non-conflicting traffic so runs at one request per cycle whatever share of it
sends probes, and a probed request's grant can leave the port some cycles
after its last acknowledge.

A stream of requests that send no probe leaves no empty slot, so it could
hold a waiting grant back for as long as it lasts. Once a grant has waited
128 cycles for a place, DECIDE therefore makes each grant that it would send
at once wait in its BLT entry as an acknowledged one, so that the arbiter
moves a waiting grant into each place that one of them leaves. The wait
passes on to later grants, each of which is again bounded, and MATCH goes on
taking one request per cycle.

``l2_grant_ready`` and ``net_probe_ready`` drive only the load enable of their
output register and the pop of their queue, which are placed beside the pins.
A captured ready would be one cycle late, and the link could then send only in
every other cycle. Every other data and valid input is still captured in a
flop before it drives logic, but for the ring inputs, which pass through
logic into the ``ring_out`` register (section 6.1 of *Directory slice
interface and behaviour*), and every output comes from a flop.

4.3 Replies and grants
----------------------

Every reply carries the BLT index of its transaction, so the reply collector
counts an acknowledge without a search and takes one reply in every cycle.
``net_reply_ready`` is low only in reset and during initialization. When the
count of a transaction reaches zero, its entry raises grant-pending, and a
grant arbiter moves those grants into the unreserved places of the grant
queue. The arbiter reads the request from the BLT entry through a read port
that a replay of an entry's own request uses first. Replies never wait for
grant space.

Protocol errors of the replies (codes 1, 2, 3, 5 and 6) reach the register
block one cycle after the reply, and those of DECIDE (code 4) two cycles
after DECIDE. When both reach it in the same cycle, PROTOCOL_ERROR_COUNT
advances by two and LAST_PROTOCOL_ERROR takes the error of DECIDE.

5 Busy-line table
=================

5.1 Entries and match
---------------------

The BLT has ``BLT_ENTRIES`` entries in flops, 24 in Rev A. The fields of an
entry are listed in the table.

=======================  ====================================================================
Field                    Use
=======================  ====================================================================
Valid                    Entry in use
Kind                     Line, victim or set hold. A set hold masks the tag in the match, so
                         it matches its whole set.
Request                  Line address (24 bits, compared in the match), opcode, requester and
                         L2 tag, for the grant and for a replay of the entry's own request
Way                      Way that the line occupies, for victim masking
Acknowledge count        Acknowledges still expected, 0 to 8
Grant                    Kind and source, waiting for acknowledges, or ready for the grant
                         queue
Decided                  Transaction has passed DECIDE and not yet ended
Own request              The entry's own request waits to be replayed: a parked request, a
                         miss without a way, or the request that started a set hold
Waiting for an end       Own request retried after the next transaction end (section 8)
Waiting for a way        Own request is a miss that found no way, until it takes one
                         (section 8)
Closed                   Set hold of a set in which a miss waits for a way (section 8)
Held                     Set under recovery, nothing is replayed (section 9)
Replay                   Replay pending, and a replay on its way to MATCH
PRT list                 Head, tail and valid of the requests waiting on the entry
=======================  ====================================================================

The match and allocate take one cycle, so that back-to-back requests to one
line see each other. Every request address fans out to all entries. A set-hold
entry wins over a line entry of its set in the match. Free entries are chosen
one-hot, the lowest for MATCH and the highest for a victim at DECIDE, so both
can allocate in one cycle.

When a transaction ends with its grant transferred and its list is not empty,
the first request of the list is read from the PRT and replayed with the
entry handed over, so the line stays busy. Otherwise the entry is freed. An
entry's own request is replayed before its list. A victim entry has no list
and is freed with its last acknowledge (section 8).

5.2 Admission
-------------

Entries are taken in two places. At MATCH a new request, or a request released
from a set hold, takes one for its own line, and at DECIDE a miss takes one
for its victim line. A set hold reuses the entry of the request that found the
error, and a parked request keeps its own entry (section 9.1). An allocation
at DECIDE must never fail, so every request that enters the pipeline holds one
spare entry from MATCH to DECIDE, where it either uses the spare for a victim
or returns it. A replay on its own entry still needs a spare, because a
replayed miss can evict.

One entry is kept for the victims of replays and is never given to a new
line. Without it, every entry could hold a line with queued requests, and
each replay would wait for a spare that only a replay can free. The kept
entry always frees again, because a victim entry ends with its last
acknowledge and no request queues on it.

Let F be the count of free entries and S the number of spares held by the
requests in READ, CHECK and DECIDE. A request is admitted at MATCH under the
following rules, and only with a probe place and a grant place free.

- A new request, or a request released from a set hold, that needs an entry
  for its line is admitted while F is at least S + 3: its own entry, its
  spare and the entry kept for replays.
- A replay on its own entry is admitted while F is at least S + 1, since it
  needs only its spare.
- A new request that matches a busy line or a set hold needs no entry and
  joins that list while the PRT has a free slot.
- A new request that matches a victim line waits (section 8).

F learns of a freed entry one cycle late, which can only delay an admission.
A victim entry taken at DECIDE also reaches F one cycle late, and is counted
in S for that cycle.

The requests in READ, CHECK and DECIDE hold at most three spares, and the
request being admitted takes a fourth.
Before a new line is admitted, at most ``BLT_ENTRIES`` - 3 - 3 entries are in
use. The new line makes it ``BLT_ENTRIES`` - 5, which leaves four spares and
the entry for replays. At least ``BLT_ENTRIES`` - 5 lines can therefore be
busy from new requests at once (19 for 24 entries), and more while the
pipeline is not full. During a recovery the parked requests of the held set
keep their entries, which other lines then cannot use. A request that is not
admitted waits in the skid buffer, and ``l2_req_ready`` falls.

6 Pending-request table
=======================

The PRT holds 128 requests that wait on busy lines or set holds. The payloads
lie in two single-port 64x64 macros of 64 entries each. The next-pointer
links and the free list are flops, so that a slot is taken and linked at
MATCH in the cycle of the enqueue.

A request that has entered the pipeline never moves into the PRT. A parked
request, a miss without a way and the request that starts a set hold stay in
their own BLT entry, and a request released from a set hold moves to its
line's list by relinking its slot. In one cycle the macros therefore see at
most one write, the payload of a request enqueued at MATCH, and one read, the
list head of a replay.

The payload is written one cycle after MATCH from a write register, and the
link one cycle after MATCH from a link register, which a list read in that
cycle bypasses. Free slots are taken from the two macros in turn. The write
has its macro first. The replay arbiter chooses an entry one cycle ahead of
its issue, so that the macros' address and enable come from the chosen
entry's register and not from the entries' flags. The choice issues if the
entry is still a candidate. A replay whose list head lies in the macro being
written waits, and its entry is chosen again. The entry that issues is left
out of the next choice. Since the macros are written in turn, a replay that
waits for its macro issues one cycle later. The read data go straight from the macro pins into
the replay register, and a replay reaches MATCH two cycles after its issue. A slot is freed when its
request leaves the list at MATCH.

A full PRT keeps a new request that would be enqueued in the skid buffer, and
``l2_req_ready`` falls. Replays take MATCH first and free slots, so no request
is dropped and a full table drains.

7 Forwarding
============

A read and a write of the same address in one cycle give undefined read data
(section 11), and an update is written at the end of cycle 5, after the four
requests behind it have read. Forwarding replaces the stale data, so every
request sees the updates of the four requests before it without a stall.

The table gives the source of the newest data for a request j, counted from
the request i that made the update. Request i writes port B at the end of its
cycle 5, and request j samples its read address at the end of its cycle 1.

=========  ===============================  ===========================================
j - i      Read of j against write of i     Source of the update
=========  ===============================  ===========================================
1          Read 3 cycles before the write   DECIDE, from its own previous update
2          Read 2 cycles before the write   Lane, write in progress during CHECK of j
3          Read 1 cycle before the write    Lane, write of the previous cycle
4          Read and write at the same edge  Lane, write of two cycles before
5 or more  Read after the write             SRAM
=========  ===============================  ===========================================

Each lane therefore keeps its port-B write of the current cycle and of the two
cycles before, with their set index, and a match on the set replaces the read
data before correction. Updates, write-backs and rebuild writes all pass
through the same path, so the forwarding covers them all.

A lane forwards the word as written, with any injected error, so every later
read sees that error. DECIDE instead forwards the update of the request one
stage ahead as computed, before encoding, so that the request exactly one
behind a write does not see an error injected into it (section 10).

8 Evictions
===========

A READ_SHARED or READ_UNIQUE that finds no entry takes the lowest invalid way
of its set. With no invalid way it takes a victim, under three rules.

1. An allocation at DECIDE always finds a BLT entry, by the admission rule of
   section 5.2.
2. A way is never chosen as victim while its line is busy. DECIDE masks the
   ways that the BLT records for the set, the ways taken by the requests
   ahead of it, and the ways whose tags match the lines of the three requests
   behind it (in CHECK, READ and MATCH). A rebuild can move a busy line to
   another way, so it records the way anew (section 9.1, step 6).
3. The victim line gets its own BLT entry at DECIDE from the spare, and its
   BACK_INVALIDATE is sent to every core in its presence vector. No request
   queues on a victim entry, so it always ends with its last acknowledge. A
   new request for the victim line waits in the skid buffer until then, and
   the requests behind it wait too. A request released from a set hold for
   the victim line stays at the head of the held list and is tried again
   later.

A miss that finds no way, because every way of the set is masked, waits for
a way. It keeps its own BLT entry, so its line stays busy, and the request
stays in the entry, which is marked as waiting for an end and waiting for a
way. After the next transaction of the slice ends (a grant transferred or a
victim's last acknowledge), the entry replays its own request ahead of its
list, and the miss tries again. A miss never joins the list of another line.

Note that a new request for a victim line of a set that is not closed holds
up every request behind it, unrelated lines included, for as long as the
back-invalidation takes.

8.1 Closed sets
---------------

A miss that waits for a way closes its set, so that later requests cannot
keep the ways of the set busy. If the set has no set hold, the miss turns its
own entry into a closed set hold. Its request stays in the entry and its list
becomes the held list, as in step 1 of section 9.1, but nothing is marked
held and nothing is queued for recovery. If the set already has a set hold,
as while the held requests of a recovery or of an earlier close are
released, that hold is closed. A closed set hold behaves as follows.

- New requests of the set match it and join its list (section 5.1), so they
  take no way and are not decided.
- It releases nothing and does not end. A release already selected when the
  hold closes is dropped at MATCH and stays on the list.
- When it is the entry of a waiting miss, it replays that request on itself,
  as a line entry would, and the transaction of the miss then runs on it.
- Requests of the set already in line entries, in their lists or in the
  pipeline finish as usual, and so do victims.

The requests of the set that were in MATCH, READ and CHECK in the cycle of
the close did not see the new hold in their match. They take it one cycle
later from registers, in READ, CHECK and DECIDE, so that a second miss of the
set cannot start another hold. Every other miss of the set that finds no way
while the set is closed waits in the same way. The set hold opens at the
DECIDE at which the last miss of its set that waits for a way takes one, and
then releases its list as after a recovery (section 9.2). The other waiting
misses of the set are found among the entries that the busy-way comparators
matched to the set in CHECK one cycle earlier, since a busy entry keeps its
set. A request released from a set hold is matched against line entries
only, so a hold that is the entry of a miss releases nothing until the
transaction of that miss has ended, and the entry then keeps no way.

8.2 Bound of the wait
---------------------

Once the set is closed, the requests of the set that can be decided before
the waiting misses have ways are those that had passed MATCH: the own
requests of BLT entries, the lists of busy lines and the requests in the
pipeline. An entry replays again at the earliest one cycle after its replay
has left MATCH, so a request released from a set hold is decided before the
next release reaches MATCH, and a released miss that closes the set keeps
the rest of the list held. Only when another miss closes the set can one
more request, released in the cycle of the close, pass MATCH.
None of these can grow while the set is closed. Each of them ends once, and
once more for a victim that it evicts. They occupy at most ``BLT_ENTRIES`` - 1
entries besides the miss's own and 128 list slots, so at most
2 x (``BLT_ENTRIES`` + 127) transactions of the set end before the last
waiting miss is granted, 302 for 24 entries.

Every end wakes a waiting miss. A miss that finds all eight ways masked has
at most three masks that no later end clears. Two may come from transactions
that end in its CHECK cycle, which the busy ways taken in CHECK do not yet
show, since at most one grant transfer and one last acknowledge end
transactions in a cycle. One may come from a held request at MATCH. At least
five masks therefore belong to transactions that end later, so the miss is
always woken again, and after the last end it finds a free way. A miss that is the only
waiting one, with every ready high and no other traffic, has its grant at
the port 10 cycles after that last end. The end reaches the BLT one cycle
after its transfer, the replay is chosen in the next cycle, issues one cycle
later and reaches MATCH two cycles after that, and MATCH to the port takes
five. The figures at the
ports are given in *Directory slice interface and behaviour*, section 4.3.

The close keeps the rules of the slice, as the table shows.

======================  ==========================================================================
Rule                    Effect of a closed set
======================  ==========================================================================
One-cycle match         No new term. A closed hold matches as any set hold, and the check that drops
                        a release reads a flag by the replay's entry beside the held check. The
                        stage marking comes from registers one cycle after the close.
Throughput, latency     Unchanged for lines that are neither busy nor in a set with a busy line.
Spare entries           No entry is taken. The hold is the miss's own entry, and a retry is a replay
                        on its own entry, which needs only its spare (section 5.2).
Set recovery            An uncorrectable entry found in a closed set re-arms its hold for recovery
                        (section 9.1). Waiting misses have not passed DECIDE and are not waited for.
                        A miss whose transaction runs on the hold entry has passed DECIDE and is
                        waited for like any other. The hold stays closed through the recovery.
Set hold                One hold per set. A miss closes the existing hold, and the stage marking
                        covers the requests that matched before the close.
Pending-request table   Held requests take list slots like queued ones. A full table stops new
                        requests in the skid buffer, while the set drains by replays, which free
                        slots. Only an enqueue writes a macro, as before (section 6).
Victims                 A held request for a victim line waits in the held list instead of the skid
                        buffer, and after the release it follows rule 3. A held request at MATCH
                        still masks its way, which is safe and is counted in the bound.
======================  ==========================================================================

9 Set recovery
==============

9.1 Sequence
------------

An uncorrectable entry has lost its tag, so the whole set is rebuilt from the
reports of the cores. The sequence is as follows.

1. The request whose DECIDE finds the uncorrectable entry turns its own BLT
   entry into the set hold of its set. Its request stays in the entry, and
   the requests queued on it become the held list. The set is written into
   the hold queue, four deep, in the order found. If the queue is full, the
   request instead waits for the next transaction end like a miss without a
   way (section 8) and tries again.
2. In the same cycle every other entry of the set is marked held, and a held
   entry replays nothing. Requests of the set between MATCH and DECIDE park
   when they reach DECIDE: each stays in its own entry, with its list, and
   the entry is held. Lines of the set that have passed DECIDE finish their
   transactions, and their lists stay on their entries, held. New requests
   for the set join the end of the held list, because the set hold wins over
   a line entry in the match.
3. When the set reaches the head of the hold queue, the engine waits until no
   entry of the set has passed DECIDE without ending, victims included, so
   every acknowledge is in and every grant transferred. Parked entries, and
   held entries whose transaction has ended, do not count, so no entry that
   the engine waits for waits on a held request.
4. The engine sends one RECOVER probe naming the set to all eight cores, with
   the index of the set hold's entry.
5. Each core reports every line of the set that it holds, one reply each, and
   flags the last one. The engine merges the reports by tag into an
   eight-entry rebuild buffer of tag, state and presence. A report that
   follows its core's last is dropped and logged (section 9.3).
6. When the last flags of all eight cores are in, the engine writes all eight
   ways, one per cycle, through the pipeline and the DECIDE update path. The
   tags go into ways 0 upward in the order their reports came, so a line can
   change its way. The RECOVER probe clears the ways that the BLT records
   for the set, and each write of a tag records its way in the entry of that
   line, if the line is busy: a line entry, or a set hold whose own request
   still waits. The engine then counts the recovery, clears the held marks of
   the set, and takes the set off the hold queue (section 9.2).

A rebuild must not race an invalidation in flight into a stale entry. Step 3
ends every transaction of the set before the probe is sent, no request of
the set can pass DECIDE once the set is held, and the system keeps a grant
ahead of any later probe to its core and keeps each core's probes and
replies in order (*Directory slice interface and behaviour*, section 8).
Every report therefore shows the result of every grant and invalidation that
came before it. A core that dropped a line but whose EVICT is still on its
way does not report the line, and the later EVICT finds no entry. The rules
of the reports for lines in transit are checked in the message model
(*Directory slice protocol models*).

Recoveries of different sets are handled one at a time, in the order of the
hold queue. The parked requests keep their BLT entries until they are
released.

9.2 Release of held requests
----------------------------

After the release the set hold replays its own request first and then its
list, one request at a time, and the held line entries replay as usual. A
request released from the set hold is matched against line entries only, since
the set hold would otherwise match it again. If its line has an entry, the
request's PRT slot is relinked to the end of that entry's list. Every older
request for the line is on that entry or ahead in the held list, so the order
of each line is kept. Otherwise the request takes its own BLT entry under the
admission rule of section 5.2, ahead of new requests. If its line is a victim
in flight, it stays at the head of the held list and is tried again later.

The set hold stays in place until its list is empty. New requests for the set
keep joining the end of the list until then, so the requests to each line are
handled in the order they were accepted. A set hold that a waiting miss has
closed (section 8.1) releases nothing until it opens, also after a recovery.

A request of the set that passes DECIDE while its set hold still drains, and
finds an uncorrectable entry, re-arms the hold. The hold and every entry of
the set are marked held again, the set is queued again, and the request
parks in its own entry. A hold entry stays in place while it is held,
whether it was started or re-armed in an earlier cycle or is re-armed in this
one, so neither the end of its list nor the end of a transaction run on it
(the read that closed the set) frees it. The set is then held and queued once,
and the hold ends only after the release of section 9.1.

9.3 Errors
----------

UNCORRECTABLE_COUNT counts each set hold started or re-armed, and
LAST_UNCORRECTABLE logs its set and lowest uncorrectable way. A request that
is parked on an existing hold is not counted. A REPORT for a set that is not
under recovery, a REPORT that follows its core's last, more than eight
distinct tags in one rebuild, and
conflicting reports of one tag are protocol errors. They are counted and
logged, and are resolved as *Directory slice interface and behaviour*,
section 5, states.

10 Initialization and error injection
=====================================

The contents of the SRAMs are unknown after power-up. When ``rst_mem_n`` is
released, the initialization walker writes an invalid entry with correct
check bits to one set of all eight ways per cycle, through the encoders of
the lanes, in 256 cycles. ``l2_req_ready`` and ``net_reply_ready`` stay low
until it has finished, and the STATUS register then shows initialization
done. While ``rst_mem_n`` is asserted the walker stands at set 0 with the
write enable of the ways high, so every way rewrites set 0 with the all-zero
word, an invalid entry, in each cycle of the reset.

The ring registers hold a one-shot error-injection target and mask. The next
write to the chosen set and way, of any kind, stores the entry with the
masked bits inverted. One inverted bit is corrected on later reads, and two
or more make the entry uncorrectable. The exception is the request exactly
one stage behind the write, which uses the update as computed (section 7).
The testbench and the field use the injection to exercise correction and
recovery without reaching into the design.

11 Memories
===========

The ten macros are SRAMs of the IHP SG13G2 kit. The table gives their use.

=====  ===================================  ==================  ==========  ==========================
Count  Kit cell                             Size (um)           Area (um2)  Use
=====  ===================================  ==================  ==========  ==========================
8      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97     96,267      Way 0 to 7, port A reads,
                                                                            port B writes
2      ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.48 x 64.36      50,489      PRT, 64 entries each
=====  ===================================  ==================  ==========  ==========================

In the kit's timing models, the read data of the two-port macro appear 5.26
to 5.40 ns after the clock at the slow corner, depending on clock slew and
load, and 1.91 ns after it at the fast corner. The single-port macro is about
0.1 ns faster. Read data therefore go straight into flops at the pins of the
macro and to nothing else.

The two ports of the way macro have no conflict handling. A read and a write
of the same address in one cycle give undefined read data, and the
forwarding of section 7 replaces those data. ``A_DLY`` and ``B_DLY`` are tied
to 1 as the kit requires, the BIST inputs are tied off with the BIST enables
low, and the bit masks are all ones. The array supply ``VDDARRAY`` is
connected to ``VDD``.

All signal pins of both macros lie on the lower long edge, on Metal2. The
macros use Metal1 to Metal4, so only Metal5 and the top metals cross them.
Their supply pins are Metal4 stripes.

12 Clocks, resets and modes
===========================

12.1 Clocks and crossings
-------------------------

The slice has two clocks, listed in the table.

=============  =========  ==========  ==========================================
Clock          Period     Edge        Logic
=============  =========  ==========  ==========================================
``clk_mem``    7.5 ns     West        Everything but the ring node
``clk_ring``   40 ns      North       Ring node
=============  =========  ==========  ==========================================

The clocks are asynchronous. The configuration and log registers are in the
``clk_mem`` domain and are reached from the ring node through one request and
acknowledge handshake, with a two-stage synchronizer on each flag. The payload
registers of the crossing hold their value from before the request flag rises
until the acknowledge returns, so the far side samples them only while they
are stable. Paths between the two domains are therefore constrained to a
maximum delay of one ``clk_mem`` period instead of being timed between the
clocks.

The ring node passes every packet that is not addressed to it on one
``clk_ring`` cycle later. It takes a request whose hop count is 0 and answers
it with one response packet once its input is idle. The packet formats and
registers are given in *Directory slice interface and behaviour*, section 6.

Clock gates, synchronizers and SRAMs are instantiated only through wrappers.
The clock gate is the kit's ``sg13g2_slgcp_1``. The RTL has 66 gates: one
for each BLT entry's payload, each output queue entry, each intake entry and
each recovery buffer, and one for each group of eight links of the PRT's
link table. Each gate's enable is the condition under which its registers
load, so a gated register takes a clock edge only in the cycles that write
it. A link group's gate takes ``link_valid_q`` and the group's part of
``link_from_q``, the registers that also qualify the write, so the write
cycle always gets its edge. Groups of eight links (56 flops) keep each gated
branch of the tree as shallow as a BLT payload's (45 flops).

12.2 Resets
-----------

``rst_mem_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer in its own domain.
The effect of each reset alone is given in *Directory slice interface and
behaviour*, section 7. Each reset clears its own end of every crossing at
once, and the far end through a synchronizer in the other domain, so a reset
of one domain alone never leaves a handshake waiting. No port accepts a
transfer while the logic behind it is in reset.

The payload registers of the crossing are not reset. Only the request and
acknowledge flags are, and a new request starts only after the far end has
cleared its flag. A ring reset during a register write therefore either
completes the write or leaves the register unchanged, and never mixes old and
new bits.

The minimum reset length is set by the slower far domain. A reset must stay
asserted until the two-stage synchronizer on the far side has sampled it,
which takes up to three periods of the far clock. That is 120 ns of
``clk_ring`` for ``rst_mem_n`` and 22.5 ns of ``clk_mem`` for ``rst_ring_n``.
*Directory slice interface and behaviour*, section 7, sets 8 ``clk_ring``
periods (320 ns) for both. This covers the synchronizer for ring clocks down
to 9.4 MHz (320 ns / 3 = 107 ns a period) during bring-up.

``rst_mem_n`` empties the directory. It is asserted only together with a
reset that invalidates every L1 and empties the queues toward the slice, as a
rule on the system (*Directory slice interface and behaviour*, section 8).
A ring request that was cut by ``rst_mem_n`` is answered with an error
status, and the ring master keeps one request outstanding, so a response
never meets a packet from upstream.

12.3 Modes and scan
-------------------

The slice has two timing modes, set by case analysis as the table shows.

========  ===========  ============  ==================================
Mode      ``clk_mem``  ``clk_ring``  Case analysis
========  ===========  ============  ==================================
func      7.5 ns       40 ns         ``scan_en`` = 0, ``scan_mode`` = 0
shift     40 ns        40 ns         ``scan_en`` = 1, ``scan_mode`` = 1
========  ===========  ============  ==================================

Every flop is on one of eight scan chains. Chains 0 to 6 are clocked by
``clk_mem`` and chain 7 by ``clk_ring``, so no chain crosses a clock domain.
In test mode every reset comes from its pin, bypassing the reset
synchronizers. The test enable of each clock gate, in the RTL and among
those that synthesis may add, is ``scan_en``: the gates are open while the
chains shift and follow their enables in capture, where a stuck enable then
shows in the captured bits of its registers. The scan ports
are in the RTL from the start, with ``scan_out`` held low until scan is
inserted.

13 Floorplan and clocking
=========================

13.1 Outline and pins
---------------------

The core is 1863.84 x 1243.62 um and the die 1879.20 x 1258.74 um, a 3:2
rectangle with its long side east-west (section 14.1). Both are constants of
the floorplan from RTL freeze on, so Rev B has the outline and the pins of
Rev A. Coordinates in this section are in um from the lower left corner of
the core.

The pins of each edge form one group in the order of the table, at least
2 um apart, in a window centred on the logic that they serve. The floorplan
script stops if a group does not fit its window. Each window is 2.5 um per
pin wide, with 2 um added at each end.

=====  ====  ==================================================  ===========================
Edge   Pins  Ports, in order                                     Window
=====  ====  ==================================================  ===========================
West   118   ``l2_req_*`` (66), ``clk_mem``, ``rst_mem_n``,      y 118.40 to 417.40, centred
             ``l2_grant_*`` (50)                                 on the bar, Metal3
East   84    ``net_probe_*`` (50), ``net_reply_*`` (34)          y 195.58 to 409.58, centred
                                                                 on the bar above the PRT
                                                                 halo, Metal3
North  38    ``ring_in_*`` (9), ``clk_ring``, ``rst_ring_n``,    x 648.82 to 747.82, centred
             ``ring_out_*`` (9), ``scan_*`` (18)                 on lane channel 1, Metal4
South  0     None
=====  ====  ==================================================  ===========================

Every signal pin on the west and east edges lies within the height of the
bar, below the way band, and every north pin lies within lane channel 1.
The supply pins are the TopMetal1 straps (section 13.4).

13.2 Regions
------------

The eight ways stand turned a quarter turn in one band along the north edge
of the core, each 136.97 um wide and 702.83 um tall, with its pins on a long
side. They form four pairs. The two ways of a pair face each other across a
lane channel, way 2p in R90 with its pins east and way 2p + 1 in R270 with
its pins west, and adjacent pairs stand back to back, one halo apart. Each
channel opens at its south end into the logic bar, which fills the core
below the band. No standard-cell region is therefore enclosed by macros,
and a net from a way pin reaches its logic without crossing a macro, over
which Metal1 to Metal4 are blocked. Metal5 runs east-west over the ways.

The two PRT macros lie side by side on the south edge of the core, under the
middle and east of the bar, the eastern one against the east edge.
They are mirrored (MX), so that their pins face north into the bar. Every
macro has a halo of 5 um, with no rows and a placement blockage. The table
gives the sizes that follow from the outline.

=========================  ===============================================  ==========
Item                       Derivation                                       Value (um)
=========================  ===============================================  ==========
Lane channel width         (1863.84 - 8 x 136.97 - 3 x 5) / 4               188.27
Pair period                2 x 136.97 + 188.27 + 5                          467.21
Way band                   y 540.79 to 1243.62                              702.83
Bar height                 1243.62 - 702.83 - 5                             535.79
PRT macros                 x 289.88 to 1074.36 and 1079.36 to 1863.84,      64.36
                           y 0 to 64.36
Bar above the PRT halo     535.79 - 64.36 - 5                               466.43
=========================  ===============================================  ==========

The floorplan script stops if a channel is narrower than 150 um or the bar
lower than 450 um.

Each lane stands along the pin edge of its own way in the channel that the
way faces. Its capture flops lie at the read pins, along the whole edge, and
its CHECK registers at the mouth of the channel, from which the lane results
run to DECIDE. The units whose links to DECIDE are few and registered stand
in the channels, north of the CHECK registers. The bar holds the rest, from
west to east in the order of the table. The extents of the bar's parts are
derived from their cell area in section 14.3.

=================  ===============================  ==================================================
Region             Extent                           Contents
=================  ===============================  ==================================================
Bar, west end      x 0 to 145                       Grant queue and output register at the west pins,
                                                    reset synchronizers
Bar, BLT region    x 145 to 890                     Request capture register and skid buffer near the
                                                    middle (x 520), MATCH, BLT
Bar, middle        x 890 to 1070                    DECIDE with the probe generator, stage registers,
                                                    update broadcast, injection decode
Bar, over PRT      x 1070 to 1475                   PRT control, links and replay register
Bar, east end      x 1695 to 1864                   Probe queue and output register at the east pins,
                                                    reply input, reply collector and grant arbiter
Channel 0          x 136.97 to 325.24, y 540.79 up  Lanes 0 and 1, initialization walker, error merge
Channel 1          x 604.18 to 792.45               Lanes 2 and 3, and at the north end, under the ring
                                                    and scan pins, the ring node, configuration,
                                                    counters, logs, error injection and crossings
Channel 2          x 1071.39 to 1259.66             Lanes 4 and 5, set-recovery engine with its rebuild
                                                    buffer
Channel 3          x 1538.60 to 1726.87             Lanes 6 and 7
=================  ===============================  ==================================================

DECIDE lies between the mouths of channels 1 and 2, with its middle
(x 980) near that of the four mouths (x 932), so that the lane results of
the outer channels travel 650 to 750 um. The part of the bar from x 1475 to
1695 is left free, and channels 0 and 3 keep room for Rev B's scrubber
(section 14.3). The global placer places every cell freely. Fences of the
channels failed in it, and a start with every unit on its side raised the
bar above its budget and cost 2.6 ns on the paths through the lanes, so the
regions are budgets that the placement script measures, not fences. Each
constant input of a macro gets a tie cell of its own beside its pin.

13.3 Clock tree
---------------

``clk_mem`` and ``rst_mem_n`` enter the west edge within the bar's height,
between the request and grant pins, since a pin higher up the edge would lie
behind way 0. The tree keeps the insertion delay at most 3.0 ns and the skew
within 0.6 ns over all ``clk_mem`` sinks at every corner. The top balances
these against the L2 bank.

The clock pins of each SRAM lie at the middle of its pin edge, 337 to 367 um
north of the channel mouth for a way and 386.5 um from the west end of a PRT.
They are scheduled up to 0.3 ns before the mean arrival at the registers,
inside the skew window, to give the read path margin (section 14.4). The
clock tree script moves each SRAM clock pin up its branch, one buffer at a
time, until it arrives at least 0.2 ns before that mean, and undoes a move
that brings it more than 0.3 ns ahead.

The tree is planned from its leaves up, in the cells of the table below.
A leaf drives one cluster of at most eight sinks within 60 um, because the
cells' fanout limit of 8 binds the clock too. Its load is at most eight
clock pins of 2.9 fF and about 60 um of wire at 0.2 fF/um, about 36 fF,
which ``sg13g2_buf_4`` drives with a transition of about 60 ps at the
typical corner, under the clock slew limit of 150 ps. ``sg13g2_buf_16``
would spend about four times the internal energy a cycle on the same load,
and its 17 fF input, against 3.7 fF, loads the level above. A trunk buffer
drives up to eight leaf inputs over up to 300 um, about 90 fF, which
``sg13g2_buf_8`` drives at about 60 ps. The root at the port is
``sg13g2_buf_16``. The tree builder balances the branches by wire and by
its choice among these cells, and adds no dummy loads. The branches behind
the clock gates and the SRAM clock pins are built by the tree builder
from the trunk and root cells.

The table gives the tree as built at the clock tree stage of run cts-p6
(``make clock-levels``), for ``clk_mem``, against that of release 1.2. The
branches behind the 66 gates hold 3,010 registers.

==================  ======  ==========  ===========  =======  ===========
Driver              Nets    Mean        Mean net     Sinks    Release 1.2
                            fanout      length (um)  driven   nets
==================  ======  ==========  ===========  =======  ===========
``sg13g2_buf_4``    468     7.0         70.4         3,209    0
``sg13g2_buf_8``    172     4.8         228.4        630      0
``sg13g2_buf_16``   653     5.3         150.6        2,409    1,217
Clock gates         66      1.0         12.4         0        50
==================  ======  ==========  ===========  =======  ===========

The deepest branch has 14 levels of buffers and gates below the port. The
mean arrival at the registers at the slow corner is 2.385 ns at that stage
on placement wires (release 1.2: 2.090 ns), within the 3.0 ns limit; the
routed figures at every corner are measured by ``make measure`` on the
final database.

``clk_ring`` enters on the north edge among the ring pins and feeds only the
ring node and its synchronizers at the north end of channel 1.

13.4 Power grid
---------------

The grid has three layers, as the table shows.

=========  ======================================================  ================================
Layer      Straps                                                  Joined to
=========  ======================================================  ================================
Metal1     Followpin rails along the standard-cell rows, 0.44 um   TopMetal1, by via stacks
Metal5     Three horizontal straps over each PRT macro, 4 um wide  Metal4 rails of the PRT,
                                                                   TopMetal1
TopMetal1  Vertical straps over the whole core, 4 um wide, VDD     Metal1 rails, Metal4 rails of
           and VSS each at a pitch of 77.87 um, VSS half a         the ways, Metal5 straps
           pitch east of VDD. They carry the block pins ``VDD``
           and ``VSS``.
=========  ======================================================  ================================

Over the logic the rails reach TopMetal1 directly. Metal5 straps there would
run east-west, parallel to the Metal1 rails, and could not connect to them
(the grid generator stops with PDN-0179). The supply pins ``VDD!`` and
``VDDARRAY!`` of the SRAMs are joined to ``VDD`` and ``VSS!`` to ``VSS`` by
name. The block has no core ring, because the top joins the TopMetal1 straps
from TopMetal2, which is left to the top.

The supply pins of a way are Metal4 rails across its short side, which the
quarter turn lays east-west under the TopMetal1 straps, so a strap drops
onto every rail that it crosses through a via stack. The rails form two
``VDD`` bands. ``VDD!`` (32 rails, and 8 across the full width) covers the
47.045 um next to the pin edge, ``VDDARRAY!`` (32 rails) the part from
53.41 um to 136.97 um from it, and ``VSS!`` (40 rails) the full width. A
``VDD`` strap must therefore land on each band of every way. The strap pitch
is one sixth of the pair period, 467.21 / 6 = 77.87 um on the 5 nm grid,
so that every pair sees the straps at the same places (6 x 77.87 =
467.22 um, 0.01 um over the period). The first ``VDD`` strap is centred
34 um into way 0. The table gives the straps of pair 0, in um from the west
edge of way 0.

============  =====  ===================================================  ===========================
Strap centre  Net    Over                                                 Band
============  =====  ===================================================  ===========================
34.000        VDD    Way 0 (R90, pin edge at 136.97)                      ``VDDARRAY!``, 0 to 83.56
72.935        VSS    Way 0                                                ``VSS!``
111.870       VDD    Way 0                                                ``VDD!``, 89.925 to 136.97
150.805 to    both   Lane channel 0, five straps                          Metal1 rails
306.545
345.480       VDD    Way 1 (R270, pin edge at 325.24)                     ``VDD!``, 325.24 to 372.285
384.415       VSS    Way 1                                                ``VSS!``
423.350       VDD    Way 1                                                ``VDDARRAY!``, 378.65 to
                                                                          462.21
462.285       VSS    Halo between way 1 and way 2                         None
============  =====  ===================================================  ===========================

Each ``VDD`` strap over a way lies at least 16 um inside its band, and the
other pairs repeat the pattern. Each crossing of a strap and a rail takes
one row of cuts along the rail (ten Via4 and four TopVia1 cuts), so that
the Metal5 pads are 0.62 um tall and Metal5 keeps most of its tracks over
the ways.

The PRT macros are not turned, so their Metal4 rails run north-south beside
the TopMetal1 straps, and a strap would cover a rail only by chance. Metal5
straps therefore cross each PRT and are tied up to TopMetal1. Mirrored, a PRT
has its ``VDDARRAY!`` band in the south 18.9 um (64 rails) and its ``VDD!``
band in the north 38.8 um (64 rails, and 4 across the full height), with
``VSS!`` over the full height (68 rails). The straps are centred 9.45 um
(``VDD``, in the ``VDDARRAY!`` band), 30.0 um (``VSS``) and 48.0 um (``VDD``,
in the ``VDD!`` band) above the PRT's south edge.

After the grid is built, the grid script counts for every macro the Metal4
rails of ``VDD!``, ``VDDARRAY!`` and ``VSS!`` that hold a via from the grid,
writes the counts to its report and stops the flow if any rail has none. A
way has 40, 32 and 40 such rails and a PRT 68, 64 and 68.

Static IR drop must stay within 3% of the supply on each rail (36 mV at the
nominal 1.20 V), measured from the TopMetal1 pins. In the chip this is the
slice's share only, because the drop of the top grid to those pins adds to
it.

14 Budgets
==========

14.1 Area and outline
---------------------

The starting utilization is the standard-cell area of the netlist at
floorplan, over the core area less the macros. The area counts scan flops and
tie cells, and not the synthesis buffers, which the floorplan removes so that
the nets are sized again after placement. The outline was derived once, from
the netlist of Rev A's frozen RTL at 50%, and is a constant of the floorplan
script from then on. The script measures the utilization of every netlist in
that outline. The table gives the derivation.

========================  ==================================================  ====================
Item                      Derivation                                          Value
========================  ==================================================  ====================
Cell area at floorplan    Frozen netlist less buffers                         722,579 um2
Area for cells at 50%     722,579 / 0.50                                      1,445,159 um2
Way macros                8 x 702.83 x 136.97                                 770,133 um2
PRT macros                2 x 784.48 x 64.36                                  100,978 um2
Core area                 1,445,159 + 770,133 + 100,978                       2,316,270 um2
Core width                sqrt(2,316,270 x 1.5), to the 0.48 um site          1863.84 um
Core height               2,316,270 / 1863.84, to the 3.78 um row             1243.62 um
Margin                    7.56 um, to the site in x and the row in y          7.68 um, 7.56 um
Die                       Core and the margin on each side                    1879.20 x 1258.74 um
Die area                  1879.20 x 1258.74                                   2,365,424 um2
Starting utilization      722,579 / (1863.84 x 1243.62 - 871,111)             49.94%
Rev B cell area at 54%    0.54 x 1,446,798                                    781,271 um2
========================  ==================================================  ====================

Rev B adds 58,692 um2 at 54%, 8.1% of Rev A. The margin only holds the edge
pins, since the block has no core ring (section 13.4).

14.2 Cells and BLT_ENTRIES
--------------------------

The estimate of cells by unit, made with 32 BLT entries, is given in the
table.

===============================================  =======
Unit                                             Cells
===============================================  =======
Busy-line table (32 entries)                     9,000
Way lanes                                        4,500
DECIDE, forwarding and victim choice             4,500
PRT control                                      3,500
Intake and grant queue                           2,300
Reply collector                                  2,000
Set-recovery engine                              2,000
Ring node, registers and logs                    1,800
Probe generator and queue                        1,500
Other (walker, synchronizers, clock gates)       700
Total                                            31,800
===============================================  =======

``BLT_ENTRIES`` may range from 24 to 40 and changes only how many lines can
be in flight. It is chosen to bring the count nearest the 31,000 cells of the
estimate. The table gives the figures of two syntheses. The total includes
the 10 SRAMs.

=======================================  ===============  ===============
Figure                                   synth-blt32      synth-blt24
=======================================  ===============  ===============
``BLT_ENTRIES``                          32               24
All cells, 10 SRAMs included             47,565           42,124
Buffers                                  2,930            2,435
Tie cells                                8,392            7,827
Logic cells                              36,233           31,852
Flops, among the logic cells             6,967            6,268
=======================================  ===============  ===============

The figure compared with the estimate is the count of logic cells, without
buffers and tie cells. The kit has no flop without a reset, so every flop
that the RTL leaves without a reset gets a tie cell on its reset pin, which
the estimate did not foresee, and the buffers are removed at floorplan.
Eight entries cost 36,233 - 31,852 = 4,381 logic cells, about 548 an entry
against 9,000 / 32 = 281 in the estimate.
``BLT_ENTRIES`` = 24 comes nearest 31,000 and is the value of Rev A.

14.3 Region density
-------------------

Each region of section 13.2 must stay at no more than 65% cell density,
counted as the cell area in the region over its free row area, which leaves
out the macros and their 5 um halos. The placement script measures every
region on the placed cells and reports each one above the limit. The
budgets below are set in cell area at floorplan, at the 54% starting
utilization of Rev B, so that Rev B fits the regions of Rev A.

The cell area of each unit comes from a hierarchical synthesis of the frozen
RTL (``make unit-area``), with the liberty, flop mapping, ABC settings and
tie cells of the flat synthesis, and without the synthesis buffers, as at
floorplan. Without optimization across unit boundaries it gives
776,657 um2, 7.5% more than the 722,579 um2 of the flat netlist, so every
unit's figure is scaled by 0.930 to the flat total. Repeated runs gave the
same figures. The table lists the units by size.

===================================================  ======================  ===============
Unit                                                 Instance                Cell area (um2)
===================================================  ======================  ===============
Busy-line table                                      ``u_blt``               220,200
Way lanes, eight (19,170 each)                       ``g_lane[*].u_lane``    153,400
PRT control, links and macro wrappers                ``u_prt``               110,700
Grant queue                                          ``u_grant_queue``       49,000
Probe queue                                          ``u_probe_queue``       39,900
DECIDE and probe generator                           ``u_decide``            39,000
Set-recovery engine                                  ``u_recovery``          31,300
Configuration, counters, logs and error injection    ``u_registers``         19,100
Stage registers                                      ``u_stages``            13,200
Replay selection                                     ``u_replay``            11,100
Reply collector and grant arbiter                    ``u_reply``             10,400
Ring node                                            ``u_ring_node``         8,700
Request intake                                       ``u_intake``            7,300
MATCH arbitration and admission                      ``u_match``             4,500
Injection decode                                     ``u_inject_decode``     1,700
Error merge                                          ``u_error_merge``       1,200
Top-level logic and reset synchronizers              ``dir_slice``           1,200
Initialization walker                                ``u_init``              800
Total                                                                        722,579
===================================================  ======================  ===============

A channel's rows run between the halos of its two ways, 188.27 - 2 x 5 =
178.27 um, which the 0.48 um site grid cuts to 178.08 um (channels 0 and 3)
or 177.60 um (channels 1 and 2), over the 702.83 um of the band. The bar's
rows are 141 rows (532.98 um) high across the core, less 19 rows
(71.82 um) over the PRT macros and their halo from x 284.64 east, plus the
7.81 um under each channel mouth that the halo under the ways leaves:
1863.84 x 532.98 - 1579.20 x 71.82 + 7.81 x (2 x 178.08 + 2 x 177.60) =
885,527 um2. The table gives the budget of each region and the units
assigned to it (section 13.2).

=========  =========  ==========  ==========================================  =======  =======  =======  =======
Region     Free rows  Budget at   Rev A units                                 Rev A    Rev A    Rev B    Rev B
           (um2)      65% (um2)                                               (um2)    density  (um2)    density
=========  =========  ==========  ==========================================  =======  =======  =======  =======
Bar        885,527    575,593     Intake, queues, MATCH, BLT, DECIDE,         508,128  57.4%    508,128  57.4%
                                  stages, injection decode, PRT control,
                                  replay, reply collector, top level
Channel 0  125,160    81,354      Lanes 0 and 1, initialization walker,       40,326   32.2%    69,671   55.7%
                                  error merge
Channel 1  124,823    81,135      Lanes 2 and 3, ring node, registers         66,123   53.0%    66,123   53.0%
Channel 2  124,823    81,135      Lanes 4 and 5, recovery engine              69,659   55.8%    69,659   55.8%
Channel 3  125,160    81,354      Lanes 6 and 7                               38,344   30.6%    67,690   54.1%
Total      1,385,492  900,570                                                 722,579  52.2%    781,271  56.4%
=========  =========  ==========  ==========================================  =======  =======  =======  =======

Rev B's 58,692 um2 are budgeted in channels 0 and 3, 29,346 um2 each, which
keep the most room below 65% (41,028 and 43,010 um2). A scrubber of up to
41,000 um2 fits channel 0 alone, beside the register block of channel 1.
The bar keeps 67,465 um2 of room and stays near 57% in both revisions. Rev B
as synthesized adds less than this budget (section 17.6).

Within the bar the units stand in parts from west to east, each sized to
hold its cells at 65%, as the table shows.

===========  ================  ==================================================  =========  ===========
Part         Extent (x, um)    Units                                               Cells      Rows at 65%
                                                                                   (um2)      (um2)
===========  ================  ==================================================  =========  ===========
West end     0 to 145          ``u_grant_queue``, top level, reset synchronizers   50,200     77,200
BLT region   145 to 890        ``u_intake``, ``u_match``, ``u_blt``                232,100    357,000
Middle       890 to 1070       ``u_decide``, ``u_stages``, ``u_inject_decode``     53,900     82,900
Over PRT     1070 to 1475      ``u_prt``, ``u_replay``                             121,800    187,300
Free         1475 to 1695      None                                                0          103,800
East end     1695 to 1864      ``u_probe_queue``, ``u_reply``                      50,200     77,300
===========  ================  ==================================================  =========  ===========

The BLT region is thus about 745 um wide, and its farthest entries lie about
890 um from the west pins. The request capture register stands near its
middle, about 520 um from the pins, so the address fans out over about
370 um on each side of it within the one-cycle match, and the input budget
of section 14.4 carries the request over the 520 um from the pins.

At placement the cell area grows by the buffers and sizing of repair. Run
place-r12, placed with halos of 10 um before they were narrowed to 5 um,
had 845,222 um2 of cells, 17% more than its 722,579 um2 at floorplan, with
the bar at 62.1% and the channels at 63.1% to 67.8%, three of them above
65%. Its record gives these densities.

14.4 Timing paths
-----------------

Setup is budgeted at the slow corner with 5% OCV, taken as a 5% derate of the
data path, and 0.25 ns of setup uncertainty. The flop figures used are
0.44 ns from clock to output and 0.35 ns of setup (estimates for the slow
corner). The top balances the insertion delay of the slice against the L2
bank, so a port path is budgeted as the cycle less the external delay. The
budgets assume that the launch and capture flops of each path share most of
their clock path, so that the skew within a path is small against the
0.6 ns allowed over the whole tree.

The table gives each critical path its budget.

============================  ===================================================  ========  ====================================
Path                          Available                                            Logic     Plan
                                                                                   and wire
============================  ===================================================  ========  ====================================
L2 input to first flop        7.5 - 4.9 = 2.6, less 0.25 and 0.35 = 2.0 ns         1.9 ns    Request register near the middle of
                                                                                             the BLT region, about 520 um in,
                                                                                             other flops within 100 um of the pin
L2 flop to output             2.6 - 0.25 = 2.35 ns, less 5%, less 0.44             1.8 ns    Flop within 100 um of the pin
``l2_grant_ready`` to enable  As the L2 input                                      1.9 ns    Output register beside the pins
Network input to first flop   7.5 - 3.8 = 3.7, less 0.25 and 0.35 = 3.1 ns         2.95 ns   Flop near the pin
Network flop to output        3.7 - 0.25 = 3.45 ns, less 5%, less 0.44             2.85 ns   Flop near the pin
SRAM read to capture flop     7.5 - 0.25 - 0.35 = 6.9 ns, less 5.40 x 1.05         1.2 ns    Capture flop at the pin, 1.5 ns with
                                                                                             the SRAM clock 0.3 ns early
BLT match, allocate, write    7.5 - 0.25 - 0.44 - 0.35 = 6.46 ns, less 5%          6.1 ns    IN register near the middle of the
                                                                                             BLT region, address tree to the
                                                                                             entries within about 370 um, one-hot
                                                                                             allocate
DECIDE                        As the BLT path                                      6.1 ns    Lane results registered at CHECK
Ring and scan ports           40 - 18 = 22 ns, less as above                       20 ns     Not critical
============================  ===================================================  ========  ====================================

The early SRAM clock takes 0.3 ns from the address and write paths into the
macros. Those paths start at registers, so they keep about
7.5 - 0.3 - 0.25 - 0.44 = 6.5 ns before the setup time of the macro.

Hold is checked at the slow and fast corners with 50 ps of hold uncertainty
and 5% OCV. At the fast corner the read data of a way appear 1.91 ns after
the clock, so the capture flops at the pins have no hold risk even with the
SRAM clock 0.3 ns early.

The slack of each path is measured in the placement and routed runs and
given in their records in runs/.

15 Verification
===============

The specification and a reference model come before the RTL. The protocol is
model-checked before the RTL of the units that it covers, in two small Murphi
models: one of the messages, with two cores and two lines in one set,
including recovery, and one of the pipeline, cycle by cycle, with the BLT and
its spares, the PRT with a four-entry staging queue that the RTL does not
have, the forwarding, the eviction rules and recovery. What they check, what they leave out and what
they decided is given in *Directory slice protocol models*. Where the RTL
differs from a rule that a model decided, *Directory slice design review*
gives the case that the rule covered and whether the built rule still
covers it.

The self-checking testbench is written from *Directory slice interface and
behaviour* alone and is driven by the reference model. Its sustained workload
prints two figures, ``requests_per_kcycle`` (goal 1000) and
``uncontended_latency_cycles`` (goal at most 6). Every fault of *Directory
slice design review* has a test or a run that covers it.

The RTL of Rev A is frozen at commit 3efd9a8. Its floorplan at 50%
starting utilization has a core of 1863.84 x 1243.62 um (2,317,909 um2) and
a die of 1879.20 x 1258.74 um (2,365,424 um2). A later change of the RTL
needs a reason from a report, a review row or a failing test, and is
recorded in *Directory slice design review*.

The frozen RTL was changed for review row R22, so that a miss to a full set
waits a bounded time (section 8.1). Each BLT entry gained the flags waiting
for a way and closed. The change touches the BLT, MATCH, the stage registers
and DECIDE, and leaves the ports, the registers and the floorplan constants
as they were. The commit that freezes the changed RTL is named here once it
is made.

16 Revision B
=============

Rev B adds a background scrubber of about 8% more logic. In idle cycles it
issues a scrub operation for the next set, at an interval set over the ring,
and walks every set in turn. The operation passes through the same pipeline
and forwarding as a request, and like a request it holds a spare BLT entry
from MATCH to DECIDE. Having no entry of its own, it uses the spare as the
set hold when it finds an uncorrectable entry. It rewrites a corrected entry,
starts set recovery on an uncorrectable one, and logs the addresses of the
last errors that it found. Its registers are new addresses on the existing
ring node.

Rev B is built from the frozen RTL of Rev A with a patch, and closes in the
outline and pin placement of Rev A. Its cells are about 31,000 x 1.08 =
33,480 (estimate), so it starts at about 50% x 1.08 = 54% utilization.

With the scrubber disabled, Rev B is proved equal to Rev A at the ports by a
sequential miter. Disabled means that the ring never reaches the scrubber's
registers, so its enable keeps its reset value 0. The SRAMs are cut out as
black boxes shared by the two copies, and the inputs of every SRAM are added
to the outputs of the miter, so that the proof also covers every read and
write of the memories.

The scrubber is specified in section 17.

17 Background scrubber
======================

17.1 Operation
--------------

The scrubber of Rev B reads every set of the directory in turn, in cycles in
which the pipeline has nothing else to do, so that a flipped bit is corrected
before a second flip in the same entry makes it uncorrectable. It is one
small unit beside the register block (``dir_scrub``), which holds the walk
position, the interval count, its counters and its logs. It reaches the
directory only as an item of its own kind in MATCH, READ, CHECK and DECIDE,
through the same read, forwarding and update paths as a request. Its
registers are at 0x10 to 0x17 of the ring node (*Directory slice interface
and behaviour*, section 9).

While SCRUB_CONTROL bit 0 is set and initialization has ended, the scrubber
counts SCRUB_INTERVAL cycles and then asks MATCH for a slot. MATCH gives it
one in a cycle with no replay, no recovery operation and no request in the
skid buffer, under the admission rule of a new line (F at least S + 3,
section 5.2). A scrub therefore never takes MATCH from a request. Only one
scrub is in the pipeline at a time. The count starts again from the result
of the scrub, which reaches the scrubber one cycle after DECIDE, so in a
slice with no other work a scrub enters MATCH every SCRUB_INTERVAL + 6
cycles.

The table gives the work of a scrub in each stage.

=====  ======  ======================================================================
Cycle  Stage   Work
=====  ======  ======================================================================
1      MATCH   Read of all eight ways at the scrub's set. The set-hold match of the set
               is kept with the item. One spare BLT entry is held, and no probe or
               grant place is reserved.
2      READ    SRAM read and capture, as for a request
3      CHECK   Forwarding, SEC-DED correction and error class in each lane
4      DECIDE  DECIDE forwarding of the item one stage ahead, then the outcome below
5      OUT     Rewrite written on port B by the owning lane, result sent to the scrubber
=====  ======  ======================================================================

The scrub item carries its set in the line field with a zero tag, and its
first way in the core field. DECIDE takes the first of the following
outcomes that applies.

======  ==============================================  =============================================
Order   Set found                                       Outcome
======  ==============================================  =============================================
1       A set hold of the set, still in place at        Skipped. Nothing is written or logged, and the
        DECIDE: a set under recovery, one releasing     walk moves to the next set. A rebuild writes
        its held requests, or one closed for a read     all eight ways, and a closed set is read again
        that waits for a way. This includes a set put   by its waiting read.
        on hold or closed while the scrub was between
        MATCH and DECIDE.
2       An uncorrectable entry, or one in state 3,      The spare BLT entry, the highest free one,
        with room in the hold queue                     becomes the set hold of the set (section 17.2).
                                                        The walk moves to the next set.
3       An uncorrectable entry with the hold queue      Nothing is done, and the same set is scrubbed
        full                                            again after the next interval.
4       A corrected way at or above the first way       The lowest such way is rewritten through the
                                                        update broadcast, as corrected and re-encoded.
                                                        If another corrected way lies above it, the
                                                        next scrub takes the same set from the way
                                                        after it, else the walk moves on.
5       None of these                                   Nothing is written, and the walk moves on.
======  ==============================================  =============================================

Corrected ways therefore take at most eight scrubs of one set in a row, and
a way that stays corrected (a stuck bit) cannot hold up the walk. Corrected
ways below the first way are left to the next pass.

17.2 Recovery started by a scrub
--------------------------------

A scrub has no BLT entry of its own, so it uses its spare as the set hold.
At DECIDE the highest free entry is allocated through the victim path of
the BLT, as a set hold that is held, has no request of its own and has an
empty list, and its index goes into the hold queue with the set. DECIDE
raises the same mark as for a set hold found by a request, so every other
entry of the set is marked held and the requests and scrubs of the set
between MATCH and DECIDE park (section 9.1, step 2). The recovery then
runs from step 3 of section 9.1, and the RECOVER probe carries the index of
the new entry.

After the rebuild the set hold releases its list like any other, and with
an empty list it is freed in the next cycle. The recovery counts in
UNCORRECTABLE_COUNT and LAST_UNCORRECTABLE like one started by a request,
and also in the scrubber's own counter and log.

The scrub is admitted under the rule of a new line, not of a replay, so its
set hold never takes the entry kept for the victims of replays (section
5.2). From the point of view of the admission rule it is a new line whose
request becomes a set hold at DECIDE. A victim and a scrub's set hold are
both taken at DECIDE, where one item stands, so they never meet. The free
count learns of either one cycle late, and both are counted as a spare for
that cycle.

17.3 Hazards
------------

A rewrite stores the entry that CHECK and DECIDE found after forwarding, so
it is the newest value of the way, and it enters the update broadcast in
pipeline order, so the items behind see it through the same forwarding as
any update. A way that the item one stage ahead is writing is taken from
DECIDE's forwarding and never counts as corrected, so a scrub never writes
over a fresh update with an older entry. A rewrite keeps the tag, state and
presence vector, so busy lines are not skipped: their entries were written
at their DECIDE, and the transaction that follows changes no entry until its
next pass through DECIDE. An uncorrectable entry in a set with lines in
flight starts the recovery, which waits for those lines as section 9.1,
step 3, states.

A scrub never re-arms a set hold, since a set with a hold is skipped, so
there is never a second hold of one set. This covers a set that a read
closes at DECIDE while the scrub of the set is in MATCH, READ or CHECK. Like
a request, the scrub takes the new hold one cycle after the close
(section 8.1), in DECIDE from the registered close and in READ and CHECK
from the stage registers, and is then skipped. A scrub that went on would
start a second hold of the set if it found an uncorrectable entry. In a
closed set the waiting read
reads every way again when it retries, and an uncorrectable entry that it
finds starts the recovery (*Directory slice interface and behaviour*,
section 4.3). A scrub is not issued before
initialization has ended, and ``rst_mem_n`` clears the enable, so a scrub
never meets the initialization walker. A rewrite is a write of any kind for
the error injection (section 10), which lets the testbench inject into a
rewrite.

The pipeline model with the scrubber (*Directory slice protocol models*,
section 4) checks these rules with scrubs mixed with requests, flipped bits,
uncorrectable errors, recoveries and closed sets, and finds no error. Two of
the rules fail there when switched off. Without DECIDE's forwarding a scrub
rewrites an older entry over the update of the item one stage ahead, and a
scrub that skips only a hold that it matched at MATCH starts a second hold
of a set that a read closed one stage ahead of it. The hold in place at
DECIDE is enough on its own, so the match kept from MATCH only adds skips.
In the model a scrub takes MATCH in any cycle that the arbitration leaves
empty, also one in which a due replay still waits for its pending-table
entry, and the RECOVER probe does not wait for a scrub in flight, which is
then skipped.

17.4 Revision check
-------------------

The miter of section 16 needs Rev B to equal Rev A at every port, and at
every SRAM input, as long as the ring never reaches the scrubber's
registers. The register block of Rev B decodes those addresses into one
signal, ``scrub_select`` (``dir_slice.u_registers.scrub_select``, high for
addresses 0x10 to 0x17). With it tied low, a read of every address returns
the value of Rev A (0 for 0x10 to 0x17), and no write reaches a register of
the scrubber. The miter ties it low to express the condition.

Every register of the scrubber is reset by ``rst_mem_n``, and the enable
resets to 0. While the enable is 0 the scrubber asks for no slot, so MATCH
never selects a scrub and no item of the scrub kind exists. Every change that
the patch makes to a module of Rev A is a term that only a selected scrub or
an item of the scrub kind can make true: the line and read-enable select at
MATCH, the spare count, park and closed-hold marking of the stage
registers, the outcome, rewrite
and mark terms of DECIDE, and the set-hold flag of the BLT's victim path.
With no scrub each of these reduces to the expression of Rev A, including
the data that reach the SRAM pins in cycles without a write.

17.5 Build
----------

The RTL of Rev A in ``rtl/`` stays frozen. Rev B is the patch
``eco/revb.patch``, which ``make revb-rtl`` applies to a copy in
``build/revb/rtl/``, with its file list in ``build/revb/rtl/files.f``. The
target fails if any hunk does not apply exactly. The
patch adds ``dir_scrub.sv`` and changes ``dir_pkg``, ``dir_match``,
``dir_stages``, ``dir_decide``, ``dir_blt``, ``dir_registers`` and
``dir_slice``. The top module stays ``dir_slice`` with the same ports, and
the level ``dir_slice_revb`` is described by ``designs/dir_slice_revb.json``.

17.6 Size
---------

The table gives one synthesis of each revision with the flow's synthesis
script and ``BLT_ENTRIES`` = 24, Rev A from ``rtl/`` and Rev B from the
patched copy, with ``dir_scrub`` added to the units that are mapped on their
own. Logic cells exclude buffers and tie cells, as in section 14.2,
and the cell area excludes the buffers, as at floorplan. The utilization is
taken over the core of the frozen outline less the macros (1,446,797 um2).

===================================  ==========  ==========  ==========
Figure                               Rev A       Rev B       Difference
===================================  ==========  ==========  ==========
Logic cells                          33,780      34,649      +869
Flops, among the logic cells         6,336       6,480       +144
Cell area at floorplan (um2)         753,718     770,538     +16,820
Starting utilization                 52.1%       53.3%       +1.2 points
===================================  ==========  ==========  ==========

The same two revisions synthesized from copies of the sources in other
folders gave the same counts. The scrubber unit synthesized alone, with a
plain script and the same library, is about 675 cells, and the rest of the
difference lies in MATCH, DECIDE, the stage registers and the BLT. Rev B is
about 2.6% larger than Rev A in cells and 2.2% in area, against the 8%
(about 2,500 cells) of the estimate. No logic is added to reach the
estimate.
