# Sandfly-DIR directory slice

The directory slice is one of four coherence directory slices of a
radiation-tolerant eight-core processor. It tracks every L1 line that the
cores hold in its quarter of the address space, as an inclusive 8-way,
256-set directory of 64-byte lines with SEC-DED on every entry, and rebuilds
a set from the cores' reports when an entry cannot be corrected. It is
implemented in IHP SG13G2 at 133 MHz (`clk_mem`, 7.5 ns), with eight
two-port way macros, two pending-table macros and a register ring at 25 MHz.
Rev A is level `dir_slice`; Rev B, which adds a background scrubber in the
same outline, is level `dir_slice_revb`.

![Routed Rev A of release 1.2 (run route-r12)](runs/route-r12.png)

The ways stand turned in a band along the north edge, two around each of
four lane channels that open into the bar of logic below, with the
pending-table macros on the south edge.

## Targets and results

Release 1.2 is commit 3c8a45a: one `make signoff` with no options from a
clean checkout gave SIGNOFF PASS from the sign-off command for both levels
(runs route-r15 and route-revb-r13, record `runs/release-1.2.rst`, figures
in `runs/signoff.csv`). The project's own checks keep listed misses in
`signoff/pending` (starting utilization, region density at placement, the
four-state check of the RTL), so the design is not signed off. The table
gives release 1.2's figures.

Since then the main branch has changed the clock tree and the PRT's clock
gating for power (record `runs/power-r1.rst`), mended five RTL defects
(commit 97c0f64, design review rows D1 to D5), given the PRT's replay
arbiter copies of its own of the write registers (214ab3d), and taken
MATCH's selects off its compares: the new request and the replay request
now come from registers that are clear when not in use, and the L2 valid
only selects the registered ready (3a116d8, 0fe3beb and ae6e215, record
`runs/route-r26.rst`), mended three more faults of the grant places and
the set hold (ce6b402, design review rows D6 to D8), and moved the replay
arbiter's choice one cycle ahead of its issue, so that the PRT macros'
address and enable start at a register, and kept the L2 valid's select of
the ready beside the ready register (design review rows T5 and T6). It is
not signed off again yet, and the table below keeps release 1.2's figures.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | 1000 | sign-off bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Cell count | about 31,000 (Rev B about 33,500) | 34,082 logic cells | 36,050 logic cells | synthesis |
| Starting utilization | 50% (Rev B about 54%) | 52.06% (listed miss) | 53.91% | place-r20; place-revb-r14 |
| Outline | about 3:2, long side east-west | die 1879.20 x 1258.74 um | the same | floorplan |
| Region density at placement | at most 65% | bar 65.7%, channels up to 72.0% (listed miss) | bar 68.1%, channels up to 75.6% (listed miss) | place-r20; place-revb-r14 |
| Routing, DRC, LVS, antennas | clean | clean | clean | sign-off, route-r15; route-revb-r13 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | +0.011 ns | +0.043 ns | sign-off, route-r15; route-revb-r13 |
| Hold, every corner | slack >= 0 | +0.044 ns | +0.049 ns | sign-off, route-r15; route-revb-r13 |
| Clock insertion, skew, slow corner | at most 3.0 ns, within 0.6 ns | 2.401 ns, 0.535 ns | 2.318 ns, 0.493 ns | make measure, route-r12; route-revb-r12 |
| SRAM clock lead | at most 0.3 ns early | 0.254 ns | 0.212 ns | make measure, route-r12; route-revb-r12 |
| Static IR drop | within 3% on each rail | 0.17% | 0.21% | sign-off, route-r15; route-revb-r13 |
| Workload power, typical corner | | 90.62 mW | 90.34 mW | sign-off, route-r15; route-revb-r13 |
| Sequential miter, scrubber disabled | proved | | proved in 585 s | make miter, release 1.2 |
| Coverage, lines and branches | 90% | 99.34%, 98.46% | 99.58%, 98.88% | sign-off of 3f5db95 |
| Mutants | within the bars | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off of 3f5db95 |

## Status

Closed:

- Release 1.2 passes the sign-off command on both levels (commit 3c8a45a,
  tag `release-1.2`), with the miter proved and the hand-off views built
  and checked.
- Five RTL defects mended in Rev A's RTL and Rev B's patch (97c0f64): a
  busy line moved by a rebuild could be taken as a victim (D1), a re-arm
  in the cycle in which the hold's list ended freed the hold (D2), a
  report after a core's last was merged (D3), random shares of probed
  requests slowed acceptance below one per cycle (D4), and the clock gates'
  test enable was `scan_mode` (D5). Each case fails on the RTL before the
  mend and passes after it, on both revisions (bench tests
  `recovery_cases` and `probe_mix`, and the scan check's capture cycle).
  `make miter` proves the new patch (795 s at 214ab3d) and `make miter-bad`
  gives its counterexample.
- Three more faults mended in Rev A's RTL and Rev B's patch (ce6b402):
  MATCH and the grant arbiter now count the queue places that return in
  the cycle, so random mixes of probed requests run at 1000 requests in
  1000 cycles (D6); a grant that has waited 128 cycles for a place stops
  new requests until it is moved, so a stream cannot hold it back (D7);
  and a held set hold is kept when the transaction of the read that closed
  the set ends (D8). Each case fails on the RTL of ae6e215 and passes
  after the mend, on both revisions (bench tests `probe_mix` and
  `recovery_cases`). `make miter` proves the new patch (432 s) and
  `make miter-bad` gives its counterexample.
- The own checks judge each item by its own key against `signoff/pending`
  (`tests/pending.tcl`). On final-r28, the final database of ae6e215's RTL,
  `make own-checks` passed: scan and four-state checks, and every clock
  figure at every corner within its limit, beside the listed misses
  (record `runs/final-r28.rst`).
- Where the power goes (record `runs/power-r1.rst`), and the block's power
  at each corner in the integration notes.

Open:

- Layout and sign-off of the main branch, and with it the hand-off views
  and the release (records `runs/route-r26.rst`, `runs/final-r28.rst` and
  `runs/route-r29.rst`). No level of the current RTL (9db290d) has been
  signed off. Its Rev A (trial r31a, whose placement CI repeats bit for
  bit) reached global routing with one failing endpoint at -0.042 ns and
  no overflow, and detailed routing with no router or antenna violation
  at -0.112 ns (TNS -0.7 ns) on the flow's extraction, and its ECO
  rounds closed setup there (+0.001 ns, hold +0.021 ns, before round 3,
  which had nothing to repair). Its final database, final-r31a, meets
  setup (+0.031 ns) and hold (+0.031 ns) on the flow's extraction. The
  sign-off command has not run on it; `make measure` failed there on the
  slow-corner SRAM clock lead, 0.320 ns against 0.3 ns, with insertion
  (2.803 ns) and skew (0.538 ns) met. Its Rev B (revb-r23) meets setup at global
  routing (+0.022 ns, no overflow) and was not routed.
- The last final databases are of earlier RTL. Final-revb-r21 (Rev B of
  ce6b402, the mends of D6 to D8) failed the sign-off command only on
  setup, by 0.218 ns on 26 endpoints, all from PRT macro 1's read data into
  the replay request, on the record of release 1.2's figures, and on the
  frozen check, which needs Rev A's final database of the same run and
  could not start. DRC, LVS, antennas, the power grid, static IR drop
  (0.086%) and hold (+0.050 ns) passed, and workload power read 72.4 mW
  (`runs/final-revb-r21-signoff.txt`). Its own checks passed but for
  `make measure`, which failed on an unlisted row: the clock skew at the
  slow corner is 0.882 ns against 0.6 ns, between two PRT link registers
  behind the PRT's clock gates, with insertion at 2.991 ns. Final-r28 (Rev A of ae6e215) ends
  at -0.368 ns on the flow's extraction, led by the replay arbiter, which
  design review row T5 has since taken off the PRT macros' pins.
- The ECO stage stopped in its incremental global route (GRT-0116) in
  route-r24's first round and in the second rounds of route-r25 and
  route-revb-r17 (two units of overflow on one Metal2 cell in Rev A, whose
  cell was not found). Route-r28's rounds changed a fifth as many nets
  and all passed. Rev B's ECO rounds found no room to size in its bar, and
  one of its placements of ae6e215 failed to converge (place-revb-r19,
  GPL-1010 and DPL-0036).
- Detailed routing took 2 h 6 min (Rev A) and 3 h 2 min (Rev B) side by
  side in route-r24, and 69 min for route-r28; an ECO round took 66 min
  in eco-r25 and 24 min in eco-r28, and the resize and closing rounds of
  final-r28 19 and 10 min. A `make signoff` of both levels has not been
  timed on the current RTL, and did not fit in 5 h 30 min before.
- The re-arm sweep of `recovery_cases` checks that it reaches both sides
  of the hold's release, but assumes that each step moves the re-arm by
  one cycle (design review D2).
- Logic cells (+19.5% on Rev A, +16.3% on Rev B, the rebuild's tag
  compares of row D1 and the request registers), Rev B's starting
  utilization (55.16% against 54% +-1) and lane channel 1's density are
  listed misses, beside Rev A's starting utilization and the other
  densities; the four-state check cannot run on the RTL, which Icarus 13
  does not compile.
- Workload power at sign-off for release 1.3 (targets 72.5 and 72.3 mW)
  waits for the layout; final-revb-r21 read 72.4 mW. The sign-off groups
  of the current RTL catch 29 of 30 mutants on both levels and 19 of 20
  (Rev A) and 20 of 20 (Rev B) control mutants. Two survive: a way
  macro's write clock inverted (both levels), which the lanes' forwarding
  of newer updates hides at the ports, and Rev A's `busy[22]` stuck at 0
  in the release of held marks, which changes only the mark of a free
  entry, never read and set again at allocation. Both are equivalent by
  this reasoning, which no proof backs. Rev B's `victim_hold` property
  stays undecided (`make victim-hold`); review rows T1, T2, R21 and the
  independent review of P2 stay open. The history to release 1.2
  is in `runs/history.rst`.

## Using the repository

The tools are those of the machine image: `yosys` (with `read_slang`),
`openroad`, `verilator`, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and
the sign-off command `signoff`, which the project needs and does not
contain. `make model` also needs Debian's `rumur` package, and the
four-state check Icarus Verilog (`iverilog`).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants of both levels, Rev A's flow through placement with its checks, and `signoff run --early` on Rev A's placed database and Rev B's synthesized netlist |
| `make signoff` | About 5 h 30 min here for release 1.2, more now (see Status): every stage of both levels to GDS (target `layouts`: Rev A's floorplan, then both levels' flows side by side), the full `signoff run` of each (side by side), then the own checks of both levels with their bad inputs and the hand-off views (side by side), each with its log under `build/`; `SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv` |
| `make miter` | The sequential miter of Rev B against Rev A (about 8 minutes); `make miter-bad` runs it on the bad patch |
| `make victim-hold` | The property that Rev B's victim flag is never read in a scrub's set hold (ABC pdr and bmc3, 30-minute limit; undecided so far); `make victim-hold-bad` runs it on the bad patch, `make victim-hold-induction` runs the induction step alone and names the assertion that its counterexample breaks |
| `make handoff` | The hand-off views of both revisions from their final databases |
| `make revb-rtl`, `revb-tb` | Rev B's RTL and testbench, the patches of `eco/` applied to copies |
| `make revb-place` and the other `revb-` stages | Rev B's flow in Rev A's outline and pins |
| `make own-checks` | `scan-check` (chains shifted, and one capture in which gated registers with a low enable hold), `x-check` and `measure` with their `-bad` cases, on the final database, each item judged by its key against `signoff/pending` |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `skew`, `resize`, `final`, `gds` | One flow stage each, from the previous stage's database (`skew`: the clock arrival ECO; `resize`: one more sizing round after it, and with `SKEW_CLOSE` set, as it is by default, the clock arrival closing of the last misses) |
| `make estimate-compare` | The global-route estimate of a placement against its extraction, term by term (`COMPARE_OUT`, default `build/flow/estimate`) |
| `make path-classes` | The failing setup endpoints of a global routing database by class of startpoint and endpoint, on its estimate (`COMPARE_GRT_DB`, `COMPARE_PATHS`) |
| `make estimate-rc` | The estimate's layer capacitance fitted to that extraction, written to `flow/estimate_rc.tcl` |
| `make power` | A stage database's workload power by cell group and unit (`POWER_DB`, `POWER_SPEF`, `POWER_ACTIVITY`: sign-off's activity file or a SAIF) |
| `make activity` | The workload run on a synthesized netlist, written as SAIF for `make power` |
| `make clock-levels` | The `clk_mem` tree of a stage database by level (`LEVELS_DB`) |
| `make model` | The Murphi models (outside CI, about 9 minutes) |

`.ci/run` runs `make ci` (about 20 to 30 minutes). `NUM_THREADS` is 7, the count
of the recorded runs, whose results repeat only at the same count.
`BLT_ENTRIES` (24 to 40) sets the busy-line table and defaults to 24. Build
results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the figures of both revisions, the design review table, the revision miter
and the protocol models record. `runs/` holds the run table
(`runs/README.rst`), the records of the runs that decided something, and
the release history (`runs/history.rst`).
