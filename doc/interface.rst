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
in a register before it drives logic, and every output comes from a register.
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
``scan_mode``                 in     1      --           Test mode: clock gates open, resets from pins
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
is chosen is free. With no way available, the request tries again after the
next transaction of the slice ends, and it can wait without bound while other
requests keep every way of its set busy.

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
requests in 1000 cycles. A request that meets no busy line, no full queue and
no stall reaches its probe or grant port in six cycles: if it is accepted at
the rising edge that ends cycle 0, its probe or grant is valid in cycle 6.
Its grant follows its probe only after the acknowledges.

At least ``BLT_ENTRIES`` - 5 distinct lines can be busy from new requests at
once. The pending-request table holds 128 requests that wait on busy lines.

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
   reported it exclusive, else shared with every reporting core. The other
   ways are written invalid.
5. The held requests are then handled in acceptance order for each line.

Two reports of one tag that are both exclusive, or exclusive and shared, are
logged (protocol error 5) and the entry is written shared with every
reporting core. More than eight distinct tags are logged (protocol error 3)
and only the first eight are kept. Recoveries of different sets follow one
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
2 to 5   Read only: data, least significant byte first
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
                                                     and set holds included; 23:16: pending
                                                     requests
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
and LAST_PROTOCOL_ERROR then holds the reserved opcode.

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
the bits of INJECT_MASK inverted, and bit 31 then clears. One inverted bit is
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
                   and then raises ``l2_req_ready`` and ``net_reply_ready``.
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
