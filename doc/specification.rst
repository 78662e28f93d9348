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
SEC-DED check bits over the other 26. Five Hamming bits cover 31 positions
(26 data and 5 check), and the sixth detects double errors. Every read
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
Set-recovery engine              Set hold, rebuild buffer, rewrite of the set                    9
Ring registers                   Ring node, configuration, counters, logs, error injection       12.1
Initialization walker            Writes every entry invalid after reset                          10
===============================  ==============================================================  =========

1.2 Main figures
----------------

The main figures of Rev A are the following. Figures marked as estimates are
replaced by the results of the runs as they become available.

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Clock ``clk_mem``                           133 MHz (7.5 ns)
Throughput, non-conflicting lines           1 request per cycle
Latency, accepted to probe or grant port    6 cycles
Directory                                   256 sets, 8 ways, 32-bit entries
Busy-line table                             ``BLT_ENTRIES`` entries, 24 to 40, planned 32
Pending-request table                       128 requests
SRAM macros                                 10 (8 ways, 2 PRT)
Standard cells                              about 31,000 (estimate)
Core outline                                about 1720 x 1150 um (estimate, section 14.1)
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
5      OUT     Update written on port B by its lane, probe or grant to the edge
6      PORT    Probe or grant valid at its port
=====  ======  =====================================================================

**IN.** The request is captured in a register at the west pins before it
drives any logic. ``l2_req_ready`` is driven from a register, so it falls one
cycle after the intake decides to stop, and a two-entry skid buffer takes the
requests that arrive in that cycle and the next.

**MATCH.** One operation enters the pipeline per cycle. Replays have
priority, then recovery and initialization operations, then new requests
from the skid buffer. The line address of the operation is compared with
every BLT entry in this cycle. A request that matches a busy line is appended
to that line's list in the PRT and leaves the pipeline. Any other request
takes a BLT entry for its line (section 5). The set index is sent to the read
port of all eight ways in the same cycle, before the match is known, so that
the read can start at the end of MATCH. A read for a request that then joins
a list is discarded. A request that enters the pipeline also reserves one
entry of the probe queue and one of the grant queue.

**READ.** The ways read the set. Each way's 32 read bits are captured by
flops at its pins and drive nothing else, because the read data arrive late
in the cycle (section 11).

**CHECK.** Each of the eight lanes replaces its read data with any newer
update of the same set and way (section 7), corrects the entry, classifies the
error as none, corrected or uncorrectable, and compares the tag. An entry
whose state reads 3 after correction counts as uncorrectable. Each lane sends
30 bits to DECIDE: valid, hit, state, presence vector, tag and error class.

**DECIDE.** The central logic picks the hit way, or for a miss the way to fill
(section 8), and computes the next state of the entry and the probe or grant
from the outcome table of *Directory slice interface and behaviour*,
section 3. It broadcasts one update entry with its way number, writes the BLT
entry (way, acknowledge count, kind), and releases the queue reservations and
the spare BLT entry that the request does not use. It also counts and logs
corrected entries, and starts set recovery on an uncorrectable one
(section 9). With the write-back of corrected entries enabled, a request that
found a corrected entry and updates no other way of the set writes the
corrected entry back.

**OUT.** The lane of the updated way encodes the check bits and writes the
entry on port B. The probe or grant is written into its queue at the edge, and
with the queue empty it passes straight to the output register.

4.2 Link queues and ready
-------------------------

The probe queue at the east edge and the grant queue at the west edge have
eight entries each. A request needs at most one of each, reserves both at
MATCH and releases what it does not use at DECIDE. A reservation lives from
MATCH until the probe or grant leaves the queue for the output register, which
is at most six cycles at one request per cycle with ready high. Eight entries
therefore cover every reservation in flight, and non-conflicting traffic runs
at one request per cycle whatever share of it sends probes.

``l2_grant_ready`` and ``net_probe_ready`` drive only the load enable of their
output register and the pop of their queue, which are placed beside the pins.
A captured ready would be one cycle late, and the link could then send only in
every other cycle. Every data and valid input is still captured in a flop
before it drives logic, and every output comes from a flop.

4.3 Replies and grants
----------------------

Every reply carries the BLT index of its transaction, so the reply collector
counts an acknowledge without a search and takes one reply in every cycle.
``net_reply_ready`` is low only in reset and during initialization. When the
count of a transaction reaches zero, its entry raises grant-pending, and a
grant arbiter moves those grants into the unreserved entries of the grant
queue. Replies never wait for grant space.

5 Busy-line table
=================

5.1 Entries and match
---------------------

The BLT has ``BLT_ENTRIES`` entries in flops. The fields of an entry are
listed in the table.

=======================  ====================================================================
Field                    Use
=======================  ====================================================================
Valid                    Entry in use
Line address             24 bits, compared in the match
Set hold                 Masks the tag in the match, so the entry matches its whole set
Kind                     Request opcode, victim or set hold
Requester, L2 tag        For the grant
Way                      Way that the line occupies, for victim masking
Acknowledge count        Acknowledges still expected, 0 to 8
Grant pending            Acknowledges complete, grant waiting for the grant queue
Waiting for a way        Miss that found no way, retried when a line of its set ends
PRT head and tail        Requests waiting on the line
=======================  ====================================================================

The match and allocate take one cycle, so that back-to-back requests to one
line see each other. Every request address fans out to all entries. A set-hold
entry wins over a line entry of its set in the match. A free entry is chosen
one-hot.

When a transaction ends and its list is not empty, the first request of the
list is read from the PRT and replayed with the BLT entry handed over, so the
line stays busy. Otherwise the entry is freed.

5.2 Admission
-------------

Entries are taken in three places: by a request at MATCH for its own line, by
a request at DECIDE for a victim line or a set hold, and by a request released
from a set-hold list (section 9.2). An allocation at DECIDE must never fail,
so every operation that enters the pipeline holds one spare entry from MATCH
to DECIDE, where it either uses the spare or returns it. A replay brings its
line's entry but still needs a spare, because a replayed miss can evict.

One entry is kept for the spares of replays and is never given to a new
request. Without it, every entry could hold a line with a queued request, and
each replay would wait for a spare that only a replay can free.

Let F be the number of entries that are neither in use nor held as spares. An
operation is admitted at MATCH under the following rules.

- A new request, or a request released from a set-hold list, that needs an
  entry for its line is admitted while F is at least 3: its own entry, its
  spare and the entry kept for replays.
- A replay is admitted while F is at least 1, since it needs only its spare.
- A new request that matches a busy line needs no entry and joins that
  line's list.

Spares are held by the operations in READ, CHECK and DECIDE, at most three,
and the one being admitted takes a fourth. Before a new line is admitted, F
at least 3 means that at most ``BLT_ENTRIES`` - 3 - 3 entries are in use. The
new line makes it ``BLT_ENTRIES`` - 5, which leaves four spares and the entry
for replays. At least ``BLT_ENTRIES`` - 5 lines can therefore be busy from new
requests at once (27 for 32 entries), and more while the pipeline is not full.
A request that is not admitted waits in the skid buffer, and ``l2_req_ready``
falls.

6 Pending-request table
=======================

The PRT holds 128 requests that wait on busy lines or set holds. The payloads
lie in two single-port 64x64 macros of 64 entries each. The next-pointer
links and the free list are flops, so that lists can be spliced and entries
allocated in one cycle.

Up to three accesses can fall in one cycle: a replay read, an enqueue from
MATCH and a request parked at DECIDE (on a set hold, or on its own entry when
it found no way). Writes therefore pass through a four-entry staging queue in
flops. The entry index is taken from the free list when a write is staged, so
the links are correct at once. The replay read has its macro first, and a
staged write drains into a macro that is not being read. A replay that reads
an entry still in the staging queue takes it from there.

MATCH admits an operation only while the staging queue and the free list have
room for one write from each operation from MATCH to DECIDE, so a park at
DECIDE always finds room. A full PRT holds MATCH, and ``l2_req_ready`` falls.
No request is dropped.

7 Forwarding
============

A read and a write of the same address in one cycle give undefined read data
(section 11), and an update is written at the end of cycle 5, after the four
requests behind it have read. Forwarding replaces the stale data, so every request sees the updates of
the four requests before it without a stall.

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

8 Evictions
===========

A READ_SHARED or READ_UNIQUE that finds no entry takes the lowest invalid way
of its set. With no invalid way it takes a victim, under three rules.

1. An allocation at DECIDE always finds a BLT entry, by the admission rule of
   section 5.2.
2. A way is never chosen as victim while its line is busy. DECIDE masks the
   ways that the BLT records for the set, the ways taken by the requests
   ahead of it, and the ways whose tags match the lines of the three requests
   behind it (in CHECK, READ and MATCH).
3. The victim line gets its own BLT entry at DECIDE from the spare, and its
   BACK_INVALIDATE is sent to every core in its presence vector. Requests for
   the victim line match that entry and wait until its acknowledges are in.

A miss that finds no way, because every way of the set is masked, keeps its
own BLT entry, so its line stays busy. The request is parked at the head of
its own list and its entry is marked as waiting for a way. When a transaction
in the same set ends, the waiting entries of the set replay their requests,
which then try again. A miss never joins the list of another line.

9 Set recovery
==============

9.1 Sequence
------------

An uncorrectable entry has lost its tag, so the whole set is rebuilt from the
reports of the cores. The sequence is as follows.

1. The request whose DECIDE finds the uncorrectable entry allocates a set-hold
   entry for its set from its spare and parks on that entry's list. The
   requests behind it for the same set park on the list too when they reach
   DECIDE. Each of them frees its own BLT entry, and the requests queued on
   that entry move onto the set-hold list behind it, in the order they were
   accepted. New requests for the set join the set-hold list, which wins over a
   line entry in the match.
2. Lines of the set that have passed DECIDE keep their entries until their
   transactions end, but their queued requests move to the set-hold list at
   once, so no replay enters the held set. The engine waits until every one
   of these transactions has ended, acknowledges collected and grant
   transferred. Lines in flight therefore settle before any core is asked,
   and no entry waits on a held request.
3. The engine sends one RECOVER probe naming the set to all eight cores.
4. Each core reports every line of the set that it holds, one reply each, and
   flags the last one. The engine merges the reports by tag into an
   eight-entry rebuild buffer of tag, state and presence.
5. When the last flags of all eight cores are in, the engine writes all eight
   ways, one per cycle, through the DECIDE update path. It then counts and
   logs the recovery and releases the held requests (section 9.2).

A rebuild must not race an invalidation in flight into a stale entry. Step 2
ends every transaction of the set before the probe is sent, and the system
keeps a grant ahead of any later probe to its core and keeps each core's
probes and replies in order (*Directory slice interface and behaviour*,
section 8). Every report therefore shows the result of every grant and
invalidation that came before it. A core that dropped a line but whose EVICT
is still on its way does not report the line, and the later EVICT finds no
entry. The rules of the reports for lines in transit are checked in the
message model (*Directory slice protocol models*).

Recoveries of different sets are handled one at a time, in the order that
they were found. A second set found meanwhile gets its own set hold and
waits.

9.2 Release of held requests
----------------------------

The held requests are replayed from the set-hold list in order. A released
request is matched against line entries only, since the set hold would
otherwise match it again. If its line is busy, for example by an earlier
released request, it joins that line's list. Otherwise it takes its own BLT
entry under the admission rule of section 5.2, ahead of new requests.

The set hold stays in place until its list is empty. New requests for the set
keep joining the end of the list until then, so the requests to each line are
handled in the order they were accepted.

9.3 Errors
----------

A REPORT for a set that is not under recovery, more than eight distinct tags
in one rebuild, and conflicting reports of one tag are protocol errors. They
are counted and logged, and are resolved as *Directory slice interface and
behaviour*, section 5, states.

10 Initialization and error injection
=====================================

The contents of the SRAMs are unknown after power-up. When ``rst_mem_n`` is
released, the initialization walker writes an invalid entry with correct
check bits to one set of all eight ways per cycle, through the encoders of
the lanes, in 256 cycles. ``l2_req_ready`` and ``net_reply_ready`` stay low
until it has finished, and the STATUS register then shows initialization
done.

The ring registers hold a one-shot error-injection target and mask. The next
write to the chosen set and way, of any kind, stores the entry with the
masked bits inverted. One inverted bit is corrected on every later read, and
two or more make the entry uncorrectable. The testbench and the field use it
to exercise correction and recovery without reaching into the design.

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
The clock gate is the kit's ``sg13g2_slgcp_1``.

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
synchronizers. The test enable of each clock gate is driven by ``scan_en`` or
``scan_mode``, so the gates are open while the chains shift. The scan ports
are in the RTL from the start, with ``scan_out`` held low until scan is
inserted.

13 Floorplan and clocking
=========================

13.1 Outline and pins
---------------------

The core is a rectangle of about 3:2 with its long side east-west, about
1720 x 1150 um (estimate, section 14.1). The pins are placed by edge as the
table shows, each group beside the logic that it serves.

=====  ====  ================================================================
Edge   Pins  Ports
=====  ====  ================================================================
West   118   ``clk_mem``, ``rst_mem_n``, ``l2_req_*`` (66), ``l2_grant_*`` (50)
East   84    ``net_probe_*`` (50), ``net_reply_*`` (34)
North  38    ``clk_ring``, ``rst_ring_n``, ``ring_*`` (18), ``scan_*`` (18)
South  0     None
=====  ====  ================================================================

``clk_mem`` enters at the middle of the west edge. Signal pins lie on the
signal layers, and the supply pins on TopMetal1 (section 13.4).

13.2 Regions
------------

The logic forms a cross. A horizontal bar about 440 um high runs from the
west edge to the east edge through the middle, and a vertical corridor about
310 um wide runs down the middle. The ways fill the four quadrants, two per
quadrant. In each quadrant one way lies on the die edge (south or north) and
the other faces it across a lane channel about 80 um high, with both pin
edges facing the channel. A way whose pins face north is mirrored about its x
axis. A quadrant is then about 705 x 355 um, and its two ways and the channel
take 2 x 136.97 + 80 = 354 um of its height.

The lane channels hold the eight lanes, each along the pins of its own way,
and open into the corridor toward DECIDE in the centre. The two PRT macros lie
along the south and north edges of the east half of the bar, with their pins
facing in, so that the west half is left to the intake and the BLT. At
784.48 um they reach about 80 um into the centre.

Each region has a budget of cell area at no more than 65% local density. The
contents are listed below, and the budgets are derived in section 14.3.

===================  ==============================================================================
Region               Contents
===================  ==============================================================================
West half of bar     L2 input registers and grant queue at the pins, skid buffer, arbitration, BLT
Centre               DECIDE, forwarding, victim choice, update broadcast
East half of bar     PRT control and staging beside its macros, probe queue and reply input at the
                     pins, probe generator, reply collector
Lane channels        Eight way lanes, each along its own macro's pins
South corridor       Set-recovery engine, initialization walker
North corridor       Ring node, configuration and logs, crossings, scan ports
===================  ==============================================================================

13.3 Clock tree
---------------

``clk_mem`` enters at the middle of the west edge, which puts the bar, with
the intake, the BLT and DECIDE, nearest to the root. The tree keeps the
insertion delay at most 3.0 ns and the skew within 0.6 ns over all sinks at
every corner. The top balances these against the L2 bank. The clock pins of
the SRAMs are scheduled up to 0.3 ns early, inside that window, to give the
read path margin (section 14.4). ``clk_ring`` enters on the north edge and
feeds only the ring node and its synchronizers.

13.4 Power grid
---------------

The grid has three layers.

- Metal1 rails along the standard-cell rows.
- Metal5 horizontal straps over the logic and the macros, crossing the Metal4
  supply stripes of the SRAMs.
- TopMetal1 vertical straps, which carry the supply pins of the block
  (``VDD`` and ``VSS``).

TopMetal2 is left to the top. Static IR drop must stay within 3% of the
supply on each rail (36 mV at the nominal 1.20 V), measured from the TopMetal1
pins. In the chip this is the slice's share only, because the drop of the top
grid to those pins adds to it.

14 Budgets
==========

14.1 Area and outline
---------------------

The starting utilization is the standard-cell area of the netlist at
floorplan, scan flops included, over the core area less the macros. The
outline follows from the estimates below at 50% for Rev A.

========================================  ==========================================  ==============
Item                                      Derivation                                  Value
========================================  ==========================================  ==============
Cell area (estimate)                      31,000 cells x 17.8 um2                     551,800 um2
Area for cells at 50%                     551,800 / 0.50                              1,103,600 um2
Way macros                                8 x 702.83 x 136.97                         770,133 um2
PRT macros                                2 x 784.48 x 64.36                          100,978 um2
Core area                                 1,103,600 + 770,133 + 100,978               1,974,711 um2
Outline at 3:2                            sqrt(1,974,711 x 1.5) x sqrt(1,974,711 /    1721 x 1147 um
                                          1.5)
Chosen core (estimate)                    Rounded                                     1720 x 1150 um
========================================  ==========================================  ==============

The first synthesis gives the cell area that fixes the outline. [Outline to be
filled from the first synthesis: cell area ______ um2, core ______ x ______ um
(run ______).]

14.2 Cell estimate and BLT_ENTRIES
----------------------------------

The cell estimate by unit, with 32 BLT entries, is given in the table. All
figures are estimates.

===============================================  =======
Unit                                             Cells
===============================================  =======
Busy-line table (32 entries)                     9,000
Way lanes                                        4,500
DECIDE, forwarding and victim choice             4,500
PRT control and staging                          3,500
Intake and grant queue                           2,300
Reply collector                                  2,000
Set-recovery engine                              2,000
Ring node, registers and logs                    1,800
Probe generator and queue                        1,500
Other (walker, synchronizers, clock gates)       700
Total                                            31,800
===============================================  =======

About 5,200 of the cells are flops (estimate). The BLT sets most of the
variable area, at about 9,000 / 32 = 281 cells an entry. ``BLT_ENTRIES`` may
range from 24 to 40, which moves the total by about 8 x 281 = 2,250 cells
either way and changes only how many lines can be in flight. It is chosen at
the first synthesis to bring the count nearest 31,000. On this estimate that
would be about three entries fewer than 32.

[To be filled from the first synthesis: The first synthesis gave ______ cells
with ``BLT_ENTRIES`` = ______ (run ______).]

14.3 Region density
-------------------

The table gives each region's free area, from the geometry of section 13.2,
and its cell area from the unit estimate of section 14.2 at about 17.8 um2 a
cell. The 700 other cells spread over the regions and are left out. All
figures are estimates.

===================  ====================================  ==============  ============  =======
Region               Free area (derivation)                Free (um2)      Cells (um2)   Density
===================  ====================================  ==============  ============  =======
West half of bar     705 x 440                             310,200         201,140       65%
Centre               310 x 440, less 2 x 79.5 x 64.36      126,170         80,100        63%
East half of bar     705 x 440, less 2 x 705 x 64.36       219,450         124,600       57%
Lane channels        4 x 705 x 80                          225,600         80,100        36%
South corridor       310 x 355                             110,050         35,600        32%
North corridor       310 x 355                             110,050         32,040        29%
===================  ====================================  ==============  ============  =======

The west half holds the intake and the BLT (11,300 cells), the east half the
PRT control, reply collector and probe generator (7,000 cells). The regions
add up to 1,101,520 um2 against 1,106,889 um2 of core less macros, the rest
being gaps beside the ways. At 31,800 cells the starting utilization of the
1720 x 1150 um core would be 566,040 / 1,106,889 = 51%, which the choice of
``BLT_ENTRIES`` brings back to 50%.

[Region densities to be filled from the first placement run: ______ (run
______).]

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
L2 input to first flop        7.5 - 4.9 = 2.6, less 0.25 and 0.35 = 2.0 ns         1.9 ns    Flop within 100 um of the pin
L2 flop to output             2.6 - 0.25 = 2.35 ns, less 5%, less 0.44             1.8 ns    Flop within 100 um of the pin
``l2_grant_ready`` to enable  As the L2 input                                      1.9 ns    Output register beside the pins
Network input to first flop   7.5 - 3.8 = 3.7, less 0.25 and 0.35 = 3.1 ns         2.95 ns   Flop near the pin
Network flop to output        3.7 - 0.25 = 3.45 ns, less 5%, less 0.44             2.85 ns   Flop near the pin
SRAM read to capture flop     7.5 - 0.25 - 0.35 = 6.9 ns, less 5.40 x 1.05         1.2 ns    Capture flop at the pin, 1.5 ns with
                                                                                             the SRAM clock 0.3 ns early
BLT match, allocate, write    7.5 - 0.25 - 0.44 - 0.35 = 6.46 ns, less 5%          6.1 ns    IN register at the pins, address
                                                                                             tree to the entries within 450 um,
                                                                                             one-hot allocate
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

[Worst slack of each path to be filled from the first routed run: ______
(run ______).]

15 Verification
===============

The specification and a reference model come before the RTL. The protocol is
model-checked before the RTL of the units that it covers, in two small Murphi
models: one of the messages, with two cores and two lines in one set,
including recovery, and one of the pipeline, cycle by cycle, with the BLT and
its spares, the PRT and its staging queue, the forwarding, the eviction rules
and recovery. What they check, what they leave out and what they decided is
given in *Directory slice protocol models*.

The self-checking testbench is written from *Directory slice interface and
behaviour* alone and is driven by the reference model. Its sustained workload
prints two figures, ``requests_per_kcycle`` (goal 1000) and
``uncontended_latency_cycles`` (goal at most 6). Every fault of *Directory
slice design review* has a test or a run that covers it.

16 Revision B
=============

Rev B adds a background scrubber of about 8% more logic. In idle cycles it
issues a scrub operation for the next set, at an interval set over the ring,
and walks every set in turn. The operation passes through the same pipeline
and forwarding as a request, and like a request it holds a spare BLT entry
from MATCH to DECIDE, because it can start set recovery. It rewrites a
corrected entry, starts set recovery on an uncorrectable one, and logs the
addresses of the last errors that it found. Its registers are new addresses on the existing ring node.

Rev B is built from the frozen RTL of Rev A with a patch, and closes in the
outline and pin placement of Rev A. Its cells are about 31,000 x 1.08 =
33,480 (estimate), so it starts at about 50% x 1.08 = 54% utilization.

With the scrubber disabled, Rev B is proved equal to Rev A at the ports by a
sequential miter. Disabled means that the ring never reaches the scrubber's
registers, so its enable keeps its reset value 0. The SRAMs are cut out as
black boxes shared by the two copies, and the inputs of every SRAM are added
to the outputs of the miter, so that the proof also covers every read and
write of the memories.
