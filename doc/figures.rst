==========================
Directory slice figures
==========================

The directory slice is built in two revisions with the same outline and
pins: Rev A (level ``dir_slice``) and Rev B (level ``dir_slice_revb``),
which adds the background scrubber. This note gives the measured figures
of each revision against its targets, with the run and the commit that
each comes from. The runs are described in the run table and the records
under ``runs/``.

The figures are those of the current RTL (9db290d's: the mends of design
review rows D1 to D8 and the restructures of rows T5 and T6). Rev A's run
final-r34 (flow of commit b27aa60, from a clean clone) passes the sign-off
command (SIGNOFF PASS) with the figures of the earlier run final-r32b.
Rev B's run final-revb-r23 (flow of commit c24be3a) fails it on one clock
pin's slew, and passes its other 29 checks; run route-revb-r25 repeated
its layout through the skew stage and read that pin at 171.5 ps on the
flow's extraction. The project's own checks miss the logic cell count,
Rev A's starting utilization and the region density at placement, and the
four-state check cannot run on the RTL; these misses stand in
``signoff/pending`` with their figures and causes, so the design is not
signed off. Records ``runs/route-r32.rst`` and ``runs/route-r34.rst``
describe the runs; release 1.2's figures are in ``runs/release-1.2.rst``.
Design review rows D9 and D10 are open faults of the RTL of both
revisions; D9 costs the throughput figure two to four cycles in 1000
where a few probed requests lead a long run of requests without probes.

1 Rev A
=======

===================================  ============================  ====================================  ==============
Target                               Specification                 Rev A                                 Run
===================================  ============================  ====================================  ==============
Throughput, non-conflicting          1000 per 1000 cycles          1000 (D9: 1002 to 1004, open)         sign-off bench
Latency to probe or grant            at most 6 cycles              6                                     sign-off bench
Logic cells at the floorplan         about 31,000                  37,250                                final-r32b
Starting utilization                 50%                           53.47%                                final-r32b
Die                                  fixed at RTL freeze           1879.20 x 1258.74 um                  floorplan
Region density at placement          at most 65%                   bar 67.8%, channels 38.1 to 71.3%     final-r32b
Global routing overflow              none                          0                                     grt-r31a
Router violations, DRC, LVS          clean                         0, pass, pass                         final-r32b
Antenna violations                   none                          0                                     final-r32b
Setup, slow corner                   slack at least 0              +0.048 ns                             final-r32b
Hold, fast corner                    slack at least 0              +0.063 ns                             final-r32b
Capacitance, slew, fanout            within the limits             within, 47.6 fF at most on a macro    final-r32b
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.803 ns, 0.534 ns                    final-r32b
SRAM clock lead, slow corner         at most 0.3 ns                0.295 ns                              final-r32b
Power on the workload                                              70.9 mW                               final-r32b
Static IR drop                       at most 3% on each rail       0.088%                                final-r32b
Line and branch coverage             at least 90%                  99.37%, 97.93%                        sign-off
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
Logic cells at the floorplan         about 33,500                  37,285                                final-revb-r23
Starting utilization                 about 54%                     54.84%                                final-revb-r23
Die and pins                         Rev A's                       Rev A's, frozen check passes          final-revb-r23
Region density at placement          at most 65%                   bar 68.2%, channels up to 74.7%       final-revb-r23
Global routing overflow              none                          0                                     grt-revb-r23
Router violations, DRC, LVS          clean                         0, pass, pass                         final-revb-r23
Antenna violations                   none                          0                                     final-revb-r23
Setup, slow corner                   slack at least 0              +0.014 ns                             final-revb-r23
Hold, fast corner                    slack at least 0              +0.059 ns                             final-revb-r23
Clock slew, typical corner           at most 150 ps                167 ps at one pin (fails)             final-revb-r23
                                                                   171.5 ps there, flow's extraction     close-revb-r25
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.870 ns, 0.579 ns                    final-revb-r23
SRAM clock lead, slow corner         at most 0.3 ns                0.257 ns                              final-revb-r23
Power on the workload                                              72.9 mW                               final-revb-r23
Static IR drop                       at most 3% on each rail       0.114%                                final-revb-r23
Line and branch coverage             at least 90%                  99.59%, 98.56%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 20 of 20                    sign-off
Miter against Rev A                  proved, scrubber disabled     proved in 557 s                       make miter
===================================  ============================  ====================================  ==============

3 Runs
======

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
