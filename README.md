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

![Routed Rev A, final-r32b (9db290d's RTL, flow of efdd9f5)](runs/final-r32b.png)

The ways stand turned in a band along the north edge, two around each of
four lane channels that open into the bar of logic below, with the
pending-table macros on the south edge.

## Targets and results

Rev A of the current RTL (9db290d's, with the mends of design review rows
D1 to D8 and the restructures of rows T5 and T6) passes the sign-off
command from a clean clone: run final-r34 (flow of b27aa60), SIGNOFF PASS with `--record` (28 checks; the lock is
N/A outside the project's home)
(record `runs/route-r34.rst`, output `runs/route-r34-signoff.txt`, figures
in `runs/signoff.csv`), with every figure of final-r32b and route-r33, and
its own checks and hand-off views pass beside the listed misses. Rev B of
the same RTL fails the clock slew limit at one register's clock pin,
`stage_decide[6]`: 166.98 ps against 150 ps at the typical corner in
sign-off of final-revb-r23 (`runs/final-revb-r23-signoff.txt`), 171.5 ps
on the flow's extraction after the skew stage and its sizing round in run
route-revb-r25, which
repeats final-revb-r23's layout through that stage (see Status). So `make
signoff` of main does not pass for Rev B, and `runs/signoff.csv` still
holds Rev B's figures of release 1.2 (commit 3c8a45a, whose figures
`runs/release-1.2.rst` keeps), against which Rev B's record check fails.
The project's own checks keep listed misses in `signoff/pending`
(starting utilization, logic cells, region density at placement, the
four-state check of the RTL), so the design is not signed off, and no
release has been made since release 1.2.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000; 1002 to 1004 where the first 4 to 12 are probed (D9, open) | the same RTL | sign-off bench; a case outside the bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Logic cells at the floorplan | about 31,000 (Rev B about 33,500) | 37,250 (listed miss) | 37,285 (listed miss) | make measure, final-r34 (as final-r32b); final-revb-r23 |
| Starting utilization | 50% (Rev B about 54%) | 53.47% (listed miss) | 54.84% | make measure, final-r34 (as final-r32b); final-revb-r23 |
| Outline | about 3:2, long side east-west | die 1879.20 x 1258.74 um | the same (frozen check passes) | floorplan |
| Region density at placement | at most 65% | bar 67.8%, channels up to 71.3% (listed miss) | bar 68.2%, channels up to 74.7% (listed miss) | make measure, final-r34 (as final-r32b); final-revb-r23 |
| Routing, DRC, LVS, antennas | clean | clean | clean | sign-off, final-r34 (as final-r32b); final-revb-r23 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | +0.048 ns | +0.014 ns | sign-off, final-r34 (as final-r32b); final-revb-r23 |
| Hold, every corner | slack >= 0 | +0.063 ns | +0.059 ns | sign-off, final-r34 (as final-r32b); final-revb-r23 |
| Clock slew at the sinks | at most 150 ps (sign-off, typical corner) | met (109.4 ps at worst on the flow's extraction) | 167 ps at one pin (fails); 171.5 ps there on the flow's extraction of route-revb-r25 | sign-off, final-r34; final-revb-r23 |
| Clock insertion, skew, slow corner | at most 3.0 ns, within 0.6 ns | 2.803 ns, 0.534 ns | 2.870 ns, 0.579 ns | make measure, final-r34 (as final-r32b); final-revb-r23 |
| SRAM clock lead, slow corner | at most 0.3 ns early | 0.295 ns | 0.257 ns | make measure, final-r34 (as final-r32b); final-revb-r23 |
| Static IR drop | within 3% on each rail | 0.088% | 0.114% | sign-off, final-r34 (as final-r32b); final-revb-r23 |
| Workload power, typical corner | | 70.89 mW | 72.88 mW | sign-off, final-r34 (as final-r32b); final-revb-r23 |
| Sequential miter, scrubber disabled | proved | | proved in 557 s | make miter, c24be3a |
| Coverage, lines and branches | 90% | 99.37%, 97.93% | 99.59%, 98.56% | sign-off, final-r34 (as final-r32b); final-revb-r23 |
| Mutants | within the bars | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off, final-r34 (as final-r32b); final-revb-r23 |

## Status

Closed:

- `make signoff` no longer stops in Rev A's sizing round after the skew
  stage: the flow exported `RESIZE_MAX_SHIFT` empty (d101533), and `make
  ci` now checks that every setting that a stage reads is set, for both
  levels, with a bad input that must fail (938eada).
- Rev A of the current RTL is signed off from a clean clone (final-r34,
  above; route-r33 of d101533 gave the same figures), `make own-checks`
  passed on it (the scan and four-state checks and every clock figure at
  every corner, each with its bad input), and `make handoff-dir_slice`
  built its views with no failing row.
- The skew, closing and final stages load the typical corner and report
  the worst clock pin slew, and the skew and closing stages refuse an edit
  that takes a touched clock pin over 135 ps before routing (b27aa60).
- Eight RTL defects mended in Rev A's RTL and Rev B's patch, design review
  rows D1 to D8 (97c0f64, ce6b402), each with a bench test that fails
  before the mend, on both revisions. `make miter` proves Rev B's patch of
  the current RTL equal to Rev A with scrubbing disabled (557 s, c24be3a),
  and `make miter-bad` gives its counterexample.

Open:

- Rev B fails the sign-off command's clock slew limit at
  `stage_decide[6]`'s clock pin. The skew stage moves that register,
  `check_line[20]` and one of its own buffers from leaf nets up onto the
  trunk net `clknet_5_3_0_clk_mem_regs`, whose loads span about 300 um;
  its check before routing read 106.1 ps at worst and could not see the
  trunk's new wire, which took the pin to 171.5 ps (route-revb-r25,
  record `runs/route-r34.rst`). A repair in the closing stage (a larger
  driver for the trunk) made it 248.3 ps and broke hold, and was taken
  out (a759e29). The skew stage must judge such a move on the net as it
  will be routed, then Rev B's skew stage onward and its sign-off must
  run again; until a recorded passing run, Rev B's record check fails
  against release 1.2's figures. The rows of `signoff/pending` for this
  pin make Rev B's verdict SIGNOFF OPEN at best.
- Design review rows D9 and D10 are open faults of the RTL of both
  levels: with a few probed requests ahead of a long run of requests
  without probes, D7's patience loses two to four cycles in 1000 (the
  table's throughput row), and a lone replay whose list head waits for
  its macro is tried only every other cycle, so beside a stream of
  enqueues it can wait about 80 cycles. Their cases were run outside the
  bench; mends were tried there and are not in the RTL or laid out. The
  comment above the replay choice in `rtl/dir_replay.sv`, that the entry
  chosen last issues, does not hold when that entry waits for its macro.
- Logic cells (+20.2% on Rev A, +11.3% on Rev B), Rev A's starting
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
| `make signoff` | About 5 h here at seven threads a level, side by side (route-r34's stages: Rev A's layout 2 h 40 min, Rev B's 4 h 10 min; then the sign-off runs, about 45 min for Rev B, and the own checks): every stage of both levels to GDS (target `layouts`: Rev A's floorplan, then both levels' flows side by side), the full `signoff run` of each (side by side), then the own checks of both levels with their bad inputs and the hand-off views (side by side), each with its log under `build/`; `SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv` |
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
