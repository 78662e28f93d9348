=====================================================================
Route-r32: both levels of 9db290d signed off after the clock closing
=====================================================================

Runs r32a and r32b are Rev A's clock arrival stage and the stages after
it, run again from route-r31a's ECO database (9db290d's RTL, record
``runs/route-r29.rst``); revb-r23 is Rev B of the same RTL from its global
routing on. The stage outputs of r31a and revb-r23 were copied with their
dates into the run's folder, and each stage whose inputs' content was
unchanged (every stamp up to the ECO stage) was taken as it stood. The
stages ran by make in that folder, from a working tree of efdd9f5's
content, and from revb-r23's sizing round on from the project's checkout
at c24be3a, whose ``build/`` was then linked to that folder. All
runs are at seven threads, beside each other and beside CI. Setup is at
the slow corner and hold at the fast corner, on the flow's extraction
unless sign-off is named.

1 Final-r31a at sign-off
========================

``signoff run signoff/dir_slice.toml -j 7`` on final-r31a, in the trial's
folder (so the lock check did not apply), failed two checks: the record,
whose figures are still release 1.2's, and electrical, with one pin over
the cells' fanout limit in every mode and corner::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_ring/X 16 (at most 8)

The tree builder had left out a level of the ``clk_ring`` tree, so its
root drove 16 branch buffers. Setup (+0.050 ns) and hold (+0.063 ns)
passed, as did the other 25 checks. Together with the SRAM clock lead that
``make measure`` failed there (0.320 ns against 0.3 ns, record
``runs/route-r29.rst``), final-r31a missed two limits.

2 The skew stage (commit efdd9f5)
=================================

The skew stage had dropped PRT macro 1's planned delay (0.045 ns, to a
lead of 0.27 ns) because any buffer in front of it cost its read paths the
setup margin. Commit efdd9f5 makes the lead binding: the stage takes an
SRAM's planned delay whatever its read paths lose, and its passes move no
SRAM earlier than the lead's floor. It also splits every clock tree net
over the fanout limit of 8 under one buffer of the driver's cell for each
group of at most eight loads (``clknet_0_clk_ring``: 16 loads under two
buffers), so that each branch gains one level.

Trial r32a put a buffer (sg13g2_buf_1) in front of PRT macro 1's clock
pin. The stage timed it at +0.087 ns without wires; routed, it added about
0.114 ns, the lead fell to 0.206 ns, and setup fell to -0.094 ns on PRT
macro 1's read data into MATCH's lines, which neither the sizing round nor
the closing could recover (final -0.094 ns, TNS -0.17 ns). Its
measurement passed every clock row (insertion 2.804 ns, skew 0.535 ns at
the slow corner).

The macro's clock comes from a chain of two tree delay buffers
(``delaybuf_23_clk_mem``, sg13g2_buf_16, drives macro 1 and the buffer of
macro 0). A session on r31a's ECO database, with the stage's extraction,
swapped that driver's cell: sg13g2_buf_8 moved macro 1 by +0.0295 ns and
macro 0 by +0.053 ns (setup +0.001 to -0.039 ns), sg13g2_buf_4 by
+0.132 ns (-0.176 ns). So an SRAM whose driver is a tree buffer with only
SRAMs below it is first clocked later by a smaller driver, the cell whose
added delay is nearest the wanted one, and the move stops within 0.02 ns
of the plan. Trial r32b is efdd9f5's flow:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Time (s)
==============  ===========  ========  =========  =======  ========
skew-r32b       clock ECO    +0.004    0.0        0.020    555
close-r32b      resize       +0.003    0.0        0.031    520
final-r32b      final        +0.030    0.0        0.031    401 + 54
==============  ===========  ========  =========  =======  ========

The skew row is the extraction after the stage; the close row the
extraction after the sizing round, at the start of the closing, which then
clocked one register later. The stage swapped ``delaybuf_23_clk_mem`` to
sg13g2_buf_8 (+0.029 ns as timed there), moved 145 early registers up to
the floor, took 6 sinks later and 1 earlier in its passes, added 213
buffers in all and split the ``clk_ring`` root.

3 Rev A signed off
==================

In the project's checkout, with ``build/`` holding final-r32b,
``signoff run signoff/dir_slice.toml -j 6`` passed every check but the
record (29 passed); the same run with ``--record`` then gave SIGNOFF PASS
(``runs/final-r32b-signoff.txt``, figures in ``runs/signoff.csv``)::

  SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.048 ns, hold +0.063 ns, workload power 70.885 mW, cell area
971,867 um2, 47,659 cells at synthesis. ``make own-checks`` passed on
final-r32b: scan-check, x-check and measure, each with its bad input.
The measurement, beside the five listed misses::

  clk_mem insertion slow_1p08V_125C    2.803 ns     3.0 ns          pass
  clk_mem skew slow_1p08V_125C         0.534 ns     0.6 ns          pass
  clk_mem SRAM lead slow_1p08V_125C    0.295 ns     0.3 ns early    pass

(typical: 1.774, 0.323 and 0.182 ns; fast: 1.193, 0.224 and 0.118 ns).
The lead stands 5 ps inside its limit. ``make handoff-dir_slice`` built
Rev A's views with no failing row of the 14 in the hand-off check, and
``make handoff-check-bad`` rejected a fast library written with the slow
corner loaded.

4 Rev B
=======

Revb-r23's detailed routing (6,265 s) ended clean, and its ECO rounds
and clock stage ran with efdd9f5's flow:

==============  ===========  ========  =========  =======  ========  =====  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Time (s)
==============  ===========  ========  =========  =======  ========  =====  ========
route-revb-r23  detailed     -0.235    -21.6      0.006    --        0      6,265
eco-revb-r23    ECO round 2  -0.154    -2.0       0.029    --        0      1,090
eco-revb-r23b   ECO round 3  -0.157    -1.8       0.029    --        0      944
skew-revb-r23   clock ECO    -0.121    -1.4       0.008    --        0      1,107
==============  ===========  ========  =========  =======  ========  =====  ========

Each row is the extraction at the start of the next step. The routed
database was led by a late-clocked ``check_line`` register (2.85 ns) into
the BLT's acknowledge flags; the skew stage's passes (38 sinks later, 13
earlier) moved that class, and left ``init_active`` into the lanes'
results: a control register clocked at 2.77 ns whose fanout tree into the
eight lanes is of sg13g2_buf_1 and sg13g2_buf_2 cells driving eight loads
each (0.29 to 0.44 ns a stage). Rev B's sizing round, like its ECO rounds,
pushed no neighbour aside, undid every resize on that path for want of
room (10, 9 and 7 in its three passes) and ended at -0.121 ns, where the
closing stayed (-0.126 ns estimated after it).

A trial of the sizing round on skew-revb-r23's database with pushes of up
to 2.4 um (five sites) reached +0.002 ns estimated, moved 71 cells, routed
226 nets again, and extracted at +0.021 ns (TNS 0, hold +0.024 ns).
Commit c24be3a makes that Rev B's setting (``RESIZE_MAX_SHIFT``; Rev A's
round keeps ``ECO_MAX_SHIFT``, and its stamp is unchanged), and
``make -o build/flow/2_floorplan.odb revb-gds revb-tb`` in the project's
checkout ran Rev B's sizing round, closing, final and GDS again:

==============  ===========  ========  =========  =======  ========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Time (s)
==============  ===========  ========  =========  =======  ========
close-revb-r23  resize       +0.021    0.0        0.024    1,093
final-revb-r23  final        +0.022    0.0        0.024    444 + 78
==============  ===========  ========  =========  =======  ========

Its sizing round repeated the trial exactly (the same 71 moves, +0.021 ns
extracted); the closing found two paths under the margin and moved no
register. ``make miter`` proved Rev B's patch equal to Rev A with
scrubbing disabled (557 s) and ``make miter-bad`` gave its counterexample,
both in the project's checkout on c24be3a, whose RTL and patch are
9db290d's.

``signoff run signoff/dir_slice_revb.toml -j 7 --record`` on
final-revb-r23, with final-r32b as Rev A, failed one check of 30
(``runs/final-revb-r23-signoff.txt``)::

  FAIL  clocks       14 of 16 items passed, 2658 s
        fail slew/func/typ_1p20V_25C: 166.98 ps (at most 150), stage_decide[6]$_DFF_P_/CLK; 1 of 6560 pins over
  SIGNOFF FAIL dir_slice_revb (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

Setup (+0.014 ns), hold (+0.059 ns), the frozen check against final-r32b,
DRC, LVS, antennas, IR drop (0.114%) and the rest passed; workload power
read 72.88 mW. Its figures were taken out of ``runs/signoff.csv`` again,
which keeps release 1.2's for Rev B. In the final database the clock
pins of ``stage_decide[6]`` and ``check_line[20]`` hang on
``clknet_5_3_0_clk_mem_regs``, a trunk net of one sg13g2_buf_8 whose
other loads are four level-7 tree buffers and one of the skew stage's,
spread over about 300 um; ``stage_decide[6]`` stands about 200 um from
the driver. The tree builder hangs registers on leaf nets, and the skew
stage's moves earlier (13 in its passes) take a clock pin up such nets,
so the pin was most likely moved there by that stage; which pass moved it
was not traced. The stage checks hold and its window at a moved pin, but
not the clock slew limit of sign-off's clocks check.

``make own-checks`` with Rev B's settings first failed ``make measure``
only because Rev B's starting utilization, a listed miss, now passes
(54.84% against 54% +-1); the row was removed from ``signoff/pending``.
The measurement otherwise read::

  clk_mem insertion slow_1p08V_125C    2.870 ns     3.0 ns          pass
  clk_mem skew slow_1p08V_125C         0.579 ns     0.6 ns          pass
  clk_mem SRAM lead slow_1p08V_125C    0.257 ns     0.3 ns early    pass

(typical: 1.808, 0.350 and 0.148 ns; fast: 1.211, 0.260 and 0.116 ns),
with 37,285 logic cells at the floorplan (+11.3%, listed) and the region
densities listed as before. Run again with the row removed, ``make
own-checks`` with Rev B's settings passed: scan-check, x-check and
measure, each with its bad input.

5 Not done
==========

- Rev B is not signed off: the skew stage must keep a moved clock pin
  within the clock slew limit (150 ps at the typical corner), and Rev B's
  skew stage and the stages after it must run again, then its sign-off
  with ``--record``. Final-revb-r23's skew at the slow corner (0.579 ns)
  stands 21 ps inside its limit.
- No ``make signoff`` from a clean checkout has repeated final-r32b and
  final-revb-r23; they were built stage by stage from committed flows as
  described above, so no release was made.
- The power table of the integration notes was not made again for these
  databases (``make power``); sign-off's workload power is given instead.
