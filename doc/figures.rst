==========================
Directory slice figures
==========================

The directory slice is built in two revisions with the same outline and
pins: Rev A (level ``dir_slice``) and Rev B (level ``dir_slice_revb``),
which adds the background scrubber. This note gives the measured figures
of each revision against its targets, with the run and the commit that
each comes from. The runs are described in the run table and the records
under ``runs/``.

The figures are those of the current RTL (2a023c3's: the mends of design
review rows D1 to D10 and the restructures of rows T5 and T6), laid out by
``make signoff`` in a clean clone of 2a023c3 (runs route-r36 and
route-revb-r27, record ``runs/route-r35.rst``). Rev A's final-r36 passes
the sign-off command (SIGNOFF PASS); its clock insertion and skew at the
slow corner miss the specification by 8 ps and 34 ps (``make measure``).
Rev B's final-revb-r27 fails the sign-off command's structure and
constrained checks at one register left off the scan chains, which the
flow's scan stitching now takes (commit 05f638b, not yet laid out), and
passes its other checks. The project's own checks miss the logic cell
count, Rev A's starting utilization and the region density at placement,
and the four-state check cannot run on the RTL; these misses stand in
``signoff/pending`` with their figures and causes, so the design is not
signed off. Release 1.2's figures are in ``runs/release-1.2.rst``.

1 Rev A
=======

===================================  ============================  ====================================  ==============
Target                               Specification                 Rev A                                 Run
===================================  ============================  ====================================  ==============
Throughput, non-conflicting          1000 per 1000 cycles          1000                                  sign-off bench
Latency to probe or grant            at most 6 cycles              6                                     sign-off bench
Logic cells at the floorplan         about 31,000                  37,211                                final-r36
Starting utilization                 50%                           53.62%                                final-r36
Die                                  fixed at RTL freeze           1879.20 x 1258.74 um                  floorplan
Region density at placement          at most 65%                   bar 68.0%, channels up to 71.8%       final-r36
Global routing overflow              none                          0                                     grt-r36
Router violations, DRC, LVS          clean                         0, pass, pass                         final-r36
Antenna violations                   none                          0                                     final-r36
Setup, slow corner                   slack at least 0              +0.030 ns                             final-r36
Hold, fast corner                    slack at least 0              +0.049 ns                             final-r36
Capacitance, slew, fanout            within the limits             within (electrical check)             final-r36
Clock slew, typical corner           at most 150 ps                69.1 ps                               final-r36
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        3.008 ns, 0.634 ns (miss)             final-r36
SRAM clock lead, slow corner         at most 0.3 ns                0.263 ns                              final-r36
Power on the workload                                              71.0 mW                               final-r36
Static IR drop                       at most 3% on each rail       0.148%                                final-r36
Line and branch coverage             at least 90%                  99.38%, 97.93%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 19 of 20                    sign-off
===================================  ============================  ====================================  ==============

2 Rev B
=======

Rev B is Rev A's RTL with the scrubber patch, laid out in Rev A's outline
with Rev A's pins.

===================================  ============================  ====================================  ==============
Target                               Specification                 Rev B                                 Run
===================================  ============================  ====================================  ==============
Throughput, non-conflicting          1000 per 1000 cycles          1000, also at the fastest scrubbing   sign-off bench
Latency to probe or grant            at most 6 cycles              6                                     sign-off bench
Logic cells at the floorplan         about 33,500                  38,457                                final-revb-r27
Starting utilization                 about 54%                     54.89%                                final-revb-r27
Die and pins                         Rev A's                       Rev A's, frozen check passes          final-revb-r27
Region density at placement          at most 65%                   bar 68.3%, channels up to 73.5%       final-revb-r27
Global routing overflow              none                          0                                     grt-revb-r27
Router violations, DRC, LVS          clean                         0, pass, pass                         final-revb-r27
Antenna violations                   none                          0                                     final-revb-r27
Setup, slow corner                   slack at least 0              +0.032 ns                             final-revb-r27
Hold, fast corner                    slack at least 0              +0.050 ns                             final-revb-r27
Scan chains, structure               every scan flop chained       6,550 of 6,551 (fails)                final-revb-r27
Clock slew, typical corner           at most 150 ps                82.25 ps; SRAM pins up to 163.0       final-revb-r27
                                                                   ps on the flow's extraction
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.574 ns, 0.588 ns                    final-revb-r27
SRAM clock lead, slow corner         at most 0.3 ns                0.290 ns                              final-revb-r27
Power on the workload                                              72.2 mW                               final-revb-r27
Static IR drop                       at most 3% on each rail       0.080%                                final-revb-r27
Line and branch coverage             at least 90%                  99.59%, 98.56%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 20 of 20                    sign-off
Miter against Rev A                  proved, scrubber disabled     proved in 451 s                       make miter
===================================  ============================  ====================================  ==============

3 Runs
======

Route-r36 and route-revb-r27 were built by ``make signoff
SIGNOFF_OPTIONS=--record`` in a clean clone of 2a023c3 at seven threads a
level, side by side (record ``runs/route-r35.rst``); their sign-off outputs
are ``runs/route-r36-signoff.txt`` and ``runs/route-revb-r27-signoff.txt``,
and the clock and placement figures come from ``make measure`` in the same
run. The runs below are earlier layouts of earlier RTL.

Route-r31a and revb-r23 were built by make at seven threads in a trial
folder with the stage inputs of 267a150 through Rev A's ECO stage and
Rev B's detailed routing. Their stage outputs were copied into one build
folder, where every stamp of those stages matched, and the later stages
ran there by make with the flows of efdd9f5 (Rev A:
run r32b, from the clock arrival stage on) and c24be3a (Rev B: its ECO
rounds and clock arrival stage with efdd9f5's flow, its sizing round,
closing and final stage again with c24be3a's). Rev A's stamps are the same
at both commits. The sign-off and clock figures come from ``signoff run``
and ``make measure`` on those final databases; the sign-off runs'
outputs are ``runs/final-r32b-signoff.txt`` and
``runs/final-revb-r23-signoff.txt``.

Route-r34 and route-revb-r25 were built in a clean clone at seven threads:
6adca19 through both ECO stages, then ``make layouts`` of b27aa60 from the
skew plan on (record ``runs/route-r34.rst``). Final-r34's sign-off output
is ``runs/route-r34-signoff.txt``; its own checks ran by ``make
own-checks`` in the clone.
