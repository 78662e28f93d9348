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
