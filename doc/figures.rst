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
Router violations, DRC, LVS          clean                         0, pass, pass                         route-r6
Antenna violations                   none                          0                                     route-r6
Setup, slow corner                   slack at least 0              -0.803 ns, 807 endpoints              route-r6
Hold, fast corner                    slack at least 0              +0.032 ns                             route-r6
Capacitance                          macro pins at most 64 fF      3 way read-data pins over, 81.8 fF    route-r6
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.269 ns, 0.525 ns                    route-r6
Power on the workload                                              88.6 mW                               route-r6
Static IR drop                       at most 3% on each rail       0.16%                                 route-r6
Line and branch coverage             at least 90%                  99.34%, 98.46%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 19 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.388 ns                              route-r6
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
Router violations, DRC, LVS          clean                         0, pass, pass                         route-revb-r4
Antenna violations                   none                          0                                     route-revb-r4
Setup, slow corner                   slack at least 0              -1.060 ns, 1,503 endpoints            route-revb-r4
Hold, fast corner                    slack at least 0              +0.058 ns                             route-revb-r4
Capacitance, slew, fanout            within the limits             within                                route-revb-r4
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.225 ns, 0.483 ns                    route-revb-r4
Power on the workload                                              89.6 mW                               route-revb-r4
Static IR drop                       at most 3% on each rail       0.11%                                 route-revb-r4
Line and branch coverage             at least 90%                  99.56%, 98.85%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 20 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.319 ns                              route-revb-r4
Miter against Rev A                  proved, scrubber disabled     proved                                make miter
===================================  ============================  ====================================  ==============

3 Runs
======

The runs of both revisions were built by make from a clean clone of
commit 13bd766 through detailed routing. The final stages take the routed
databases with no ECO round, and ran at commit d30e1bd for Rev B and
b39bf87 for Rev A, with the same stage stamps. ``make signoff`` at commit
b39bf87 gave the sign-off figures (SIGNOFF OPEN for both levels),
including the bench, coverage and mutant figures, and its ``make measure``
gave the clock figures. The miter was proved at commit 9e57bf0, and the
RTL and the scrubber patch have not changed since. The runs are described
in the run table and in the record of runs route-r6 and route-revb-r4.
