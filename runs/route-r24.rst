==========================================================================
Route-r24: both levels of the mended RTL routed; Rev A's ECO stopped
==========================================================================

Both levels of the RTL of 214ab3d (the mends of design review rows D1 to
D5 and the PRT's write registers) were laid out by make in a clean clone
of main, at the Makefile's seven threads a level, side by side as
``make layouts`` runs them: Rev A's floorplan, then ``make gds`` for Rev A
and ``make -o build/flow/2_floorplan.odb revb-gds revb-tb`` for Rev B.

- Rev A (place-r24 to route-r24) started at commit 1555632. Once its
  clock tree stage had ended, its make was stopped and started again at
  213003b, which turns on the clock arrival closing after the resize
  round for Rev A too (``SKEW_CLOSE``); that setting reaches only the
  resize stage's inputs, so the stages before it are 1555632's.
- Rev B (place-revb-r17 onwards) started at 2161553, which gives Rev B's
  global routing more of Metal4 and Metal5 (section 2).

Every Rev A stage database up to global routing is bit for bit that of
the trial runs place-r23 to grt-r23 (``md5sum`` of ``4_place.odb`` and
``6_1_grt.odb``), and Rev B's placement and clock tree repeat
place-revb-r16 and cts-revb-r16 to the last digit.

1 Figures
=========

==============  ===========  ========  =========  =======  ========  =====  ===========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Time (s)
==============  ===========  ========  =========  =======  ========  =====  ===========
place-r24       placement    -0.231    -12.0      -0.592   n/m       n/m    364
cts-r24         clock tree   -0.471    -88.4      0.049    n/m       n/m    1,171
grt-r24         global       -0.330    -47.2      0.041    1         n/m    1,092
route-r24       detailed     -0.935    -394.6     0.024    --        0      7,582
place-revb-r17  placement    -0.816    -10.8      -0.575   n/m       n/m    366
cts-revb-r17    clock tree   -0.866    -179.9     0.047    n/m       n/m    1,361
grt-revb-r17    global       -0.762    -61.4      0.050    0         n/m    2,098
route-revb-r17  detailed     -0.836    -81.3      -0.029   --        0      10,939
eco-revb-r17    ECO round 1  -0.936    -71.8      0.023    --        n/m    2,285
==============  ===========  ========  =========  =======  ========  =====  ===========

Route-r24's row is the flow's extraction of the routed database at the
start of the ECO stage (slow corner RC at 1.07, ``6_3_eco_1_before.txt``);
its detailed routing ended with no violation and no antenna violation.
Its worst paths are the enables of the busy-line entries' payload clock
gates, the class that record ``runs/estimate-r1.rst`` found worst after
extraction, then the lanes' results into the entries' way flags::

  admit_entry[4]$_DFFE_PP_/Q   u_blt.g_entry[6].u_payload_gate.u_gate/GATE   -0.94
  g_lane[7].u_lane.result[2]   u_blt.way_valid[13]$_DFF_PN0_/D               -0.81
  u_replay.issue_from_list_q   match_lines[51]$_DFFE_PP_/D                   -0.74

Route-revb-r17's row is likewise the extraction at the start of the ECO
stage, and eco-revb-r17's the extraction at the start of the second
round. Rev B's worst paths run from the busy-line table's hold flags into
the PRT macros' enable and address (the replay's choice of list head) and
from DECIDE's stage register into its own update entry::

  hold[1]$_DFF_PN0_/Q          u_prt.g_ram[0].u_ram.u_ram/A_MEN              -0.94
  stage_decide[47]$_DFF_P_/Q   u_decide.update_entry_q[11]$_DFF_P_/D         -0.73

The estimate at global routing read the same database 0.6 ns better, as
it did for release 1.2 (grt-r11 -0.132 ns, route-r6 -0.805 ns), since
Rev A's estimates keep the kit's layer RC.

2 Rev B's overflow
==================

Rev B's trial grt-revb-r16 kept 8 overflows after its first routing
(Metal3 1, Metal4 4, Metal5 3) and stopped in the incremental route after
repair (GRT-0232). Its congestion report places them at single routing
cells: three in a column of the bar at x = 1087 to 1094 um,
y = 144 to 230 um, on the busy-line table's nets, and four with no
capacity at all, over the PRT macros' top edge (y = 57.6 um) and at the
bottom edge of lane 4's way, where long nets along the row above the PRT
dropped into the macros' cells. The layers' use was uneven: Metal2 56.8%,
Metal3 61.2%, Metal4 25.4%, Metal5 28.5%.

The first routing alone was repeated on cts-revb-r16's database (two
threads, the stage's own settings otherwise):

====================================================  ==========================
Adjustments Metal2, Metal3, Metal4, Metal5            Overflow after iterations
====================================================  ==========================
0.3, 0.3, 0.15, 0.15 (the stage's)                    8
0.3, 0.2, 0.15, 0.15                                  1
0.3, 0.3, 0.1, 0.05                                   0
0.4, 0.3, 0.1, 0.05                                   0
0.5, 0.4, 0.1, 0.05                                   10
====================================================  ==========================

With 0.1 and 0.05 the design repair and its incremental route ran
through (354 buffers). Grt-revb-r17 ran so and left no overflow.

3 Rev A's first ECO round
=========================

Rev A's first ECO round resized 338, 192 and 223 instances in its three
passes (estimate -0.935 ns to -0.548 ns), moved 1,360 neighbours by up to
5.76 um to make room, and stopped in the incremental global route of the
4,049 changed nets with GRT-0116 (congestion), after 568 s; the make
stopped there. Trials on route-r24's database, each repeating the round
with one change:

- No neighbour moved (``ECO_MAX_SHIFT`` 0, Rev B's setting; 1,207 nets
  routed again): stopped the same way.
- Metal4 and Metal5 at 0.1 and 0.05 in the round's own routing: stopped
  the same way.
- The incremental route with no change at all passes.
- Both rounds above with congestion allowed report one overflow, a
  horizontal cell at (928.8, 475.2) um, capacity 23 and usage 24: the cell
  where grt-r24's first routing left its one overflow (bar, under lane
  3's way), which the detailed router had cleared. The round's own
  adjustments do not change that cell's capacity, which comes with the
  global routes restored from the database, and the incremental route
  judges every cell that its nets touch, so no round can pass while the
  restored routes keep that overflow.
- The round with congestion allowed run to its end: the detailed router
  reached 0 violations, the antenna check found 2 nets, and the router
  then refused the antenna round's guides (DRT-0352, input route guides
  congested), as the comment in ``flow/eco.tcl`` records for an earlier
  run. Allowing the overflow is no remedy.

Grt-r24's first routing was repeated on its clock tree database: with the
adjustments of section 2 it leaves no overflow (Metal4 19.8% used,
Metal5 21.5%); with 0.5 and 0.4 on Metal2 and Metal3 it leaves 3. Commit
91488df gives both levels 0.1 and 0.05 on Metal4 and Metal5.

4 Rev B's ECO rounds
====================

Rev B's rounds move no neighbour (``ECO_MAX_SHIFT`` 0), and a resize
without room is undone. In round 2 the resizer's own estimate reached
-0.436 ns after its first pass, but undoing the resizes without room (46,
35 and 31 in its three passes; 64, 18 and 10 in round 1) left -0.780 ns,
and round 1 ended its passes at -0.924 ns: the bar has no room beside the
cells that the repair would size. Round 1
rerouted 674 nets (2,285 s, most of it detailed routing) and its
extraction read -0.936 ns, worse than its start; the fast corner's hold
miss was repaired (+0.023 ns). Round 2 stopped in its incremental global
route with GRT-0116, as Rev A's first round had, although Rev B's global
routing had left no overflow. Repeated with congestion allowed (four
threads instead of seven), the round's route reported congestion
(GRT-0115) but no overflow marker, so its cell was not found. The make of
Rev B stopped there.

5 Rev A with the fitted layer RC
================================

Trial place-r25 onwards builds Rev A in a folder of its own from
route-r24's synthesis with the adjustments of 91488df and with
``ESTIMATE_RC = flow/estimate_rc.tcl``, the layer capacitance fitted to
Rev A's own extraction that Rev B's settings name (record
``runs/estimate-r1.rst``): record estimate-r1 kept Rev A on the kit's
values only so that make would rebuild its signed-off database, which the
mended RTL no longer has. Its estimates read worse by design (slow corner
RC at 1.2), and its repair works on them:

==============  ===========  ========  =========  =======  ========  ===========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow  Time (s)
==============  ===========  ========  =========  =======  ========  ===========
place-r25       placement    -0.737    -275.6     -0.571   n/m       451
cts-r25         clock tree   -0.881    -411.1     0.048    n/m       1,451
grt-r25         global       -0.732    -289.0     0.046    0         1,208
route-r25       detailed     -0.721    -282.7     -0.008   --        5,881
==============  ===========  ========  =========  =======  ========  ===========

Place-r25 has 55,918 cells and 906,322 um2 of cell area, against
place-r24's 54,814 and 890,384. Grt-r25's first routing left no overflow
(Metal2 56.9%, Metal3 58.2%, Metal4 19.7%, Metal5 21.6%), and its worst
paths run from MATCH's candidate select into the busy-line entries' list
pointers and the PRT's link registers::

  match_select[2]$_DFF_PN0_/Q  u_blt.g_entry[19].entry_head[4]$_DFFE_PP_/D   -0.73
  match_select[2]$_DFF_PN0_/Q  u_prt.link_from_q[0]$_DFF_P_/D                -0.69

Route-r25 ended with no router violation and no antenna violation after
5,881 s of detailed routing (beside other runs), and its row is the
flow's extraction at the start of the ECO stage: -0.721 ns, within
0.011 ns of grt-r25's estimate, against route-r24's -0.935 ns and TNS
-394.6 ns on the kit's values. The same class leads; the payload
clock-gate enables, route-r24's worst, are no longer among the first ten.
Commit 805fb4c makes the fitted values the default of both levels
(``ESTIMATE_RC`` in ``flow/config.mk``). Its placement holds more in the
bar and channels (68.0%, 73.6% and 70.0% against 66.9%, 72.0% and 69.4%),
which ``signoff/pending`` now gives; the floorplan check and its bad
input, the flow checks, the grid check's bad input and ``signoff run
--early`` were run on place-r25 and pass as before.

6 Not done
==========

Neither level has a final database, a sign-off run, hand-off views or
the own checks on a final database from these runs. Route-r25's ECO stage
was running when this record was written. The cause of Rev B's
second GRT-0116 was not found, and the ECO rounds' incremental route has
no remedy yet for an overflow that they meet. Why Rev B's repair finds no
room (its bar holds 69% of its row area at placement) and the two path
classes above were not worked on.
