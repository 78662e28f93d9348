==========================
Directory slice figures
==========================

The directory slice is built in two revisions with the same outline and
pins: Rev A (level ``dir_slice``) and Rev B (level ``dir_slice_revb``),
which adds the background scrubber. This note gives the measured figures
of each revision against its targets, with the run and the commit that
each comes from. The runs are described in the run table and the records
under ``runs/``. Neither revision is signed off: the misses are listed in
``signoff/pending`` with their causes.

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
Router violations, DRC, LVS          clean                         0, pass, pass                         route-r8
Antenna violations                   none                          0                                     route-r8
Setup, slow corner                   slack at least 0              -0.276 ns, 31 endpoints               route-r8
Hold, fast corner                    slack at least 0              +0.044 ns                             route-r8
Capacitance                          macro pins at most 64 fF      within, 53.1 fF at most               route-r8
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.278 ns, 0.526 ns                    route-r8
Power on the workload                                              88.7 mW                               route-r8
Static IR drop                       at most 3% on each rail       0.17%                                 route-r8
Line and branch coverage             at least 90%                  99.34%, 98.46%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 19 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.386 ns                              route-r8
===================================  ============================  ====================================  ==============

2 Rev B
=======

The table gives Rev B's figures. Rev B is Rev A's RTL with the scrubber
patch, laid out in Rev A's outline with Rev A's pins.

===================================  ============================  ====================================  ==============
Target                               Specification                 Rev B                                 Run
===================================  ============================  ====================================  ==============
Throughput, non-conflicting          1000 per 1000 cycles          1000, also at the fastest scrubbing   sign-off bench
Latency to probe or grant            at most 6 cycles              6                                     sign-off bench
Logic cells                          about 33,500                  35,135                                place-revb-r4
Starting utilization                 about 54%                     53.22%                                place-revb-r4
Die and pins                         Rev A's                       Rev A's, frozen check passes          route-revb-r4
Region density at placement          at most 65%                   bar 66.5%, channels 37.1 to 71.3%     place-revb-r4
Global routing overflow              none                          0                                     grt-revb-r4
Router violations, DRC, LVS          clean                         0, pass, pass                         route-revb-r7
Antenna violations                   none                          0                                     route-revb-r7
Setup, slow corner                   slack at least 0              -0.634 ns, 1,134 endpoints            route-revb-r7
Hold, fast corner                    slack at least 0              +0.047 ns                             route-revb-r7
Capacitance, slew, fanout            within the limits             within                                route-revb-r7
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.222 ns, 0.478 ns                    route-revb-r7
Power on the workload                                              89.6 mW                               route-revb-r7
Static IR drop                       at most 3% on each rail       0.11%                                 route-revb-r7
Line and branch coverage             at least 90%                  99.56%, 98.85%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 20 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.315 ns                              route-revb-r7
Miter against Rev A                  proved, scrubber disabled     proved                                make miter
===================================  ============================  ====================================  ==============

3 Runs
======

The runs of both revisions were built by make from a clean clone of
commit 13bd766 through detailed routing, and their ECO stages ran at
commits 38f705a (Rev A, route-r8) and 9f39a73 (Rev B, route-revb-r7) in the
same clone. The sign-off figures come from the runs with ``--record`` on
those databases (SIGNOFF OPEN for both, slack alone open), the clock
figures from ``make measure`` in ``make signoff`` at 9f39a73. Placement
figures are from place-r20 and place-revb-r4. The miter was proved at
commit 9e57bf0, and the RTL and the scrubber patch have not changed since.
The runs are described in the run table and in the records of runs
route-r6 and route-r7.
