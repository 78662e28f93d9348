=============================================================
Runs place-r15 to grt-r7: the router's view of the way band
=============================================================

These runs test three fixes for the overflow over the ways of run grt-r4:
keeping every unit on its side of the floorplan, smaller via pads on the
ways' rails, and the global router's capacity over the ways. All use the
RTL of ad91d07 and four threads. The options are those of commit 12ebaa2
(``SYNTH_UNITS``, ``CHANNEL_UNITS``, ``WAY_VIA_ROWS``); the runs on the tree
of cts-r5 and cts-r7 rerun only the global routing stage. Overflow is
binned by region with ``flow/congestion_bins.py``.

1 Units on their sides
======================

With the lanes and the channel units synthesized on their own
(``SYNTH_UNITS``), every cell carries its unit's name, and the lanes keep
their own registers, so ``init_active`` is no longer shared by all eight
lanes. The netlist has 33,780 logic cells, 919 more than the flat one, and
starts at 52.10% utilization, against 50.61%.

The global placer was then started from its own initial solution with
each cell moved to its side: a channel unit into its channel, every other
cell into the bar. In run place-r15a each cell was mirrored about the
channel's mouth, and the spreading began at the placer's default density
penalty. Its first iterations follow wirelength alone, and whole lanes
moved across a pair of ways into the next channel before density held
them: of the 40,149 um2 of cells of channel 0's units, 23,190 um2 ended in
channel 1 and 1,921 um2 in channel 0.
In run place-r15b each region's cells were spread evenly over it by rank in
x and y, and the spreading began at a density penalty of 0.1. A trial
without timing kept 94% of the cell area on its side.

===========  =========  =========  =========  ===========  =========
Run          Placed     Bar        Tree       Overflow     Global
             WNS (ns)   density    WNS (ns)                WNS (ns)
===========  =========  =========  =========  ===========  =========
place-r14    -0.231     66.6%      -0.352     39,344       -1.746
place-r15a   -0.013     66.3%      -0.049     38,142       -1.339
place-r15b   -2.569     72.5%      -2.622     113,768      -2.772
===========  =========  =========  =========  ===========  =========

Held on its side, the bar rose to 72.5%, above the placement target, and
its own routing overflowed (20,839 in the bar against 1,361 in run grt-r4),
while the lanes, now all in the channels, were 650 to 750 um from DECIDE:
the worst path, ``u_decide.update_entry_q`` through the lanes' forwarding
and back, missed by 2.57 ns. The overflow over the ways did not fall (24,781
against 26,522 horizontal). Keeping the sides apart is dropped.

2 Capacity over the ways
========================

The router was asked to keep nets off the ways by a region adjustment of
1.0 on Metal5 over each way (run grt-r5c), and to negotiate longer with 50
iterations in place of 10 (runs grt-r5d, and grt-r5e with the adjustment).
An adjustment of 0.0 gave Metal5 a resource of 35,443,650 (a hundred times
the layer's tracks), which is not a valid run and is not counted.

=========  ==================================  ===========  =========
Run        Change on the tree of cts-r5        Overflow     WNS (ns)
=========  ==================================  ===========  =========
grt-r4     none                                39,344       -1.746
grt-r5c    Metal5 over the ways at 1.0         53,546       -2.075
grt-r5d    50 iterations                       75,762       -3.030
grt-r5e    both                                85,670       -2.775
=========  ==================================  ===========  =========

Longer negotiation diverged, and the nets did not leave the ways.

3 One via row a rail
====================

The grid dropped full via arrays from the TopMetal1 straps to the ways'
Metal4 rails, whose Metal5 pads are 3.65 x 4.04 um. Record grt-r3 took
them for the cause of the blocked tracks. With ``add_pdn_connect
-max_rows 1`` each crossing takes one row of ten Via4 cuts and four
TopVia1 cuts, with Metal5 pads 3.98 x 0.20 um and 3.14 x 0.62 um, and the
grid script still found a via on every rail of every macro. Runs
place-r16, cts-r7 and grt-r6 are the flow of grt-r4 with that grid; their
placement and tree are those of place-r14 and cts-r5 to the last digit.
Global routing left 38,130 overflows (-1.834 ns), and the netlist of unit
synthesis on the same grid (run grt-r6u) 37,488, the figure of run grt-r3b
on the old grid. The pads were not the cause.

4 The router's top layer
========================

The routing resources that the router reports show the cause. Metal5 had
515,709 gcell tracks of about 782,000 in the die, which is the die less the
ways and the table macros: the router counts its top routing layer as
blocked over every macro. Removing the whole grid added only 11,542. With
TopMetal1 given to the router as its top layer, Metal5 had 680,889::

    Layer     Direction    Original Resources (Metal2 to Metal5)   (Metal2 to TopMetal1)
    Metal5    Horizontal   515709                                  680889

The ways leave Metal5 free but for the grid's pads, and the specification
keeps signals on Metal1 to Metal5, so the global routing stage now sets
TopMetal1 as the router's top layer with an adjustment of 1.0, and fails if
any guide uses it. The same lines, run on a guide file with one TopMetal1
line, stopped with ``1 route guides on TopMetal1, which carries no
signals``.

=========  ==================================================  ===========  =========
Run        Change on the tree of cts-r7                         Overflow     WNS (ns)
=========  ==================================================  ===========  =========
grt-r6     none                                                38,130       -1.834
grt-r7     TopMetal1 as the router's top layer at zero          6,715        -1.471
grt-r7b    as grt-r7, Metal2 and Metal4 at 1.0 over the ways    6,715        -1.471
grt-r7c    as grt-r7, Metal4 and Metal5 at 0.15                 2,624        -0.960
grt-r7d    as grt-r7c, tie cells repaired first                0            -0.741
=========  ==================================================  ===========  =========

Run grt-r7 was made twice with the same figures. In run grt-r7c the rest lay
mostly on north-south edges over the lowest 100 um of the ways (1,737) and
in channels 2 and 3 (727)::

    place        direction    gcells  overflow   nets
    over_ways    vertical       1071      1737    460
    channel_3    vertical        340       463   1223
    channel_2    vertical        212       264   1018
    over_ways    horizontal       49       123    309

The nets there joined way pins to tie cells and lane cells placed in the bar
beside the way, not under the channel's mouth. A tie cell of a way's
constant input (``A_BM``, ``B_BIST_DIN``) stood up to 400 um from its pin:
2,038 tie loads were farther than 50 um from their tie cell. Run grt-r7d
repaired the ties on the tree of cts-r7 (``repair_tie_fanout``, 28 loads
left farther than 50 um), legalized, and routed as grt-r7c. It left no
overflow, and the demand fell from 719,821 to 500,308 gcell tracks, so
the ties' nets had taken almost a third of the routing. Setup at global
routing was -0.741 ns (TNS -346.3 ns) and hold at the fast corner
-0.042 ns::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          255897        141221           55.19%             0 /  0 /  0
    Metal3          317826        180456           56.78%             0 /  0 /  0
    Metal4          306994         58514           19.06%             0 /  0 /  0
    Metal5          555104        120117           21.64%             0 /  0 /  0

The flow now repairs the ties after global placement, holds back 0.15 on
Metal4 and Metal5, and repairs antennas after global routing, which it
left out while the routing overflowed (run place-r17).

5 Not checked
=============

No run of this record was routed in detail, and no sign-off check ran on
them. The one-row vias raise the grid's resistance at each crossing of a
way's rail from about 0.5 to about 3 ohm; the static IR drop with them has
not been analysed.
