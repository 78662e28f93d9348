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
clean checkout gave SIGNOFF PASS for both levels (runs route-r15 and
route-revb-r13, record `runs/release-1.2.rst`, figures in
`runs/signoff.csv`). The table gives that release's figures. The main
branch has since changed the clock tree and the PRT's clock gating for
power (record `runs/power-r1.rst`), and is not yet signed off.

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
| Workload power, typical corner | release 1.3 target: 72.5 mW (Rev B 72.3 mW) | 90.62 mW (open) | 90.34 mW (open) | sign-off, route-r15; route-revb-r13 |
| Sequential miter, scrubber disabled | proved | | proved in 585 s | make miter, release 1.2 |
| Coverage, lines and branches | 90% | 99.34%, 98.46% | 99.58%, 98.88% | sign-off of 3f5db95 |
| Mutants | within the bars | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off of 3f5db95 |

## Status

Closed:

- Both levels signed off at release 1.2 (commit 3c8a45a, tag
  `release-1.2`), with the miter proved and the hand-off views built and
  checked.
- Where the power goes (record `runs/power-r1.rst`): the clock tree, all
  of `sg13g2_buf_16`, draws 28.3 mW of Rev A's 91.0 mW and the registers
  28.2 mW, 94% of their clockings loading an unchanged value; the way
  macros' 23.6 mW is their reads. The integration notes give the block's
  power at each corner.
- The clock tree takes `buf_4` leaves and `buf_8` trunks without dummy
  loads: 14.9 mW against 27.8 mW at the clock tree stage (run cts-p2).
- The PRT's link table, 896 flops that the workload never writes, is
  clocked through 16 gates, one for each group of eight links (design
  review row P2). With the new tree, Rev A reads 68.2 mW at the clock
  tree stage against release 1.2's 87.3 mW (run cts-p6), and Rev B
  69.3 mW against 88.3 mW (cts-revb-p6). `make miter`
  proves Rev B's patch on this RTL and `make miter-bad` still gives its
  counterexample.
- The legalisation and rerouting tail of the three ECO stages is one pair
  of procedures (`flow/routing.tcl`). Run on release 1.2's databases,
  the skew and resize stages with them, and Rev B's resize stage with its
  clock arrival closing, wrote databases bit for bit those of release 1.2
  (runs skew-r16, resize-r16 and close-revb-r14).

Open:

- Workload power at sign-off: the main branch is not yet routed and
  signed off. The clock tree stage points to about 71.5 mW for Rev A and
  71.3 mW for Rev B, each within its target by about 1 mW, but setup at
  global routing reads -0.679 ns on Rev A and -1.003 ns on Rev B (release
  1.2: -0.132 and -0.225 ns), on the PRT macros' enables from the replay's
  choice of list head. Rev A's layout (run route-p6) was in its ECO
  rounds at this commit. Release 1.3 comes from one
  `make signoff` once both levels meet their targets. Gating the
  registers in synthesis cost as much in tree buffers as it saved (runs
  cts-g1, cts-g2), and copying the RTL's gates per register group cost
  4.1 mW (cts-p3); neither is used.
- Review row P2 gives the hazards worked through with the change; no
  review independent of the change has been made yet.
- Starting utilization and region density at placement, listed in
  `signoff/pending` after three attempts each.
- The four-state check cannot run on the RTL, which Icarus 13 does not
  compile; it passes on both netlists.
- Rev B's `victim_hold` mutant survives and its property stays undecided
  (`make victim-hold`); review rows T1, T2 and R21 stay open; the clock
  arrival closing does not estimate the wire ahead of a new buffer; the
  estimate's fast-corner factor was not measured against hold. The
  history to release 1.2, with the reasons, is in `runs/history.rst`.

## Using the repository

The tools are those of the machine image: `yosys` (with `read_slang`),
`openroad`, `verilator`, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, and
the sign-off command `signoff`, which the project needs and does not
contain. `make model` also needs Debian's `rumur` package, and the
four-state check Icarus Verilog (`iverilog`).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants of both levels, Rev A's flow through placement with its checks, and `signoff run --early` on Rev A's placed database and Rev B's synthesized netlist |
| `make signoff` | About 5 h 30 min here (release 1.2): every stage of both levels to GDS (target `layouts`: Rev A's floorplan, then both levels' flows side by side), the full `signoff run` of each (side by side), then the own checks of both levels with their bad inputs and the hand-off views (side by side), each with its log under `build/`; `SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv` |
| `make miter` | The sequential miter of Rev B against Rev A (about 8 minutes); `make miter-bad` runs it on the bad patch |
| `make victim-hold` | The property that Rev B's victim flag is never read in a scrub's set hold (ABC pdr and bmc3, 30-minute limit; undecided so far); `make victim-hold-bad` runs it on the bad patch, `make victim-hold-induction` runs the induction step alone and names the assertion that its counterexample breaks |
| `make handoff` | The hand-off views of both revisions from their final databases |
| `make revb-rtl`, `revb-tb` | Rev B's RTL and testbench, the patches of `eco/` applied to copies |
| `make revb-place` and the other `revb-` stages | Rev B's flow in Rev A's outline and pins |
| `make own-checks` | `scan-check`, `x-check` and `measure` with their `-bad` cases, on the final database |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `skew`, `resize`, `final`, `gds` | One flow stage each, from the previous stage's database (`skew`: the clock arrival ECO; `resize`: one more sizing round after it, and with `SKEW_CLOSE` set, as Rev B's settings do, the clock arrival closing of the last misses) |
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
