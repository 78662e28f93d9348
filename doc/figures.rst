==========================
Directory slice figures
==========================

The directory slice is built in two revisions with the same outline and
pins: Rev A (level ``dir_slice``) and Rev B (level ``dir_slice_revb``),
which adds the background scrubber. This note gives the measured figures
of each revision against its targets, with the run and the commit that
each comes from. The runs are described in the run table and the records
under ``runs/``. Both revisions pass the sign-off command (SIGNOFF PASS).
The project's own checks miss the starting utilization and the region
density at placement, and the four-state check cannot run on the RTL; these
misses stand in ``signoff/pending`` with their figures and causes, so the
design is not signed off.

The tables give release 1.2's figures. The main branch has mended eight
RTL defects since (design review rows D1 to D8) and restructured the replay
arbiter and the L2 ready (rows T5 and T6), and is not signed off: no level
of its current RTL has a final database yet (record ``runs/route-r29.rst``),
and its placement figures stand in ``signoff/pending``.

1 Rev A
=======

The table gives Rev A's figures.

===================================  ============================  ====================================  ==============
Target                               Specification                 Rev A                                 Run
===================================  ============================  ====================================  ==============
Throughput, non-conflicting          1000 per 1000 cycles          1000                                  sign-off bench
Latency to probe or grant            at most 6 cycles              6                                     sign-off bench
Logic cells                          about 31,000                  34,082                                place-r20
Starting utilization                 50%                           52.06%                                place-r20
Die                                  fixed at RTL freeze           1879.20 x 1258.74 um                  floorplan
Region density at placement          at most 65%                   bar 65.7%, channels 36.2 to 72.0%     place-r20
Global routing overflow              none                          0                                     grt-r11
Router violations, DRC, LVS          clean                         0, pass, pass                         route-r12
Antenna violations                   none                          0                                     route-r12
Setup, slow corner                   slack at least 0              +0.011 ns                             route-r12
Hold, fast corner                    slack at least 0              +0.044 ns                             route-r12
Capacitance                          macro pins at most 64 fF      within, 53.1 fF at most               route-r12
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.401 ns, 0.535 ns                    route-r12
Power on the workload                                              90.6 mW                               route-r12
Static IR drop                       at most 3% on each rail       0.17%                                 route-r12
Line and branch coverage             at least 90%                  99.34%, 98.46%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 19 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.254 ns                              route-r12
===================================  ============================  ====================================  ==============

2 Rev B
=======

The table gives Rev B's figures. Rev B is Rev A's RTL with the scrubber
patch, laid out in Rev A's outline with Rev A's pins. The figures are
those of run route-revb-r12: route-revb-r11 (patch and settings of commit
15e6db6, built by make from a clean clone of ac84fc8) with its resize
stage and the stages after it built again at commit 2d3f605, whose resize
stage ends with the clock arrival closing. ``signoff run`` of commit
3f5db95 gives SIGNOFF PASS (30 checks passed). Release 1.2 (commit
3c8a45a) rebuilt both levels by ``make signoff`` from a clean checkout, bit
for bit the databases of route-r14 and route-revb-r12, with SIGNOFF PASS
for both (record ``runs/release-1.2.rst``). Release 1.1 (commit 8de9bb7) held run
route-revb-r9, at -0.423 ns on 438 endpoints and 0.803 ns of skew at the
slow corner.

===================================  ============================  ====================================  ==============
Target                               Specification                 Rev B                                 Run
===================================  ============================  ====================================  ==============
Throughput, non-conflicting          1000 per 1000 cycles          1000, also at the fastest scrubbing   sign-off bench
Latency to probe or grant            at most 6 cycles              6                                     sign-off bench
Logic cells                          about 33,500                  36,050                                grt-revb-r13
Starting utilization                 about 54%                     53.91%                                place-revb-r14
Die and pins                         Rev A's                       Rev A's, frozen check passes          route-revb-r12
Region density at placement          at most 65%                   bar 68.1%, channels 41.1 to 75.6%     place-revb-r14
Global routing overflow              none                          1 gcell, one track over               grt-revb-r14
Router violations, DRC, LVS          clean                         0, pass, pass                         route-revb-r12
Antenna violations                   none                          0                                     route-revb-r12
Setup, slow corner                   slack at least 0              +0.043 ns                             route-revb-r12
Hold, fast corner                    slack at least 0              +0.049 ns                             route-revb-r12
Capacitance, slew, fanout            within the limits             within                                route-revb-r12
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.318 ns, 0.493 ns                    route-revb-r12
Power on the workload                                              90.3 mW                               route-revb-r12
Static IR drop                       at most 3% on each rail       0.21%                                 route-revb-r12
Line and branch coverage             at least 90%                  99.58%, 98.88%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 19 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.212 ns                              route-revb-r12
Miter against Rev A                  proved, scrubber disabled     proved                                make miter
===================================  ============================  ====================================  ==============

3 Runs
======

The runs of both revisions were built by make from a clean clone of
commit 13bd766 through detailed routing; their ECO stages ran at commits
38f705a (Rev A) and 9f39a73 (Rev B), their skew stages at 0cbe1fe and their
resize stages at 9c1a734, in the same clone (Rev B's last two stages in a
second clone with the same build folder). The sign-off and clock figures
come from ``make signoff SIGNOFF_OPTIONS=--record`` at commit b0345eb, with
every stage up to date: SIGNOFF PASS for Rev A, SIGNOFF OPEN for Rev B
(slack alone open). Placement figures are from place-r20 and
place-revb-r4. The miter was proved at commit 9e57bf0, and the RTL and the
scrubber patch have not changed since. The runs are described in the run
table and in the records of runs route-r6, route-r7 and route-r9.
Rev B's run route-revb-r11 and Rev A's route-r14 were built by make at
seven threads in clean clones of commit ac84fc8, side by side, Rev B with
Rev A's pins from route-r14's floorplan database; ``signoff run`` of
commit a0e23b1 ran on both. Its record is ``runs/route-revb-r11.rst``.
Run route-revb-r12 rebuilt route-revb-r11's resize stage, with the clock
arrival closing, and its final stage in the same clone at commit 2d3f605
(record ``runs/route-revb-r12.rst``); ``signoff run`` of commit 3f5db95
ran on it and on Rev A's route-r14, which gives SIGNOFF PASS again.
