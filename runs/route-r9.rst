========================================================================
Runs route-r9 to route-r12: the clock arrival ECO on the routed database
========================================================================

Route-r9 to route-r12 (Rev A) and route-revb-r8 and route-revb-r9 (Rev B)
add two stages after the ECO rounds of route-r8 and route-revb-r7 (record
``runs/route-r7.rst``), in the same clean clone, with the commits named
below pulled into it: the skew stage (``flow/skew_plan.tcl``,
``flow/skew.tcl``), which moves clock arrivals on the routed database, and
from route-r11 on the resize stage, one more sizing round of the ECO stage
on its result. Rev B's runs used a second clone of the same commits, with
the same build folder. The stages up to the ECO rounds were not run again: their
stamps held. Each run used seven threads, both levels side by side.

1 Why the clock
===============

Route-r8's sizing rounds had saturated (record ``runs/route-r7.rst``). Its
remaining misses were read from the timing of its final database, one
endpoint at a time (scratch script, slow corner, the flow's extraction):

- The worst path, from PRT macro 1's read data to ``match_lines[58]``
  (-0.29 ns), has a capture register whose own launched paths have only
  0.077 ns, and the macro's write enable ``A_MEN`` has 0.05 ns: the loop
  PRT macro, ``match_lines``, BLT, PRT write enable has too little slack
  for any one register to move, but the write enable's launching register
  ``prt_write_ram`` has 0.54 ns on its own inputs. PRT macro 1's clock
  runs west 300 um through three delay buffers of the tree and back east
  through two that serve it alone.
- Of route-r8's 65 endpoints under zero in the flow's extraction, most
  launch paths with 0.2 to 4.7 ns of slack (the BLT's ``freeing_q``,
  ``entry_head`` and ``update_entry_q`` registers).
- 52 registers of the recovery engine (``buffer_tag``, ``buffer_presence``,
  ``buffer_state``) are clocked at 1.75 ns, 0.39 ns before the registers'
  mean, and set the skew's lower end with way 7's SRAM: every other
  register lies within 1.90 to 2.28 ns.
- The SRAM clock lead of 0.386 ns comes from ways 5, 6 and 7 (1.75 to
  1.79 ns against a mean of 2.14 ns); way 1 lies at the floor.

So a clock edit can move most misses onto paths with slack, and lift the
early recovery registers and ways so that the skew window leaves room.

2 The stage
===========

``flow/skew_plan.tcl`` extracts the ECO stage's database, loads the slow
corner alone, takes each sink's latency as the midpoint of its early and
late arrival (as ``make measure`` does), and plans: each SRAM clock net
that leads the registers' mean by more than 0.27 ns, and each register
clocked before that floor, is clocked later up to it. The window for the
passes runs from the earliest sink once these are moved to
``SKEW_WINDOW`` above it. ``flow/skew.tcl`` then loads both corners, puts
buffers in front of the planned sinks, and runs passes over the failing
paths: an endpoint whose own paths have less slack than those it launches
gets buffers in front of its clock pin, a startpoint the other way has its
clock pin moved up to the net ahead of the buffer that drives it (a tree
buffer that then drives nothing is removed), with buffers added back where
that goes too far. Each edit is kept only where the worse of the sink's
slacks in and out rises by 5 ps, hold at the sink's inputs and outputs
keeps 0.05 ns at the fast corner, and the arrival stays in the window; the
fanout of a net stays within the cells' limit of 8. The new buffers are
legalised with every other cell locked, and the changed nets routed as in
the ECO rounds.

3 Runs
======

Route-r9 (commit 0817e08, Rev A) was a first version: the plan's SRAMs and
early registers, and each failing endpoint clocked later by buffers alone,
within a window of 0.54 ns. Route-r10 (commit 7432add) added the passes
and the moves earlier; route-revb-r8 ran that version on Rev B. Route-r11
(commit 0cbe1fe) ran the stage with a window of 0.48 ns and then the resize
stage without a setup margin; route-r12 (commit 9c1a734) ran the resize
stage again on route-r11's skew stage database, with a margin of 0.03 ns.
Route-revb-r9 ran Rev B's stages at 0cbe1fe (skew) and 9c1a734 (resize).

=====================  ==================  ==================  ==================  ==================
Rev A                  route-r9            route-r10           route-r11           route-r12
=====================  ==================  ==================  ==================  ==================
Plan entries           4 SRAM, 52 early,   4 SRAM, 52 early    4 SRAM, 52 early    (route-r11's)
                       51 failing
Passes (estimate)      --                  -0.111, -0.054,     -0.046, -0.046,     (route-r11's)
                                           -0.007 ns           0.000 ns
Buffers added          171                 220 (7 tree         205 (2 tree         (route-r11's)
                                           buffers removed)    buffers removed)
Nets routed again      196                 291                 278                 (route-r11's)
Skew stage (s)         823                 1,194               1,120               --
Resize round           --                  --                  -0.026 to +0.005    -0.026 to +0.031
                                                               ns, 14 nets, 557 s  ns, 98 nets, 575 s
Final setup (ns)       -0.295, TNS -0.951  -0.035, TNS -0.255  -0.002, TNS -0.003  -0.019, TNS -0.077
Sign-off setup (ns)    --                  --                  -0.0008, 1 miss     +0.0107
Final hold (ns)        +0.020              +0.020              +0.020              +0.020 (sign-off
                                                                                   +0.0436)
Skew, slow (ns)        0.523               0.624               0.535               0.535
SRAM lead, slow (ns)   0.251               0.254               0.254               0.254
=====================  ==================  ==================  ==================  ==================

Final setup and hold are the flow's extraction at the slow and fast
corners' RC (``make final``); skew and SRAM lead are ``make measure`` on
the final database; sign-off figures are ``signoff run --only timing``
(slow corner setup, fast corner hold, functional mode).

Route-r9 closed the SRAM lead at every corner (slow 0.251 ns, typical
0.154 ns, fast 0.095 ns) with the skew at 0.523 ns, but its worst path was
route-r8's: the capture register ``match_lines[58]`` could move only
0.047 ns, less than one buffer (0.07 to 0.09 ns), and the PRT macro could
not move at all, so the loop of section 1 stayed. Of its 51 failing
endpoints, 35 met.

Route-r10's passes moved PRT macro 1 and the registers of that loop, and
its estimate before routing was -0.007 ns; routed and extracted it read
-0.035 ns on the ``match_lines[58]`` loop and on ``update_entry_q[11]``'s
paths. The new wires of the clock edits also moved the latest register to
2.490 ns and the skew at the slow corner to 0.624 ns, over the 0.6 ns
limit: the stage times its new nets without wires, and the window of
0.54 ns had left 0.06 ns for them.

Route-r11 used a window of 0.48 ns: the passes reached 0.000 ns before
routing, the routed skew read 0.535 ns, and the resize round took the
extracted -0.026 ns to an estimate of +0.005 ns. Routed, the flow read
-0.002 ns and sign-off missed by 0.0008 ns on one endpoint,
``u_blt.busy[13]`` to ``u_replay.issue_slot_q[4]``::

    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.000822 ns (at least 0), u_blt.busy[13]$_DFF_PN0_/Q
            to u_replay.issue_slot_q[4]$_DFFE_PP_/D; 1 of 13231 endpoints miss

Route-r12 ran the same round with a setup margin of 0.03 ns. The flow's
extraction reads -0.019 ns on ``update_entry_q[11]``'s paths, and sign-off
meets setup with +0.0107 ns (worst path from the port ``l2_req_valid`` to
``request_accepted``) and hold with +0.0436 ns; its only failing item was
the pending row of Rev A's slack, which has no miss left under it::

    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row dir_slice:slack: remove the row

The flow's extraction is here 0.03 ns more pessimistic than sign-off's;
on route-r8 it was 0.018 ns.

Route-revb-r8 took Rev B from -0.622 ns to -0.422 ns before routing (three
passes of 200 paths; 1,102 buffers), and stopped in the legaliser::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [ERROR DPL-0036] Detailed placement failed.

Five of the 1,102 buffers found no site within 500 sites and 100 rows with
every other cell locked. Commit 2485b9b puts the new buffers on the
nearest free sites itself where the legaliser fails (a scratch test on
route-revb-r4's database placed 420 buffers so, with a mean move of
12.2 um, in 12 s, and the legaliser then moved none).

Route-revb-r9 ran the stage at 0cbe1fe and the resize stage at 9c1a734:

=====================================  ===========================================
Rev B, route-revb-r9                   Figures
=====================================  ===========================================
Plan entries                           3 SRAM clock nets (ways 2, 3, 6, port A)
Passes (estimate)                      -0.422, -0.422, -0.422 ns (200 paths each)
Buffers added                          915 (1 tree buffer removed)
Legaliser                              DPL-0036; all 915 put on the nearest free
                                       sites, mean 9.9 um, largest 553 um
Nets routed again                      1,112; stage 2,029 s
Resize round                           -0.422 ns and hold -0.124 ns at its start;
                                       estimate -0.404 ns, hold +0.020 ns; 378
                                       nets; 1,495 s
Final (flow)                           -0.440 ns, TNS -57.5 ns; hold +0.019 ns
Sign-off                               -0.423 ns on 438 endpoints, TNS -32.9 ns;
                                       hold +0.020 ns
Clock, slow corner                     insertion 2.690 ns, skew 0.803 ns (over
                                       0.6 ns), SRAM lead 0.198 ns
=====================================  ===========================================

The passes lifted Rev B's worst slack by 0.2 ns in the first pass and then
stopped: the worst path became the write enable of PRT macro 0 from
``prt_write_ram``, and that register's clock cannot move earlier, since the
net ahead of its leaf buffer already drives eight buffers, the cells'
fanout limit (read from the skew stage's database). The legaliser failed
again, now on buffers by the BLT's list-head registers next to the PRT
macros, where no free site lies near: read from the database, skew buffers
stand up to 705 um from the register that they clock, and up to 882 um
from the next buffer of their chain. The stage timed those nets without
wires, so the routed database has the hold miss of -0.124 ns that the
resize round then repaired, and a skew of 0.803 ns at the slow corner
(typical 0.568 ns, fast 0.426 ns). Rev B's workload power rose from
89.6 mW to 107.1 mW. The next attempt on Rev B should keep each new buffer
within a bound of its register, or leave the register alone, and move the
write enable's register up two levels of the tree.

.. image:: route-r12.png
   :alt: Routed Rev A after the skew and resize stages, run route-r12

.. image:: route-revb-r9.png
   :alt: Routed Rev B after the skew and resize stages, run route-revb-r9

4 Sign-off
==========

``make signoff SIGNOFF_OPTIONS=--record`` ran in the clean clone at commit
b0345eb, with every stage up to date (29 minutes), and wrote
``runs/signoff.csv``:

=================  ===========================================  ===========================================
Check              Rev A, route-r12                             Rev B, route-revb-r9
=================  ===========================================  ===========================================
Verdict            SIGNOFF PASS, 28 passed                      OPEN, 28 passed (frozen against Rev A)
Setup, slow        +0.0107 ns                                   -0.423 ns, 438 endpoints, TNS -32.9 ns
Hold               +0.0436 ns                                   +0.0203 ns
Electrical         pass (way read data up to 53.1 fF of 64)     pass (46.3 fF)
Routing, DRC, LVS  0 violations, pass, pass                     0 violations, pass, pass
Antenna            pass                                         pass
IR drop            0.17% VDD, 0.09% VSS                         0.14% VDD, 0.18% VSS
Power              90.6 mW                                      107.1 mW
Cell area          961,120 um2                                  1,013,500 um2
=================  ===========================================  ===========================================

Rev A's own checks: scan-check and every bad input pass; x-check fails on
the RTL alone (Icarus 13 cannot compile it); measure fails on the starting
utilization and the densities of the bar and lane channel 0, and its clock
figures meet at every corner (insertion 2.401, 1.530 and 1.035 ns, skew
0.535, 0.326 and 0.219 ns, SRAM lead 0.254, 0.156 and 0.096 ns at the slow,
typical and fast corners). Rev B's measure fails on the same figures, on
channel 2's density, and on the skew at the slow corner. The hand-off
views of both revisions were built, with no failing row in the hand-off
check.
