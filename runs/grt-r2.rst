=================================================
Runs place-r12 to grt-r2: the turned ways, free
=================================================

Runs place-r12, cts-r3 and grt-r2 are the first build of the floorplan with
the ways turned a quarter in a band along the north edge (*Directory slice
specification*, section 13). They use the netlist of the frozen RTL
(3efd9a8) from the flat synthesis, 10 um halos, a target density of 0.56
and no fence: every cell was free to go to any channel. Eight threads.

Floorplan and grid
==================

All ten macros were placed as planned, and the floorplan script's own test
found the pins of every way facing its channel and those of the table
macros facing north. The grid script's supply-via check found a via on
every Metal4 supply rail of every macro (40 of 40 VDD!, 32 of 32 VDDARRAY!
and 40 of 40 VSS! rails on each way; 68, 64 and 68 on each table macro).
The same check rejected a strap offset of 62 um, which leaves 32 of the 40
VDD! rails of each way without a via (``supply pins without a via from the
grid``).

The floorplan check of the CI, run once on the placed database of run
route-r1 (the old cross floorplan), failed with 50 findings, among them::

    FAIL way ... is not turned (R0)
    FAIL way ... is not in the band along the north edge
    FAIL table macro u_prt.g_ram\[0\].u_ram.u_ram is not on the south edge with its pins north
    FAIL port l2_grant_data[25] lies outside the bar's height

Placement and tree
==================

The placed design met setup (+0.010 ns). The tree left -0.226 ns at the
slow corner (TNS -3.6 ns) and +0.050 ns of hold at the fast corner. The
lane channels were filled to 63.1% to 67.8% and the bar to 62.1%, so
logic of the bar had spread into the channels.

Global routing
==============

Ten iterations left 51,064 overflows, against 8,262 in run grt-r1::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          255919        188787           73.77%             1 /  5 / 5267
    Metal3          317732        273672           86.13%            11 /  1 / 31486
    Metal4          254749        127236           49.95%             1 /  6 / 6464
    Metal5          333831        146877           44.00%             7 /  2 / 7847

The congestion report, binned by place, shows the cause.

================================  ===========  =========
Place                             Cells        Overflow
================================  ===========  =========
Over ways 1 to 6, horizontal      9,674        35,729
Over the ways, vertical           3,519        6,422
Lane channels, vertical           2,384        5,266
Bar                               191          228
================================  ===========  =========

Nets between two channels cross the ways between them, where only Metal5
runs, and the grid's via stacks from TopMetal1 down to the ways' Metal4
rails take about half of Metal5's tracks there. The nets named in the
report over the ways were mostly of the bar's units placed in the channels
(``u_prt.next_slot``, BLT entries), not of the lanes. The bar itself
routed.

Fix
===

Each channel holds only its two lanes and the units that the plan gives
it, and every other cell stays in the bar. The lanes and those units are
synthesized as their own modules and flattened after mapping, so that
their cells keep the unit's name (``SYNTH_UNITS``). The global placer's
fences were tried first and failed: it counts every fixed macro of the
core against the free area of each fence, so a fence of one channel had a
negative free area (GPL-0302, "uniform density -0.0500"), and it diverged
(GPL-0307). The same happened with one fence for the bar (core less the
channels) at target densities of 0.68 and 0.80. The fence is therefore
made after a free global placement, as an exclusive region for the bar's
cells, and legalization takes each cell to its side of it (run grt-r3).
