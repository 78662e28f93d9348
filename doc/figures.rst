==========================
Directory slice figures
==========================

The directory slice is built in two revisions with the same outline and
pins: Rev A (level ``dir_slice``) and Rev B (level ``dir_slice_revb``),
which adds the background scrubber. This note gives the measured figures
of each revision against its targets, with the run and the commit that
each comes from. The runs are described in the run table and the records
under ``runs/``. Rev A is signed off (SIGNOFF PASS); Rev B is not, and its
misses are listed in ``signoff/pending`` with their causes.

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
those of release 1.1 (commit 8de9bb7). The patch and flow settings of Rev B
have changed since, and its later runs stop at global routing, whose
figures are in the records of runs grt-revb-r5 to grt-revb-r8,
grt-revb-r12 and grt-revb-r13 (-0.225 ns on the corrected estimate with
the patch of commit 15e6db6).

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
Router violations, DRC, LVS          clean                         0, pass, pass                         route-revb-r9
Antenna violations                   none                          0                                     route-revb-r9
Setup, slow corner                   slack at least 0              -0.423 ns, 438 endpoints              route-revb-r9
Hold, fast corner                    slack at least 0              +0.020 ns                             route-revb-r9
Capacitance, slew, fanout            within the limits             within                                route-revb-r9
Clock insertion, skew, slow corner   at most 3.0 ns, 0.6 ns        2.690 ns, 0.803 ns (over)             route-revb-r9
Power on the workload                                              107.1 mW                              route-revb-r9
Static IR drop                       at most 3% on each rail       0.18%                                 route-revb-r9
Line and branch coverage             at least 90%                  99.56%, 98.85%                        sign-off
Mutants caught                       85% and 70% (control)         29 of 30, 20 of 20                    sign-off
SRAM clock lead, slow corner         at most 0.3 ns                0.198 ns                              route-revb-r9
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
