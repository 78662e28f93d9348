===========================================
Directory slice interface and behaviour
===========================================

The directory slice answers permission requests from its L2 bank on behalf of
eight cores, probes the cores over the network, and collects their replies.
This document gives everything that can be seen at its ports and registers,
so that the slice can be verified from it. Bit 0 is the least significant bit
of every field.

1 Ports
=======

The slice has the ports listed below. Every data and valid input is captured
in a register before it drives logic, except ``ring_in_valid`` and
``ring_in_data``, which pass through logic (packet head, address, hop count
less one) into the ``ring_out`` register, so that a byte is passed on one
``clk_ring`` cycle later (section 6.1). Every output comes from a register.
A ready input drives only the load enable of its output register, the pop of
its queue and a register that records the transfer.

============================  =====  =====  ===========  ==========================================
Port                          Dir    Width  Clock        Function
============================  =====  =====  ===========  ==========================================
``clk_mem``                   in     1      --           Main clock, 133 MHz (7.5 ns)
``rst_mem_n``                 in     1      async        Reset of the clk_mem domain, active low
``l2_req_valid``              in     1      clk_mem      Request valid
``l2_req_data``               in     64     clk_mem      Request (section 2.1)
``l2_req_ready``              out    1      clk_mem      Request accepted when high with valid
``l2_grant_valid``            out    1      clk_mem      Grant valid
``l2_grant_data``             out    48     clk_mem      Grant (section 2.2)
``l2_grant_ready``            in     1      clk_mem      Grant taken when high with valid
``net_probe_valid``           out    1      clk_mem      Probe valid
``net_probe_data``            out    48     clk_mem      Probe (section 2.3)
``net_probe_ready``           in     1      clk_mem      Probe taken when high with valid
``net_reply_valid``           in     1      clk_mem      Reply valid
``net_reply_data``            in     32     clk_mem      Reply (section 2.4)
``net_reply_ready``           out    1      clk_mem      High outside reset and initialization
``clk_ring``                  in     1      --           Register ring clock, 25 MHz (40 ns)
``rst_ring_n``                in     1      async        Reset of the ring node, active low
``ring_in_valid``             in     1      clk_ring     Ring byte valid, from upstream
``ring_in_data``              in     8      clk_ring     Ring byte, from upstream
``ring_out_valid``            out    1      clk_ring     Ring byte valid, to downstream
``ring_out_data``             out    8      clk_ring     Ring byte, to downstream
``scan_en``                   in     1      --           Scan shift enable; opens the clock gates
``scan_mode``                 in     1      --           Test mode: resets from the pins
``scan_in``                   in     8      --           Scan chain inputs
``scan_out``                  out    8      --           Scan chain outputs
============================  =====  =====  ===========  ==========================================

A transfer takes place on a rising clock edge at which both valid and ready
are high. Once valid is high, the sender holds valid and data unchanged until
the transfer. Ready may change in any cycle and may be low while valid is
high. ``net_reply_ready`` is low during reset and the directory
initialization and high at every other time, so the network can send one
reply in every cycle. In functional mode ``scan_en`` and ``scan_mode`` are
low. Before scan insertion ``scan_out`` is held low and ``scan_in`` is not
read.

2 Message formats
=================

A line address is 24 bits: the set index in bits 7 to 0 and the tag in bits
23 to 8. Reserved bits are sent as 0 and ignored on receipt.

2.1 Request
-----------

The L2 bank sends one request for each permission that a core needs. The
table gives its fields.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
1:0      opcode       0 READ_SHARED, 1 READ_UNIQUE, 2 EVICT, 3 reserved
4:2      core         Requesting core, 0 to 7
7:5      --           Reserved
23:8     l2_tag       L2 transaction tag, returned in the grant
47:24    line         Line address
63:48    --           Reserved
=======  ===========  ====================================================

READ_SHARED asks for a readable copy, READ_UNIQUE for a writable one, and
EVICT reports that the core has dropped its copy, after any write-back of
dirty data to the L2.

2.2 Grant
---------

Every accepted request is answered by exactly one grant, with these fields.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
1:0      kind         0 SHARED, 1 EXCLUSIVE, 2 EVICT_DONE, 3 ERROR
4:2      core         Requesting core
5        source       0: data from the L2; 1: the core keeps its own copy
7:6      --           Reserved (0)
23:8     l2_tag       From the request
47:24    line         From the request
=======  ===========  ====================================================

2.3 Probe
---------

A probe is multicast to the cores in its mask. The table gives its fields.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
7:0      mask         One bit for each core that must answer
11:8     kind         0 INVALIDATE, 1 DOWNGRADE, 2 BACK_INVALIDATE,
                      3 RECOVER, others reserved
17:12    entry        Busy-line table index, returned in every reply
41:18    line         Line address; for RECOVER the set index in bits
                      25:18 and zero in bits 41:26
47:42    --           Reserved (0)
=======  ===========  ====================================================

A core answers INVALIDATE and BACK_INVALIDATE by dropping the line (after
writing back dirty data to the L2) and DOWNGRADE by keeping a shared copy
(after the same write-back). Each answers with one ACK, also when it does not
hold the line. RECOVER is answered by reports (section 5).

2.4 Reply
---------

The network delivers replies with the fields in the table.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
2:0      core         Replying core
4:3      kind         0 ACK, 1 REPORT, 2 and 3 reserved
10:5     entry        Busy-line table index from the probe
26:11    tag          REPORT only: tag of a line that the core holds
28:27    state        REPORT only: 0 none, 1 shared, 2 exclusive
29       last         REPORT only: last report of this core
31:30    --           Reserved
=======  ===========  ====================================================

3 Directory and request outcomes
================================

The directory has 256 sets of 8 ways. Each entry holds a tag, a state
(0 invalid, 1 shared, 2 exclusive, 3 not used) and a presence vector with one
bit for each core. A shared entry lists every core that holds a copy, and an
exclusive entry lists exactly one core, its owner. The directory is inclusive:
every line that a core holds has an entry.

The outcome of a request depends on the entry that matches its line, as the
table shows. P is the presence vector and c the requesting core. Where a probe
is sent, the grant follows only after every probed core has acknowledged.

==============  ===================  =====================  ==========================  ===================
Request         Entry found          Probe                  Grant (kind, source)        Entry afterwards
==============  ===================  =====================  ==========================  ===================
READ_SHARED     none                 victim, see below      EXCLUSIVE, 0                exclusive, {c}
READ_SHARED     shared, c not in P   --                     SHARED, 0                   shared, P + {c}
READ_SHARED     shared, c in P       --                     SHARED, 1                   unchanged
READ_SHARED     exclusive, owner o   DOWNGRADE to {o}       SHARED, 0                   shared, {o, c}
READ_SHARED     exclusive, owner c   --                     EXCLUSIVE, 1                unchanged
READ_UNIQUE     none                 victim, see below      EXCLUSIVE, 0                exclusive, {c}
READ_UNIQUE     shared, c not in P   INVALIDATE to P        EXCLUSIVE, 0                exclusive, {c}
READ_UNIQUE     shared, c in P       INVALIDATE to P - {c}  EXCLUSIVE, 1                exclusive, {c}
                                     (none if P = {c})
READ_UNIQUE     exclusive, owner o   INVALIDATE to {o}      EXCLUSIVE, 0                exclusive, {c}
READ_UNIQUE     exclusive, owner c   --                     EXCLUSIVE, 1                unchanged
EVICT           none, or c not in P  --                     EVICT_DONE, 0               unchanged
EVICT           c in P, P = {c}      --                     EVICT_DONE, 0               invalid
EVICT           c in P, others too   --                     EVICT_DONE, 0               shared, P - {c}
reserved        any                  --                     ERROR, 0                    unchanged
==============  ===================  =====================  ==========================  ===================

A request that finds no entry for a READ takes an invalid way of its set, the
lowest-numbered one. With no invalid way it takes a victim: a valid way whose
line is not busy and is not the line of another request in the pipeline. The
victim's line gets a BACK_INVALIDATE to every core in its presence vector,
and the request's grant does not wait for those acknowledges. Which valid way
is chosen is free. With no way available, the request waits for a way and
closes its set to later requests (section 4.3).

A reserved opcode gets an ERROR grant and is logged as a protocol error
(section 6.2).

4 Ordering and throughput
=========================

4.1 Order of outcomes
---------------------

The slice keeps the following order. Where the table says free, a testbench
must accept any order.

===========================================  ==================================================
Requests that meet                           Outcome
===========================================  ==================================================
Two requests to one line, any distance       Handled in acceptance order. The second sees the
                                             entry left by the first, and its grant and probes
                                             follow the first one's grant.
Two requests to different lines              Order of grants and probes free.
Requests to one set, different lines         Order free. Each sees the others' updates, and
                                             they never take the same way.
A request to a victim line                   Waits until every BACK_INVALIDATE acknowledge of
                                             the victim is in, then finds no entry.
A request to a set under recovery            Held, then handled after the rebuild, keeping
                                             the order of requests to each line.
A request to a closed set                    Held until every read of the set that waits
                                             for a way has taken one, then handled keeping
                                             the order of requests to each line
                                             (section 4.3).
Busy-line table, pending table or a queue    ``l2_req_ready`` goes low. No request is dropped.
full
``l2_grant_ready`` or ``net_probe_ready``    Queues fill, then ``l2_req_ready`` goes low.
low
A reply for an entry that waits for none     Dropped and logged (protocol error 1).
A REPORT for no set under recovery           Dropped and logged (protocol error 2).
A reply and a request meet on one entry      Both are handled in that cycle.
===========================================  ==================================================

A transaction ends when every acknowledge is in and its grant has been
transferred on the L2 link. Its line stays busy until then. The
back-invalidation of a victim has no grant and ends with its last
acknowledge.

4.2 Throughput and latency
--------------------------

With every ready high and requests to lines that are neither busy nor in one
set with a busy line, the slice accepts one request in every cycle, so 1000
requests in 1000 cycles (*Directory slice specification*, section 4.2). A
request that meets no busy line, no full queue and no stall reaches its
probe or grant port in six cycles: if it is accepted at
the rising edge that ends cycle 0, its probe or grant is valid in cycle 6.
Its grant follows its probe only after the acknowledges. Six cycles hold for
a request whose own line is neither busy nor a victim in flight, whose set
is neither under recovery nor closed, that finds a way if it needs one, and
that meets no full queue or table, no stall and no other probe or grant
waiting for its port. Other busy lines of its set do not delay it.

At least ``BLT_ENTRIES`` - 5 distinct lines can be busy from new requests at
once. The pending-request table holds 128 requests that wait on busy lines.

4.3 Reads that wait for a way
-----------------------------

A READ_SHARED or READ_UNIQUE that finds no entry for its line and no way that
it may take (section 3) waits for a way, and its set is closed at that
decision. Requests to a closed set are still accepted while the
pending-request table has room, but they are held. A held request is neither
decided nor granted, and it takes no way, until the set opens again. Requests
to the set that are not held finish as usual, including those queued on busy
lines. A waiting read tries again after every transaction end of the slice,
and takes the first way that it then finds free. Any other read of the set
that finds no way while the set is closed waits in the same way. The set
opens when the last read of the set that waits for a way has taken one. The held requests
are then handled one at a time, in acceptance order for each line, as after a
recovery (section 5, step 5), and new requests to the set join them until
all are handled. A held request is taken from the held ones only after the
one before it has been decided, so a held read that finds no way closes the
set again before the next held request is handled.

The table gives the rules that can be seen at the ports. Cycle 0 of the read
is the cycle that ends with its acceptance. A transaction end is a grant
transfer, or the acknowledge that completes a BACK_INVALIDATE.

========================  ======================================================================
Rule                      Behaviour
========================  ======================================================================
Close                     A read that meets no busy line, no full table and no closed set, and
                          finds all eight ways of its set valid and their lines busy, closes
                          its set in cycle 4 + d. Here d is the number of cycles for which
                          replays of queued requests, which take MATCH ahead of new requests,
                          keep the read or a request accepted before it out of MATCH, and d
                          is 0 when no replay is due. Every request to the set accepted after
                          three other requests that follow the read is held, as is every one
                          accepted at the edge that ends cycle 4 + d or later. A request
                          accepted earlier is held only if it waited in the skid buffer until
                          after the close.
Order                     A held request is granted after every read of the set that waited
                          for a way while it was held. A held request that is taken from the
                          held ones in the cycle in which another read closes the set again
                          counts as handled before that read.
Wait in transaction ends  A waiting read waits only for requests that are not held and for
                          the BACK_INVALIDATEs that they send. Between the close and the
                          read's grant, at most 2 x (``BLT_ENTRIES`` + 127) other transactions
                          of its set end, 302 with 24 entries.
Wait in cycles            Take a read that closes a set in which no request was held, while
                          every ready is high, no request to another set is accepted or in
                          flight and no other read of the set waits for a way. Take the last
                          grant transfer, or acknowledge reply for a BACK_INVALIDATE, of the
                          requests to the set accepted by the edge that ends cycle 3 + d. If that
                          transfer is at the edge that ends cycle t, the read's grant is valid
                          in cycle t + 10 at the latest.
Recovery                  An uncorrectable entry found in the set while it is closed starts a
                          recovery (section 5), which adds its own duration but no request to
                          wait for. The set stays closed through the recovery.
========================  ======================================================================

5 Set recovery
==============

An entry that SEC-DED cannot correct has lost its tag, so the slice rebuilds
its whole set. An entry whose state reads 3 after correction is treated the
same way. The steps below are visible at the ports.

1. Every request to the set that has not yet been decided is held: the
   request that found the entry, the requests behind it, and those queued on
   busy lines of the set. Requests to the set that were decided before it
   finish normally. Which requests in flight were decided first cannot be
   seen at the ports, so either outcome is correct for them, but the order
   of requests to each line always holds.
2. When every such transaction has ended, the slice sends one RECOVER probe
   with mask 0xFF, naming the set.
3. Each core sends one REPORT for every line of that set that it holds, with
   its state (1 shared, 2 exclusive), and flags the last one. A core that
   holds none sends one REPORT with state 0 and last set. Every REPORT
   carries the entry field of the RECOVER probe. A REPORT with any other
   entry field, or one that follows its core's last, is dropped and logged
   (protocol error 2).
4. When every core's last report is in, the slice rewrites all eight ways.
   Each reported tag gets an entry: exclusive with that core if one core
   reported it exclusive, else shared with every reporting core. Which way
   each tag takes is free. The other ways are written invalid.
5. The held requests are then handled in acceptance order for each line.

Two reports of one tag that are both exclusive, or exclusive and shared, are
logged (protocol error 5) and the entry is written shared with every
reporting core: each report of a tag already reported counts as one error 5
when it is exclusive, or when the one earlier report of that tag was
exclusive. More than eight distinct tags are logged, each report of a tag
beyond the first eight as one protocol error 3, and only the first eight are
kept. Recoveries of different sets follow one
another in the order that they were found.

6 Register ring
===============

6.1 Ring packets
----------------

The ring carries bytes. A packet is a run of bytes with ``ring_in_valid``
high in consecutive cycles, and packets are separated by at least one cycle
with valid low. The first byte of a request holds a hop count in bits 6:0
and 0 in bit 7. A node that receives a request with hop count 0 takes the
whole packet and does not pass it on. Any other packet is passed on one
clk_ring cycle later, a request with its hop count less one, and a response
unchanged. The tables give the request and response formats.

=======  ===========================================================
Byte     Request
=======  ===========================================================
0        bit 7: 0; bits 6:0: hop count
1        bit 7: 1 write, 0 read; bits 6:0: register address
2 to 5   Write only: data, least significant byte first
=======  ===========================================================

=======  ===========================================================
Byte     Response
=======  ===========================================================
0        bit 7: 1; bits 1:0 status: 0 done, 1 slice in reset
1        Byte 1 of the request
2 to 5   Read only: data, least significant byte first; free with status 1
=======  ===========================================================

Every request that a node takes is answered by one response, which the node
sends once its input has been idle for at least one cycle. The ring master
sends nothing more until the response has come back round the ring. A byte
that reaches a node while it is sending its own response is dropped. A
request taken while the clk_mem domain is in reset, or one whose register
access had not been made when ``rst_mem_n`` was asserted, is answered with
status 1. A request whose access was made less than three clk_ring cycles
before the assertion may be answered with either status.

6.2 Registers
-------------

The registers are 32 bits wide and lie in the clk_mem domain. Reading an
address not listed returns 0, and writing one has no effect. A write to a
read-only register has no effect.

=======  ======================  ======  ==========  =============================================
Address  Name                    Access  Reset       Fields
=======  ======================  ======  ==========  =============================================
0x00     ID                      RO      0x44495231  Constant
0x01     CONTROL                 RW      0x00000001  0: write back corrected entries
0x02     STATUS                  RO      0           0: initialization done; 1: recovery active;
                                                     13:8: busy-line entries in use, victims
                                                     and set holds included; 23:16: requests
                                                     waiting in the pending-request table
                                                     on busy lines and set holds, held ones
                                                     included (not the own request of a set
                                                     hold or of a parked entry)
0x03     CORRECTED_COUNT         RC      0           15:0: passes that corrected an entry
0x04     UNCORRECTABLE_COUNT     RC      0           15:0: recoveries started or re-armed
0x05     RECOVERY_COUNT          RC      0           15:0: set recoveries completed
0x06     PROTOCOL_ERROR_COUNT    RC      0           15:0: protocol errors
0x07     LAST_CORRECTED          RC      0           7:0 set; 10:8 way; 31 valid
0x08     LAST_UNCORRECTABLE      RC      0           7:0 set; 10:8 way; 31 valid
0x09     LAST_PROTOCOL_ERROR     RC      0           3:0 code; 9:4 entry; 12:10 core; 31 valid
0x0A     INJECT_TARGET           RW      0           7:0 set; 10:8 way; 31 armed
0x0B     INJECT_MASK             RW      0           31:0 bits to flip
0x0C     REQUEST_COUNT           RO      0           31:0 requests accepted, wrapping
=======  ======================  ======  ==========  =============================================

RC registers are read-only, and a write of any value clears them. Counters
stop at 0xFFFF. A LAST register is overwritten by each new event. A reply
error and a reserved opcode in the same cycle count as two protocol errors,
and LAST_PROTOCOL_ERROR then holds the reserved opcode. Its entry and core
are those of the reply for codes 1, 2, 3, 5 and 6; for code 4 the core is the
requester's and the entry is free.

With CONTROL bit 0 set, a request that corrected an entry and writes no other
way of its set writes the corrected entry back. CORRECTED_COUNT counts each
pass of a request through the pipeline that found at least one corrected
entry, so a request that passes again after waiting for a way or being held
can count more than once. UNCORRECTABLE_COUNT and LAST_UNCORRECTABLE are
written when a recovery of a set starts, or when a further uncorrectable
entry re-arms the recovery of a set whose held requests are still being
released.

A stored entry holds the tag in bits 15:0, the state in bits 17:16, the
presence vector in bits 25:18 and six check bits in bits 31:26, so
INJECT_MASK bit positions name those fields.

While INJECT_TARGET bit 31 is set, the next write of any kind (update, write
back, initialization or rebuild) to that set and way stores the entry with
the bits of INJECT_MASK inverted, and bit 31 then clears. A request whose
outcome leaves its entry unchanged (section 3) writes nothing, so it does not
take an armed injection. One inverted bit is
corrected on every later read and two are uncorrectable. Three or more may
be corrected to a wrong entry or found uncorrectable, as SEC-DED allows. The request
exactly one stage behind the write still uses the entry as computed before the
inversion. Ways are
filled from way 0 upward after initialization, so a read miss to an empty set
writes way 0.

The protocol error codes are 1 (acknowledge for an entry that waits for
none), 2 (report for no set under recovery), 3 (more than eight tags in a
rebuild), 4 (reserved request opcode), 5 (conflicting reports of one tag) and
6 (reserved reply kind).

Rev B adds the registers of the background scrubber at 0x10 to 0x17
(section 9).

7 Resets and initialization
===========================

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. The table gives the effect of each reset alone.

=================  ==================================================================
Reset              Effect
=================  ==================================================================
``rst_mem_n``      Clears the whole clk_mem domain: pipeline, tables, queues,
                   registers, counters and logs. ``l2_req_ready``,
                   ``l2_grant_valid``, ``net_probe_valid`` and ``net_reply_ready`` are
                   low from assertion until initialization ends. A ring request in
                   progress is answered with status 1. After release, the slice
                   writes an invalid entry to every set of every way (256 cycles)
                   and then raises ``l2_req_ready`` and ``net_reply_ready``, at
                   the 259th rising edge of ``clk_mem`` after the release (the
                   257th in test mode, where the resets come from the pins), so
                   the first request can be accepted at the next edge. A release
                   close to an edge can add one.
``rst_ring_n``     Clears the ring node alone. ``ring_out_valid`` is low from assertion
                   until one cycle after release. The node samples ``ring_in`` again
                   from the third rising edge of ``clk_ring`` at which ``rst_ring_n``
                   is high, and bytes received before then are dropped, so no packet
                   may start earlier. Registers, counters and logs keep their values.
                   A register write whose request had reached the clk_mem domain is
                   completed, and none is done with mixed old and new bits.
=================  ==================================================================

Each reset must stay asserted for at least 320 ns, 8 clk_ring periods. The far
domain sees a reset through a two-stage synchronizer, which takes up to three
periods of its clock (120 ns for clk_ring), and the remaining periods leave
margin for ring clocks slower than nominal during bring-up. Both resets may be
asserted together, in either order, at any time.

8 Requirements on the system
============================

The slice relies on the following behaviour of the chip around it.

- A grant transferred on the L2 link reaches its core before any probe that
  the slice sends after that transfer. The L2 bank and the network must keep
  this order, for example by delivering fills and probes to a core over one
  ordered channel.
- The network delivers probes to each core in the order sent, and each
  core's replies in the order sent.
- A core never drops a line silently. It sends EVICT through the L2 once its
  copy is gone, and answers a probe for a line that it does not hold with an
  ACK.
- ``rst_mem_n`` is asserted only together with a reset that invalidates every
  L1 line of the slice's addresses and empties the L2's and the network's
  queues toward the slice, and that reset ends before the first request.
- The ring master keeps one request outstanding at a time on the ring.

9 Background scrubber (Rev B)
=============================

Rev B adds a background scrubber, which reads each set of the directory in
turn in cycles in which the slice has nothing else to do. It rewrites an
entry that it finds corrected, starts set recovery on an uncorrectable one,
and logs the addresses of the last errors that it found. It is disabled at
reset. While it is disabled, Rev B behaves exactly as Rev A at every port and
in every register of section 6.2.

9.1 Registers
-------------

The scrubber's registers are new addresses of the same ring node, listed in
the table. They follow the rules of section 6.2: bits not listed read 0,
writes to read-only registers or bits have no effect, a write of any value
clears an RC register, counters stop at 0xFFFF, an event in the cycle of a
clearing write counts as the first after it, and a LAST register is
overwritten by each new event. Rev A reads 0 at these addresses, so
SCRUB_INTERVAL tells the revisions apart.

=======  =========================  ======  ==========  ==========================================
Address  Name                       Access  Reset       Fields
=======  =========================  ======  ==========  ==========================================
0x10     SCRUB_CONTROL              RW      0           0: enable
0x11     SCRUB_INTERVAL             RW      0x00001000  23:0: cycles of ``clk_mem`` waited before
                                                        each scrub
0x12     SCRUB_STATUS               RO      0           7:0: set of the next scrub, or of the one
                                                        in the pipeline; 10:8: its first way;
                                                        16: interval over, waiting for an idle
                                                        cycle; 17: scrub in the pipeline
0x13     SCRUB_CORRECTED_COUNT      RC      0           15:0: entries rewritten
0x14     SCRUB_UNCORRECTABLE_COUNT  RC      0           15:0: recoveries started by scrubs
0x15     SCRUB_PASS_COUNT           RC      0           15:0: passes over all 256 sets completed
0x16     SCRUB_LAST_CORRECTED       RC      0           7:0 set; 10:8 way; 31 valid
0x17     SCRUB_LAST_UNCORRECTABLE   RC      0           7:0 set; 10:8 way; 31 valid
=======  =========================  ======  ==========  ==========================================

9.2 Walk and interval
---------------------

The scrubber walks the sets in increasing order from set 0 and returns to
set 0 after set 255. A pass ends when the walk moves from set 255 to set 0,
and SCRUB_PASS_COUNT then advances. A scrub starts at a first way, which is
0 unless the scrub before it was of the same set (section 9.3).

After SCRUB_CONTROL bit 0 has been set, and again after the result of each
scrub, the scrubber waits SCRUB_INTERVAL cycles of ``clk_mem``. It then
issues its scrub in the first cycle in which the slice has no request
waiting in the skid buffer, no replay of a waiting request and no step of a
set recovery to issue, and in which the busy-line table could admit a new
line. Only one scrub is in progress at a time. In a slice with no other
work a scrub therefore starts every SCRUB_INTERVAL + 6 cycles, and a pass in
which no set is scrubbed twice takes 256 x (SCRUB_INTERVAL + 6) cycles
(7.9 ms at the reset value). Under traffic the scrubber waits for an idle
cycle as long as it takes. A new SCRUB_INTERVAL applies from the next wait.

Clearing bit 0 stops the walk. A scrub already in progress completes with
all its effects, and the walk keeps its position, so setting bit 0 again
resumes from it. No scrub is issued before initialization has ended, and
SCRUB_CONTROL may be written during initialization.

9.3 Outcome of a scrub
----------------------

A scrub reads all eight ways of its set, corrects each entry as a request
does, and takes the first outcome of the table that applies. An
entry whose state reads 3 counts as uncorrectable, as in section 5.

====  ==========================  ===============================================  ====================
Case  Set found                   Effect                                           Next scrub
====  ==========================  ===============================================  ====================
1     Set under recovery or       None                                             Next set
      closed: a recovery of the
      set is queued or in
      progress, its held
      requests are still being
      released, or the set is
      closed (section 4.3)
2     An uncorrectable entry,     Set recovery of the set, as in section 5.        Next set
      with fewer than four sets   UNCORRECTABLE_COUNT and
      queued for recovery, the    SCRUB_UNCORRECTABLE_COUNT advance, and
      one in progress included    LAST_UNCORRECTABLE and SCRUB_LAST_UNCORRECTABLE
                                  log the set and the lowest uncorrectable way
3     An uncorrectable entry,     None                                             Same set, same first
      with four sets already                                                       way
      queued
4     A corrected entry in a way  The lowest such way is rewritten with the same   Same set from the
      at or above the first way   tag, state and presence and new check bits.      next way if a
                                  SCRUB_CORRECTED_COUNT advances, and              corrected way lies
                                  SCRUB_LAST_CORRECTED logs the set and way        above it, else next
                                                                                   set
5     None of these               None                                             Next set
====  ==========================  ===============================================  ====================

A scrub never changes the tag, state or presence of an entry, and never
sends a probe or a grant itself. Its only effects at the ports come through
a recovery that it starts. CORRECTED_COUNT and LAST_CORRECTED count requests
only, and CONTROL bit 0 does not affect the scrubber. An armed error
injection (INJECT_TARGET) applies to a scrub's rewrite of its set and way
as to any other write, and bit 31 then clears.

A recovery started by a scrub follows section 5 from step 1. Every request
to the set that has not been decided when the scrub finds the entry is
held. The RECOVER probe (mask 0xFF) carries in its entry field an index of
the busy-line table chosen by the slice, which every REPORT must carry back.
The set then holds one busy-line entry, counted in STATUS bits 13:8, until
its held requests have been released. RECOVERY_COUNT advances when the
rebuild is done.

A set whose lines are busy (transactions waiting for acknowledges or for
their grant transfer) is scrubbed like any other. A rewrite stores the entry
that the last request left, and a recovery waits for those transactions to
end (section 5, step 2).

9.4 Order
---------

The table gives the order of a scrub against the requests and recoveries
that it can meet. Where it says free, a testbench must accept any order.

===========================================  ==================================================
Scrub meets                                  Outcome
===========================================  ==================================================
A request to its set                         A rewrite changes no outcome, so the order is
                                             not seen, except that whether a request around
                                             the rewrite finds the entry corrected, and so
                                             counts in CORRECTED_COUNT, is free.
A request held by the scrub's recovery       Held and handled after the rebuild, as in section
                                             5. Which of the requests in flight were decided
                                             before the scrub is free.
A set recovery                               The RECOVER probe and the rebuild take the
                                             pipeline first. A scrub of a held set is skipped.
A closed set                                 The scrub is skipped (section 4.3).
New requests                                 A request never waits for a scrub to enter the
                                             pipeline. While the busy-line table is nearly
                                             full, the spare entry that a scrub holds can keep
                                             a new line in the skid buffer for up to four
                                             cycles.
Initialization                               No scrub is issued before it has ended.
===========================================  ==================================================

The throughput and latency of section 4.2 hold with the scrubber enabled,
because a scrub takes only cycles in which no request waits.

9.5 Resets
----------

The table gives the effect of each reset on the scrubber.

=================  ==================================================================
Reset              Effect
=================  ==================================================================
``rst_mem_n``      Every scrubber register returns to its reset value, so the
                   scrubber is disabled and the walk stands at set 0, way 0. A scrub
                   in progress is discarded with the pipeline, and a recovery that it
                   started is cleared with the rest of the directory.
``rst_ring_n``     None. The scrubber keeps running and its registers keep their
                   values. A register write cut by the ring reset is completed or not
                   made, as section 7 states.
=================  ==================================================================

9.6 Revision check
------------------

With no ring access to addresses 0x10 to 0x17, SCRUB_CONTROL keeps its reset
value 0 and Rev B equals Rev A at every port from reset, for every input
sequence. A sequential miter proves this (*Directory slice specification*,
sections 16 and 17.4).
