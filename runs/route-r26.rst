==========================================================================
Route-r26: MATCH's request and replay registers
==========================================================================

Route-r25's ECO stage was run on to its end, its failing paths were
counted by class, and the class that held almost all of them was removed
in the RTL: MATCH's new request now comes from a register of its own
(commit 3a116d8, runs r26), and the replay request is cleared while no
replay is valid (runs r27), and the L2 valid only selects the ready (runs
r28). Each trial ran in a clean clone whose stage inputs are those of the
commit that it names, at seven threads, beside one or two other runs.

1 Route-r25's ECO stage
=======================

Route-r25 (record ``runs/route-r24.rst``) was a trial in a folder of its
own. Its stage outputs were copied into a clean clone of 5422313 with
their dates, and every stage stamp from synthesis to detailed routing was
found equal to the clone's own (``make`` of the stamps left them
unchanged), so the trial's databases are main's. ``make gds`` then ran the
ECO stage:

==============  =============  ========  =========  =======  ===========
Run             Stage          WNS (ns)  TNS (ns)   Hold     Time (s)
==============  =============  ========  =========  =======  ===========
route-r25       detailed       -0.721    -282.7     -0.008   5,881
eco-r25         ECO round 1    -0.728    -242.0     0.030    3,990
==============  =============  ========  =========  =======  ===========

Round 1 resized cells in three passes (estimate -0.626 ns), moved 2,044
cells by up to 5.76 um and routed 4,784 nets again, with no router or
antenna violation; eco-r25's row is the extraction at the start of
round 2. The rounds gain nothing on this class. Round 2 stopped in its
incremental global route (GRT-0116), as route-r24's and Rev B's had.
Repeated at four threads with congestion allowed, the route reported::

  Metal2          112288          2585            2.30%             0 /  1 /  2

two units of overflow on one vertical Metal2 cell. With Metal2 at 0.25
instead of 0.3 in the round's own routing the capacity rose to 118,299
and the same two units remained, so the cell's capacity is not set by the
adjustment. The guides that the database keeps carry no congestion mark
(``dbGuide isCongested`` on every guide). The cell itself was not found.

2 Where route-r25's paths fail
==============================

``make path-classes`` on grt-r25's database (3,000 endpoints) counted 970
failing endpoints and -289.0 ns of TNS. One flop started 746 of them and
-256.1 ns: the skid buffer's second read select, ``match_select[2]``::

   Worst Count      TNS  Startpoint -> endpoint
  -0.733   144    -65.8  match_select[*] -> u_blt.g_entry[*].entry_head[*]
  -0.684   168    -66.1  match_select[*] -> u_blt.g_entry[*].entry_tail[*]
  -0.504   128    -38.7  match_select[*] -> u_prt.slot_free[*]

The worst path spends 1.5 ns between that flop and the first compare
gate: buffers, the three-way select (``a221oi``) of MATCH's line and the
tree that takes each line bit to the 24 entries. From there it crosses
the bar three times. The cells of the path stand at x = 678, 456 (the
select), 490 (the compares, beside the entries' payloads, whose median is
x = 351), 1,180 (MATCH's decision), 297 (the append slot's select, beside
the PRT's link registers) and 1,234 um (the entries' list pointers,
median x = 1,445).

3 The request registers
=======================

In 3a116d8 the intake keeps the request that MATCH takes next in a
register. In each cycle it loads the skid buffer entry that the read
pointer names after the edge, from the pins when that entry loads in the
same cycle, and it is cleared while a replay holds MATCH; both outcomes of
MATCH are prepared, and ``new_taken`` selects one. A first form, which
decoded the next entry from ``new_taken`` ahead of the select
(place-r26a), moved the worst path to that decode: -0.585 ns at placement.

Grt-r26 has 257 failing endpoints and -15.0 ns of TNS (path classes, 3,000
endpoints). The replay's select leads, with the PRT macros' enables::

   Worst Count      TNS  Startpoint -> endpoint
  -0.187     6     -0.5  u_prt.replay_other_ram_q -> u_prt.g_ram[*].u_ram.u_ram
  -0.181    66     -4.0  match_select[*] -> u_prt.slot_free[*]
  -0.167    91     -6.2  match_select[*] -> u_blt.g_entry[*].entry_head[*]

where ``match_select[0]`` is ``replay_valid``. Commit 0fe3beb (runs r27) therefore
also clears the replay register's request while no replay is valid, so
MATCH merges the two requests with an OR; every use of the replay request
was already gated by ``replay_valid``. Place-r27 had one failing endpoint,
but grt-r27 read -0.379 ns, led by the L2 valid input into
``l2_req_ready`` (4.9 ns of input delay, then the push, the count's
arithmetic and a 0.42 ns wire), and then by ``mark_set`` into the
entries' payloads (-0.29 ns). Commit ae6e215 (runs r28) prepares the ready for both
values of the push, so that the valid only selects.

==============  =======  ===========  ========  =========  =======  ========  ==============
Run             Commit   Stage        WNS (ns)  TNS (ns)   Hold     Overflow  Cell area um2
==============  =======  ===========  ========  =========  =======  ========  ==============
place-r25       805fb4c  placement    -0.737    -275.6     -0.571   n/m       906,322
place-r26a      --       placement    -0.585    -183.1     -0.592   n/m       904,527
place-r26       3a116d8  placement    -0.249    -16.3      -0.596   n/m       914,320
cts-r26         3a116d8  clock tree   -0.493    -231.4     0.047    n/m       --
grt-r26         3a116d8  global       -0.187    -15.2      0.050    0         --
place-r27       0fe3beb  placement    -0.195    -0.2       -0.514   n/m       911,934
cts-r27         0fe3beb  clock tree   -0.533    -60.2      0.047    n/m       --
grt-r27         0fe3beb  global       -0.379    -22.5      0.050    0         --
place-r28       ae6e215  placement    -0.616    -3.6       -0.583   n/m       909,708
cts-r28         ae6e215  clock tree   -0.684    -66.7      0.048    n/m       --
grt-r28         ae6e215  global       -0.749    -6.6       0.050    0         --
route-r28       ae6e215  detailed     -0.782    -17.8      -0.065   --        --
eco-r28         ae6e215  ECO round 1  -0.706    -5.2       0.027    --        --
eco-r28b        ae6e215  ECO round 2  -0.659    -4.1       0.028    --        --
skew-r28        ae6e215  clock ECO    -0.415    -9.6       0.015    --        --
place-revb-r17  2161553  placement    -0.816    -10.8      -0.575   n/m       938,224
place-revb-r18  3a116d8  placement    -0.281    -1.6       -0.594   n/m       941,055
cts-revb-r18    3a116d8  clock tree   -1.158    -30.0      0.047    n/m       --
place-revb-r19  0fe3beb  placement    failed    --         --       n/m       --
place-revb-r20  ae6e215  placement    -1.127    -6.9       -0.565   n/m       937,651
cts-revb-r20    ae6e215  clock tree   -0.655    -89.8      0.049    n/m       --
grt-revb-r20    ae6e215  global       -0.503    -3.1       0.050    0         --
==============  =======  ===========  ========  =========  =======  ========  ==============

Place-r28's layout is in ``runs/place-r28.png``. The placements move by tenths of a nanosecond from one RTL change to the
next, and the class that leads changes with them: place-r28 is led by the
replay arbiter's choice of list head into ``issue_slot`` and the PRT
macros' address and enable (-0.616 ns), which was -0.65 ns in grt-r25,
-0.187 ns in grt-r26 and met in place-r27. Rev B's placements are led by
``closed_set[1]`` into lane 4's results (-1.16 ns in cts-revb-r18,
-1.13 ns in place-revb-r20), a path that Rev A's grt-r25 had at -0.120 ns.
Place-revb-r19's global placement did not converge in 5,000 iterations
(GPL-1010), and its detailed placement then failed on 1,783 instances
(DPL-0036); place-revb-r20, one RTL change later, converged as
place-revb-r18 had. Route-r26's and route-r27's detailed routing were
stopped after 28 and 25 minutes, and cts-revb-r18's global routing, when
the next runs began.

Cost: Rev A's logic grew by 871 cells in r26 (36,412), to 37,202 in r27
and 37,053 in r28, most of it in ABC's remapping around MATCH, and its
starting utilization from 52.81% to 53.20%, 53.27% and 53.24%. Rev B's
went from 54.73% to 55.14%, 55.27% and 55.16%, over its 54% +-1 (listed in
``signoff/pending``).

4 Checks
========

On 3a116d8: the bench's 12 runs; ``signoff run --only
lock,design,bench,coverage,mutants`` on both levels (5 of 5 groups each);
``make miter`` (Rev B equals Rev A, 523 s) and ``make miter-bad``; the
floorplan check and its bad input on place-r26; ``make measure`` without
corners on place-r26 and place-revb-r18, every failed row listed but the
corners that the stand-in leaves out. On 0fe3beb: the bench's 12 runs, the
same sign-off groups on both levels, ``make miter`` (583 s) and ``make
miter-bad`` (its patch made again by ``tests/miter/bad_patch.sh``, and
``eco/revb.patch`` merged onto the new ``dir_match.sv`` and
``dir_replay.sv``). On ae6e215: the bench's 12 runs, the same sign-off groups on both
levels, ``make miter`` (487 s) and ``make miter-bad``; ``make measure``
without corners on place-r28 and place-revb-r20, and the floorplan check
and its bad input on place-r28, with ``signoff/pending`` of b28f9f8.

The old and new intake were also compared by the miter's own scripts by
hand, outside make, with Rev A before 3a116d8 as one copy and 3a116d8 as
the other. As built, the proof fails in cycle 0 on way 0's SRAM address:
the new register starts from a value of its own, where the old select
showed skid buffer entry 0 during reset. With the first cycle's
comparison masked, it failed in cycle 1 on the same pin. With the scan
inputs also held low it failed in cycle 5 on ``net_probe_data``, with
reset held throughout, where data registers without a reset had carried
the first cycle's value while every valid was low. With the register's
start value tied to entry 0's, the scan inputs held low and no mask, ABC
found no counterexample in 22 frames of BMC and neither proved nor
disproved the miter in its hour, so equivalence in functional mode is not
proved. The RTL's clock gates open with ``scan_en`` and then load the skid
buffer from the pins, which the register does not follow; that was read
from the RTL and not traced.

5 Not done
==========

No level of these RTL states reached a final database. The cause of
eco-r25's stop in its second incremental route (two units of overflow)
was not found; eco-r28's rounds passed it with fewer nets. Rev B's
placement is near its limit: one of three placements failed. The replay arbiter class and Rev B's ``closed_set`` class were not
worked on. Grt-r28 is led by the replay arbiter's class (-0.749 ns into
PRT macro 0's enable), with the L2 valid into the ready at -0.21 ns and
DECIDE's update entry into itself at -0.19 ns::

  u_prt.replay_other_ram_q$_DFFE_PP_/Q  u_prt.g_ram[0].u_ram.u_ram/A_MEN  -0.75
  l2_req_valid (input)                  l2_req_ready$_DFF_PN0_/D          -0.21

Grt-revb-r20 reads -0.503 ns (TNS -3.1 ns) with no overflow, the best
global routing of Rev B so far (grt-revb-r17: -0.762 ns, TNS -61.4 ns),
and it is led by the same arbiter, from the busy-line table's closed and
list flags::

  u_blt.closed[1]$_DFFE_PN0P_/Q      u_prt.g_ram[0].u_ram.u_ram/A_MEN   -0.50
  u_blt.list_valid[2]$_DFFE_PN0P_/Q  u_replay.issue_slot_q[5]$_DFFE_PP_/D  -0.29

The replay arbiter's one-cycle path from the entries' flags through the
round robin and the list head's select into the PRT macros therefore
leads both levels. In grt-r28 it holds 7.3 ns of data: buffers on the
flop's fan-out to the 24 entries' eligibility, the round robin's prefix
levels, and three levels of ``a221oi`` and ``nand4`` for the head's 24-way
select and the enable, with the macro clocked 0.33 ns before the flop
(the SRAM clock lead).

Route-r28 is ``make gds`` on from grt-r28 in the same clone. Its detailed
routing ended with no router violation and no antenna violation after
4,116 s (route-r25: 5,881 s), and its row is the flow's extraction at the
start of the ECO stage: -0.782 ns, within 0.033 ns of grt-r28, with a
fast-corner hold miss of -0.065 ns for the ECO round to repair. The same
arbiter class leads, then a lane's result into the entries' payloads::

  u_prt.replay_other_ram_q$_DFFE_PP_/Q     u_prt.g_ram[1].u_ram.u_ram/A_ADDR[5]      -0.78
  g_lane[5].u_lane.result[14]$_DFF_P_/Q    u_blt.g_entry[14].payload[36]$_DFF_P_/D   -0.33

Its first ECO round resized cells in three passes (estimate -0.716 ns),
moved 286 cells by up to 4.80 um and routed 987 nets again in 1,414 s,
with no router or antenna violation; eco-r28's row is the extraction at
the start of round 2 (-0.706 ns, TNS -5.2 ns, hold repaired to
+0.027 ns). Round 2 routed 263 nets again, and its incremental global
route passed, where eco-r25's second round, with 2,151 nets, had stopped:
the rounds of this RTL change a fifth of the nets that route-r25's did.
Round 2 took 487 s and round 3 435 s (151 nets), each with no router or
antenna violation; eco-r28b's row is the extraction at the start of
round 3 (-0.659 ns, TNS -4.1 ns). The sizing rounds gain little on the
arbiter class. The clock arrival stage then clocked 291 registers and 5
SRAM clock pins later or earlier with 370 buffers (estimate -0.388 ns
before routing), routed 480 nets again with no router or antenna
violation in 1,259 s, and skew-r28's row is its extraction at the start
of the resize round: -0.415 ns, TNS -9.6 ns, fast hold +0.015 ns, led by
the arbiter (``u_blt.closed[15]`` into ``issue_slot``, -0.41 ns) and by
the PRT macros' read data into MATCH's lines and the replay request
(-0.31 ns). The resize round had routed its 805 nets' guides and was in
detailed routing when this record was written (estimate -0.317 ns).
