# Sandfly-DIR directory slice

The directory slice is one of four coherence directory slices of a
radiation-tolerant eight-core processor. It tracks every L1 line that the
cores hold in its quarter of the address space, as an inclusive 8-way,
256-set directory of 64-byte lines with SEC-DED on every entry, and rebuilds a
set from the cores' reports when an entry cannot be corrected. It is
implemented in IHP SG13G2 at 133 MHz (`clk_mem`, 7.5 ns), with eight two-port
way macros, two pending-table macros and a register ring at 25 MHz. Rev A is
level `dir_slice`; Rev B, which adds a background scrubber in the same
outline, is level `dir_slice_revb`.

![Routed Rev A after its clock arrival ECO and last sizing round, run route-r12](runs/route-r12.png)

The picture shows run route-r12: the eight ways turned a quarter in a band
along the north edge, two ways around each of four lane channels that open
into the bar of logic below, the pending-table macros on the south edge,
the TopMetal1 straps, and the Metal5 wiring that crosses the ways.

## Targets and results

The table gives release 1.1 (tag `release-1.1`, commit 8de9bb7). Rev A's
figures come from run route-r12 and Rev B's from route-revb-r9 (record
`runs/route-r9.rst`), built by make from a clean clone of commit 13bd766 up
to detailed routing, with the skew stage at 0cbe1fe and the resize stage at
9c1a734; `make signoff SIGNOFF_OPTIONS=--record` at b0345eb gave **SIGNOFF
PASS for `dir_slice`** and SIGNOFF OPEN for `dir_slice_revb` (slack alone
open), and wrote `runs/signoff.csv`. Cell count, utilization, density and
overflow are from route-r6's and route-revb-r4's stages. Rev B is Rev A's
RTL with `eco/revb.patch`, laid out in Rev A's outline with Rev A's pins.
The flow runs at seven threads (`NUM_THREADS`), the count of every recorded
run, so `make signoff` with no options repeats them.

Since release 1.1, Rev B's patch and flow settings have changed (below), so
the repository's Rev B is no longer route-revb-r9's: its figures stop at
global routing, run grt-revb-r13 (record `runs/grt-revb-r13.rst`, commit
15e6db6). Rev A's RTL, settings and results are unchanged. Rebuilt by `make gds` from a clean clone of commit
74e9f26 at seven threads (run route-r13, record `runs/estimate-r1.rst`),
every stage repeated route-r12's figures to the last digit, and `signoff
run` with the configuration of commit b0c0bd2 gave **SIGNOFF PASS for
`dir_slice`** on it (30 checks passed, setup +0.0107 ns, hold +0.0436 ns,
90.6 mW). At later commits Rev A's placement, clock tree and global routing
were run again and gave the same figures; at commit e21d8f9 a clean clone
gave byte-identical netlist, placement and global routing databases
(record `runs/estimate-r1.rst`). Its later stages were not run again; their
scripts and settings are unchanged since 74e9f26.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | 1000, and 1000 with the fastest scrubbing | sign-off bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Cell count | about 31,000 (Rev B about 33,500) | 34,082 logic cells | 35,135 logic cells | synthesis, place-r20; place-revb-r4 |
| Starting utilization | 50% (Rev B about 54%) | 52.06% | 53.22% | place-r20; place-revb-r4 |
| Outline | about 3:2, long side east-west, fixed at RTL freeze | die 1879.20 x 1258.74 um (2,365,424 um2), core 1863.84 x 1243.62 um | the same | floorplan |
| Region density at placement | at most 65% | bar 65.7%, channels 36.2% to 72.0% | bar 66.5%, channels 37.1% to 71.3% | place-r20; place-revb-r4 |
| Global routing | no overflow | 0 | 0 | grt-r11; grt-revb-r4 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off, route-r12; route-revb-r9 |
| Antennas | none over the ratio | none | none | sign-off, route-r12; route-revb-r9 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | +0.011 ns | -0.423 ns (438 endpoints, TNS -32.9 ns) | sign-off, route-r12; route-revb-r9 |
| Hold, every corner | slack >= 0 | +0.044 ns | +0.020 ns | sign-off, route-r12; route-revb-r9 |
| Capacitance, slew, fanout, port buffers | within the limits | within the limits (way read data up to 53.1 fF of 64); ports buffered | within the limits | sign-off, route-r12; route-revb-r9 |
| Clock insertion, skew | at most 3.0 ns, within 0.6 ns | 2.401 ns, 0.535 ns (slow corner) | 2.690 ns, 0.803 ns (slow corner, over the limit) | make measure, route-r12; route-revb-r9 |
| SRAM clock lead | at most 0.3 ns early | 0.254 ns (slow corner) | 0.198 ns | make measure, route-r12; route-revb-r9 |
| Power, workload | | 90.6 mW | 107.1 mW | sign-off, route-r12; route-revb-r9 |
| Static IR drop | within 3% on each rail | 0.17% | 0.18% | sign-off, route-r12; route-revb-r9 |
| Sequential miter, scrubber disabled | proved | | proved (ABC dprove, 411 s, at commit 9e57bf0), and the patch of this commit in 404 s | make miter |
| Coverage | 90% of lines and branches | 99.34%, 98.46% | 99.56%, 98.85% | sign-off |
| Mutants | within the bars | 29 of 30, 19 of 20 in control logic | 29 of 30, 20 of 20 | sign-off |

## Status

Rev A (`dir_slice`) is signed off (route-r12 and its rebuild route-r13,
setup +0.011 ns, hold +0.044 ns). Its own checks pass but for the
measurement's starting utilization, 52.06% against 50% +-1, and the region
density at placement, which stand in `signoff/pending` after three
attempts each, and the four-state check on the RTL, which waits for a
simulator that compiles it. Run again on route-r13 (`make own-checks` in
the clean clone of 74e9f26, whose check scripts are this commit's), they
gave the same: the scan check, the four-state check on the synthesized
and final netlists and the three bad inputs pass, and the measurement
passes 30 of its 33 figures, with the clock figures of route-r12 at every
corner.

Rev B (`dir_slice_revb`) is not signed off. Its best routed database,
route-revb-r9 (patch of release 1.1), misses setup by 0.423 ns and the
clock skew limit at the slow corner (0.803 ns against 0.6 ns). The
global-routing estimate of the old flow read both levels about 0.67 ns
better than sign-off; corrected, it reads Rev B's extraction within
0.004 ns (route-revb-r10). Two changes of the patch at the causes of its
worst classes (review rows T3 and T4) took Rev B from -0.690 ns (TNS
-338.5 ns) to -0.225 ns (TNS -4.7 ns) at global routing on that estimate
(grt-revb-r13), better than Rev A's own -0.736 ns on the same estimate
before its ECO stages. Its routing and later stages (route-revb-r11) had
not finished at this commit, so Rev B has no routed figure with this
patch.

Closed since release 1.1:

- Rev B's largest failing class at global routing, 846 endpoints from the
  recovery engine's `write_q` (TNS -289 ns): the scrubber's set no longer
  enters the busy-line table's line compare through a select that waits
  for the engine; it has a hold compare of its own (review row T3, run
  grt-revb-r12, record `runs/grt-revb-r12.rst`).
- Rev B's PRT class, from the staged PRT write through the replay's
  list-head choice to the PRT macros (-0.591 ns), which three ECO rounds
  could not shorten (route-revb-r10): the choice is made for each case of
  the staged write and selected at the end (review row T4, run
  grt-revb-r13). Both changes are proved by `make miter` (497 s and
  487 s), and `make miter-bad` still gives its counterexample. Rev B's
  bench passes on both patches; coverage is 99.58% of lines and 98.88% of
  branches and mutants 29 of 30 and 19 of 20 in control logic on T4's
  patch (CI run of 15e6db6), 99.57%, 98.86%, 29 of 30 and 20 of 20 on
  T3's (CI run of e21d8f9).
- The estimate's layer fit checked on a Rev B extraction (route-revb-r10):
  worst slack within 0.004 ns, the extraction 0.097 ns better on average
  over 261 paths (record `runs/grt-revb-r12.rst`).

- The 0.67 ns between the global-routing estimate and sign-off, on Rev A's
  placement (record `runs/estimate-r1.rst`). There the estimate lost
  0.265 ns per path on average against the slow corner's extraction,
  0.18 ns of it in cell delay behind long nets, whose capacitance the
  kit's flow values put at 0.65 to 0.78 of the extraction: they give
  Metal5, where the long east-west runs lie, 0.086 fF/um against an
  extracted 0.181. `make estimate-compare` compares the two views term by
  term, and `make estimate-rc` fits the layer capacitance to the
  extraction (`flow/estimate_rc.tcl`). With the fit and a slow-corner
  factor of 1.2, the estimate of grt-r12 reads -0.736 ns against the
  extraction's -0.805 ns (before: -0.132 ns). Rev B takes it; Rev A keeps
  the kit's values, so that make rebuilds its signed-off database.
- Rev B's patch gives the scrubber's request and the recovery engine's
  arbitration states registers of their own, loaded with their next
  values (review rows T1 and T2), `make miter` proves it, and its bench,
  coverage (99.57%, 98.86%) and mutants (29 of 30, 20 of 20) pass. No failing
  path starts at the engine's state or the scrubber's `waiting` any
  longer, though the new registers themselves stayed far from MATCH.
- The setup repair on the global routes no longer leaves chains of
  dozens of buffers in one spot (`GRT_CHAIN_LIMIT`, Rev B).
- The flow's thread count is pinned at seven, in the Makefile and in CI.

Open:

- Rev B's setup (row `dir_slice_revb:slack` of `signoff/pending`): best
  routed -0.423 ns (route-revb-r9, release 1.1's patch); -0.225 ns at
  global routing with this commit's patch (grt-revb-r13, one gcell of
  overflow), not yet routed to the end. Its worst class is MATCH's
  one-cycle decision from the replay's and the skid buffer's selects to
  the entries' list heads, a path of Rev A's too. Grt-revb-r12 and
  grt-revb-r13 were routed although they did not meet the rule of zero
  overflow and 0 ns on the corrected estimate; their records give the
  reasons. Review rows T1 and T2 stay open (their registers stayed far
  from MATCH), though no failing path starts at them any longer.
- Rev B's clock skew at the slow corner in route-revb-r9, 0.803 ns against
  0.6 ns, and its workload power of 107.1 mW against 89.6 mW before its
  skew and resize stages.
- Starting utilization of Rev A, 52.06% against 50% +-1, and region
  density at placement over 65% in the bar and lane channel 0 (and
  channel 2 in Rev B), each listed in `signoff/pending`.
- The four-state check cannot run on the RTL, which Icarus 13 does not
  compile; it passes on the synthesized and final netlists.
- Mutants that survive: the write clock of way 3 inverted, and a release
  term of BLT entry 22 that only victims use (design review table). No
  port-level test can see either. The draw of Rev B on 15e6db6's netlist
  has a new control survivor: `victim_hold` stuck at 0 where it sets
  `is_victim`, so that the set hold of a scrub is also marked as a victim.
  By reading the RTL, the flag is read only through line matches, which
  leave holds out, and at a victim's last acknowledge, which a scrub's
  hold never gets since no request runs on it; so no bench run can see
  it. This is not proved: sign-off's own proof did not decide it, and no
  new test was written.
- Review row R21 (a request for a victim line holds the skid buffer).
- The legalisation and rerouting block of `flow/skew.tcl` repeats that of
  `flow/eco.tcl`.
- The estimate's fast-corner factor (0.93) is the extraction's and was not
  measured against hold.

Release 1.1 (tag `release-1.1`) holds both revisions built by `make
signoff` from a clean checkout to GDS, their hand-off views with the
hand-off check passing every row, and the miter proved. Its closed items
are listed in that commit's README: Rev A's setup by the skew and resize
stages, the SRAM clock lead, the documents and models, review row R22,
repeatable synthesis, the turned-way floorplan, `make signoff`, the way
outputs' capacitance, the flow's corner RC, Rev B's patch, bench,
coverage, mutants and layout, and the miter.

## Using the repository

The tools are those of the machine image: `yosys` (with `read_slang`),
`openroad`, `verilator`, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and
the sign-off command `signoff`, which the project needs and does not
contain. `make model` also needs Debian's `rumur` package, and the
four-state check Icarus Verilog (`iverilog`).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants of both levels, Rev A's flow through placement with its checks, and `signoff run --early` on Rev A's placed database and Rev B's synthesized netlist |
| `make signoff` | Every stage of both levels to GDS, the full `signoff run` of each (side by side), then the own checks of both levels with their bad inputs and the hand-off views (side by side), each with its log under `build/`; `SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv` |
| `make miter` | The sequential miter of Rev B against Rev A (about 8 minutes); `make miter-bad` runs it on the bad patch |
| `make handoff` | The hand-off views of both revisions from their final databases |
| `make revb-rtl`, `revb-tb` | Rev B's RTL and testbench, the patches of `eco/` applied to copies |
| `make revb-place` and the other `revb-` stages | Rev B's flow in Rev A's outline and pins |
| `make own-checks` | `scan-check`, `x-check` and `measure` with their `-bad` cases, on the final database |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `skew`, `resize`, `final`, `gds` | One flow stage each, from the previous stage's database (`skew`: the clock arrival ECO; `resize`: one more sizing round after it) |
| `make estimate-compare` | The global-route estimate of a placement against its extraction, term by term (`COMPARE_OUT`, default `build/flow/estimate`) |
| `make path-classes` | The failing setup endpoints of a global routing database by class of startpoint and endpoint, on its estimate (`COMPARE_GRT_DB`, `COMPARE_PATHS`) |
| `make estimate-rc` | The estimate's layer capacitance fitted to that extraction, written to `flow/estimate_rc.tcl` |
| `make model` | The Murphi models (outside CI, about 9 minutes) |

`.ci/run` runs `make ci` (about 20 minutes; a run of commit c702ca8 from a
clean clone with an empty HOME passed in 18 minutes, and the later commits
change documents only). `NUM_THREADS` is 7, the count
of the recorded runs, whose results repeat only at the same count.
`BLT_ENTRIES` (24 to 40) sets the busy-line table and defaults to 24. Build
results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the figures of both revisions, the design review table, the revision miter
and the protocol models record.
