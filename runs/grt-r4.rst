=====================================================
Runs place-r14 to grt-r4: free placement, flat netlist
=====================================================

Runs place-r14, cts-r5 and grt-r4 are the flow of commit 95ed5fd on the RTL
of ad91d07: flat synthesis, 5 um halos, free global placement at a target
density of 0.68, repeaters moved off the ways after each repair, and the
global router at an adjustment of 0.3 on Metal2 to Metal5. Four threads.
The build was made again from a clean build folder on another machine of the
same kind, with the same thread count, and gave the same netlist (32,861
logic cells) and the same placed figures to the last digit.

Placement and tree
==================

==========  ========  =========  =========  ========  ===========
Run         WNS (ns)  TNS (ns)   Hold (ns)  Cells     Cell area
==========  ========  =========  =========  ========  ===========
place-r14   -0.231    -0.303     --         50,917    848,423 um2
cts-r5      -0.352    -12.65     +0.050     --        --
==========  ========  =========  =========  ========  ===========

The starting utilization is 50.61% and 58.64% after placement. The placer
filled the regions as below, so the bar's logic spread into the channels
and lane channel 3 stayed two-thirds empty::

    region               cells_um2   free_um2  density
    bar                      589711     885527    66.6%
    channel_0                 81672     125160    65.3%
    channel_1                 68978     124823    55.3%
    channel_2                 68561     124823    54.9%
    channel_3                 39501     125160    31.6%

Global routing
==============

Ten iterations left 39,344 overflows (37,488 in run grt-r3b, 51,064 in run
grt-r2). Setup at global routing was -1.746 ns (TNS -906.6 ns) and hold at
the fast corner -0.239 ns.

=======  ==========
Layer    Overflow
=======  ==========
Metal2   3,478
Metal3   24,071
Metal4   4,438
Metal5   7,357
=======  ==========

Binned by place, 26,645 overflows lie over the ways on east-west edges,
4,312 over the ways on north-south edges, 3,518 in the lane channels on
north-south edges and 1,110 in the bar. The worst path starts at
``g_lane[0].u_lane.init_active``: flat synthesis merged the equal
initialization registers of all eight lanes into the one of lane 0, which
then drives the write data of every way, and its net crosses every pair of
ways on Metal5.

Diagnosis
=========

The demand over the ways comes from nets between two channels: cells of the
bar placed in the channels, and registers that flat synthesis shares
between lanes. Over a turned way only Metal5 runs east-west, and its via
stacks down to the ways' rails leave about four tracks in each 7.2 um
gcell (record grt-r3). Both causes are in the netlist and the placement,
not in the grid, so the next run keeps the lanes and the channel units as
their own synthesis units and starts the global placer with every unit on
its side of the floorplan (run place-r15).

Not checked
===========

No detailed routing was run on this database, and no sign-off check.
