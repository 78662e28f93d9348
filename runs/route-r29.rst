===========================================================================
Route-r29: both levels of ce6b402, and the replay choice ahead of its issue
===========================================================================

``make layouts`` ran in a clean clone of ce6b402 (the mends of design
review rows D6 to D8) at seven threads a level, the two flows side by
side, beside other work. Its runs are r29 (Rev A) and revb-r21 (Rev B).
Trial grt-r30a ran the replay arbiter's change of caeb639 (row T5) from
synthesis to global routing, at four threads in a folder of its own beside
them, and run r30 is ``make layouts`` of caeb639.

1 Ce6b402
=========

==============  ===========  ========  =========  =======  ========  =====  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Time (s)
==============  ===========  ========  =========  =======  ========  =====  ========
place-r29       placement    -0.421    -37.4      -0.549   n/m       n/m    346
cts-r29         clock tree   -0.825    -201.6     0.051    n/m       n/m    2,368
grt-r29         global       -0.406    -76.1      0.049    0         n/m    857
route-r29       detailed     -0.512    -125.6     0.006    --        2      5,636
place-revb-r21  placement    -0.051    -0.1       -0.566   n/m       n/m    229
cts-revb-r21    clock tree   -0.222    -4.6       0.050    n/m       n/m    917
grt-revb-r21    global       -0.435    -3.1       0.050    0         n/m    854
route-revb-r21  detailed     -0.532    -20.4      -0.008   --        1      4,799
eco-revb-r21    ECO round 2  -0.569    -6.1       0.021    --        0      1,888
eco-revb-r21b   ECO round 3  -0.530    -5.4       0.021    --        0      1,020
==============  ===========  ========  =========  =======  ========  =====  ========

Rev A's clock tree stage took 2,368 s, against 740 s in cts-r28, most of
it in the setup repair of 1,401 endpoints, while Rev B routed beside it.
Placement and the tree are led by classes that move from run to run: the
error injection mask into the lanes' results and DECIDE's update entry
into the BLT payloads (place-r29, cts-r29). From global routing on, both
levels are led by the replay arbiter into the PRT macros, as in grt-r28::

  u_prt.replay_other_ram_q$_DFFE_PP_/Q   u_prt.g_ram[1].u_ram.u_ram/A_ADDR[4]   -0.41   (grt-r29)
  hold[1]$_DFF_PN0_/Q                    u_prt.g_ram[0].u_ram.u_ram/A_MEN       -0.44   (grt-revb-r21)

Rev B ran on to its final database:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Time (s)
==============  ===========  ========  =========  =======  ========
skew-revb-r21   clock ECO    -0.262    -3.8       0.019    1,444
close-revb-r21  resize       -0.248    -2.8       0.022    1,018
final-revb-r21  final        -0.249    -2.7       0.022    570 + 75
==============  ===========  ========  =========  =======  ========

Detailed routing ended with two Metal5 shorts in Rev A and one in Rev B,
all beside the PRT macros (for example between
``u_prt.g_ram[1].u_ram.read_data[18]`` and a repair net at x = 1198.8,
y = 59.6 um), where route-r28 had ended clean. Rev B's first ECO round
routed them again with no violation. Rev B's three ECO rounds gained
nothing on the arbiter (-0.532, -0.569 and -0.530 ns at the start of
each), and resized with 19 to 39 resizes undone for want of room in each
pass.

2 Trial grt-r30a
================

Commit caeb639 moves the replay's choice one cycle ahead of its issue
(design review row T5). Trial grt-r30a ran it from synthesis at four
threads, so its figures are not those of a seven-thread make:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow
==============  ===========  ========  =========  =======  ========
place-r30a      placement    -0.198    -0.3       -0.584   n/m
cts-r30a        clock tree   -0.618    -4.2       0.047    n/m
grt-r30a        global       -0.541    -3.1       0.050    0
==============  ===========  ========  =========  =======  ========

``make path-classes`` on grt-r30a (300 endpoints) counted 82 failing
endpoints, none of the arbiter's class. One path gives the worst slack::

  -0.541     1     -0.5  l2_req_valid
  -0.118    79     -2.6  mark_set[*]

The L2 valid enters at the west edge (x = 0 um), and ABC merged the
select of the prepared counts into the skid buffer's push, which the
placer put beside MATCH at x = 1013 to 1085 um; the path runs there and
back to ``l2_req_ready`` at x = 294 um. The same class led grt-r27 and was
absent from grt-r28 and grt-r29. The rest fail by 0.12 ns or less, from
the recovery mark's set into the BLT.

3 Sign-off of final-revb-r21
============================

``signoff run signoff/dir_slice_revb.toml -j 8`` ran on final-revb-r21 in
the clone (excerpt ``runs/final-revb-r21-signoff.txt``, picture
``runs/final-revb-r21.png``). It failed on three checks and passed the
other 27, DRC, LVS, antennas, routing, the power grid and static IR drop
among them::

  FAIL  slack        38 of 39 items passed, 1980 s
  FAIL  record       12 of 17 items passed, 0 s
  SIGNOFF FAIL dir_slice_revb (not signed off): 27 passed; failed: frozen, slack, record

Setup misses by 0.218 ns at the slow corner on 26 of 13,639 endpoints
(TNS -1.84 ns), every one from PRT macro 1's read data into the replay
request (``match_lines``), the class that the closing round left in
final-r28. Hold is met (+0.050 ns). The frozen check could not start,
since Rev A's final database of this run was not built when it ran. The
record check compares with the figures of release 1.2: workload power is
now 72.4 mW (90.3 mW recorded), static IR drop 0.086%.

The own checks ran on final-revb-r21 afterwards, each target with Rev B's
settings as ``make signoff`` passes them::

  PASS  scan-check
  PASS  scan-check-bad
  PASS  x-check
  PASS  x-check-bad
  FAIL  measure
  PASS  measure-bad

``make measure`` failed on one row that ``signoff/pending`` does not list,
the clock skew at the slow corner::

  clk_mem insertion slow_1p08V_125C    2.991 ns     3.0 ns        pass
  clk_mem skew slow_1p08V_125C         0.882 ns     0.6 ns        FAIL    measure-b-clk-mem-skew-slow-1p08v-125c

The earliest and the latest register are both PRT link registers
(``u_prt.next_slot[285]`` at 2.109 ns, ``u_prt.next_slot[254]`` at
2.991 ns), behind the PRT's clock gates. The skew is 0.521 ns at the
typical and 0.322 ns at the fast corner, and the SRAM clock lead 0.285 ns
at most. The other rows failed only where listed. The scan check shifted
eight chains (983 shifts, 1,352 bits), and the four-state check passed on
both netlists with its RTL part listed.

4 Ce6b402's RTL left behind
===========================

Run r30 (``make layouts`` of caeb639, niced beside r29) placed Rev A bit
for bit like trial r30a and CI (``md5sum`` of the placed database) and was
stopped in Rev A's detailed routing once T6 had landed. Its Rev B ran to
global routing:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow
==============  ===========  ========  =========  =======  ========
place-revb-r22  placement    -0.450    -156.5     n/m      n/m
grt-revb-r22    global       -0.367    -40.4      0.051    0
==============  ===========  ========  =========  =======  ========

Grt-revb-r22 has no path of the arbiter's class; a lane's result into the
BLT's way flags and the recovery mark's set lead it.

Trial r31a is 9db290d's Rev A (the ready's select in its own unit, design
review row T6), at seven threads in the trial's folder:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow
==============  ===========  ========  =========  =======  ========
place-r31a      placement    +0.001    0.0        -0.560   n/m
cts-r31a        clock tree   -0.261    -1.3       0.046    n/m
grt-r31a        global       -0.042    -0.04      0.051    0
==============  ===========  ========  =========  =======  ========

Global routing has one failing endpoint::

  mark_set[3]$_DFF_P_/Q   u_blt.g_entry[6].payload[44]$_DFF_P_/D   -0.04

so ``make gds`` went on from it into detailed routing, with 9db290d's
Rev B placed beside it (run revb-r23, niced, Rev A's pins from r31a's
floorplan):

==============  ===========  ========  =========  =======  ========  =====  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Time (s)
==============  ===========  ========  =========  =======  ========  =====  ========
route-r31a      detailed     -0.112    -0.7       0.020    --        0      4,673
place-revb-r23  placement    -0.493    -1.4       -0.561   n/m       n/m    583
cts-revb-r23    clock tree   -0.788    -2.2       0.050    n/m       n/m    1,744
grt-revb-r23    global       +0.022    0.0        0.050    0         n/m    1,526
==============  ===========  ========  =========  =======  ========  =====  ========

Route-r31a routed with no router or antenna violation, and its row is
the flow's extraction at the start of the ECO stage, led by the grant
arbiter's pending flags into its grant register and the replay request
(-0.11 ns) and DECIDE's update entry into the BLT payloads (-0.08 ns).
Grt-revb-r23 meets setup at global routing with no overflow. Its
placement holds 64.05% of the core's free area.

Route-r31a's ECO stage then closed setup on the flow's extraction. Round 1
buffered one way macro's read data pin (61 fF against 54 fF) and resized
cells (estimate +0.002 ns), and routed 99 nets again in 626 s; round 2
started at -0.074 ns on one endpoint, routed 2 nets again in 538 s; round 3
started at +0.001 ns and repaired nothing ("the margins are met"):

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Time (s)
==============  ===========  ========  =========  =======  ========
eco-r31a        ECO round 2  -0.074    -0.07      0.021    626
eco-r31a-b      ECO round 3  +0.001    0.0        0.021    538
==============  ===========  ========  =========  =======  ========

The clock arrival stage (760 s), the resize round (586 s) and the
closing (374 s, nothing under the margin: "0 paths under the margin; 0
registers later") followed, and r31a has a final database with setup and
hold met on the flow's extraction:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Time (s)
==============  ===========  ========  =========  =======  ========
skew-r31a       clock ECO    +0.009    0.0        0.020    760
close-r31a      resize       +0.031    0.0        0.031    586
final-r31a      final        +0.031    0.0        0.031    374
==============  ===========  ========  =========  =======  ========

Its worst paths (+0.03 ns) run from MATCH's lines into the BLT's way
flags and from DECIDE's stage into the held flags (picture
``runs/final-r31a.png``). The sign-off command has not run on it.
``make measure`` ran on it and failed on one unlisted row, the SRAM clock
lead at the slow corner, beside the five listed misses::

  clk_mem insertion slow_1p08V_125C    2.803 ns     3.0 ns          pass
  clk_mem skew slow_1p08V_125C         0.538 ns     0.6 ns          pass
  clk_mem SRAM lead slow_1p08V_125C    0.320 ns     0.3 ns early    FAIL    measure-a-clk-mem-sram-lead-slow-1p08v-125c

The lead is 0.196 ns at the typical and 0.125 ns at the fast corner, and
insertion and skew meet their limits at every corner. The scan and
four-state checks did not run on final-r31a.

5 Not done
==========

Rev A's r29 ran on at a lower priority and had not reached its final
database when this record was written, so no sign-off run of Rev A of
ce6b402 exists and Rev B's frozen check did not run; r29 was stopped in
its clock arrival stage, with r30's Rev B in detailed routing, to leave
the machine to r31a's ECO stage. Revb-r23 was not routed, since its
detailed routing would not have ended in the session.
