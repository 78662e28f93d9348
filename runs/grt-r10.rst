=====================================================
Runs grt-r9a to grt-r10: repair on the global routes
=====================================================

Route-r2 missed setup by 1.037 ns at sign-off, and its global routing run
grt-r8 already read -1.048 ns, against -0.366 ns after the clock tree. This
record follows the two causes found in the paths of run grt-r9 (commit
b36c100) and the runs that tested each fix. Every run below used four
threads to global routing; the flow's own reports give the figures.

1 Causes
========

Global routing repaired nothing. The clock tree stage repairs setup with
sizing and pin swaps alone on placement's wire estimates, and the global
routing stage only reported: from cts-r9 (-0.344 ns) to grt-r9
(-1.004 ns, TNS -331.1 ns) every long net kept the drive that placement
gave it. One path of grt-r9 also carried a hold buffer of 0.82 ns at the
slow corner, inserted by the tree stage's hold repair while the path still
had setup slack on the placement estimate.

Flat synthesis shared the lanes' registers. Lane 0 held 221 flops and each
other lane 120: the pipeline registers that every lane keeps with the same
inputs were merged into lane 0's, whose outputs then drove logic in all
eight lanes across the way band. Grt-r9a's worst path ran from
``g_lane[0].u_lane.init_active`` to lane 7's result register through an
``and4_1`` driving 0.122 pF (0.914 ns).

2 Runs
======

==========  ==============================================  ============  ===========  ==========  ========
Run         Change                                          Setup (ns)    TNS (ns)     Hold (ns)   Overflow
==========  ==============================================  ============  ===========  ==========  ========
grt-r9      none (commit b36c100)                           -1.004        -331.1       -0.032      0
cts-r9x     tree stage: repair with every move, margin 0.3  -0.279        -14.5        --          --
grt-r9a     repair on the global routes                     -0.406        -21.0        +0.050      0
place-s1    synthesis with a delay target of 5 ns           -0.110        -0.1         --          --
place-r19   lanes mapped on their own                       -0.005        -0.005        --          --
cts-r10     same                                            -0.111        -0.8         +0.048      --
grt-r10     same, with repair on the global routes          -0.132        -0.6         +0.044      0
==========  ==============================================  ============  ===========  ==========  ========

Run cts-r9x ran setup repair alone on cts-r9's database, with the default
move list (buffering and cloning included) and a margin of 0.3 ns: after
2,100 iterations and 194 buffers it had gained 0.065 ns, so repair before
routing cannot stand in for repair on the routes, and the trial was not
kept. Grt-r9a is the global routing stage of commit 56159cf on cts-r9's
tree: before its repair it read grt-r9's -1.004 ns; repair of slew and
capacitance added 238 buffers and resized 25 cells, setup repair 209
buffers and 640 resizes, hold repair 87 delay cells, and the incremental
routes left no overflow. Its global routing stage took 776 s.

Place-s1 mapped the flat netlist with ABC's delay target at 5 ns in place
of 7.5 ns. Its netlist had the same cell counts, differed in 48 lines
(buffer sizes), and placed at -0.110 ns; the delay target was not kept.

Place-r19 to grt-r10 are one build of commit 56159cf, which maps the lanes
on their own (``SYNTH_UNITS = dir_lane``) and keeps one set of registers in
each lane: 34,082 logic cells (1,221 more than flat), placed cell area
867,534 um2 (59.96% of the core). Before its repair, global routing read
-0.741 ns (TNS -290.7 ns); after it -0.132 ns, with hold +0.044 ns at the
fast corner and no overflow (826 s). Its worst paths run from
``match_select`` into the BLT's list and hold registers.

3 Kept
======

Both fixes are in the flow of commit 56159cf: the lanes mapped on their own
and repair on the global routes (``GRT_REPAIR``, setup margin 0.1 ns, at
most 5% new buffers). Run route-r5 routes grt-r10's database.

The region densities of place-r19 were 65.7% in the bar and 72.0% in
channel 0, against the placement budget of 65%.
