# Sandfly-DIR directory slice

The directory slice is one of four coherence directory slices of a
radiation-tolerant eight-core processor. It tracks every L1 line that the
cores hold in its quarter of the address space, as an inclusive 8-way,
256-set directory of 64-byte lines with SEC-DED on every entry, and rebuilds a
set from the cores' reports when an entry cannot be corrected. It is
implemented in IHP SG13G2 at 133 MHz (`clk_mem`, 7.5 ns), with eight two-port
way macros, two pending-table macros and a register ring at 25 MHz. Rev A is
level `dir_slice`; Rev B, which adds a background scrubber in the same
outline, is level `dir_slice_revb` and is not built yet.

![Routed Rev A, run route-r1](runs/route-r1.png)

The picture shows run route-r1, the first routed Rev A: the cross-shaped
floorplan with the ways in the four quadrants, the pending-table macros in
the east half of the central bar, the Metal5 wiring and the TopMetal1
straps.

## Targets and results

Each figure names the run and commit that gave it. The runs and their
records are in the *Run table* under `runs/`. Sign-off figures come from
`signoff run signoff/dir_slice.toml` on run route-r1 (commit 4569ed2, with
the reserved link fields listed under `[[allow]]` at the next commit).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | sign-off bench, route-r1 |
| Latency to probe or grant | at most 6 cycles | 6 | sign-off bench, route-r1 |
| clk_mem setup, slow corner, extracted | slack >= 0 in every mode | -5.868 ns (1,762 endpoints) | sign-off, route-r1, 4569ed2 |
| Setup, typical corner | slack >= 0 | -0.503 ns (one endpoint) | sign-off, route-r1 |
| Hold, slow and fast corners | slack >= 0 | +0.161 ns slow, -0.053 ns fast (three scan paths) | sign-off, route-r1 |
| Cell count | about 31,000 | 32,304 logic cells (42,485 with buffers and ties) | synthesis of 3efd9a8 |
| Starting utilization | 50% | 49.94% | place-r11, 34b470f |
| Outline, core | about 3:2, long side east-west | 1863.84 x 1243.62 um (1.50) | place-r11, 34b470f |
| Outline, die | | 1879.20 x 1258.74 um, 2,365,424 um2 | place-r11, 34b470f |
| Region density | at most 65% | 62.8% placed; 67.9% after routing | place-r11; route-r1 |
| Clock insertion delay | at most 3.0 ns | 2.358 ns slow, 1.262 ns fast | make measure, route-r1 |
| Clock skew, all clk_mem sinks | within 0.6 ns | 0.768 ns slow, 0.620 typical, 0.525 fast | make measure, route-r1 |
| SRAM clocks early | up to 0.3 ns | 0.296 ns slow | make measure, route-r1 |
| Pin sides | L2 west, network east, ring and scan north | as planned | make measure, route-r1 |
| Static IR drop | within 3% on each rail | 2.15% | sign-off, route-r1 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | sign-off, route-r1 |
| Routing, DRC, LVS, antennas | clean | 6,091 router violations, 688 DRC markers, 33 LVS shorts, 116 antenna nets | sign-off, route-r1 |
| Power on the workload | (reported) | 88.5 mW | sign-off, route-r1 |

## Status

The RTL of Rev A is frozen at commit 3efd9a8, as the specification states.
The design is not signed off: the full sign-off of run route-r1 fails
routing, DRC, LVS, antennas, slack, electrical and clocks, and each miss
stands in `signoff/pending`.

Closed:

- The specification, the interface document, the design review table and
  the protocol models (`make model`).
- The RTL of Rev A and a self-checking testbench of twelve runs, all
  passing on the RTL and, in the sign-off's gate simulation, on the
  synthesized and the final netlist. Coverage 99.11% of lines and 97.94% of
  branches; mutants 29 of 30 and 17 of 20 in control logic (sign-off,
  route-r1). Coverage and mutants run in CI.
- The flow from synthesis to GDS: scan stitched in eight chains by
  location, clock trees for clk_mem and clk_ring with the SRAM clocks moved
  early, repair with the SDC read again after the tree, global and detailed
  routing on Metal2 to Metal5, plain fill cells and the GDS. `make signoff`
  rebuilds it all and runs the sign-off and the own checks.
- Own checks, each seen to fail on a bad input: a scan shift through every
  chain of the final netlist (passes), a four-state run in which no control
  output is unknown after reset (passes on the synthesized netlist), and a
  measure of the targets that the sign-off does not judge.
- The design is flat, so flat timing across a hierarchy does not apply.

Open:

- Nets between the lane channels and the bar cross the inner SRAM rows,
  where Metal2 and Metal4 are blocked. Global routing keeps 8,262
  overflows, and from them follow the router violations, DRC markers, LVS
  shorts, the setup miss at the slow corner and the slew misses. Fencing the
  lanes' logic into their channels is the next step; a first attempt made
  the placer diverge (record route-r1).
- Antenna repair is not in the flow (116 nets), nor repair on routed
  parasitics; both ran without end on the overflowing route.
- clk_mem skew over all sinks is 0.768 ns at the slow corner after routing.
- The four-state check cannot run on the RTL, which Icarus 13 does not
  compile.
- Four mutants survive within the bars (sign-off at route-r1 and again at
  c9c74fd): the write clock of one way macro inverted, which only moves a
  write half a cycle inside the lanes' forwarding window; the release term
  of entry 22, which only victims use; the replay term of one busy-line
  entry (survivor 96), for which no port-level test has been found; and the
  hold-end term of one entry (survivor 108). A copy with that term stuck in
  entry 9 fails three runs, so the drawn entry is probably 22 or 23, which
  never hold a set; this is reasoned, not proved.
- Synthesis repeats within one checkout, but two copies of the repository
  in other folders gave other netlists (32,119 to 32,573 logic cells); the
  cause is not found.
- The open rows of the design review table (R21 and R22).
- The locked limits give a planned size of 62,000 cells, twice the
  estimate; listed in `signoff/pending`.
- Rev B, the miter proof and the hand-off views are not started.

## Using the repository

The tools are those of the machine image: `yosys` (with `read_slang`),
`openroad`, `verilator`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
sign-off command `signoff`, which the project needs and does not contain.
`make model` also needs Debian's `rumur` package, and the four-state check
Icarus Verilog (`iverilog`) and KLayout for the GDS.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | Every stage to GDS, the full `signoff run`, then the own checks and their bad inputs (about 1.5 hours) |
| `make own-checks` | `scan-check`, `x-check` and `measure` with their `-bad` cases, on the final database |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | One flow stage each, from the previous stage's database |
| `make model` | Both Murphi models (outside CI, about 5.5 minutes) |

`.ci/run` runs `make ci`. `BLT_ENTRIES` (24 to 40) sets the busy-line table
and defaults to 24. Build results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the design review table and the protocol models record.
