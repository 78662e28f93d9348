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

![Routed Rev A on the turned-way floorplan, run route-r6](runs/route-r6.png)

The picture shows run route-r6: the eight ways turned a quarter in a band
along the north edge, two ways around each of four lane channels that open
into the bar of logic below, the pending-table macros on the south edge,
the TopMetal1 straps, and the Metal5 wiring that crosses the ways.

## Targets and results

Rev A's figures come from run route-r6 and Rev B's from run route-revb-r4.
Both were built by make from a clean clone of commit 13bd766 through
detailed routing; the later stages ran at the commits named in the record
`runs/route-r6.rst`, pulled into the same clone, and `make signoff` ran
there at commit b39bf87, its sign-off runs reading the pending list of
6a1106f, which changed only that list and `runs/signoff.csv`. It gave
SIGNOFF OPEN for both levels: Rev A 27 checks passed, with slack and
electrical open; Rev B 29 passed (frozen included), with slack open. The
runs with `--record` that wrote `runs/signoff.csv` gave the same figures.
Rev B is Rev A's RTL with `eco/revb.patch`, laid out in Rev A's outline
with Rev A's pins. Neither database went through an ECO round (below).
The commits after b39bf87 change the documents, the pending list,
`runs/signoff.csv` and a report of the ECO stage's round, which runs no
round at this setting; a CI run of 0dbc723 from a clean clone with an
empty HOME passed in 26 minutes.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | 1000, and 1000 with the fastest scrubbing | sign-off bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Cell count | about 31,000 (Rev B about 33,500) | 34,082 logic cells | 35,135 logic cells | synthesis, place-r20; place-revb-r4 |
| Starting utilization | 50% (Rev B about 54%) | 52.06% | 53.22% | place-r20; place-revb-r4 |
| Outline | about 3:2, long side east-west, fixed at RTL freeze | die 1879.20 x 1258.74 um (2,365,424 um2), core 1863.84 x 1243.62 um | the same | floorplan |
| Region density at placement | at most 65% | bar 65.7%, channels 36.2% to 72.0% | bar 66.5%, channels 37.1% to 71.3% | place-r20; place-revb-r4 |
| Global routing | no overflow | 0 | 0 | grt-r11; grt-revb-r4 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off, route-r6; route-revb-r4 |
| Antennas | none over the ratio | none | none | sign-off, route-r6; route-revb-r4 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | -0.803 ns (807 endpoints, TNS -87.9 ns) | -1.060 ns (1,503 endpoints, TNS -421.4 ns) | sign-off, route-r6; route-revb-r4 |
| Hold, every corner | slack >= 0 | +0.032 ns (fast corner) | +0.058 ns (fast corner) | sign-off, route-r6; route-revb-r4 |
| Capacitance, slew, fanout, port buffers | within the limits | 3 way read-data pins over 64 fF (up to 81.8 fF); ports buffered | within the limits | sign-off, route-r6; route-revb-r4 |
| Clock insertion, skew | at most 3.0 ns, within 0.6 ns | 2.269 ns, 0.525 ns (slow corner); SRAM clocks 0.388 ns early against at most 0.3 ns | 2.225 ns, 0.483 ns (slow corner); SRAM clocks 0.319 ns early | make measure, route-r6; route-revb-r4 |
| Power, workload | | 88.6 mW | 89.6 mW | sign-off, route-r6; route-revb-r4 |
| Static IR drop | within 3% on each rail | 0.16% | 0.11% | sign-off, route-r6; route-revb-r4 |
| Sequential miter, scrubber disabled | proved | | proved (ABC dprove, 411 s, at commit 9e57bf0; the RTL and the patch are unchanged since) | make miter |
| Coverage | 90% of lines and branches | 99.34%, 98.46% | 99.56%, 98.85% | sign-off |
| Mutants | within the bars | 29 of 30, 19 of 20 in control logic | 29 of 30, 20 of 20 | sign-off |

## Status

The design is not signed off, and release 1.0 is not marked: both levels
miss setup at the slow corner, and a few of Rev A's way read-data pins
exceed their capacitance limit. The best setup figures so far, -0.665 ns
(Rev A, route-r5) and -0.639 ns (Rev B, route-revb-r3), came from the ECO
stage of commit abbd2cc on the kit's nominal parasitics; their databases
were not kept, and on the slow corner's RC that stage's round did not
route this time (below), so the release waits for an ECO round that
routes and beats them. Every miss of the sign-off runs and of the
project's own checks stands in `signoff/pending`.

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
  inputs, and the hand-off views of both revisions. On route-r6 and
  route-revb-r4 it gave SIGNOFF OPEN for both levels, built every hand-off
  view with its check passing, and exited with status 2 because x-check
  and measure fail as listed below (29 minutes once the stages were built).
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

- Setup at the slow corner: Rev A -0.803 ns, worst into the enables of the
  BLT payloads' clock gates, whose clock comes 0.77 ns before the launching
  registers' because each gate drives 45 flops through two levels of clock
  buffers; Rev B -1.060 ns. The ECO stage on the slow corner's RC changed
  three times the cells of route-r5's, and its incremental global route
  then overflowed (Rev B, GRT-0116); allowed to leave overflow, the antenna
  round's detailed route refused the guides (DRT-0352); and without setup
  margin Rev A's detailed route stayed above 130 violations after
  40 minutes. The stage therefore runs no round (`ECO_ROUNDS = 0`). A last
  trial with sizing alone routed on Rev B and took it to -0.704 ns in the
  flow's extraction (run route-revb-r4e); it is not yet in the flow. Trials
  of a larger margin at global routing and of split clock gates gained
  nothing (record `runs/route-r6.rst`).
- Three way read-data pins of Rev A over 64 fF at the slow corner (up to
  81.8 fF); the ECO stage's buffers for them were not routed.
- Starting utilization of Rev A 52.06% against 50% +-2: the floorplan check
  in CI reports it as a miss listed in `signoff/pending`.
- Region density at placement over 65% in the bar and lane channel 0 (and
  channel 2 in Rev B).
- `make own-checks`, run by `make signoff` on both levels: scan-check and
  every bad input pass; x-check passes on the synthesized and final
  netlists and fails on the RTL (below); measure fails on Rev A's starting
  utilization (52.06% against its 50% +-1), the densities of the bar and
  channel 0 (Rev B: channel 2 too), and the SRAM clocks' lead at the slow
  corner (Rev A 0.388 ns, Rev B 0.319 ns, against at most 0.3 ns). Clock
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
| `make signoff` | Every stage of both levels to GDS, the full `signoff run` of each (side by side), then the own checks of both levels with their bad inputs and the hand-off views (side by side), each with its log under `build/` |
| `make miter` | The sequential miter of Rev B against Rev A (about 8 minutes); `make miter-bad` runs it on the bad patch |
| `make handoff` | The hand-off views of both revisions from their final databases |
| `make revb-rtl`, `revb-tb` | Rev B's RTL and testbench, the patches of `eco/` applied to copies |
| `make revb-place` and the other `revb-` stages | Rev B's flow in Rev A's outline and pins |
| `make own-checks` | `scan-check`, `x-check` and `measure` with their `-bad` cases, on the final database |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | One flow stage each, from the previous stage's database |
| `make model` | The Murphi models (outside CI, about 9 minutes) |

`.ci/run` runs `make ci` (about 20 minutes). `BLT_ENTRIES` (24 to 40) sets
the busy-line table and defaults to 24. Build results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the figures of both revisions, the design review table, the revision miter
and the protocol models record.
