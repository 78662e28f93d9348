=====================================================================
Route-r35 and route-r36: the mends of D9 and D10, and the skew stage's
rule for moves up the clock tree
=====================================================================

Both runs lay out both levels from clean clones of the project with an
empty ``HOME``, at seven threads a level, side by side. Setup is at the
slow corner and hold at the fast corner, on the flow's extraction unless
sign-off is named.

1 Route-r35 (14c9e8d): the first mend of D9 broke Rev A's timing
=================================================================

Commit 14c9e8d mends design review rows D9 and D10 in Rev A's RTL and
Rev B's patch, with their bench tests (record ``runs/d9-d10-tests.txt``).
A clean clone of it ran ``make floorplan``, then ``make eco`` and ``make
-o build/flow/2_floorplan.odb revb-eco revb-tb`` side by side, as ``make
layouts`` orders them, so that the skew stage's new rule could be set from
its databases before the skew stage ran.

Rev A (route-r35) read -0.167 ns at global routing and -0.373 ns after
detailed routing, where route-r34 read -0.042 and -0.112 ns. Its worst
paths ran from ``u_decide.update_entry_q[7]`` through DECIDE's grant
decision into ``grant_pending[20]``, ``[17]``, ``[6]``, ``[11]`` and
``[14]``: the mend set an entry's ``grant_ready`` at DECIDE from
``grant_now``, so the flags of all 24 entries became ends of DECIDE's
deepest logic (7.07 ns of data path, with the capture clock 0.37 ns ahead
of the launch). The ECO rounds read -0.265 ns after the first and -0.320 ns
after the second, and the third stopped in its incremental global route
with GRT-0116 (overflow, six cells changed), which ended the layout. Rev B
(route-revb-r26) read -0.107 ns at global routing and -0.210 ns after
detailed routing; it was stopped in its first ECO round once the RTL was
restructured.

The clock trees of route-r35's global routing databases gave the skew
stage's new limits (section 2). For each register, take the net ahead of
its leaf net (the net that a move up the tree puts its clock pin on):

=========================================  ==========  ============
Figure                                     Rev A       Rev B
=========================================  ==========  ============
Registers                                  6,479       6,626
Within 60 um of a pin that stays there     5,425 (84%) 5,435 (82%)
That net spans 400 um or less with them    4,860 (75%) 4,748 (72%)
Median distance, 90th percentile           22.9, 83.2  22.1, 90.3
=========================================  ==========  ============

The trunk net ``clknet_5_3_0_clk_mem_regs`` of Rev B, whose loads spanned
about 435 um after route-revb-r25's skew stage, spanned 180 um at global
routing here with its four tree buffers, so the moved pins lay well
outside the wire that the net had.

2 Commits 82b2d17 and 2a023c3
=============================

Commit 82b2d17 gives the skew stage a rule for a move of clock pins up
the tree (``retap_ok`` in ``flow/skew.tcl``). The stage times such a move
before routing, with the moved pins outside the net's parasitics, so at
the driver's slew, and then routes the whole net again. A move is now kept
only where each moved pin lies within ``SKEW_RETAP_BRANCH`` (60 um) of a
pin that stays on the net that takes it (a tree buffer that the move
leaves without load does not count), the net's pins span at most
``SKEW_RETAP_SPAN`` (400 um), and each load that was on the net before
has a typical slew within 135 ps on its routed parasitics with the moved
pins' load. A smoke run of 2,000 first moves on route-r35's global routing
database kept 1,834 (35 refused for the branch, 131 for the span).

Commit 2a023c3 registers the deferral of a grant in DECIDE
(``grant_deferred``, with ``out_grant``'s entry) and marks the entry one
cycle later, as the acknowledge count is marked, which takes DECIDE's grant
decision off the entries' flags. Both benches pass all their runs with
it, ``make miter`` proves Rev B equal to Rev A with scrubbing disabled in
451 s and ``make miter-bad`` gives its counterexample after 2 s. The same
commit makes the ECO stage discard a round after the first whose
incremental global route overflows (GRT-0116) and keep the round before
it, with a line in the rounds' report.

3 Route-r36 and route-revb-r27: make signoff from a clean clone of 2a023c3
==========================================================================

A clean clone of 2a023c3 ran ``make signoff SIGNOFF_OPTIONS=--record``
with an empty ``HOME`` from 16:25 to 20:37 (4 h 12 min). Stage times, Rev A
(route-r36) and Rev B (route-revb-r27): placement 206 and 194 s, clock tree
1,187 and 1,199 s, global routing 849 and 417 s, detailed routing 4,471 and
4,336 s, ECO rounds 2,200, 485 and 458 s and 551, 544 and 475 s, skew stage
625 and 629 s, sizing round 1,312 and 475 s, closing 401 and 292 s,
final stage 70 and 71 s (Rev A's later stages ran beside other runs on the
machine). Rev B's layout ended at 19:05, Rev A's at 19:54.

=======================================  ===============  ===============
Flow figure (setup / hold, ns)           Rev A            Rev B
=======================================  ===============  ===============
Placement (ideal clocks)                 -0.302           -0.246
Clock tree                               -0.466 / 0.050   -0.303 / 0.050
Global routing                           -0.055 / 0.050   -0.017 / 0.051
Detailed routing                         -0.302 / -0.016  -0.109 / 0.025
After the ECO rounds                     -0.125 / 0.054   -0.066 / 0.025
Skew stage, before routing               +0.031 / 0.054   +0.014 / 0.025
Sizing round, extracted at its start     -0.020 / 0.022   -0.039 / 0.025
Closing, extracted at its start          -0.002 / 0.022   +0.033 / 0.025
Final extraction                         +0.022 / 0.022   +0.033 / 0.025
=======================================  ===============  ===============

The skew stage refused three moves up the tree on Rev B for the branch
rule and one on Rev A, and no move for the span or the slew of the net
ahead. The worst clock pin slew at the typical corner on the flow's final
extraction was 122.0 ps on Rev A (an SRAM's B_CLK) and 163.0 ps on Rev B:
the plan had put a buffer (sg13g2_buf_16) in front of SRAM g_lane[4]'s
B_CLK on the macro net ``delaynet_11_clk_mem``, whose pins span 855 um, and
the net, routed again, took the clock pins of g_lane[2] (A_CLK) and
g_lane[3] (A_CLK, B_CLK) from 138.3 ps at worst to 163.0, 155.2 and
159.6 ps.

Sign-off (``runs/route-r36-signoff.txt``, ``runs/route-revb-r27-signoff.txt``):

- Final-r36: SIGNOFF PASS, 28 checks; setup +0.030 ns, hold +0.049 ns,
  clock slew 69.1 ps, workload power 70.98 mW, IR drop 0.148%, coverage
  99.38% of lines and 97.93% of branches, mutants 29 of 30 and 19 of 20.
  Its figures are recorded in ``runs/signoff.csv``.
- Final-revb-r27: SIGNOFF FAIL. Setup +0.032 ns, hold +0.050 ns, clock
  slew 82.25 ps (the check passes and asked for the removal of the two
  pending rows of Rev B's clock slew), power 72.21 mW, IR drop 0.080%,
  coverage 99.59% and 98.56%, mutants 29 of 30 and 20 of 20, frozen check
  passed. The structure check fails (``init_done``'s SCD undriven) and the
  constrained check fails in func and shift mode (that pin unconstrained).
  The timing-driven global placement had resized ``init_done`` to
  sg13g2_sdfrbpq_2 before the scan chains were stitched, and the stitcher
  took only ``SCAN_FLOP``'s master, so 6,550 of 6,551 scan flops were
  chained (923 x 6, 921 and 91). Commit 05f638b takes the whole family;
  Rev B's placement stage with it, run from this run's power grid
  database, chains all 6,551 (923 x 6, 922 and 91). Rev A's 6,404 were all
  chained by the old rule. Rev B's figures were not copied into
  ``runs/signoff.csv``.

Own checks and hand-off views (``make signoff``, in the clone): Rev A's
scan and four-state checks pass with their bad inputs; ``make measure``
fails on the clock insertion at the slow corner (3.008 ns against 3.0 ns)
and the skew (0.634 ns against 0.6 ns), with the SRAM lead at 0.263 ns and
the listed misses (logic cells 37,211, starting utilization 53.62%, bar
68.0%, channels 71.8% and 70.1%). Rev B's ``scan-check`` fails on
``init_done`` (one scan flop in no chain), its four-state check and
``make measure`` pass (insertion 2.574 ns, skew 0.588 ns, SRAM lead
0.290 ns, and the listed misses: logic cells 38,457, bar 68.3%, channels
72.7%, 68.9% and 73.5%). ``make handoff`` built Rev A's 14 rows with none
failing; Rev B's SDC rows fail on the unconstrained pin.

Route-r36b: commit b2cf1ec (keep a buffer in front of clock pins only on a
compact net ahead) laid out Rev A's skew stage onward again on route-r36's
ECO database, by ``make gds`` in a clone with route-r36's stage outputs
(every earlier stamp the same). The stage refused seven buffers for the
span of the net ahead, the final extraction read +0.032 ns and 0.021 ns,
and the sign-off command passed it (``runs/route-r36b-signoff.txt``:
setup +0.031 ns, hold +0.049 ns). ``make measure`` on it read the SRAM
clock lead 0.428 ns against 0.3 ns and the skew 0.842 ns: the refused
buffers were the plan's SRAM lead entries. Commit 9162e92 reverts b2cf1ec.

4 Open
======

- Rev B is not signed off: it must be laid out again with 05f638b's scan
  stitching, and its sign-off run with ``--record``.
- Rev B's three SRAM clock pins at 155 to 163 ps on the flow's extraction,
  which the sign-off command's clock slew figure does not count: the plan's
  SRAM lead buffers on long macro clock nets need another mend than
  b2cf1ec's.
- Rev A's clock insertion (3.008 ns) and skew (0.634 ns) at the slow
  corner: the tree came out about 0.4 ns later than Rev B's (register mean
  2.793 ns against 2.385 ns after the tree), and the skew stage's window
  (2.582 to 3.091 ns of late arrival) is not capped at the insertion
  limit.
