==============================
Release history to release 1.2
==============================

This is the status text that the README carried at release 1.2 (commit
c9caf0b), kept here as written then, with its figures table left out
(those figures stand in the README's table and in ``runs/signoff.csv``).
Later changes are in the README and in the records of their runs.

Release 1.2 and its runs
========================

Release 1.2 is commit 3c8a45a: ``make signoff`` with no options, run from a
clean checkout of that commit with an empty build folder, rebuilt both
levels bit for bit as runs route-r15 and route-revb-r13 (the databases of
route-r14 and route-revb-r12 below), gave SIGNOFF PASS for ``dir_slice``
and for ``dir_slice_revb`` with the figures of the README's table (the sign-off
``record`` group compared them with ``runs/signoff.csv``), and ran the own
checks and the hand-off views (record ``runs/release-1.2.rst``). ``make
miter`` proved that commit's patch in 585 s. The table gives Rev A's
figures from run route-r12 of release 1.1 (commit 8de9bb7; ``make signoff SIGNOFF_OPTIONS=--record`` at
b0345eb gave SIGNOFF PASS for ``dir_slice`` and wrote ``runs/signoff.csv``)
and Rev B's from run route-revb-r12 (record ``runs/route-revb-r12.rst``).
Rev B is Rev A's RTL with ``eco/revb.patch``, laid out in Rev A's outline
with Rev A's pins. Both levels were built again from clean clones of commit
ac84fc8 by make at seven threads (runs route-r14 and route-revb-r11; the
flow and the patch are those of 15e6db6). Route-revb-r12 then rebuilt Rev
B's resize stage and the stages after it in the same clone at commit
2d3f605, with the clock arrival closing that this commit's
``eco/revb_flow.mk`` sets (``flow/skew_close.tcl``), from route-revb-r11's skew
stage database. ``signoff run`` ran on both levels in a clean clone of
3f5db95: SIGNOFF PASS for ``dir_slice_revb`` (30 checks passed, setup
+0.0435 ns, hold +0.0495 ns, 90.34 mW), and SIGNOFF PASS for
``dir_slice`` again on route-r14 (30 checks, setup +0.0107 ns, hold
+0.0436 ns, 90.62 mW; that run started at ac2542c, and only
``signoff/pending``'s Rev B row changed under it). Rev B's run was made
with ``--record``, which wrote its figures into
``runs/signoff.csv`` (check lines in ``runs/route-revb-r12-signoff.txt``). The
flow runs at seven threads (``NUM_THREADS``), the count of every recorded
run, so that ``make signoff`` with no options runs at that count. Rev A's cell count,
utilization, density and overflow are from route-r6's stages, Rev B's from
place-revb-r14 and grt-revb-r14.


Status
======

Rev A (``dir_slice``) is signed off (route-r12 and its rebuilds route-r13,
route-r14 and route-r15 of release 1.2, setup +0.011 ns, hold +0.044 ns). Its own checks pass but for the
measurement's starting utilization, 52.06% against 50% +-1, and the region
density at placement, which stand in ``signoff/pending`` after three
attempts each, and the four-state check on the RTL, which waits for a
simulator that compiles it. Run again on route-r13 (``make own-checks`` in
the clean clone of 74e9f26, whose check scripts are this commit's), they
gave the same: the scan check, the four-state check on the synthesized
and final netlists and the three bad inputs pass, and the measurement
passes 30 of its 33 figures, with the clock figures of route-r12 at every
corner. Run on route-r14 (``make own-checks`` in the clean clone of 4b6b352)
they gave the same again: scan check (eight chains, 955 shifts), the
four-state check on both netlists and the bad inputs pass, and the
measurement passes 30 of 33 (insertion 2.401 ns, skew 0.535 ns, SRAM lead
0.254 ns at the slow corner).

Rev B (``dir_slice_revb``) is signed off on run route-revb-r12, which
release 1.2's ``make signoff`` rebuilt bit for bit (route-revb-r13): setup
+0.0435 ns at the slow corner, hold +0.0495 ns at the fast corner,
workload power 90.34 mW (route-revb-r7 89.6 mW, route-revb-r9 107.1 mW),
static IR drop 0.21%, clock skew 0.468 ns in sign-off's clock group, and
every other group passing (``signoff run`` of 3f5db95 with ``--record``, 30
checks). Its own checks on route-revb-r12 (``make own-checks`` with Rev B's
settings in its clone): the scan check passes (eight chains, 976 shifts,
with the three new delay cells in them) and rejects its bad input; the
four-state check passes on the synthesized and final netlists, rejects
its bad input, and cannot build the RTL; the measurement passes 30 of its
33 figures (insertion 2.318 ns, skew 0.493 ns and SRAM lead 0.212 ns at
the slow corner; skew 0.338 ns and 0.254 ns at the typical and fast
corners), fails the three region densities listed in ``signoff/pending``,
and rejects its bad targets.

Closed since release 1.1:

- Release 1.2 (record ``runs/release-1.2.rst``): ``make signoff`` with no
  options ran in a clean clone of commit 3c8a45a in 5 h 30 min at seven
  threads, both layouts side by side (target ``layouts``). Every stage
  database of both levels is bit for bit that of route-r14 and
  route-revb-r12 (their GDS files differ only in their date records).
  ``signoff run`` gave SIGNOFF PASS for both levels (30 and
  31 checks; the ``record`` group found the figures of
  ``runs/signoff.csv``); the own checks passed or missed only as
  ``signoff/pending`` lists (the four-state check on the RTL, the
  measurement's three figures on each level, which make the target exit
  with status 2), and the hand-off check passed all 14 rows on each
  level. ``make miter`` proved that commit's patch in
  585 s and ``make miter-bad`` gave its counterexample (a second clean clone
  of 3c8a45a). ``signoff run --release`` gave SIGNOFF PASS on the same
  databases before (route-r14 and route-revb-r12, clean clone of 4b6b352:
  Rev A 30 checks, Rev B 31; ``runs/route-r14-release.txt``,
  ``runs/route-revb-r12-release.txt``), and Rev B's rows left
  ``signoff/pending`` at 3f5db95.
- Rev B's setup (run route-revb-r12, record ``runs/route-revb-r12.rst``):
  the resize stage of Rev B now ends with a clock arrival closing
  (``flow/skew_close.tcl``), which clocks the registers at the ends of the
  last misses later on the routed database, where the paths that they
  launch have the room: ``replay_request`` launches paths with 4.4 to
  5.0 ns of slack, and each ``match_lines`` register had more slack out
  than its read path from PRT macro 1 lacked. It added 64 narrow clock
  buffers, each placed at once on the free site nearest its register (at
  most 42.1 um away, against a stated limit of 50 um) and timed with an
  estimated wire, and three delay cells on scan inputs that held two
  registers back by hold; 88 nets were routed again with no violation.
  The flow's extraction went from -0.115 ns on 20 endpoints to
  +0.019 ns, and sign-off reads +0.0435 ns (from -0.0866 ns on 14
  endpoints), with hold +0.0495 ns and the clock within every limit
  (skew 0.493 ns, SRAM lead 0.212 ns at the slow corner). Rev A's stamps
  do not change (``SKEW_CLOSE`` unset).
- The hand-off views of both levels were built again from route-r14 and
  route-revb-r12 (``make handoff`` in the clean clone of ac2542c, which has
  this commit's hand-off scripts): the hand-off check passes all 14 rows
  on each level, and ``make handoff-check-bad`` rejects the mixed-corner
  library on its clock-to-output row. ``make miter`` proved the patch again
  in 597 s and ``make miter-bad`` gave its counterexample (same clone).
- Rev B routed with review rows T3 and T4 (run route-revb-r11): setup at
  sign-off from -0.423 ns on 438 endpoints (route-revb-r9) to -0.0866 ns
  on 14, hold +0.061 ns, and the clock skew at the slow corner within the
  limit (0.493 ns); the corrected estimate read its extraction within
  0.04 ns (global routing -0.225 ns, routed -0.187 ns).
- Both levels rebuilt by make from clean clones of ac84fc8 at seven
  threads repeated the recorded placement and global routing figures to
  the last digit (route-r14, route-revb-r11), and Rev B's first ECO round
  as well.
- One tolerance for the starting utilization, the measurement's: the
  floorplan check reads it from the measurement's targets (+-1). Rev B's
  53.91% meets it.
- The scan check's bad input accepts the trace's verdict of flops in no
  chain, which Rev B's final netlist gives for the moved scan input.

- Rev B's largest failing class at global routing, 846 endpoints from the
  recovery engine's ``write_q`` (TNS -289 ns): the scrubber's set no longer
  enters the busy-line table's line compare through a select that waits
  for the engine; it has a hold compare of its own (review row T3, run
  grt-revb-r12, record ``runs/grt-revb-r12.rst``).
- Rev B's PRT class, from the staged PRT write through the replay's
  list-head choice to the PRT macros (-0.591 ns), which three ECO rounds
  could not shorten (route-revb-r10): the choice is made for each case of
  the staged write and selected at the end (review row T4, run
  grt-revb-r13). Both changes are proved by ``make miter`` (497 s and
  487 s), and ``make miter-bad`` still gives its counterexample. Rev B's
  bench passes on both patches; coverage is 99.58% of lines and 98.88% of
  branches and mutants 29 of 30 and 19 of 20 in control logic on T4's
  patch (CI run of 15e6db6), 99.57%, 98.86%, 29 of 30 and 20 of 20 on
  T3's (CI run of e21d8f9).
- The estimate's layer fit checked on a Rev B extraction (route-revb-r10):
  worst slack within 0.004 ns, the extraction 0.097 ns better on average
  over 261 paths (record ``runs/grt-revb-r12.rst``).

- The 0.67 ns between the global-routing estimate and sign-off, on Rev A's
  placement (record ``runs/estimate-r1.rst``). There the estimate lost
  0.265 ns per path on average against the slow corner's extraction,
  0.18 ns of it in cell delay behind long nets, whose capacitance the
  kit's flow values put at 0.65 to 0.78 of the extraction: they give
  Metal5, where the long east-west runs lie, 0.086 fF/um against an
  extracted 0.181. ``make estimate-compare`` compares the two views term by
  term, and ``make estimate-rc`` fits the layer capacitance to the
  extraction (``flow/estimate_rc.tcl``). With the fit and a slow-corner
  factor of 1.2, the estimate of grt-r12 reads -0.736 ns against the
  extraction's -0.805 ns (before: -0.132 ns). Rev B takes it; Rev A keeps
  the kit's values, so that make rebuilds its signed-off database.
- Rev B's patch gives the scrubber's request and the recovery engine's
  arbitration states registers of their own, loaded with their next
  values (review rows T1 and T2), ``make miter`` proves it, and its bench,
  coverage (99.57%, 98.86%) and mutants (29 of 30, 20 of 20) pass. No failing
  path starts at the engine's state or the scrubber's ``waiting`` any
  longer, though the new registers themselves stayed far from MATCH.
- The setup repair on the global routes no longer leaves chains of
  dozens of buffers in one spot (``GRT_CHAIN_LIMIT``, Rev B).
- The flow's thread count is pinned at seven, in the Makefile and in CI.

Open:

- The clock arrival closing does not estimate the wire that a new
  buffer's input adds to the clock net ahead of it; on its first trial
  the registers left on such nets read 7 to 15 ps worse before routing
  than the extraction after it, and on this run the step read
  +0.006 ns before routing against +0.019 ns extracted. Its new buffers stand up to 42.1 um from
  their registers, since the rows around the read registers have almost
  no free sites. Review rows T1 and T2 stay open (their registers stayed
  far from MATCH), though no failing path starts at them; the PRT read
  registers were not moved to the macros' midpoint, which the closing
  made unnecessary for timing.
- The busy-line table's payload clock gates still drive their 45 flops
  through two levels of clock buffers, so that the tree clocks each gate
  0.6 to 0.77 ns before its flops (record ``runs/route-r6.rst``); no path
  through them fails on route-r14 or route-revb-r12, and they were not
  reworked.
- Grt-revb-r12 and grt-revb-r13 were routed although they did not meet
  the rule of zero overflow and 0 ns on the corrected estimate; their
  records give the reasons.
- Starting utilization of Rev A, 52.06% against 50% +-1, and region
  density at placement over 65% in the bar and lane channel 0 (and
  channel 2 in Rev B, route-revb-r11: bar 68.1%, channels 75.6% and
  72.1%), each listed in ``signoff/pending``.
- The four-state check cannot run on the RTL, which Icarus 13 does not
  compile; it passes on the synthesized and final netlists.
- Mutants that survive: the write clock of way 3 inverted, and a release
  term of BLT entry 22 that only victims use (design review table). No
  port-level test can see either. The draw of Rev B on 15e6db6's netlist
  has a new control survivor: ``victim_hold`` stuck at 0 where it sets
  ``is_victim``, so that the set hold of a scrub is also marked as a victim.
  By reading the RTL, the flag is read only through line matches, which
  leave holds out, and at a victim's last acknowledge, which a scrub's
  hold never gets since no request runs on it; so no bench run can see
  it. This is not proved: sign-off's own proof did not decide it, and no
  new test was written. A sequential miter of Rev B against Rev B with
  that mutant, the scrubber free (``make miter
  MITER_GOLD_LIST=build/revb/rtl/files.f MITER_REVB_LIST=<mutant
  copy>/files.f MITER_TIE= MITER_TIMEOUT=2700``, in the clean clone of
  4b6b352), timed out after 2,700 s with neither a proof nor a
  counterexample (its BMC reached 23 cycles); the same set-up with a
  control mutant at the ring's output valid gave a counterexample at
  cycle 5 in 2 s. ``make victim-hold`` then states the question as a
  property of Rev B alone (``tests/victim_hold/victim_hold_check.sv``,
  bound into the top): it marks each entry that a scrub's set hold takes,
  until the entry is allocated again, and asserts that neither read of
  the victim flag meets a marked entry; then the mutant's flag could reach
  no port. A victim allocation clears the entry's acknowledge count, so a
  set hold starts with none. The model holds ``scan_mode`` and ``scan_en``
  low (without that, a counterexample came through the grant queue's
  storage gates, which the scan mode opens) and leaves every other input
  and every SRAM read free; the initialization walk's state and the
  scrubber's enable and interval count are cut free, which only adds
  behaviours. ``make victim-hold`` did not decide it: time-out after
  1,800 s, with pdr at its frame 10 and bmc3 without a counterexample to
  cycle 17 (run from the working tree that became this commit). The
  induction step, run by hand from its counterexamples, led to the
  lemmas that the check asserts with the property (acknowledge counts
  loaded only into busy unmarked entries, the grants on their way and
  the grant credit count, the queue's pointers, victims, the pipeline's
  and the replay unit's entries); ``make victim-hold-induction`` at depth 3
  still fails (after 90 s its counterexample sets ``bad_pending``), so the set is not inductive, and
  one of its counterexamples, a closed hold opened while its own replay
  is on its way, was not settled as unreachable or real. ``make
  victim-hold-bad`` removes the hold term from the line compares and gets
  a counterexample that sets ``bad_match`` at cycle 8 in 2 s. The mutant
  stays undecided.
- Review row R21 (a request for a victim line holds the skid buffer).
- The legalisation and rerouting block of ``flow/skew.tcl`` repeats that of
  ``flow/eco.tcl``, and ``flow/skew_close.tcl`` repeats it once more.
- The estimate's fast-corner factor (0.93) is the extraction's and was not
  measured against hold.

Release 1.1 (commit 8de9bb7) holds both revisions built by ``make
signoff`` from a clean checkout to GDS, their hand-off views with the
hand-off check passing every row, and the miter proved. Its closed items
are listed in that commit's README: Rev A's setup by the skew and resize
stages, the SRAM clock lead, the documents and models, review row R22,
repeatable synthesis, the turned-way floorplan, ``make signoff``, the way
outputs' capacitance, the flow's corner RC, Rev B's patch, bench,
coverage, mutants and layout, and the miter.
