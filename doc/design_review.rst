==============================
Directory slice design review
==============================

The plan of the directory slice was reviewed from the requirements and the
plan alone, by working concrete cases through it, and was reviewed again after
it changed. This table keeps each fault that was shown with a failing case,
its severity, the fix made to the plan, and the test or run that covers it.

Faults R1 to R7 come from the first review and R8 to R13 from the second.
Rows R14 to R19 compare the RTL as built with those fixes and with the rules
of *Directory slice protocol models*. Each gives the case that a rule
covered, the rule as built, and whether the built rule still covers the
case, reasoned from the RTL. Rows R20 to R22 are faults of the RTL. R21
remains open, and R22 was fixed in the RTL after it had been frozen. The
section numbers refer to *Directory slice specification* unless another
document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``l2_grant_ready`` captured in a flop, the output register decides
       its next value from the ready of the previous cycle, so a grant is lost
       or sent twice unless grants go out only every other cycle (500 requests
       per 1000 cycles). The same holds for probes, where a repeated
       invalidation corrupts the acknowledge count.
     - High
     - ``l2_grant_ready`` and ``net_probe_ready`` drive only the load enable
       of the output register and the pop of the queue beside the pins
       (section 4.2). Data and valid inputs are still captured first.
     - Bench runs random (seeds 1 to 3), with both readies toggling at random
       in every cycle and no grant or probe lost or repeated. Bench run
       workload, with ready high.
   * - R2
     - With four-entry probe and grant queues reserved at MATCH, the requests
       in MATCH, READ, CHECK and DECIDE already hold every entry. Writes to
       distinct shared lines, each with one invalidation, run at 570 to 670
       requests per 1000 cycles.
     - High
     - Eight-entry probe and grant queues, reserved at MATCH and released at
       DECIDE when unused (section 4.2).
     - Bench run workload: windows with no probes, one probe in four and a
       probe for every request, each at 1000 requests per 1000 cycles.
       Pipeline model.
   * - R3
     - A miss to a full set evicts line V while a request for V, accepted one
       cycle later, has already passed MATCH and found V idle. The younger
       request then misses and grants V exclusive while another core still
       holds it. The reverse order evicts a line whose own transaction still
       waits for acknowledges.
     - High
     - DECIDE never chooses a busy way. It masks the ways recorded in the BLT
       for the set, the ways taken by the requests ahead, and the ways whose
       tags match the three requests behind (section 8).
     - Bench run conflicts: a request for the victim one to six cycles after
       the miss, and a miss with every way of the set busy. Pipeline
       model.
   * - R4
     - With all but one BLT entry waiting under grant back-pressure, a miss
       takes the last entry at MATCH and then needs a second one at DECIDE
       for its victim or a set hold. None is free, and the transactions that
       would free one are behind it.
     - High
     - Every request holds a spare entry from MATCH to DECIDE, and MATCH and
       DECIDE may allocate in one cycle (section 5.2).
     - Bench run tables: the BLT filled under grant back-pressure, then a miss
       with eviction and an injected uncorrectable error, under a
       watchdog. Pipeline model.
   * - R5
     - Two requests to one set take entries and find an uncorrectable entry
       at DECIDE, and a third request waits on the first one's line. Recovery
       waits for both entries to finish, while their transactions wait for
       recovery.
     - High
     - A request parked on a set hold frees its own entry, and the requests
       queued on it move to the set-hold list in order. Recovery waits only
       for entries that have passed DECIDE. The RTL keeps the last rule and
       replaces the others (R15).
     - Bench runs ecc and random (seed 2). Message and pipeline models.
   * - R6
     - In one cycle a finished line reads its next request from one PRT
       macro, MATCH enqueues a request and DECIDE parks one, which is three
       accesses to two single-port macros. With one macro full and the other
       being read, an enqueue has no macro at all.
     - Medium
     - A four-entry staging queue in flops in front of the macros, reads
       first, writes drained into any macro that is not being read, and
       MATCH held while the queue could overflow. The RTL replaces this
       rule (R14).
     - Bench runs conflicts (replay, enqueue and park swept over 15 offsets),
       tables and model_cases (128 pending requests). Pipeline model.
   * - R7
     - With the PRT macros at the west end of the bar, the BLT, PRT control
       and intake need about 130% of the room left there. The BLT spills and
       lengthens the one-cycle match, whose budget is about 6.1 ns.
     - High
     - PRT macros moved to the east half of the bar, bar widened to about
       440 um and lane channels narrowed to about 80 um, every region
       budgeted at no more than 65% density, recovery engine moved to the
       south corridor (sections 13.2 and 14.3).
     - Runs place-blt32 and place-r2, with the region densities and the slack
       of the BLT path in their records. Floorplan check in CI.
   * - R8
     - A grant is not acknowledged, and only probes and replies are kept in
       order. A probe for the same line, sent after the grant, can reach the
       core first, and the core then keeps a stale line. Recovery has the
       same race, where a RECOVER probe overtakes a grant and the report
       misses the line.
     - High
     - The system must deliver a grant transferred on the L2 link to its
       core before any probe that the slice sends later (*Directory slice
       interface and behaviour*, section 8).
     - *Directory slice interface and behaviour*, section 8. Message model,
       whose race variant (``make -C model race``) shows the failure
       without the rule.
   * - R9
     - Every BLT entry holds a line with a queued request. Each replay needs a
       free spare entry at MATCH, none is free, and only a replay could free
       one, so the slice hangs.
     - High
     - One entry is kept for the spares of replays, and a new request that
       would need it waits in the intake. At least ``BLT_ENTRIES`` - 5 lines
       can be busy from new requests (section 5.2).
     - Bench run tables, with a follower queued on every busy line. Pipeline
       model.
   * - R10
     - Handing a BLT entry over to the next request of its list assumes one
       line per list. After a recovery the set-hold list holds requests for
       several lines, and a miss without a way that joins another line's list
       mixes two lines, so a handed-over entry can carry the wrong line.
     - High
     - A request released from a set-hold list is matched against line
       entries only and takes its own entry, and the set hold stays until its
       list is empty. A miss without a way keeps its own entry and retries
       (sections 8 and 9.2).
     - Bench runs ecc and model_cases, with requests for several lines held
       and released in order. Pipeline model.
   * - R11
     - A ring reset in the middle of a register write clears the crossing
       while its data are being taken, and the register can keep a mix of
       old and new bits.
     - Medium
     - The payload registers of the crossing are not reset. Only the request
       and acknowledge flags are, and no new request starts until the far
       end has cleared (section 12.2).
     - Bench run reset_sweep, with a ring reset in each cycle of a register
       write.
   * - R12
     - A reset of ``clk_mem`` alone empties the directory while the L1s
       still hold lines, and acknowledges of old transactions can match new
       ones.
     - Medium
     - The system asserts ``rst_mem_n`` only together with a reset that
       invalidates every L1 and empties the L2 and network queues toward the
       slice (*Directory slice interface and behaviour*,
       section 8).
     - *Directory slice interface and behaviour*, section 8. Bench run
       reset_mem, which resets the core models too.
   * - R13
     - The node sends a response while a packet from upstream arrives, and
       one of them is lost.
     - Medium
     - The ring master keeps one request outstanding, and a request cut by
       ``rst_mem_n`` still gets a response with an error status
       (*Directory slice interface and behaviour*, sections 6.1 and 8).
     - Bench runs protocol (bytes that meet a response are dropped) and
       reset_mem and reset_sweep (status 1 after ``rst_mem_n``).
   * - R14
     - The case of R6: a replay read, an enqueue and a park in one cycle, and
       an enqueue with one PRT macro full and the other being read. The RTL
       has no staging queue and never holds MATCH for the PRT.
     - Medium
     - A parked request, a miss without a way and the request that starts a
       set hold stay in their own BLT entry, and a released held request is
       relinked, so only an enqueue writes a macro, one cycle after MATCH
       from a write register. The write has its macro first, and a replay
       whose list head lies there waits one cycle (section 6).
     - Covered: at most one write and one read fall in a cycle, and an enqueue
       takes a slot in either macro. Slots alternate between the
       macros, so a replay read waits one cycle, or while enqueues fill
       the only macro with free slots. Bench runs conflicts and tables.
   * - R15
     - The case of R5: X (line A) and Y (line B) of set S hold entries e0 and
       e1, Z waits on e0, and X and Y find an uncorrectable entry, so a
       recovery that waits for e0 and e1 waits for itself. The fix and both
       models freed the entries of parked requests and moved every queue of
       the set onto the set-hold list. In the RTL, X turns e0 into the set
       hold, so Z is on the held list, Y parks in e1 and keeps it, and the
       queues of other lines stay on their entries, marked held.
     - High
     - Recovery waits only for entries that have passed DECIDE. A set hold
       takes no spare, so spares serve only victims. Parked entries keep
       their BLT space until the release (sections 5.2 and 9.1).
     - Covered: e0 is a set hold and e1 has not passed DECIDE, so the probe
       goes out once the lines in flight end, and once the set is held
       no request of it passes DECIDE. Line order is kept by R16. Bench
       run ecc. The models check the rule of the plan, not this one.
   * - R16
     - The counterexample "Set hold overtaken at MATCH" of *Directory slice
       protocol models*, section 3.3: a replay of line A one stage behind
       the request that starts the hold parks after a new EVICT A has joined
       the held list, and the EVICT is granted first. The model kept new
       requests of a held set in the intake until no request was between
       READ and DECIDE. In the RTL a new request joins the set hold at once.
     - High
     - The replay of A parks in its own entry, which stays busy. A request
       released from the set hold is matched against line entries only (the
       fix of R10), finds that entry and is relinked behind it
       (section 9.2).
     - Covered: every older request of a line waits on that line's entry,
       which stays busy until they are done, or ahead of it in the held
       list, so a released request always lands behind them. Bench run
       model_cases.
   * - R17
     - A request for line V arrives while V's back-invalidation is in
       flight. Granted before the acknowledges are in, it would leave a core
       holding V with no entry that lists it. The message model queued the
       request on the victim's entry. In the RTL nothing queues on a victim
       entry.
     - High
     - A new request for V waits in the skid buffer until the victim's entry
       has ended, and a request released from a set hold for V stays at the
       head of its held list and is tried again (section 8).
     - Covered: the request enters MATCH only after the last acknowledge and
       then finds no entry. Since a victim entry always ends with its
       last acknowledge, the entry kept for the victims of replays
       always frees (R9). Bench run conflicts. The cost is R21.
   * - R18
     - R4 and R9: an allocation at DECIDE must find a free entry, and a
       replay its spare. The pipeline model counted free entries exactly. In
       the RTL the free count learns of a freed entry and of a victim taken
       at DECIDE one cycle late, the acknowledge count is loaded one cycle
       after DECIDE, and a probe or grant place returns one cycle after its
       transfer at the port.
     - High
     - A victim taken in the previous cycle is counted as a spare, so the
       free count never exceeds the entries that are free. The acknowledge
       count is loaded before the probe reaches its port (sections 4.1 and
       5.2).
     - Covered: each late count is at most the true one, so the admission
       rules stay safe and only wait a cycle longer, and no acknowledge
       can arrive before its count. Bench run tables.
   * - R19
     - A miss that finds every way of its set busy must try again once a way
       can be freed without losing that wake-up, and its followers must not
       pass it (counterexample "Retry passes its own follower"). The RTL
       retries after any transaction of the slice ends, not only one of its
       set.
     - High
     - The miss keeps its own entry and is replayed from it ahead of its
       list. The wake-up is any grant transferred or any victim's last
       acknowledge, one in the cycle of the retry decision included
       (section 8). A request that finds the hold queue full retries in the
       same way.
     - Covered: the ends of its set are among those that wake it. An end in
       the cycle before DECIDE can be missed, but at most two
       transactions end in a cycle, so the other masked ways belong to
       transactions that end later. Bench run model_cases. Starvation
       is R22.
   * - R20
     - A stray acknowledge and a reserved opcode are reported in one cycle,
       and again in the next. The error merge logs one error per cycle and
       keeps one waiting, so the second error of DECIDE is neither counted
       nor logged, against the counting of *Directory slice interface and
       behaviour*, section 6.2.
     - Low
     - Both errors of a cycle go to the register block, which adds two to
       PROTOCOL_ERROR_COUNT and logs the reserved opcode (*Directory slice
       interface and behaviour*, section 6.2). Nothing waits, so no error
       is lost.
     - Fixed in the RTL. Bench run protocol.
   * - R21
     - A new request for a victim line waits in the skid buffer, so every
       request behind it waits too, unrelated lines included, for as long as
       the back-invalidation takes.
     - Medium
     - None in Rev A (section 8).
     - Open. The order of unrelated lines is free, so only throughput is
       lost.
   * - R22
     - A miss to a full set retries after each transaction end, while a
       continuous stream of requests to the other lines of the set keeps
       every way busy. The miss can wait without bound.
     - Medium
     - The miss closes its set. Its entry becomes a closed set hold, or the
       set's hold is closed, and new requests of the set join the held list
       until the last waiting miss of the set has taken a way. The miss
       waits only for requests that had passed MATCH, at most
       2 x (``BLT_ENTRIES`` + 127) transaction ends (sections 8.1 and 8.2).
     - Test starvation, in bench run conflicts+starvation. Pipeline
       model, whose variant without the
       close (``make -C model starve``) finds a later request granted
       ahead of the waiting read.

Revised floorplan
=================

The first floorplan of Rev A failed at global routing, because its lane
channels lay between two rows of ways (run grt-r1: 8,262 overflows, setup
from -0.034 ns placed to -5.993 ns). The ways were then turned a quarter
turn into a band along the north edge (section 13), and the new plan was
reviewed in the same way, against its area, distance, grid and clock
budgets. It replaces the layout of the fix of R7. Rows F1 to F5 give its
faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A lane result leaves its channel, which lies between a way on the core
       edge and an inner way, toward DECIDE in the bar. Metal2 and Metal4
       are blocked over the inner way, so the net runs along the channel to
       the corridor or the die edge, up to 700 um out of its way. Run grt-r1
       kept 8,262 overflows after ten global-routing iterations.
     - High
     - No standard-cell region is enclosed by macros. The ways stand turned
       a quarter turn as four pairs, each facing a lane channel that opens
       south into the bar (section 13.2).
     - Run grt-r2 and its record: the global-routing trial of the new
       floorplan, with every way pin accessed, an overflow of zero, no
       global route over a macro on Metal1 to Metal4, and setup within
       0.2 ns of the placed figure.
   * - F2
     - The bar keeps about 892,700 um2 of free floor and the channels
       501,200 um2. With only the lanes and the ring in the channels, the bar
       takes about 556,500 um2 of cells, 62% in Rev A, and the 58,800 um2 that
       Rev B adds take it to 66 to 69%, while about 160,000 um2 of channel
       room stays empty.
     - High
     - The recovery engine, the initialization walker, the counters and logs
       and the scrubber of Rev B stand in the channels, north of the CHECK
       registers. Each region's budget is derived from the unit areas at the
       54% of Rev B, which leaves the bar at 57.4% in both revisions
       (section 14.3).
     - The region table of section 14.3. The densities that the placement
       script measures in each placement of Rev A and Rev B, given in the run
       records, and the floorplan check in CI, which fails on a region above
       65%.
   * - F3
     - The BLT with intake at 24 entries is about 9,050 cells, 161,000 to
       203,000 um2, and needs 248,000 to 312,000 um2 of floor at 65%. In a bar
       536 um high its farthest entries lie 550 to 670 um from an IN register
       at the west pins, which adds 200 to 430 um of wire to the one-cycle
       match.
     - High
     - The request capture register stands near the middle of the BLT
       region, and the 2.0 ns input budget carries the request in from the
       pins. With the measured unit areas the region is about 745 um wide and
       the register about 520 um from the pins (sections 13.2, 14.3 and
       14.4).
     - Placed and routed timing of the L2 input paths and of the match path
       at the slow corner, given in the run records.
   * - F4
     - The PRT macros are not turned, so their Metal4 supply rails, 2.81 um
       wide every 5.62 um, run north-south like the TopMetal1 straps above
       them. A strap can fall between rails and touch none, and a strap pitch
       that is a multiple of 11.24 um keeps every strap at the same place
       relative to the rails, so a PRT can be left without a supply via.
     - High
     - Three Metal5 straps cross each PRT, a VDD strap in its ``VDDARRAY!``
       band, a VSS strap and a VDD strap in its ``VDD!`` band, tied up to
       TopMetal1. Over the ways the TopMetal1 pitch divides the pair period,
       so that VDD straps land on both supply bands of every way
       (section 13.4).
     - The supply-via check of the grid script, which stops the flow when a
       Metal4 supply rail of any macro has no via. It was seen to fail with
       the first VDD strap 62 um into way 0 (``TOP1_VDD_OFFSET`` = 62), where
       8 of the 40 ``VDD!`` rails of each way had a via. LVS and static IR
       drop at sign-off.
   * - F5
     - The plan put ``clk_mem`` at the middle of the west edge, 621.8 um up
       the core. That is 81 um up the back of way 0, where
       Metal1 to Metal4 are blocked, so the root net would cross the way on
       Metal5 or run in the 7.7 um margin.
     - Medium
     - ``clk_mem`` and ``rst_mem_n`` enter the west edge within the bar's
       height, between the request and grant pins (sections 13.1 and 13.3).
     - The pin-side check of the floorplan check in CI, which fails on a west
       or east pin above the bar, and the insertion and skew measurement
       (``make measure``).

A sixth point of this review was a test rather than a fault. The first
wording of the routing trial, no net with pins on both sides of a macro,
rejects every broadcast net, such as the way address, which reaches all
eight ways through the bar and the channel mouths. The trial is stated as
in F1.

Rev B timing restructures
=========================

Rev B's setup paths were read class by class at global routing (run
grt-revb-r4, repeated at seven threads in this form), and two changes of the
scrubber patch followed. Each keeps every cycle at the ports and the SRAM
inputs while scrubbing is disabled, which ``make miter`` proves, and was
reviewed in the same way against the paths that it moves. Rows T1 and T2
give them; rows T3 and T4 followed from the path classes of runs
grt-revb-r8 and grt-revb-r12.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The scrubber stands in lane channel 2, about 600 um from MATCH, and
       its request ``scrub_valid`` was the AND of two of its registers.
       Every arbitration path that a scrub can win starts there, and 290 of
       Rev B's failing endpoints at global routing (worst -0.397 ns) began
       at ``u_scrub.waiting``.
     - High
     - ``scrub_valid`` is a register of its own, loaded with the next values
       of the enable and of ``waiting``, so that the wire from the channel
       can lie ahead of it, and the flow moves it to its loads after global
       placement (``PLACE_AT_LOADS``). The move looks only at its first
       loads, and in runs grt-revb-r7 and grt-revb-r8 the register stayed
       in the channel, so the fault remains open.
     - ``make miter`` on the patch. Bench runs of Rev B, coverage and
       mutants. Path classes of runs grt-revb-r5 to grt-revb-r8 in their
       record.
   * - T2
     - MATCH arbitrates on the recovery engine's state decoded in the engine,
       at the east end of the bar. 271 failing endpoints at global routing
       began at ``u_recovery.state``, whose decode then ran 600 um west to
       the arbitration.
     - High
     - The engine's next state is computed apart from its register, and
       two registers loaded with it (``probe_q`` and ``write_q``) give the
       operation's valid and kind, moved to their loads like T1. The
       request fields still decode the state register in the engine. No
       failing path starts at ``u_recovery.state`` in grt-revb-r8, but 846
       start at ``write_q``, which stayed 540 um east of MATCH, so the
       fault remains open.
     - As T1.
   * - T3
     - The scrubber's set entered MATCH through a multiplexer ahead of the
       line that the busy-line table compares, selected by
       ``select_scrub``, which waits for the recovery engine's operation,
       the replay and the skid buffer. Every compare, allocation and
       list-head update therefore started at ``write_q``: in run
       grt-revb-r8, 846 of 1,142 failing endpoints (TNS -289 of -340 ns,
       worst -0.686 ns) began there, their paths running from the engine
       to the multiplexer's select (1.1 ns) and through about 30 cells to
       the list heads.
     - High
     - The line that the table compares is Rev A's (the replay or the skid
       buffer). The scrub's set goes only to the directory read address,
       through the multiplexer, and to compares of its own: the table
       gives a hold match of the scrub's set (``scrub_hold_match``), from
       which MATCH takes the hold hit and entry of a scrub, and the park
       test compares the scrub's set itself. While a scrub is chosen, the
       table's line compares and the append target taken from them now see
       the request's line, and no append is made in such a cycle; every
       other value that MATCH passes on is unchanged (read from the RTL,
       not proved: the miter holds Rev B to Rev A with scrubbing
       disabled, and the bench runs the scrubber). In run grt-revb-r12 no
       failing endpoint starts at
       ``write_q`` or ``scrub_valid``, and the worst slack at global
       routing went from -0.690 to -0.591 ns (TNS -338.5 to -112.3 ns).
     - ``make miter`` on the patch (proved in 497 s). Bench runs of Rev B,
       coverage and mutants in CI. Path classes of runs grt-revb-r8 and
       grt-revb-r12 in the record of grt-revb-r12.
   * - T4
     - The replay's choice of the next list head to read is one cycle from
       its registers to the PRT macros' enables and addresses: eligibility
       of the 24 entries, the round robin, and the selected entry's head.
       The staged PRT write makes the list heads in the RAM that it writes
       ineligible, and its registers stand by the macros' control pins,
       560 um from the eligibility gates, so in run grt-revb-r12 the worst
       path (-0.591 ns) ran from ``prt_write_ram`` over 0.87 ns of wire
       into the round robin and through about 30 cells to ``A_MEN``, and
       the 29 endpoints of that class all started there.
     - High
     - The choice is made for each case of the staged write (none, a write
       to RAM 0, a write to RAM 1), each with its own round robin, index,
       own-request and hold flags and list head, and the write's
       registers select among the three only at the end. The table now
       gives the replay unit every entry's list head, and the unit takes
       the selected one itself. Synthesis gives 885 more logic cells. In
       run grt-revb-r13 no failing endpoint starts at ``prt_write_ram``
       or ``prt_write_busy``, and global routing reads -0.225 ns (TNS
       -4.7 ns), from -0.591 ns (TNS -112.3 ns). Routed to the end (run
       route-revb-r11), Rev B reads -0.0866 ns at sign-off on 14
       endpoints, all from PRT macro 1's read data to ``replay_request``
       and ``match_lines``; the replay's decision into the macro's enable
       has +0.156 ns there, so the fault is closed at global routing but
       the macro stays held on both sides. Run route-revb-r12 clocks the
       read registers later instead (the resize stage's clock arrival
       closing, where the paths that they launch have the room) and
       Rev B then reads +0.0435 ns at sign-off (SIGNOFF PASS), with
       the macro's clock unchanged.
     - ``make miter`` on the patch (proved in 487 s). Bench runs of Rev B,
       coverage and mutants in CI. Path classes of runs grt-revb-r12 and
       grt-revb-r13 in the record of grt-revb-r13. Replaced by row T5.
   * - T5
     - In both revisions the replay's path from the entries' flags
       through the round robin and the chosen entry's list head into the
       PRT macros' address and enable led global routing: run final-r28
       ended at -0.368 ns with it worst (``u_blt.closed[15]`` into
       ``issue_slot_q``), and runs grt-r29 and grt-revb-r21 began with it
       (-0.406 and -0.435 ns).
     - High
     - The round robin chooses one cycle ahead of the issue, into a
       one-hot register, and the choice issues in the next cycle if the
       entry is still a candidate and its list head's macro is not being
       written; otherwise the entry is chosen again. The entry chosen
       last is left out of the next choice. The macros' address and
       enable then start at that register, and the flags reach only the
       issue's validity. A replay reaches MATCH one cycle later than
       before, so the bound of a waiting read (specification 8.2,
       interface 4.3) is t + 10. Rev A's RTL and Rev B's alike: the
       patch drops T4's three cases and takes Rev A's unit.
     - ``make miter`` (proved in 602 s). Bench runs of both revisions;
       the re-arm sweep of row D2 moved with the replay's latency (see
       there). Trial grt-r30a (Rev A, four threads): no failing endpoint
       of the class, 82 failing endpoints with TNS -3.1 ns, worst the
       L2 valid into the ready (-0.54 ns), the next -0.12 ns. Not
       routed yet.
   * - T6
     - With T5 in place, the L2 valid into ``l2_req_ready`` led the clock
       tree and global routing of run r30 (-0.62 and -0.54 ns). Synthesis
       had folded the ready's select into the skid buffer's count, which
       stands beside MATCH, so the valid ran from the west pins to
       x = 1013 um and the result back to the ready register at
       x = 294 um.
     - Medium
     - The ready's next value is prepared for both values of the push,
       and the select by the valid stands in a unit of its own
       (``dir_ready``, mapped apart by ``SYNTH_UNITS``), a NAND and a
       multiplexer beside the register.
     - Bench runs of both revisions, ``make miter`` (proved in 733 s).
       Trial r31a (Rev A): placement +0.001 ns with no failing endpoint,
       clock tree -0.261 ns (TNS -1.3 ns) against -0.618 ns (TNS -4.2 ns)
       in r30, with no path of the class.

Power changes
=============

The power breakdown of release 1.2 (record *Power r1*) led to the changes
below. Row P1 changes the flow's clock tree and P2 the RTL of the
pending-request table, in Rev A's RTL and Rev B's patch alike. P2's
hazards were worked through the RTL and the specification together with
the change. No review independent of the change has been made yet, and
that review stays open. Row P3 records a trial that was not
taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree builder chose ``sg13g2_buf_16`` for every level, with 72
       dummy loads and 37 delay buffers of the same cell: 28.3 mW of
       Rev A's 91.0 mW on the workload, 17.9 mW of it the buffers' own
       internal power, while a leaf drives at most eight registers within
       60 um, about 40 fF.
     - Medium
     - Leaves of ``sg13g2_buf_4`` and trunks of ``sg13g2_buf_8``, no dummy
       loads (section 13.3). At the clock tree stage the tree draws
       14.9 mW and setup reads -0.094 ns against -0.111 ns.
     - Runs cts-p2 and cts-p6, record *Power r1*. Sign-off's clock
       checks on the routed database of the next release.
   * - P2
     - The link table's 896 flops (128 links of 7 bits) hold their value
       through a multiplexer and take a clock edge in every cycle, 5.4 mW
       on the workload, which writes no link. One gate in front of the
       whole table (run cts-p5) left the gated branch five levels deeper
       than the rest, and the tree builder lengthened every other branch to
       match: 19 levels and a mean register arrival of 2.778 ns against
       2.275 ns. Hazards worked: (a) a missed write: each group's enable is
       ``link_valid_q`` and the group's part of ``link_from_q``, registers
       that also qualify the write, so the latch holds the write's own
       condition through the low phase before the writing edge; the write
       condition stays inside the gated process. (b) Scan shift: each
       gate's test enable is ``scan_en`` (row D5), so the table's flops
       shift with their chains. (c) Reset: ``link_valid_q`` is 0 in reset and in the
       first cycle after it, so no edge reaches the table, which has no
       reset and is read only for slots that a link wrote, as before.
       (d) Set recovery and the scrubber write no link of their own; a
       scrub's request queues and links like any other. (e) The gated
       branches are clocked apart from ``link_from_q`` and ``link_to_q``,
       which feed them, and from the replay's registers, which read them.
     - Medium
     - Sixteen gates, one for each group of eight links (``g_links`` in
       ``dir_prt``), 56 flops each like a BLT entry's payload. The tree
       then has 14 levels and a mean arrival of 2.385 ns (run cts-p6). (e)
       is left to the flow's hold and setup repair and to sign-off's
       timing.
     - The bench's runs that queue requests behind busy lines (coverage
       reaches the table's write), coverage and mutants in CI,
       ``make miter`` on the new patch, runs cts-p5 and cts-p6.
   * - P3
     - Synthesis gates on every set of four or more flops with a shared
       enable (234 gates on 3,955 registers, copied per register group)
       saved 9.2 mW of register power at the clock tree stage, but the tree
       builder gave each gated net a root buffer and levels of its own,
       8 mW more, and the gates' test enable, free in the flow's
       constraints, fanned out to 567 gates.
     - Low
     - Not taken (``CLOCK_GATE_MIN`` = 0). The trial is open for a gated
       tree planned with its branches.
     - Runs cts-g1 and cts-g2, record *Power r1*.

Defects after release 1.2
=========================

Rows D1 to D10 are faults of the RTL found after release 1.2, each with a
case that fails at the ports and a cause traced through the RTL. All ten
are mended in Rev A's RTL and in Rev B's patch alike, and each case is a
test of the bench that fails before the mend and passes after it, on both
revisions: rows D1 to D5 on the RTL of commit d8c1c3d, rows D6 to D8,
which D1 to D5's mends left, on the RTL of commit ae6e215, and rows D9 and
D10 on the RTL of commit 4484910 (mended in commits 14c9e8d and 2a023c3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A line V with requests queued on its entry is moved by a rebuild from
       way 4 to way 0, since the rebuild writes the reported tags in the
       order their reports came. The entry still records way 4, so DECIDE
       masks way 4 and the released miss F takes way 0, line V, as its
       victim, while V's queued READ_SHARED R1 is admitted on its own
       entry without the victim-line check. R1 is granted EXCLUSIVE before
       the BACK_INVALIDATE of V has left the port, and two cores keep
       shared copies that the directory no longer lists.
     - High
     - The RECOVER probe clears the ways that the BLT records for the set,
       and each rebuild write of a tag records its way in the busy entry of
       that line: a line entry, or a set hold whose own request waits. The
       hold's way is cleared again when its own request leaves it
       (section 9.1, step 6; section 8, rule 2).
     - Bench test ``recovery_cases``, case ``case_busy_line_rebuild``: the
       scoreboard's grant and coherence checks on R1.
   * - D2
     - A released request of a draining set hold reaches DECIDE, finds an
       uncorrectable entry and re-arms the hold in the cycle in which the
       hold's list has just ended. ``hold_end`` frees the hold in that
       cycle, so the re-arm marks a free entry, the set is queued with it,
       and no set hold is in place. Later requests of the set are decided
       or start a second hold of the set, the set is recovered three times
       for two errors, and a RECOVER can race a transaction of its set.
     - High
     - A hold that DECIDE re-arms in the cycle neither ends by
       ``hold_end`` nor frees at the end of a transaction run on it
       (``rehold_here`` in ``dir_blt``). A new hold of a set always takes
       the request's own entry, which is not ending, so it needs no such
       term (section 9.2).
     - Bench test ``recovery_cases``, cases ``case_rearm_at_release``: a
       sweep of the acknowledge that lets X replay, twelve cycles wide,
       whose fifth and sixth steps meet the hold's end on the RTL of
       d8c1c3d; two recoveries, the error counts and the scoreboard. The
       ports do not show the hold's end, but the second RECOVER's entry
       shows its side: the first hold's entry where X re-armed that hold,
       another where X started a new one after it had freed. The test
       fails unless some step re-arms the first hold and a later one
       starts a new hold; with X one cycle later at each step, the last
       re-arm is then the one in the cycle in which the hold frees. The
       test does not check that step size. The sweep starts at delay 502,
       since the replay's choice ahead of its issue (row T5) moved the
       hold's release by about 100 cycles: steps 6 to 8 re-arm the first
       hold. Moved by twelve cycles either way (``+rearm_sweep_start``
       490 or 514), the sweep fails.
   * - D3
     - A REPORT that follows its core's last is merged into the rebuild:
       no protocol error is counted, and its tag gets an entry shared by
       that core.
     - Medium
     - The reply collector takes a report only from a core whose last flag
       has not been seen in this recovery; a later one is stray, protocol
       error 2 with the reply's entry and core (section 9.1, step 5).
     - Bench test ``recovery_cases``, case ``case_report_after_last``.
   * - D4
     - 1000 requests to 1000 lines, a random 10% of them probing the owner,
       are accepted in 1019 to 1026 cycles, and at 30% in 1103 to 1107.
       MATCH admitted a request only while eight of the nine grant places
       were not all reserved, and an acknowledged grant that falls due with
       a grant of a request without probes leaves the grant port one grant
       behind until the next probed request's empty slot.
     - Medium
     - MATCH may take all nine grant places, and the grant arbiter moves an
       acknowledged grant only while at least two are free; such a grant
       waits in its entry until then (section 4.2). The derivation of
       section 4.2 is corrected.
     - Bench test ``probe_mix`` (random shares of 10, 30 and 50%, twice
       with new draws of 10 and 30%), and the workload's windows.
   * - D5
     - Every clock gate's test enable was ``scan_mode``, which is high in
       capture too, so the registers behind the 66 gates loaded their
       inputs on every capture clock, whatever their enables, and a stuck
       enable changed no captured bit.
     - Medium
     - The test enable is ``scan_en``, in the RTL's gates and in those
       that synthesis may add (section 12.3).
     - The scan check's capture cycle: a gated register whose enable is
       low must hold its value (``make scan-check``), and its bad input, a
       netlist with the test enables tied to ``scan_mode``
       (``make scan-check-bad``).
   * - D6
     - With D4's mend, 1000 requests of which a random 10 to 50% probe the
       owner were still accepted in 1001 cycles in some mixes. A place
       returns to MATCH's count one cycle after its transfer. In a cycle in
       which the arbiter moves a grant and MATCH takes a request while no
       grant left in the cycle before, the count goes from seven to nine,
       and in the next cycle MATCH finds no place although a grant leaves.
     - Medium
     - MATCH and the grant arbiter count the places that return in the
       cycle (the registered transfer and DECIDE's release) as free, for
       the probe places too; both terms come from flops (section 4.2).
     - Bench test ``probe_mix``: seven random mixes of 10, 20, 30 and 50%.
       Before the mend the 30% mix took 1001 cycles.
   * - D7
     - A probed request whose owner acknowledges while the grant port is
       stopped waits for a place, and behind it a stream of requests
       without probes keeps the count at eight or nine once the port is
       ready again: one request taken and one grant sent in every cycle.
       The grant waited for as long as the stream lasted (3000 cycles in
       the test).
     - Medium
     - Once a grant has waited 128 cycles for a place, DECIDE makes the
       grants that it would send at once wait in their BLT entries as
       acknowledged ones, so that the arbiter moves a waiting grant into
       each place that one of them leaves (section 4.2; this replaced a
       stop of new requests, row D9).
     - Bench test ``probe_mix``, part ``grant_wait_stream``: the grant
       must leave within 144 cycles of the port's ready while the stream
       goes on. It left after 133 (135 with the stop of row D9's cause).
   * - D8
     - A read R that closed a set waits for a way, takes one as a victim
       and writes an uncorrectable entry there, while its transaction runs
       on the set's hold entry. A replayed request then finds that entry
       and re-arms the hold. When R's grant is transferred, the end of the
       transaction freed the hold entry although it was held, so the next
       request of the set started a second hold, and the set was recovered
       twice for one error.
     - High
     - A hold entry that is held is kept at the end of a transaction run
       on it and by ``hold_end``, however long before the re-arm or the new
       hold came (``hold_kept`` in ``dir_blt``, section 9.2).
     - Bench test ``recovery_cases``, cases
       ``case_rearm_during_transaction`` on two sets and ways: one
       RECOVER, the error counts and the scoreboard.
   * - D9
     - 1000 requests to 1000 lines (line i in set i mod 256), each held
       exclusive by one core, with every ready high: the first k are
       READ_SHARED or READ_UNIQUE by another core, so each probes the
       owner, which acknowledges in the next cycle, and the rest are
       READ_SHARED by the owners, with no probe. With k = 4, 6, 8 or 12
       the 1000 were accepted in 1002 to 1004 cycles (k = 2: 1000). The
       first grants, acknowledged while the stream's grants hold every
       place, waited in their BLT entries for as long as the stream
       lasted; after 128 cycles D7's patience stopped new requests until
       the arbiter had moved one.
     - Medium
     - MATCH no longer stops new requests. While a grant has waited 128
       cycles (``grant_defer``), DECIDE makes the grants that it would
       send at once wait in their BLT entries as acknowledged ones
       (``grant_deferred``, which marks the entry one cycle after the
       decision, from registers), so that the arbiter moves a waiting
       grant into the place that each leaves; the wait passes on to later
       grants (section 4.2).
     - Bench test ``probe_mix``, part ``probe_head_window``: k = 2, 4, 6,
       8 and 12 must each take 1000 cycles. Before the mend k = 4 took
       1002 and k = 6, 8 and 12 took 1004; after it all take 1000, and
       D7's grant leaves after 133 cycles.
   * - D10
     - Twelve lines kept busy by held acknowledges, and line L held by
       core 7: T, a read of L whose DOWNGRADE core 7 holds back, and Q, a
       read of L queued behind T; then a stream of 100 reads of the busy
       lines, queued at one per cycle, and core 7 acknowledges 20 to 27
       cycles into it. For half of the start offsets Q's grant was valid
       79 to 85 cycles after T's grant transfer, just after the stream.
       The replay arbiter left the entry chosen in the last cycle out of
       the next choice whether or not it issued, so a lone candidate
       whose list head waited for its macro was chosen every other cycle,
       and each of its tries met a write to its own macro while the
       stream enqueued one request per cycle.
     - Medium
     - The choice leaves out only an entry that issues, which each
       entry's own flags tell, since the choice register is one-hot; an
       entry whose list head waits for its macro is chosen again
       (section 5).
     - Bench test ``replay_stream``, start offsets 20 to 27: Q's grant
       must be valid by t + 11. Before the mend it was valid at t + 79 to
       t + 85 for the even offsets; after it at t + 9 or t + 10 for all.
