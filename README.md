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

![Routed Rev A on the turned-way floorplan after its ECO rounds, run route-r8](runs/route-r8.png)

The picture shows run route-r8: the eight ways turned a quarter in a band
along the north edge, two ways around each of four lane channels that open
into the bar of logic below, the pending-table macros on the south edge,
the TopMetal1 straps, and the Metal5 wiring that crosses the ways.

## Targets and results

Rev A's figures come from run route-r8 and Rev B's from run route-revb-r7:
the ECO stage's sizing rounds (commits 38f705a and 9f39a73) on the routed
databases of route-r6 and route-revb-r4, which were built by make from a
clean clone of commit 13bd766 (records `runs/route-r6.rst` and
`runs/route-r7.rst`). `make signoff` then ran in that clone at commit
9f39a73 and gave SIGNOFF FAIL for both levels, for reasons of the lists and not the design; Rev A's
run read a pending list that still held the capacitance row, which
route-r8 no longer needs, and Rev B's compared its figures with the rows of
route-revb-r4 in `runs/signoff.csv`. The runs with `--record` on the same
databases, Rev A's at commit b75683f (with that row removed) and Rev B's at
9f39a73, gave SIGNOFF OPEN for both, with slack alone open, and wrote
`runs/signoff.csv`. Placement and
routing figures not changed by the ECO stage (cell count, utilization,
density, overflow) are from route-r6's and route-revb-r4's stages. Rev B is
Rev A's RTL with `eco/revb.patch`, laid out in Rev A's outline with Rev A's
pins. A CI run of ef470a3 from a clean clone with an empty HOME passed in
21 minutes; the later commits change documents, the pending list's text
and the run records.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | 1000, and 1000 with the fastest scrubbing | sign-off bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Cell count | about 31,000 (Rev B about 33,500) | 34,082 logic cells | 35,135 logic cells | synthesis, place-r20; place-revb-r4 |
| Starting utilization | 50% (Rev B about 54%) | 52.06% | 53.22% | place-r20; place-revb-r4 |
| Outline | about 3:2, long side east-west, fixed at RTL freeze | die 1879.20 x 1258.74 um (2,365,424 um2), core 1863.84 x 1243.62 um | the same | floorplan |
| Region density at placement | at most 65% | bar 65.7%, channels 36.2% to 72.0% | bar 66.5%, channels 37.1% to 71.3% | place-r20; place-revb-r4 |
| Global routing | no overflow | 0 | 0 | grt-r11; grt-revb-r4 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off, route-r8; route-revb-r7 |
| Antennas | none over the ratio | none | none | sign-off, route-r8; route-revb-r7 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | -0.276 ns (31 endpoints, TNS -1.9 ns) | -0.634 ns (1,134 endpoints, TNS -201.5 ns) | sign-off, route-r8; route-revb-r7 |
| Hold, every corner | slack >= 0 | +0.044 ns | +0.047 ns | sign-off, route-r8; route-revb-r7 |
| Capacitance, slew, fanout, port buffers | within the limits | within the limits (way read data up to 53.1 fF of 64); ports buffered | within the limits | sign-off, route-r8; route-revb-r7 |
| Clock insertion, skew | at most 3.0 ns, within 0.6 ns | 2.278 ns, 0.526 ns (slow corner); SRAM clocks 0.386 ns early against at most 0.3 ns | 2.222 ns, 0.478 ns (slow corner); SRAM clocks 0.315 ns early | make measure, route-r8; route-revb-r7 |
| Power, workload | | 88.7 mW | 89.6 mW | sign-off, route-r8; route-revb-r7 |
| Static IR drop | within 3% on each rail | 0.17% | 0.11% | sign-off, route-r8; route-revb-r7 |
| Sequential miter, scrubber disabled | proved | | proved (ABC dprove, 411 s, at commit 9e57bf0; the RTL and the patch are unchanged since) | make miter |
| Coverage | 90% of lines and branches | 99.34%, 98.46% | 99.56%, 98.85% | sign-off |
| Mutants | within the bars | 29 of 30, 19 of 20 in control logic | 29 of 30, 20 of 20 | sign-off |

## Status

The design is not signed off: both levels miss setup at the slow corner,
Rev A on 31 endpoints by at most 0.276 ns, Rev B by -0.634 ns. Every miss
stands in `signoff/pending` with its best figure and cause. Setup, the
starting utilization and the region density have each had at least three
different attempts, each in a record, so release 1.0 is made from the
best routed databases, route-r8 and route-revb-r7 (below). The SRAM
clocks' lead at the slow corner has had one (the tree's schedule), and the
four-state check on the RTL waits for a simulator that compiles it.

### Release 1.0

Release 1.0 is the commit that carries this section (tag `release-1.0`): both revisions built by
`make signoff` from a clean checkout through the ECO stage to GDS, their
hand-off views built by `make handoff` with the hand-off check passing
every row (GDS, netlists with and without supplies, abstract LEF, Liberty
at three corners each in its own session, SPEF at three corners, the SDC
of both modes), and the sequential miter between them proved. It is not
signed off; the integration notes give the open items that the top must
allow for.

Closed:

- The specification, the interface document, the design review table and
  the protocol models, including the scrubber of Rev B (`make model`).
- Review row R22: a miss to a full set closes the set and is served after
  at most 2 x (`BLT_ENTRIES` + 127) other transaction ends of its set
  (interface, section 4.3).
- Synthesis repeats in every folder and on another machine (records
  `runs/synth-repeat.rst`, `runs/grt-r4.rst`); the clean-checkout build of
  route-r6 repeated place-r19 to grt-r10 and Rev B's runs to the last
  digit.
- The floorplan with the ways turned along the north edge routes with no
  overflow, no router violation, no DRC marker, LVS clean and no antenna
  violation, for both levels.
- `make signoff` from a clean checkout builds both levels to GDS, runs
  `signoff run` on each, the own checks of both levels with their bad
  inputs, and the hand-off views of both revisions. On route-r8 and
  route-revb-r7 it built every hand-off view with no failing row in the
  hand-off check, and took 33 minutes once the ECO stages were built.
- Capacitance: the ECO stage buffers each way output over 54 fF, and on
  route-r8 every pin is within its limit (Rev A's worst way read data
  53.1 fF of 64).
- The ECO stage runs three sizing rounds on the slow corner's RC and
  routes each one to no router violation and no antenna net; Rev A went
  from -0.803 ns and 807 failing endpoints to -0.276 ns and 31.
- The flow's extraction takes sign-off's corners: the slow corner's RC is
  the kit's nominal scaled by 1.07 and the fast corner's by 0.93, measured
  against sign-off on route-r6 (-0.805 ns against -0.803 ns). The final
  reports, `make measure` and the hand-off SPEF use them.
- Rev B: the scrubber as a patch in `eco/`, its testbench patch, twelve
  bench runs covering every test of both revisions, coverage and mutants,
  and its layout in Rev A's outline and pins.
- `make miter` proves Rev B with the scrubber disabled equal to Rev A at
  every port and SRAM input, from reset, for every input sequence, and
  `make miter-bad` sees a counterexample for a bad patch (record
  `runs/miter-r1.rst`; run again at commit 9e57bf0 with the same results).

Open:

- Setup at the slow corner. Rev A: -0.276 ns on 31 endpoints (TNS
  -1.9 ns); the worst path runs from PRT macro 1's read data to
  `match_lines[58]`, whose macro clock arrives 0.34 ns after the capture
  flop's. Rev B: -0.634 ns; its worst paths are logic of 20 to 30 cells at
  the largest sizes, and into the BLT list heads the capture clock
  arrives 0.29 ns before the launch. The ECO stage now sizes in three
  rounds on the slow corner's RC, reads the extracted parasitics again
  after each pass (the resizer drops a resized cell's wires), and undoes
  a resize without room, or on Rev A pushes neighbours aside by at most
  4.8 um; both levels' rounds saturated (record `runs/route-r7.rst`).
- Starting utilization of Rev A 52.06% against 50% +-2: the floorplan check
  in CI reports it as a miss listed in `signoff/pending`.
- Region density at placement over 65% in the bar and lane channel 0 (and
  channel 2 in Rev B).
- `make own-checks`, run by `make signoff` on both levels: scan-check and
  every bad input pass; x-check passes on the synthesized and final
  netlists and fails on the RTL (below); measure fails on Rev A's starting
  utilization (52.06% against its 50% +-1), the densities of the bar and
  channel 0 (Rev B: channel 2 too), and the SRAM clocks' lead at the slow
  corner (Rev A 0.386 ns, Rev B 0.315 ns, against at most 0.3 ns). Clock
  insertion and skew meet at every corner.
- The four-state check cannot run on the RTL, which Icarus 13 does not
  compile.
- Mutants that survive: the write clock of way 3 inverted, and a release
  term of BLT entry 22 that only victims use (design review table). No
  port-level test can see either.
- Review row R21 (a request for a victim line holds the skid buffer).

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
| `make model` | The Murphi models (outside CI, about 9 minutes) |

`.ci/run` runs `make ci` (about 20 minutes). `BLT_ENTRIES` (24 to 40) sets
the busy-line table and defaults to 24. Build results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the figures of both revisions, the design review table, the revision miter
and the protocol models record.
