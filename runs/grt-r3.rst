=========================================================
Runs place-r13 to grt-r3: channel fences and a denser bar
=========================================================

These runs test the fix of run grt-r2: keep the bar's cells out of the lane
channels. All use the RTL of ad91d07 (the bound of review row R22), 5 um
halos and a target density of 0.68, at eight threads. The scripts of the
fenced runs are those of commit 816ad00 (``flow/fences.tcl``).

Fences in the global placer
===========================

With the channel units synthesized on their own (``SYNTH_UNITS``), every
cell of a lane, the recovery engine, the initialization walker, the
registers and the ring node carries its unit's name. An exclusive fence of
each channel for its units made the placer report a negative free area for
every fence::

    [INFO GPL-0015] Region area:                132321.804 um^2
    [INFO GPL-0017] Fixed instances area:       932416.531 um^2
    [INFO GPL-0019] Utilization:                    -5.385 %
    [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.
    Automatically adjusting to uniform density -0.0500.
    [ERROR GPL-0307] RePlAce divergence detected

The placer counts every fixed macro of the core, and the halos, against
each fence. One exclusive fence for the bar's cells, made of the core less
the channels, ran to its 5,000 iterations with the channels' overflow
between 0.47 and 0.57 at a density of 0.68, and diverged (GPL-0307) at
0.80. Fences with the macros' boxes added, to give them room for that
count, let the placer put 12,585 of 12,982 fenced cells over the macros.

Fences after placement (run place-r13)
======================================

After a free placement, 16,838 cells were on the wrong side: most lane
cells lay in the bar under the channel mouths, and bar cells filled the
channels. Each was mirrored to its side (a lane cell about the mouth into
its channel, a bar cell down into the bar), the placement legalized, and
the bar spread again by global placement with the channels held full
(their cells fixed, fill cells on their free sites). Legalization with the
fence as a region took 7.5 to 10.6 minutes; without it, 1.3 minutes.

=================  ========  =========  =========  ========  ===========
Run                WNS (ns)  TNS (ns)   Bar        Channels  Overflow
=================  ========  =========  =========  ========  ===========
place-r13          -3.873    -966.3     77.9%      28-61%    --
cts-r4             -4.848    --         --         --        --
grt-r3             -6.022    -4647.0    --         --        225,558
=================  ========  =========  =========  ========  ===========

The bar cannot hold its cells at that density, and the lanes lost their
placement: the worst path, the check bits of lane 4 from its capture flop
to its result (10.6 ns of arrival), runs back and forth across the mouth of
channel 2 between x = 1110 and 1375 um. A second spread, of the channels'
cells with the bar held full, could not run: the placer's count of fixed
area then exceeded the core (utilization -101.8%). With the bar's cells
fixed but no fill cells, it ran, reached -1.40 ns, and moved 5,199 of the
channels' cells back into the bar. Fencing by placement steps is dropped.

A denser free placement (run grt-r3b)
=====================================

The same netlist placed freely at a density of 0.68 met setup when placed
(-0.015 ns) and left -0.266 ns after the tree. The bar was at 66.5% and the
channels at 34.1% to 70.1%. Global routing left 37,488 overflows (51,064
in run grt-r2)::

    Metal2          255897        180422           70.51%             1 / 10 / 4160
    Metal3          317826        253592           79.79%            10 /  1 / 21613
    Metal4          254780        125796           49.37%             1 /  7 / 4735
    Metal5          334666        158399           47.33%             7 /  1 / 6980

23,707 of them lie over the ways, horizontal, on 1,507 nets. Over a way,
only Metal5 runs east-west, and the router gives it about four tracks in a
7.2 um cell (of 17) with Metal3 at zero. The grid's via stacks from the
TopMetal1 straps down to the ways' Metal4 rails take Metal5 at the height of
every rail under every strap (a 4.0 x 4.42 um Via4 pad at each crossing),
so half of the track heights are blocked along every strap. Limiting the
via rows (``add_pdn_connect -max_rows 1``) shrank only the TopVia1 cuts to
1.26 um, not the Via4 pads.

Next
====

Either the nets must not cross the ways, which needs a placement that keeps
the bar's cells in the bar without losing the lanes' order, or the ways
must leave Metal5 free: for example the rails tapped at fewer heights, or
straps only over the rails' ends at the back of each pair. Neither is
tried yet. The flow keeps the free placement at a density of 0.68, flat
synthesis, and the move of repeaters off the ways (run grt-r4).
