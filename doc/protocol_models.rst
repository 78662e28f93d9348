=========================================
Directory slice protocol models
=========================================

The slice's coherence protocol and its request pipeline are checked by two
Murphi models with the explicit-state checker rumur, before the RTL of the
units that they cover is written. Both models are in ``model/`` and run with
``make -C model all``. The message model checks the exchange of requests,
grants, probes and replies between the slice and the cores. The pipeline
model checks the intake tables and the directory pipeline cycle by cycle.
For Rev B the pipeline model gains the background scrubber through a patch,
as the RTL of Rev B is made from that of Rev A, so the runs of Rev A stay as
they were. Each verifier is compiled with ``gcc -O2 -mcx16`` and runs on three threads.
Fields that a state does not use are left undefined, so that equal states
compare equal.

1 Results
=========

The table gives the size and outcome of each run. The figures are those of
the last run of ``make -C model all race starve stale rehold``.

=========================  ==================================  ==========  =========  ==============================
Run                        Configuration                       States      Time (s)   Result
=========================  ==================================  ==========  =========  ==============================
``message``                2 cores, 2 lines, 1 way             5,823,646   107        No error, liveness holds
``message_race``           as above, grant not ordered         26,559      0          Inclusion error, as expected
``pipeline``               2 lines, 1 way, 6 BLT, 4 PRT        11,584,187  236        No error
``pipeline_liveness``      as above with 2 PRT entries         77,295      4          No error, liveness holds
``pipeline_starve``        as ``pipeline``, set not closed     684,502     25         Order error, as expected
``pipeline_scrub``         as ``pipeline`` with scrubs and     921,718     73         No error, liveness holds
                           flipped bits, 2 PRT entries
``pipeline_scrub_ways``    2 ways, flipped bits only           3,410,517   85         No error
``pipeline_scrub_stale``   scrub without DECIDE forwarding     162,719     5          Data error, as expected
``pipeline_scrub_rehold``  scrub skip decided at MATCH only    127,183     4          Second set hold, as expected
=========================  ==================================  ==========  =========  ==============================

Every property below held in the runs marked "No error". The coverage points
listed in each section were all reached, and a point that is not reached
fails the run.

2 Message model
===============

2.1 Scope
---------

Two cores share two lines of one set, and the directory has one way, so a
miss to one line must evict the other. The L2 link carries requests in one
queue of two entries. Each core has one ordered channel from the slice,
which carries grants and probes (three entries), and one ordered reply
channel (three entries). A core keeps at most one request outstanding for
each line. It reads shared from invalid, reads unique from invalid or
shared, and drops a line at any time, after which it sends EVICT.

The directory is modelled as one transaction step per request, with a
busy-line entry for each line. A request to a busy line waits on that line's
list and is replayed, in order, when the line ends. A transaction ends when
its grant is sent. A victim's entry ends when every back-invalidation
acknowledge is in. An uncorrectable error can strike any way at any time
while no recovery is active, and the next request that reads the set starts
set recovery as the Directory slice interface and behaviour, section 5,
describes.

2.2 Properties
--------------

The model checks the following properties.

=============================  ==============================================================
Property                       Check
=============================  ==============================================================
Unexpected message             A grant without a request, a grant of the wrong kind, a
                               DOWNGRADE at a sharer, an acknowledge for an entry that waits
                               for none, and a report outside recovery are errors.
Single writer                  At most one core holds a line exclusive, and then no other
                               core holds it.
Inclusion                      A core holds a line only if its entry lists the core, or the
                               line's entry still waits for that core's acknowledge.
Exclusive holder recorded      A core holds a line exclusive only if the entry is exclusive
                               with that core, or the entry waits for its acknowledge.
Data source                    A grant with source 1 reaches only a core that holds the line.
Rebuild                        After a rebuild each entry lists every holder, and lists no
                               core that neither holds the line nor has an EVICT in flight.
                               At most one tag per way, and no conflicting reports.
Line order                     Grants of one line leave in the order that the requests
                               were accepted.
Progress                       From every state, a state without outstanding requests can
                               be reached (rumur liveness), and no state is stuck.
=============================  ==============================================================

Coverage points: victim back-invalidation, a miss that waits for a way,
recovery that waits for a busy line, a released request queued behind a
busy line, and the rebuild of an exclusive line.

2.3 Grant and probe order
-------------------------

The model has a switch that sends grants on a channel of their own, so that a
later probe can overtake a grant on its way to the core. ``make -C model
race`` builds this variant and passes only when the checker finds the error.
It finds the following trace in 11 steps, run on one thread.

1. Core 0 sends READ_SHARED for line A, then READ_SHARED for line B.
2. The slice grants A exclusive (the only way now holds A).
3. B misses and evicts A, so BACK_INVALIDATE A goes to core 0.
4. The probe reaches core 0 before the grant. Core 0 holds nothing and
   acknowledges.
5. The grant then arrives, and core 0 holds A exclusive.
6. The acknowledge ends A's victim entry. Core 0 holds A, and no entry lists
   it.

With a DOWNGRADE instead of the back-invalidation, the same reordering gives
two exclusive holders. The system requirement that a grant reaches its core
before any later probe removes both traces, and the ordered model shows no
error.

2.4 Decisions
-------------

The following rules had to be decided while the model was written.

- The directory keeps at most one busy-line entry per line. A request to a
  victim line waits on the victim's entry and, once the acknowledges are in,
  finds no entry.
- A read miss that finds no way keeps its own entry, so later requests to
  its line queue behind it, and it tries again when a way can be taken. It
  never joins another line's list, which would let a later request to its
  own line pass it.
- When recovery starts, the held list receives the request that found the
  error, then its own followers, then every request that had not passed
  DECIDE (with its followers), then the lists of lines still in flight, and
  last any requests still held from an earlier recovery. Order within each
  line is kept, and the order between lines is free.
- Released requests match line entries only. Each takes its own entry or
  queues behind its line. The set stays held until the held list is empty,
  and requests that arrive meanwhile join the held list.
- A core reports the lines that it holds when the RECOVER probe arrives.
  Grants of the set have all reached it by then, because recovery waits for
  every transaction of the set and the grant precedes the probe on the
  core's channel. A line whose EVICT is still in flight is not reported.
- A DOWNGRADE can find its core exclusive or invalid (dropped, EVICT in
  flight), never shared.
- A core takes a message only when its reply channel has room for two
  replies, since RECOVER can need one report per line.

2.5 Limits
----------

The model leaves out more than one set (and so the order between recoveries
of different sets), more than one outstanding request per core and line,
back-pressure of the L2 grant queue apart from channel capacity, reserved
opcodes and reply kinds, correctable errors, resets and all timing. A grant
is taken to reach the core's channel when it is transferred on the L2 link.

3 Pipeline model
================

3.1 Scope
---------

The model advances the whole slice by one clock cycle per step. Two lines
share one set with one way. The pipeline has the stages IN, MATCH, READ,
CHECK, DECIDE and OUT of the Directory slice specification, section 5. The
tables are at the smallest size at which requests collide, as the table
lists.

=================  ==============  =====================================================
Table              Model           Note
=================  ==============  =====================================================
Busy-line table    6 entries       Entries are counted, one per line and one set hold
Pending table      2 macros x 2    Explicit entries with next pointers and a free list
Staging queue      4 entries       As planned
Grant queue        3 entries       Reserved at MATCH, filled from grant-pending entries
Probe queue        --              The probe port is held ready
=================  ==============  =====================================================

A read that finds no way closes the set, as the Directory slice
specification, section 8.1, describes, and both lines are in that set.

In each cycle the environment may send one request (read or evict, to either
line) and one further event: an acknowledge group for a line, the last
recovery report, a grant taken by the L2, or an uncorrectable error in way 0.
A read that hits always probes, and an evict that hits empties the entry, so
that both short and long transactions occur. The way array is written at
OUT, and a read of the way being written in the same cycle gives undefined
data.

3.2 Properties
--------------

The model checks the following properties.

=============================  ==============================================================
Property                       Check
=============================  ==============================================================
Forwarding                     The entry that DECIDE uses equals the architectural entry,
                               and undefined read data never reach DECIDE.
Line order                     Each request counts the open requests to its line ahead of
                               it. A grant is sent only with a count of 0.
One transaction per line       An entry is allocated only for a line that has none.
Victim never busy              A victim's entry is allocated from a free line, so a busy
                               line, or one in MATCH, READ or CHECK, is never evicted.
Table consistency              Free busy-line entries plus used entries equal the table
                               size. Every used pending entry is on exactly one list, and
                               no free entry is. No list hangs on a free entry.
Spare entries                  Free busy-line entries are never fewer than the spares held
                               by requests between MATCH and DECIDE.
Progress                       No state is stuck. From every state a state with empty
                               tables can be reached (liveness, on the smaller pending
                               table).
Wait for a way                 No request accepted while a read waits for a way is granted
                               before that read has taken its way. Together with progress,
                               this bounds the wait by the requests accepted before.
=============================  ==============================================================

Coverage points: two new lines in flight, a read that collides with a
write, a victim back-invalidation, a miss that waits for a way, a replay, a
set hold with a line in flight, a release queued behind a busy line, a full
pending table, the busy-line table at its admission limit, a waiting read
with a later request held, a closed hold that drains its list, a draining
hold closed again, a releasing recovery hold closed, and the list of a closed
hold kept aside at a recovery.

The variant ``make -C model starve`` builds the model with the set left open
and passes only when the checker finds the order error. It finds it in 15
steps, on one thread. A read of A takes the only way, and a read of B then
waits for it, with two more reads of B queued on B's entry. A's grant is
taken, and B tries again, but an EVICT of A that was accepted while B waited
has entered the pipeline ahead of the retry and keeps A busy, so it is
granted while B still waits. The environment can repeat this without end.

3.3 Counterexamples
-------------------

The first versions of the model failed four times on rules of the plan, and
twice more when the close of a set for a waiting read was added (review row
R22). Each case is given with its trace and the rule that now stands.

**Retry passes its own follower.** Line A waits for a way (the only way holds
B, whose grant is held by ``l2_grant_ready`` low), and the miss was written
to the head of A's list through the staging queue. An EVICT of A that had
queued earlier was already linked in the pending table. B's grant is taken,
A's retry reads the head of its list and gets the EVICT, which is granted
before the read. Rule: a request that finds no way stays in its own
busy-line entry, which already holds kind, requester and L2 tag, and retries
from there. A pending-table entry is taken and linked at enqueue, and only
its payload passes through the staging queue. A replay waits until the
payload of the head entry is written.

**Held request blocks its own relief.** The pending table is full with
requests for line A, and a new request for A waits in MATCH for a free
pending entry. A's transaction ends, and its replay, which would free an
entry, cannot enter MATCH. Nothing moves again. Rule: a new request or a
release enters MATCH only when the counts would admit a new line (pending
and staging room, free entries, grant queue). Until then it stays in IN, and
replays enter first.

**Park without a pending entry.** A request that waits for a way retries,
and its DECIDE finds an uncorrectable entry. It must park on the set hold,
but every pending entry holds followers of its line. Rule: every request
between MATCH and DECIDE, and every request that waits for a way, holds a
claim on one staging entry and one pending entry. A new request or release
is admitted only with room for all claims and its own. A release counts the
pending entry that its read frees.

**Set hold overtaken at MATCH.** B's DECIDE finds an uncorrectable entry and
starts the set hold. A replay of line A is in CHECK, one cycle behind. In the
next cycle a new EVICT of A meets the set hold in MATCH and joins the held
list, and in the same cycle the older replay parks at DECIDE, behind it. The
EVICT is granted first. The case needs six busy-line entries, since with
five the admission rule never lets the new request in. Rule: while a set is
held, a new request stays in IN until no request is between READ and DECIDE,
so that the requests that are still to park join the held list first.

**Waiting read masked by a held request.** A read of A waits for the only
way, which holds B, and the set is closed. B's grant is taken while A's
retry is between MATCH and DECIDE, and a new read of B is in MATCH, where it
joins the held list. A's retry finds the way masked by that read, so A waits
again. No transaction is left to end and wake it, and the held read cannot
be released while A waits. Rule: a request at MATCH masks a victim only if it
enters READ in that cycle. One that is queued, or waits in MATCH, meets the
victim's entry when it is tried again. The RTL masks every request at MATCH.
With eight ways, at most three masks of a waiting read are ones that no later
end clears (Directory slice specification, section 8.2), so the RTL is always
woken again, but the model with one way would not be.

**Closed list overtaken at a recovery.** A read of B waits for the way, which
holds A, and B's entry has become the closed hold. A replay of EVICT A is in
the pipeline, and a new EVICT A joins the held list. The replay then finds an
uncorrectable entry, and the recovery of the plan parks it at the end of the
held list, behind the newer EVICT, which is granted first. Rule: when a
recovery starts while a closed hold holds requests, they are kept aside and
join the held list once the requests of the set before DECIDE have parked,
and new requests stay in IN until then. The RTL keeps a parked request in its
own entry and relinks released requests behind it (review row R16), so the
order of its held list does not matter there.

3.4 Decisions
-------------

The following rules had to be decided while the model was written, in
addition to those of section 3.3.

- MATCH sees the tables as they stand at the start of the cycle. An entry
  allocated at DECIDE is seen by MATCH in the next cycle. A transaction that
  ends in the cycle in which MATCH queues a request on its line sees that
  request, and hands the entry over instead of freeing it.
- A new request or a release needs free entries at least equal to the spares
  held plus three (its own entry, its own spare and the entry kept for the
  victims of replays). A replay needs the spares held plus one.
- A lane corrects the data read one cycle earlier with the write of the
  previous cycle and then with the write at OUT. DECIDE applies the write at
  OUT, which is the update of the request one stage ahead. Older writes have
  reached the array before the read.
- At a set hold, lines past DECIDE keep their entries and their lists move to
  the held list. Entries that wait for a way or for a replay are freed, and
  their requests move first. Requests still before DECIDE park at DECIDE,
  each followed by its own list.
- The RECOVER probe enters the pipeline when no line entry is in use and no
  request is between READ and DECIDE. The rebuild writes pass through the
  DECIDE update path, one way per cycle, and the release starts after the
  last one.
- A read that finds no way closes the set. Without a set hold, its own entry
  becomes one and its list moves to the held list. The read waits in the
  entry, then runs its transaction on it, and after its grant the entry
  releases the held list until it is empty. With a set hold being released,
  that hold is closed instead. A closed hold takes new requests and releases
  none, and it opens when the waiting read takes its way.
- A recovery that starts while a read waits moves the read to the held list
  by the plan's rule, so the read no longer waits and the set opens.

3.5 Limits
----------

The model has one way, so the three-request mask of victim choice is met
only by the lines of one or two requests in flight; with six entries the
admission rule lets at most two new lines be in flight. Coherence states,
presence and acknowledge counts are reduced to one acknowledge group per
entry, the probe port is always ready, the recovery reports come as one
event and rebuild the architectural entries, and errors are injected only
into way 0 while it is valid and no recovery is active. With two lines at
most three of the six entries are used, so the case in which every entry has
a queued request and only the entry kept for replays' victims is free is not
reached; the admission rule that keeps it is in the model. Correctable
errors, write-back of corrected entries, initialization and resets are left
out. Liveness is proved with two pending entries, because the proof on the
full model does not finish within five minutes.

With one way and two lines, at most one read waits for a way at a time, so
the rule that the set opens only when the last waiting read has a way is met
with a single read. The wait is checked as an order, not as a count of
transaction ends, which the specification derives (section 8.2). The
recovery of a closed set follows the plan's rule, so the RTL's recovery of a
closed set, in which the waiting reads stay in their entries and the hold
stays closed, is reasoned in the specification and not checked here.

4 Pipeline model with the scrubber
==================================

4.1 Scope
---------

The scrubber of Rev B is added to the pipeline model by the patch
``model/pipeline_scrub.patch``, which ``make -C model scrub`` applies to
``pipeline.m`` without fuzz. A hunk that no longer applies stops the target,
so a change of the model without scrubs must be carried into the patch.

A scrub is an item of its own kind in MATCH, READ, CHECK and DECIDE, through
the same read, forwarding and update paths as a request, as the Directory
slice specification, section 17, describes. After the result of its last
scrub, which reaches it one cycle after DECIDE, the scrubber waits an
interval of any length, zero included. It then takes MATCH in the first
cycle that replays, releases, recovery operations and new requests leave
empty, under the admission rule of a new line. The scrub holds a spare
entry from MATCH to DECIDE and no grant place. At DECIDE it takes the first
outcome that applies.

1. A set with a hold, matched at MATCH or in place at DECIDE, is skipped.
2. An uncorrectable entry turns the spare into the set hold and starts the
   recovery, which then runs as one started by a request.
3. The lowest corrected way from the first way on is rewritten through the
   update broadcast, and the next scrub starts after it if another
   corrected way lies above.
4. Otherwise nothing is written.

The model without scrubs has uncorrectable errors only. This one adds a
flipped bit, which a lane corrects. In any cycle one valid way can take a
flipped bit, or while no recovery is active an uncorrectable error, which
can also strike a way that already has a flipped bit. Every write stores a
re-encoded entry and clears both. A request that is decided and writes no way writes the
lowest corrected way back, as with CONTROL bit 0 at its reset value.

The table gives the two configurations. The other sizes are those of
section 3.1.

=========================  ==================================================================
Run                        Configuration
=========================  ==================================================================
``pipeline_scrub``         One way, pending table of 2 macros x 1 entry, every event,
                           safety and liveness in one run
``pipeline_scrub_ways``    Two ways, the same pending table, flipped bits only, safety only
=========================  ==================================================================

With four pending entries the one-way run does not finish within five
minutes: stopped at 300 s, it had explored 16.3 million states, with 1.8
million more queued and no error found. With uncorrectable errors, the
two-way run had explored 11.2 million states after 296 s without finishing.

4.2 Properties
--------------

The properties of section 3.2 are checked as before, with scrubs mixed in,
and the table gives those added for the scrubber.

=============================  ==============================================================
Property                       Check
=============================  ==============================================================
Rewrite                        A way that a scrub rewrites carries the architectural entry,
                               the newest update of that way, as its corrected value.
Array                          Once its write is in, every way holds the architectural entry
                               or an uncorrectable one, so no write has put back an older
                               entry.
One set hold                   A scrub starts a hold only in a set that has none.
One scrub                      At most one scrub is between MATCH and its result.
Admission                      A scrub in MATCH meets the rule of a new line.
Progress                       From every state a state with empty tables can be reached,
                               with the scrubber still running.
=============================  ==============================================================

Coverage points of the one-way run, besides those of section 3.2: a request
that decides on a corrected entry, a rewrite, a scrub whose corrected way is
written by the item one stage ahead, a recovery started by a scrub, one
started with a line in flight, a request that parks behind it, a scrub
skipped in a closed set and in a recovery, a scrub that meets a hold made
after its MATCH, and a new line kept in IN by a scrub's spare. The two-way
run adds a rewrite beside the way that the item ahead writes and a scrub
that takes its set again from the next way. Three points of section 3.2
need four pending entries and are left to the run ``pipeline``: a release
queued behind a busy line, a draining block hold closed again, and a
releasing recovery hold closed.

4.3 Counterexamples
-------------------

With the rules of the specification the model finds no error. Each of the
two rules below was switched off in turn, and ``make -C model stale`` and
``make -C model rehold`` pass only when the checker finds the error. Both
traces take 11 steps, run on one thread.

**Rewrite over the update ahead.** A read of A fills the only way, and its
grant is queued. A read of B follows, and the scrub enters MATCH one cycle
behind it. One bit of A's entry flips after B has read the way and before
the scrub reads it. A's grant is taken, so B evicts A and fills the way with
B, one stage ahead of the scrub. A scrub that takes its corrected ways from
the lane results, without DECIDE's forwarding, finds A corrected and writes
A over B. Rule: a way that the item one stage ahead writes is taken from
DECIDE's forwarding and never counts as corrected (see the specification,
section 17.3).

**Second hold behind a close.** A read of A fills the only way and its grant
is held, and a second read of A queues on A's entry. A read of B follows,
and the scrub enters MATCH one cycle behind it. An uncorrectable error hits
the way after B has read it and before the scrub reads it. B finds the only
way busy, waits for a way and closes the set. One cycle later the scrub,
which matched no hold at MATCH, finds the uncorrectable entry and would turn
its spare into a second hold of the closed set. Rule: a scrub skips a set
whose hold is in place at DECIDE, one made while the scrub was between MATCH
and DECIDE included (specification, section 17.1).

In the RTL an error reaches an entry only with a write. The upset between
the two reads of each trace is then the error injected into the write of the
item one stage ahead of the first read, which that read does not see and the
scrub does (section 5.2).

A third variant, in which only the hold in place at DECIDE skips a scrub,
was run once and found no error (925,164 states, 79 s). The match kept from
MATCH therefore adds skips, which are safe, and no safety.

4.4 Decisions
-------------

The following rules had to be decided while the scrubber was added.

- A scrub takes MATCH in any cycle that the arbitration leaves empty,
  including one in which a replay is due but its payload is not yet written,
  or a release is not admitted. The replay then enters one cycle later.
- A scrub between READ and DECIDE does not hold up the RECOVER probe, which
  waits for requests only. The scrub then meets the hold and is skipped.
- The set hold of a scrub is its spare, taken at DECIDE through the same
  recovery start as a request's, which has no request of its own to park.
  The recovery then follows the rule of the plan, as in section 3.4.
- Only a request that is decided writes a corrected way back: a hit, an
  evict, a fill, or a miss that waits for a way. A request that parks or
  starts a recovery writes nothing.
- Errors strike a valid way in any cycle, not only with a write. This
  includes the injection of the RTL, whose effect at the lanes is an error
  that the item one stage behind the write does not see.

4.5 Limits
----------

The limits of section 3.5 apply. The pending table has two entries, so the
three coverage points named in section 4.2 are reached only without scrubs.
The model has one set, so the walk over the sets, a full hold queue
(outcome 3 of the specification's table) and scrubs of other sets are left
out, and every scrub is of the same set. The first-way walk, and a rewrite
beside the way that the item ahead writes, are reached only in the two-way
run, which has no full set and so no victims, waits, closes, uncorrectable
errors or recoveries. A re-armed hold is not reached, because uncorrectable
errors come only while no recovery is active. The scrubber's registers,
counters, logs, enable and reset are left out, CONTROL bit 0 stays set, and
state 3 is not modelled. A new line that a scrub's spare keeps in IN is
reached, but the bound of four cycles is not counted.

5 Directed tests
================

5.1 Rev A
---------

Each counterexample, and the race of section 2.3, gives a directed test of
the testbench. The table gives the sequence at the ports. Lines A, B and X
lie in one set S. Where a case needs an exact cycle alignment that depends on
the RTL's latencies, the test sweeps the named request over the cycles given.

===================================  ===========================================================================
Case                                 Sequence at the ports and expected outcome
===================================  ===========================================================================
Victim probe after the fill grant    ``l2_grant_ready`` low. Fill the eight ways of S with lines whose grants
                                     are held, the last one A for core 0. READ_SHARED B from core 1 misses.
                                     No BACK_INVALIDATE of A may appear on ``net_probe`` before A's grant is
                                     taken. Raise ``l2_grant_ready``: A's grant, then BACK_INVALIDATE A to
                                     core 0, then B's grant.
Retry passes its own follower        ``l2_grant_ready`` low. Eight lines of S granted and held. READ_SHARED X
                                     (no way), then EVICT X and READ_SHARED X. Raise ``l2_grant_ready``.
                                     Grants of X in acceptance order: EXCLUSIVE, EVICT_DONE, EXCLUSIVE.
Held request blocks its own relief   ``l2_grant_ready`` low. READ_UNIQUE A, then 128 further requests to A
                                     and one more. Raise ``l2_grant_ready``. Every request is granted in
                                     order, under a watchdog.
Park without a pending entry         ``l2_grant_ready`` low. Eight lines of S held, READ_SHARED X waits for a
                                     way, the pending table is filled with requests to X and to the held
                                     lines, and an uncorrectable error is armed on a way of S. Raise
                                     ``l2_grant_ready``. Recovery completes, every request is granted in
                                     order, under a watchdog.
Set hold overtaken at MATCH          Arm a two-bit error on S, way 0. ``l2_grant_ready`` low. READ_SHARED A
                                     (fills way 0 with the error), READ_SHARED A from another core (queued).
                                     Take A's grant so that the replay of the second A follows READ_SHARED B
                                     by one cycle. Send EVICT A from 0 to 4 cycles after B. In every run the
                                     grants of A follow acceptance order.
Waiting read masked by a held        Eight lines of S busy, each with a transaction that waits for an
request                              acknowledge. READ_SHARED X waits. Acknowledge the lines one at a time,
                                     each in the cycle in which a new request to that line is accepted.
                                     X is granted before every request accepted from its cycle 4 on, and
                                     within the bound of the interface, section 4.3.
Closed list overtaken at a           Arm a two-bit error on a way of S. Eight lines of S busy, READ_SHARED X
recovery                             waits, then EVICT A with a request of A still queued on A's line.
                                     Recovery completes, X and every request are granted, and the grants of
                                     A follow acceptance order.
===================================  ===========================================================================

5.2 Scrubber
------------

Each counterexample of section 4.3 gives a directed test of the Rev B
testbench, and a recovery started by a request just ahead of the scrub is
the plainer form of the second. All three use set 0, since the walk stands
at set 0 after ``rst_mem_n``, and prepare it with the scrubber disabled.
Lines are named by their 24-bit line address, with the tag in bits 23:8 and
the set in bits 7:0.

The scrub is brought behind a chosen request in the same way in each test.
The L2 sends a stream of READ_SHARED requests from core 4, one accepted at
every edge, to the lines of tag 1 in sets 1 to 255 in turn, so that each
line is idle again when it comes back. During the stream SCRUB_INTERVAL is
written with 1024 and SCRUB_CONTROL with 1, and SCRUB_STATUS is read until
bit 16 is set and bits 7:0 read 0. The stream then ends with the named
request, accepted at the edge that ends cycle 0, followed by k further
stream requests, after which ``l2_req_valid`` stays low. With every ready
high no MATCH cycle is free before, so the scrub is in MATCH in cycle
k + 2. Each test runs every k given and expects the same outcome for each.
SCRUB_STATUS is read back within 1024 cycles of the scrub, before the next
one.

The tests fit the runs of the Rev B testbench as further tests joined by
"+": ``scrub_forward`` to the run of ``scrub_correct``, and
``scrub_rehold`` and ``scrub_close`` to the run of ``scrub_recovery``. The
model runs ``pipeline_scrub`` check the rules that they test, and the runs
``pipeline_scrub_stale`` and ``pipeline_scrub_rehold`` give the traces.

**scrub_forward: rewrite over the update ahead.** The set is prepared as
follows.

1. READ_SHARED 0x000100 (A) from core 0 is granted EXCLUSIVE, source 0, and
   fills way 0.
2. INJECT_MASK is written with 0x00000001 and INJECT_TARGET with 0x80000000
   (set 0, way 0, armed).
3. READ_SHARED A from core 1 sends a DOWNGRADE to core 0, which
   acknowledges, and is granted SHARED, source 0. Its update, shared by
   cores 0 and 1, is stored with tag bit 0 inverted.

The named request is W, READ_SHARED A from core 2, and k runs from 0 to 4.
The table gives the cycles for k = 0.

=====  ======================================  ====================================================
Cycle  Ports                                   Pipeline
=====  ======================================  ====================================================
0      W accepted                              --
1      ``l2_req_valid`` low from here on       W in MATCH
2      --                                      Scrub of set 0 in MATCH
4      --                                      W at DECIDE finds A corrected in way 0, entry shared
                                               by cores 0, 1 and 2
5      --                                      Scrub at DECIDE takes way 0 from DECIDE's forwarding,
                                               finds nothing corrected and writes nothing. W's
                                               update is written on port B
6      W's grant valid: SHARED, source 0       --
=====  ======================================  ====================================================

With k from 1 to 3 the scrub takes way 0 from the lane forwarding of W's
write, and with k = 4 from the SRAM, both clean. W sends no probe.
Afterwards CORRECTED_COUNT reads 1, LAST_CORRECTED 0x80000000,
SCRUB_CORRECTED_COUNT 0, and SCRUB_STATUS bits 7:0 read 1 with bits 17:16
clear. SCRUB_CONTROL is then written with 0, and READ_UNIQUE A from core 3
sends one INVALIDATE with mask 0x07 and, after three acknowledges, is
granted EXCLUSIVE, source 0. A rewrite of the older entry shows as
SCRUB_CORRECTED_COUNT 1 and an INVALIDATE with mask 0x03.

**scrub_rehold: scrub behind a request that starts a recovery.** The set is
prepared as follows.

1. INJECT_MASK is written with 0x00000003 and INJECT_TARGET with 0x80000000.
2. READ_SHARED 0x000100 (A) from core 0 is granted EXCLUSIVE, source 0, and
   way 0 is stored with tag bits 0 and 1 inverted, so it is uncorrectable.

The named request is R, READ_SHARED 0x000200 (B) from core 1, and k runs
from 0 to 4. The table gives the cycles for k = 0.

=====  ======================================  ====================================================
Cycle  Ports                                   Pipeline
=====  ======================================  ====================================================
0      R accepted                              --
1      ``l2_req_valid`` low from here on       R in MATCH
2      --                                      Scrub of set 0 in MATCH, no hold of set 0
4      --                                      R at DECIDE finds way 0 uncorrectable, and its entry
                                               becomes the set hold of set 0
5      --                                      Scrub at DECIDE finds way 0 uncorrectable and set 0
                                               held, and is skipped
=====  ======================================  ====================================================

With k = 1 or 2 the scrub is still between MATCH and DECIDE when the hold
is made, and with k = 3 or 4 it matches the hold at MATCH. In every case one
RECOVER probe for set 0 follows, with mask 0xFF and an entry e. Core 0
reports tag 1 in state 2 and the other cores report none, each with entry e
and the last flag. After the rebuild R is released, takes an invalid way
and is granted EXCLUSIVE, source 0. Afterwards UNCORRECTABLE_COUNT and
RECOVERY_COUNT read 1, LAST_UNCORRECTABLE 0x80000000,
SCRUB_UNCORRECTABLE_COUNT 0, SCRUB_LAST_UNCORRECTABLE 0, and SCRUB_STATUS
bits 7:0 read 1. A second hold shows as a second RECOVER probe or as a
recovery that never ends, which the watchdog reports.

**scrub_close: scrub behind a read that closes its set.** This is the trace
of ``pipeline_scrub_rehold``, with the error injected into the write just
ahead of the closing read. The set is prepared as follows.

1. READ_SHARED of 0x000100 to 0x000700 (L0 to L6) and of 0x000800 (C), each
   from core 0, fill ways 0 to 7, each granted EXCLUSIVE, source 0.
2. Core 0 holds its acknowledges from here until step 5.
3. READ_UNIQUE of L0 to L6 from core 1 each send an INVALIDATE to core 0, so
   seven transactions of set 0 wait for an acknowledge.
4. INJECT_MASK is written with 0x00000003 and INJECT_TARGET with 0x80000700
   (set 0, way 7, armed).

The named requests are W, READ_UNIQUE C from core 2, accepted at the edge
that ends cycle -1, and X, READ_SHARED 0x000900 from core 3, accepted at the
edge that ends cycle 0. The k further requests follow X, so X stays exactly
one stage behind W, and k runs from 0 to 3. The table gives the cycles for
k = 0.

=====  ======================================  ====================================================
Cycle  Ports                                   Pipeline
=====  ======================================  ====================================================
-1     W accepted                              --
0      X accepted                              W in MATCH
1      ``l2_req_valid`` low from here on       X in MATCH
2      --                                      Scrub of set 0 in MATCH, no hold of set 0
3      --                                      W at DECIDE hits C in way 7, entry exclusive with
                                               core 2, INVALIDATE to core 0
4      --                                      W's update written on port B with tag bits 0 and 1
                                               inverted, and INJECT_TARGET bit 31 clears. X at
                                               DECIDE takes way 7 from DECIDE's forwarding, clean,
                                               finds all eight ways busy, waits for a way and
                                               closes set 0
5      --                                      Scrub at DECIDE takes way 7 from the lane forwarding
                                               of W's write, uncorrectable, finds set 0 closed and
                                               is skipped
6      W's INVALIDATE valid, mask 0x01         --
=====  ======================================  ====================================================

With k = 1 or 2 the scrub takes way 7 from the lane forwarding as well, and
with k = 3 it reads it from the SRAM and matches the closed hold at MATCH.
While core 0 holds its acknowledges no RECOVER probe is sent, SCRUB_STATUS
bits 7:0 read 1, and UNCORRECTABLE_COUNT and SCRUB_UNCORRECTABLE_COUNT read 0.
The test then continues as follows.

5. Core 0 sends its eight acknowledges, one every 20 cycles. After the first
   grant transfer X tries again, finds way 7 uncorrectable and starts the
   recovery of set 0, so UNCORRECTABLE_COUNT reads 1 and LAST_UNCORRECTABLE
   0x80000700.
6. After the last of the eight transactions of set 0 has ended, one RECOVER
   probe for set 0 is sent. Core 1 reports L0 to L6 in state 2, core 2
   reports C in state 2, and the other cores report none.
7. After the rebuild X is tried again, takes a victim way, whose line gets
   a BACK_INVALIDATE to its owner, and is granted EXCLUSIVE, source 0.

Every request is granted, the grants of each line follow acceptance order,
exactly one RECOVER probe is sent, and SCRUB_UNCORRECTABLE_COUNT reads 0 to
the end. A second hold shows as a second RECOVER probe or as a recovery
that never ends.
