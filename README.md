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

![Placed Rev A, run place-r10](runs/place-r10.png)

The picture shows run place-r10: the cross-shaped floorplan with the ways in
the four quadrants, the pending-table macros in the east half of the central
bar and the TopMetal1 straps.

## Targets and results

Each figure names the run and commit that gave it. The runs and their
records are in the *Run table* under `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, non-conflicting requests | 1000 per 1000 cycles | 1000 | bench run workload, e90bef1 |
| Latency to probe or grant | at most 6 cycles | 6 | bench run workload, e90bef1 |
| clk_mem setup at the slow corner, placed | within 5% of the period at placement (-0.375 ns) | -0.286 ns, met | place-r10, 8ee967d |
| clk_mem setup at the slow corner, signed off | slack >= 0, extracted, every mode | not measured (not routed) | -- |
| Busy-line match path, placed | one cycle | better than -0.01 ns | place-r10, 8ee967d |
| Cell count | about 31,000 | 32,029 logic cells (42,184 with 2,388 buffers and 7,757 ties) | place-r10, 8ee967d |
| Starting utilization | 50% | 50.09% | place-r10, 8ee967d |
| Outline, core | about 3:2, long side east-west | 1861.44 x 1239.84 um (1.50) | place-r10, 8ee967d |
| Region density | at most 65% | 64.0% at most | place-r10, 8ee967d |
| Hold, slow and fast corners | slack >= 0 | not measured (no clock tree) | -- |
| Clock insertion delay and skew | at most 3.0 ns, within 0.6 ns | not measured (no clock tree) | -- |
| Static IR drop | within 3% per rail | not measured | -- |
| Signal layers | Metal1 to Metal5 | set in the flow; not routed | -- |

## Status

Closed:

- The specification, the interface document, the design review table and
  the protocol models (`make model`: message model 5.8 million states in
  121 s, pipeline model 5.6 million states in 180 s, no error).
- The whole RTL of Rev A and a self-checking testbench of twelve runs, all
  passing. `signoff run signoff/dir_slice.toml --only
  lock,design,bench,coverage,mutants` passes at 880110a: coverage 98.72% of
  lines and 97.03% of branches, mutants 28 of 30 and 18 of 20 in control
  logic.
- Constraints by mode, and the flow from synthesis through timing-driven
  global placement on the planned floorplan. `signoff run --early` passes on
  the placed database, and a trial of the crossings check on the placed
  database of run place-r9 passes (a trial, not a sign-off run).

Open:

- Placed timing is 89 ps inside the 5% bar (run place-r10); the worst
  paths are in its record. Synthesis repeats within one checkout, but a
  clean clone elsewhere gave another netlist (42,018 cells, -0.114 ns), so
  the figures move by a few tenths of a nanosecond between checkouts. Hold at the pending-table macro pins misses by
  up to 0.49 ns before the clock tree.
- Clock trees, routing, GDS, the full sign-off and the hand-off views are
  not built. Rev B and the miter proof are not started.
- The open rows of the design review table (R21 and R22).
- Four mutants survive, within the bars: an inverted write clock of one way
  macro, an inverted pin reset in the scan bypass of the ring reset, and two
  stuck terms of the replay and release logic of single BLT entries (entries
  that ordinary traffic does not reach). The last two change behaviour that
  the interface fixes, so they need directed tests.
- The locked limits give a planned size of 62,000 cells, twice the estimate
  of 31,000; this is listed in `signoff/pending`.

The design is not signed off.

## Using the repository

The tools are those of the machine image: `yosys` (with `read_slang`),
`openroad`, `verilator`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
sign-off command `signoff`, which the project needs and does not contain.
`make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | All bench runs under Verilator |
| `make synth`, `floorplan`, `pdn`, `place` | One flow stage each, from the previous stage's database |
| `make model` | Both Murphi models (outside CI, about 5.5 minutes) |

`.ci/run` runs `make ci`. `BLT_ENTRIES` (24 to 40) sets the busy-line table
and defaults to 24. Build results go to `build/`.

## Documents

The documents are in `doc/`: the specification, the interface (ports,
formats, outcomes, ordering, registers and resets), the integration notes,
the design review table and the protocol models record.
