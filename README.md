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

Rev A's figures come from run route-r12 and Rev B's from run route-revb-r9
(record `runs/route-r9.rst`): the skew stage (the clock arrival ECO) and the
resize stage (one more sizing round) on the ECO stage's databases of
route-r8 and route-revb-r7, whose stages up to detailed routing were built
by make from a clean clone of commit 13bd766 (records `runs/route-r6.rst`
and `runs/route-r7.rst`). Rev A's skew stage ran at commit 0cbe1fe and its
resize stage at 9c1a734; Rev B's at the same commits. `make signoff
SIGNOFF_OPTIONS=--record` then ran in that clone at commit b0345eb, with
every stage up to date, and gave **SIGNOFF PASS for `dir_slice`** (28
checks passed) and SIGNOFF OPEN for `dir_slice_revb` (slack alone open),
and wrote `runs/signoff.csv`. Placement and routing figures not changed by
the ECO stages (cell count, utilization, density, overflow) are from
route-r6's and route-revb-r4's stages. Rev B is Rev A's RTL with
`eco/revb.patch`, laid out in Rev A's outline with Rev A's pins. A CI run
of commit 144e91b from a clean clone with an empty HOME passed in 23
minutes; the later commits change documents only.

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
| Sequential miter, scrubber disabled | proved | | proved (ABC dprove, 411 s, at commit 9e57bf0; the RTL and the patch are unchanged since) | make miter |
| Coverage | 90% of lines and branches | 99.34%, 98.46% | 99.56%, 98.85% | sign-off |
| Mutants | within the bars | 29 of 30, 19 of 20 in control logic | 29 of 30, 20 of 20 | sign-off |

## Status

Rev A (`dir_slice`) is signed off: `make signoff` from a clean checkout
gives SIGNOFF PASS for it (route-r12, setup +0.011 ns, hold +0.044 ns).
Its own checks pass but for the measurement's starting utilization
(52.06%) and region density at placement, which stand in
`signoff/pending` after three attempts each, and the four-state check on
the RTL, which waits for a simulator that compiles it. Rev B (`dir_slice_revb`) is not signed off:
it misses setup by 0.423 ns, and its skew stage placed some clock buffers
far from their registers, so its clock skew at the slow corner reads
0.803 ns against 0.6 ns.

### Release 1.1

Release 1.1 is the commit that carries this section (tag `release-1.1`):
both revisions built by `make signoff` from a clean checkout through the
skew and resize stages to GDS, their hand-off views built by `make
handoff` with the hand-off check passing every row (GDS, netlists with and
without supplies, abstract LEF, Liberty at three corners each in its own
session, SPEF at three corners, the SDC of both modes), and the sequential
miter between them proved. Rev A is signed off; Rev B is not, and the
integration notes give the open items that the top must allow for.
Release 1.0 (tag `release-1.0`, route-r8 and route-revb-r7) is replaced.

Closed:

- Rev A's setup at the slow corner: the skew stage clocks the endpoints of
  failing paths later and their startpoints earlier on the routed
  database, within the skew window, and moves the early SRAMs and
  recovery registers up; the resize stage then sizes what the balanced
  paths leave (record `runs/route-r9.rst`). Route-r8's -0.276 ns on 31
  endpoints became +0.011 ns.
- The SRAM clocks' lead: at most 0.3 ns at every corner on both levels
  (Rev A 0.254 ns at the slow corner, from 0.386 ns).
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
  inputs, and the hand-off views of both revisions; at b0345eb it took
  29 minutes with every stage built.
- Capacitance: the ECO stage buffers each way output over 54 fF, and every
  pin is within its limit (Rev A's worst way read data 53.1 fF of 64).
- The flow's extraction takes sign-off's corners: the slow corner's RC is
  the kit's nominal scaled by 1.07 and the fast corner's by 0.93, measured
  against sign-off on route-r6 (-0.805 ns against -0.803 ns). The final
  reports, `make measure` and the hand-off SPEF use them. On route-r12 the
  flow reads setup 0.03 ns more pessimistically than sign-off.
- Rev B: the scrubber as a patch in `eco/`, its testbench patch, twelve
  bench runs covering every test of both revisions, coverage and mutants,
  and its layout in Rev A's outline and pins.
- `make miter` proves Rev B with the scrubber disabled equal to Rev A at
  every port and SRAM input, from reset, for every input sequence, and
  `make miter-bad` sees a counterexample for a bad patch (record
  `runs/miter-r1.rst`; run again at commit 9e57bf0 with the same results).

Open:

- Rev B's setup at the slow corner: -0.423 ns (438 endpoints, TNS
  -32.9 ns, from -0.634 ns on 1,134). Its worst paths run from PRT
  macro 1's read data to `match_lines`, and from `prt_write_ram` to PRT
  macro 0's write enable, whose launching register the skew stage could
  not clock earlier: the net ahead of its leaf buffer already drives eight
  buffers, the cells' fanout limit.
- Rev B's clock skew at the slow corner, 0.803 ns against 0.6 ns (typical
  0.568 ns, fast 0.426 ns): the legaliser found no site near some of the
  skew stage's 915 buffers in the crowded BLT region by the PRT macros,
  and the stage then put them on the nearest free sites, some hundreds of
  um from their registers. The stage times its new nets without wires, so
  those wires were not seen. Rev B's workload power is 107.1 mW, against
  89.6 mW before its skew and resize stages, which added 915 clock
  buffers and the resize round's hold buffers.
- Starting utilization of Rev A 52.06% against 50% +-2: the floorplan check
  in CI reports it as a miss listed in `signoff/pending`.
- Region density at placement over 65% in the bar and lane channel 0 (and
  channel 2 in Rev B).
- `make own-checks`, run by `make signoff` on both levels: scan-check and
  every bad input pass; x-check passes on the synthesized and final
  netlists and fails on the RTL (below); measure fails on Rev A's starting
  utilization (52.06% against its 50% +-1) and the densities of the bar
  and channel 0 (Rev B: channel 2 too, and its skew at the slow corner).
  Rev A's clock insertion, skew and SRAM lead meet at every corner.
- The four-state check cannot run on the RTL, which Icarus 13 does not
  compile.
- Mutants that survive: the write clock of way 3 inverted, and a release
  term of BLT entry 22 that only victims use (design review table). No
  port-level test can see either.
- Review row R21 (a request for a victim line holds the skid buffer).
- The legalisation and rerouting block of `flow/skew.tcl` repeats that of
  `flow/eco.tcl`; joining them changes the ECO stage's script and so
  builds its rounds again, which this release did not do.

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
