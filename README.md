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

![Routed Rev A on the turned-way floorplan, run route-r2](runs/route-r2.png)

The picture shows run route-r2: the eight ways turned a quarter in a band
along the north edge, two ways around each of four lane channels that open
into the bar of logic below, the pending-table macros on the south edge,
the TopMetal1 straps, and the Metal5 wiring that crosses the ways.

## Targets and results

Each figure names the run that gave it; the runs and their records are in
the *Run table* under `runs/`. Rev A's figures come from run route-r2, made
by `make gds` at commit ac57095 on the RTL of ad91d07, and from
`signoff run signoff/dir_slice.toml` on its final database. Rev B is that
RTL with `eco/revb.patch`; its layout figures come from run place-revb-r2 in Rev A's
outline and pins.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | 1000, and 1000 with the fastest scrubbing | sign-off bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Cell count | about 31,000 (Rev B about 33,500) | 32,861 logic cells | 33,801 logic cells | synthesis, place-r17; place-revb-r2 |
| Starting utilization | 50% (Rev B about 54%) | 50.61% | 51.82% | place-r17; place-revb-r2 |
| Outline | about 3:2, long side east-west, fixed at RTL freeze | die 1879.20 x 1258.74 um (2,365,424 um2), core 1863.84 x 1243.62 um | the same | floorplan |
| Region density at placement | at most 65% | bar 65.8%, channels 31.7% to 67.7% | bar 66.2%, channels 33.9% to 73.9% | place-r17; place-revb-r2 |
| Global routing | no overflow | 1 overflow | 2 overflows | grt-r8; grt-revb-r2 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | not routed | sign-off, route-r2 |
| Antennas | none over the ratio | 10 nets, worst 233.79 against 200 | not routed | sign-off, route-r2 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | -1.037 ns (1,744 endpoints) | -0.613 ns at global routing | sign-off, route-r2; grt-revb-r2 |
| Hold, every corner | slack >= 0 | +0.023 ns (fast corner) | not routed | sign-off, route-r2 |
| Capacitance, slew, fanout, port buffers | within the limits | 27 pins over their capacitance limit, 104 ports without a buffer | not routed | sign-off, route-r2 |
| Clock insertion, skew | at most 3.0 ns, within 0.6 ns | 2.095 ns, 0.282 ns (slow corner) | not routed | make measure, route-r2 |
| Static IR drop | within 3% on each rail | 0.09% | not routed | sign-off, route-r2 |
| Power, workload | | 87.9 mW | not routed | sign-off, route-r2 |
| Sequential miter, scrubber disabled | proved | | proved (ABC dprove, 443 s) | make miter, miter-r1 |
| Coverage | 90% of lines and branches | 99.34%, 98.46% | 99.56%, 98.85% | sign-off |
| Mutants | within the bars | 29 of 30, 19 of 20 in control logic | 29 of 30, 20 of 20 | sign-off |

## Status

The design is not signed off. Every miss of Rev A's sign-off on route-r2
and of the project's own checks stands in `signoff/pending`.

Closed:

- The specification, the interface document, the design review table and
  the protocol models, including the scrubber of Rev B (`make model`).
- Review row R22: a miss to a full set closes the set and is served after
  at most 2 x (`BLT_ENTRIES` + 127) other transaction ends of its set. The
  test starvation counts held requests by the requests accepted after the
  read, since replays can delay the close (interface, section 4.3); it
  failed on four seeds when it counted cycles.
- Synthesis repeats in every folder and on another machine (records
  `runs/synth-repeat.rst`, `runs/grt-r4.rst`).
- The floorplan with the ways turned along the north edge routes: no
  overflow, no router violation, no DRC marker, LVS clean, the grid and
  IR drop, clocks, hold at every corner and the tree's skew (0.3 ns against
  0.6 ns). The global router counted its top layer, Metal5, as blocked over
  every macro; it now gets TopMetal1 at zero capacity as its top layer, and
  the tie cells of the ways' constant inputs, which the placer had left
  hundreds of microns from their pins, stand beside them (records
  `runs/grt-r5.rst`, `runs/route-r2.rst`).
- Rev B: the scrubber as a patch in `eco/`, its testbench patch, twelve
  bench runs covering every test of both revisions, coverage and mutants.
- `make miter` proves Rev B with the scrubber disabled equal to Rev A at
  every port and SRAM input, from reset, for every input sequence, and
  `make miter-bad` sees a counterexample for a bad patch (record
  `runs/miter-r1.rst`).
- `make handoff` builds and checks each revision's views; it last ran on
  route-r1.

Open:

- Setup misses by 1.037 ns at the slow corner on paths from the BLT into
  the PRT macros' enables and from the lane results into the BLT, and no
  repair runs on routed parasitics nor an ECO stage yet.
- The ways' read data exceed the macros' 64 fF limit (up to 146 fF), the
  data ports have no buffers, and 10 nets break the antenna ratio on
  route-r2. The flow of commit b36c100 buffers the ports, holds back 40% of
  each capacitance limit and repairs antennas after detailed routing; its
  first build (run route-r3) stopped when the diodes found no free site
  beside the fill, and the routing stage now removes the fill before each
  round. That build has not been repeated.
- Region density at placement is 65.8% in the bar and 67.7% in lane
  channel 0, against 65%.
- Rev B is placed and globally routed in Rev A's outline and pins but not
  routed in detail or signed off, and it starts at 51.82% against about
  54%, since the scrubber added 2.9% of logic, not 8%.
- The hand-off views have not been built from route-r2, and release 1.0 is
  not marked.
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
| `make signoff` | Every stage of both levels to GDS, the full `signoff run` of each, the own checks and their bad inputs, and the hand-off views |
| `make miter` | The sequential miter of Rev B against Rev A (about 8 minutes); `make miter-bad` runs it on the bad patch |
| `make handoff` | The hand-off views of both revisions from their final databases |
| `make revb-rtl`, `revb-tb` | Rev B's RTL and testbench, the patches of `eco/` applied to copies |
| `make revb-place` and the other `revb-` stages | Rev B's flow in Rev A's outline and pins |
| `make own-checks` | `scan-check`, `x-check` and `measure` with their `-bad` cases, on the final database |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | One flow stage each, from the previous stage's database |
| `make model` | The Murphi models (outside CI, about 9 minutes) |

`.ci/run` runs `make ci` (about 20 minutes). `BLT_ENTRIES` (24 to 40) sets
the busy-line table and defaults to 24. Build results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the design review table, the revision miter and the protocol models record.
