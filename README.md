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

![Routed Rev A, final-r36 (2a023c3's RTL and flow)](runs/final-r36.png)

The ways stand turned in a band along the north edge, two around each of
four lane channels that open into the bar of logic below, with the
pending-table macros on the south edge.

## Targets and results

The RTL is that of 2a023c3: the mends of design review rows D1 to D10 and
the restructures of rows T5 and T6. Both levels were laid out by `make
signoff SIGNOFF_OPTIONS=--record` in a clean clone of 2a023c3 with an empty
`HOME` (runs route-r36 and route-revb-r27); the record is
`runs/route-r35.rst`. Main's flow differs from 2a023c3's only in the scan
stitching (05f638b), which gives Rev A the same chains.

- Rev A passes the sign-off command: final-r36, SIGNOFF PASS (28 checks;
  the lock is N/A outside the project's home; output
  `runs/route-r36-signoff.txt`, figures recorded in `runs/signoff.csv`).
  Its own checks fail one item pair: `make measure` on final-r36 reads the
  clock insertion at the slow corner 3.008 ns against 3.0 ns and the skew
  0.634 ns against 0.6 ns (see Status).
- Rev B is not signed off: route-revb-r27 reads SIGNOFF FAIL (output
  `runs/route-revb-r27-signoff.txt`). Its clock slew now passes (82.25 ps
  at worst at the sign-off's clock pins; the check asked for the removal of
  the two pending rows, which 05f638b removes), and so does every timing,
  power, layout and verification check, but the structure and constrained
  checks fail at one register, `init_done`, which the placement stage's
  scan stitching left off the chains. The stitching is mended in 05f638b
  and not yet laid out. `runs/signoff.csv` holds Rev B's figures of
  release 1.2 until a passing run is recorded, so Rev B's record check
  fails against them.
- `make signoff` of main therefore does not pass. The project's own checks
  keep listed misses in `signoff/pending` (starting utilization, logic
  cells, region density at placement, the four-state check of the RTL), so
  the design is not signed off, and no release has been made since
  release 1.2.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000, also where the first 2 to 12 are probed | 1000, also at the fastest scrubbing | sign-off bench; bench test `probe_mix` |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Logic cells at the floorplan | about 31,000 (Rev B about 33,500) | 37,211 (listed miss) | 38,457 (listed miss) | make measure, final-r36; final-revb-r27 |
| Starting utilization | 50% (Rev B about 54%) | 53.62% (listed miss) | 54.89% | make measure, final-r36; final-revb-r27 |
| Outline | about 3:2, long side east-west | die 1879.20 x 1258.74 um | the same (frozen check passes) | floorplan |
| Region density at placement | at most 65% | bar 68.0%, channels up to 71.8% (listed miss) | bar 68.3%, channels up to 73.5% (listed miss) | make measure, final-r36; final-revb-r27 |
| Routing, DRC, LVS, antennas | clean | clean | clean | sign-off, final-r36; final-revb-r27 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | +0.030 ns | +0.032 ns | sign-off, final-r36; final-revb-r27 |
| Hold, every corner | slack >= 0 | +0.049 ns | +0.050 ns | sign-off, final-r36; final-revb-r27 |
| Clock slew at the sinks | at most 150 ps (sign-off, typical corner) | 69.1 ps | 82.25 ps; three SRAM clock pins 155 to 163 ps on the flow's extraction | sign-off, final-r36; final-revb-r27 |
| Clock insertion, skew, slow corner | at most 3.0 ns, within 0.6 ns | 3.008 ns, 0.634 ns (fail) | 2.574 ns, 0.588 ns | make measure, final-r36; final-revb-r27 |
| SRAM clock lead, slow corner | at most 0.3 ns early | 0.263 ns | 0.290 ns | make measure, final-r36; final-revb-r27 |
| Static IR drop | within 3% on each rail | 0.148% | 0.080% | sign-off, final-r36; final-revb-r27 |
| Workload power, typical corner | | 70.98 mW | 72.21 mW | sign-off, final-r36; final-revb-r27 |
| Sequential miter, scrubber disabled | proved | | proved in 451 s | make miter, 2a023c3 |
| Coverage, lines and branches | 90% | 99.38%, 97.93% | 99.59%, 98.56% | sign-off, final-r36; final-revb-r27 |
| Mutants | within the bars | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off, final-r36; final-revb-r27 |

## Status

Closed:

- Design review rows D9 and D10 are mended in Rev A's RTL and Rev B's
  patch (14c9e8d, with 2a023c3, which marks a deferred grant's entry one
  cycle after DECIDE from registers). Bench tests `probe_mix`
  (`probe_head_window`) and `replay_stream` fail before the mends and pass
  after them on both revisions (`runs/d9-d10-tests.txt`): 1000 requests
  in 1000 cycles with the first 2 to 12 probed, D7's grant after 133
  cycles against 144, and a lone replay's grant by t + 10. `make miter`
  proves Rev B equal to Rev A with scrubbing disabled (451 s) and `make
  miter-bad` gives its counterexample.
- Rev B's clock slew: the skew stage keeps a move of clock pins up the
  tree only onto a net that keeps them near its pins and stays compact
  (82b2d17); route-revb-r27, laid out with it, passes the sign-off
  command's clocks check.
- Rev A of the current RTL passes the sign-off command (final-r36), its
  scan and four-state checks pass with their bad inputs, and `make
  handoff` built its 14 rows on final-r36 with none failing.

Open:

- Rev B is not signed off: the placement stage's scan stitching took only
  `SCAN_FLOP`'s own master, and the timing-driven global placement had
  already resized `init_done` to sg13g2_sdfrbpq_2, so its scan input was
  left undriven (sign-off checks structure and constrained, own check
  `scan-check`, and the hand-off's SDC rows fail at that pin). 05f638b
  takes the whole family; Rev B's placement stage with it chains all 6,551
  scan flops, but Rev B has not been laid out again with it, and its
  sign-off must run again with `--record`.
- Rev B's SRAM clock pins: in route-revb-r27 the skew stage's plan put a
  buffer in front of one SRAM's clock pin on an 855 um macro clock net,
  and the net as routed again took three other SRAM clock pins from
  138.3 ps to 155.2 to 163.0 ps on the flow's typical extraction. The
  sign-off command's clock slew figure (82.25 ps) does not count them and
  its electrical check passes them. A rule that refused such buffers
  (b2cf1ec, laid out on Rev A as run route-r36b) left Rev A's SRAM clock
  lead at 0.428 ns against 0.3 ns and was reverted.
- Rev A's clock insertion and skew at the slow corner (3.008 ns and
  0.634 ns on final-r36, against 3.0 and 0.6 ns): this run's tree came
  out about 0.4 ns later than Rev B's (register mean 2.793 ns against
  2.385 ns after the tree), and the skew stage's window (2.582 to
  3.091 ns of late arrival) is not capped at the insertion limit.
- Logic cells (+20.0% on Rev A, +14.8% on Rev B), Rev A's starting
  utilization and the region densities are listed misses; the four-state
  check cannot run on the RTL, which Icarus 13 does not compile.
- The power table of the integration notes is release 1.2's; `make power`
  has not been run on the new databases, whose sign-off workload power is
  given above.
- Two mutants survive on the sign-off groups (a way macro's write clock
  inverted on both levels, and Rev A's `busy[22]` stuck at 0 in the
  release of held marks); both are judged equivalent by reasoning that no
  proof backs.
- The re-arm sweep of `recovery_cases` assumes that each step moves the
  re-arm by one cycle (design review D2). Rev B's `victim_hold` property
  stays undecided (`make victim-hold`); review rows T1, T2, R21 and the
  independent review of P2 stay open. The history to release 1.2 is in
  `runs/history.rst`.

## Using the repository

The tools are those of the machine image: `yosys` (with `read_slang`),
`openroad`, `verilator`, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and
the sign-off command `signoff`, which the project needs and does not
contain. `make model` also needs Debian's `rumur` package, and the
four-state check Icarus Verilog (`iverilog`).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants of both levels, the settings check of both levels (every setting that a stage reads is set; `settings-check-bad` must reject an empty one), Rev A's flow through placement with its checks, and `signoff run --early` on Rev A's placed database and Rev B's synthesized netlist |
| `make signoff` | About 4 h 15 min here at seven threads a level, side by side (route-r36: Rev A's layout 3 h 40 min, Rev B's 2 h 40 min, then the sign-off runs, about 30 min, and the own checks): every stage of both levels to GDS (target `layouts`: Rev A's floorplan, then both levels' flows side by side), the full `signoff run` of each (side by side), then the own checks of both levels with their bad inputs and the hand-off views (side by side), each with its log under `build/`; `SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv` |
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
