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

![Routed Rev A on the turned-way floorplan, run route-r5](runs/route-r5.png)

The picture shows run route-r5: the eight ways turned a quarter in a band
along the north edge, two ways around each of four lane channels that open
into the bar of logic below, the pending-table macros on the south edge,
the TopMetal1 straps, and the Metal5 wiring that crosses the ways.

## Targets and results

Each figure names the run that gave it; the runs and their records are in
the *Run table* under `runs/`. Rev A's layout figures come from run
route-r5 and Rev B's from run route-revb-r3, both made by the flow of
commit abbd2cc (records `runs/grt-r10.rst`, `runs/route-r5.rst`), and from
`signoff run` on their final databases at that commit: Rev A's full run
with `--record` (`runs/signoff.csv`), and again with this pending list:
SIGNOFF OPEN, 28 checks passed, slack and electrical open. Rev B's full
run (frozen included, against route-r5): 29 checks passed, slack open,
and record failed since `runs/signoff.csv` held no Rev B row; its run
with `--record` then gave SIGNOFF OPEN, 29 checks passed, slack open, and
wrote Rev B's rows. Rev B is Rev A's RTL with `eco/revb.patch`,
laid out in Rev A's outline and pins. The builds ran in the build folder,
stage by stage, not from a clean checkout.

| Target | Specification | Rev A | Rev B | Run |
|---|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | 1000, and 1000 with the fastest scrubbing | sign-off bench |
| Latency to probe or grant | at most 6 cycles | 6 | 6 | sign-off bench |
| Cell count | about 31,000 (Rev B about 33,500) | 34,082 logic cells | 35,135 logic cells | synthesis, place-r19; place-revb-r3 |
| Starting utilization | 50% (Rev B about 54%) | 52.06% | 53.22% | place-r19; place-revb-r3 |
| Outline | about 3:2, long side east-west, fixed at RTL freeze | die 1879.20 x 1258.74 um (2,365,424 um2), core 1863.84 x 1243.62 um | the same | floorplan |
| Region density at placement | at most 65% | bar 65.7%, channels 36.2% to 72.0% | bar 66.5%, channels 37.1% to 71.3% | place-r19; place-revb-r3 |
| Global routing | no overflow | 0 | 0 | grt-r10; grt-revb-r3 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off, route-r5; route-revb-r3 |
| Antennas | none over the ratio | none | none | sign-off, route-r5; route-revb-r3 |
| Setup, slow corner, extracted, 5% OCV | slack >= 0 | -0.665 ns (662 endpoints, TNS -56.2 ns) | -0.639 ns (1,398 endpoints, TNS -322.8 ns) | sign-off, route-r5; route-revb-r3 |
| Hold, every corner | slack >= 0 | +0.045 ns (fast corner) | +0.067 ns (fast corner) | sign-off, route-r5; route-revb-r3 |
| Capacitance, slew, fanout, port buffers | within the limits | 3 way read-data pins over 64 fF (up to 81.8 fF); ports buffered | within the limits | sign-off, route-r5; route-revb-r3 |
| Clock insertion, skew | at most 3.0 ns, within 0.6 ns | 2.201 ns, 0.509 ns (slow corner); SRAM clocks 0.381 ns early against a window of 0.3 ns | not measured | make measure, route-r5 |
| Power, workload | | 88.7 mW | 89.6 mW | sign-off, route-r5; route-revb-r3 |
| Static IR drop | within 3% on each rail | 0.16% | 0.11% | sign-off, route-r5; route-revb-r3 |
| Sequential miter, scrubber disabled | proved | | proved (ABC dprove, 411 s, at commit 9e57bf0) | make miter |
| Coverage | 90% of lines and branches | 99.34%, 98.46% | 99.56%, 98.85% | sign-off |
| Mutants | within the bars | 29 of 30, 19 of 20 in control logic | 29 of 30, 20 of 20 | sign-off |

## Status

The design is not signed off: both levels miss setup at the slow corner,
and a few way read-data pins exceed their capacitance limit. Every miss of
the sign-off runs and of the project's own checks stands in
`signoff/pending`. Release 1.0 is not marked.

Closed:

- The specification, the interface document, the design review table and
  the protocol models, including the scrubber of Rev B (`make model`).
- Review row R22: a miss to a full set closes the set and is served after
  at most 2 x (`BLT_ENTRIES` + 127) other transaction ends of its set
  (interface, section 4.3).
- Synthesis repeats in every folder and on another machine (records
  `runs/synth-repeat.rst`, `runs/grt-r4.rst`).
- The floorplan with the ways turned along the north edge routes with no
  overflow, no router violation, no DRC marker, LVS clean and no antenna
  violation, for both levels (record `runs/route-r5.rst`).
- The flow repairs on the global routes and has an ECO stage on extracted
  parasitics (sizing, pin swaps and hold cells, then the changed nets routed
  again). The lanes are mapped on their own, since flat synthesis merged
  their registers into lane 0's; setup at global routing went from
  -1.004 ns to -0.132 ns (record `runs/grt-r10.rst`).
- Rev B: the scrubber as a patch in `eco/`, its testbench patch, twelve
  bench runs covering every test of both revisions, coverage and mutants,
  and its layout in Rev A's outline and pins (sign-off's frozen check
  passes against route-r5).
- `make miter` proves Rev B with the scrubber disabled equal to Rev A at
  every port and SRAM input, from reset, for every input sequence, and
  `make miter-bad` sees a counterexample for a bad patch (record
  `runs/miter-r1.rst`; run again at commit 9e57bf0 with the same results,
  411 s of engine time).

Open:

- Setup at the slow corner: Rev A -0.665 ns, worst into the enables of the
  BLT payloads' clock gates, whose clock comes 0.77 ns before the launching
  registers'; Rev B -0.639 ns, worst from the recovery engine's state into
  the BLT entries' head fields, where its ECO estimate (+0.034 ns) did not
  hold once 995 nets were routed again, for a cause not yet found. The ECO
  stage sizes and swaps pins only, since the resizer's buffering fails on a
  routed database here.
- Three way read-data pins of Rev A over 64 fF (up to 81.8 fF).
- Starting utilization of Rev A 52.06% against 50% +-2: the floorplan check
  in CI reports it as a miss listed in `signoff/pending`.
- Region density at placement over 65% in the bar and lane channel 0.
- `make own-checks` on route-r5: scan-check and the bad inputs pass;
  x-check fails on the RTL (below); measure fails on the starting
  utilization (52.06% against its 50% +-1), the densities of the bar and
  channel 0, and the SRAM clocks' lead at the slow corner (0.381 ns against
  at most 0.3 ns). The own checks were not run on route-revb-r3, the
  hand-off views were not built from either, and `make signoff` has not
  run from a clean checkout with this flow.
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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | One flow stage each, from the previous stage's database |
| `make model` | The Murphi models (outside CI, about 9 minutes) |

`.ci/run` runs `make ci` (about 20 minutes). `BLT_ENTRIES` (24 to 40) sets
the busy-line table and defaults to 24. Build results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the design review table, the revision miter and the protocol models record.
