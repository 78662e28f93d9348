==========================================================================
Route-r34: Rev A signed off from a clean clone; Rev B's clock slew traced
==========================================================================

Runs route-r33 (with route-revb-r24) and route-r34 (with route-revb-r25)
lay out both levels of the current RTL (9db290d's) from clean clones of the
project with an empty ``HOME``, at seven threads a level, side by side.
Setup is at the slow corner and hold at the fast corner, on the flow's
extraction unless sign-off is named.

1 Route-r33: the clean layout of d101533
========================================

Commit d101533 mends ``make signoff``'s failure in Rev A's sizing round
after the skew stage (``eco.tcl`` could not use an empty ``ECO_MAX_SHIFT``):
``RESIZE_MAX_SHIFT`` was exported before its default was set, so GNU make
exported it empty. ``make layouts`` then ran in a clean clone of d101533
with an empty ``HOME``, at seven threads a level, side by side. Rev A
(route-r33) took 2 h 30 min from synthesis to GDS, with every stage's
figure equal to those of runs r31a and r32b (placement +0.001 ns, clock
tree -0.261 ns, global routing -0.042 ns, detailed routing -0.112 ns, ECO
rounds to +0.001 ns, skew stage +0.004 ns, final +0.030 ns setup and
+0.031 ns hold). Its sign-off run (``signoff run signoff/dir_slice.toml
-j 8 --record``, started by hand when its layout ended, the clone then at
6adca19, whose stamps were the same) read SIGNOFF PASS, 28 checks passed,
with the lock N/A outside the project's home; its figures were those of
final-r32b to the last digit, and ``runs/signoff.csv`` was unchanged. The
output is ``runs/route-r33-signoff.txt``. ``make own-checks`` passed on it
(insertion 2.803 ns, skew 0.534 ns, SRAM lead 0.295 ns), and ``make
handoff-dir_slice`` passed its 14 rows. Rev B of that clone (route-revb-r24)
was still in its closing stage when the session ended, and its build folder
was not kept, so no figure of it is given here.

2 The clock slew check of the skew stage (commit b27aa60)
=========================================================

Rev B's final-revb-r23 had failed the sign-off command's clocks check at
one pin (``stage_decide[6]$_DFF_P_/CLK``, 166.98 ps against 150 ps at the
typical corner). Neither the skew stage nor the closing stage loaded the
typical corner or looked at a clock pin's slew. Commit b27aa60 loads it in
the skew, closing and final stages, keeps each edit of the skew and
closing stages only where the loads of the nets that it changes (and one
level below) stay within 135 ps (``CLOCK_SLEW_LIMIT`` 0.150 less
``CLOCK_SLEW_MARGIN`` 0.015) or no higher than before it, and reports the
worst clock pin slew at each stage. It also gave the closing stage a
repair that resized the driver of a clock net with a pin over that.

3 Route-r34 and route-revb-r25
==============================

A clean clone of 6adca19 built both levels to their ECO stage (``make
floorplan``, then ``make eco`` and ``make -o build/flow/2_floorplan.odb
revb-eco revb-tb`` side by side, as ``make layouts`` orders them). The
clone was then fast-forwarded to b27aa60, which changes no file or setting
of those stages, and ``make layouts`` ran the rest: it began at each
level's skew plan. (A first start of it, before the clone had been
fast-forwarded, was stopped 30 s into the skew plans, whose outputs the
second start wrote again.)

Rev A (route-r34) took 64 s of synthesis, 171 s of placement, 760 s of
clock tree, 887 s of global routing, 4,630 s of detailed routing, 587, 597
and 4 s of ECO rounds, 693 s of skew stage, 630 s of sizing round, 513 s
of closing and 77 s of final stage. Every figure equals route-r33's and
final-r32b's: placement +0.001 ns, clock tree -0.261 ns, global routing
-0.042 ns, ECO rounds -0.112 to +0.001 ns, skew stage +0.004 ns (213
buffers, 248 nets routed again), sizing round +0.004 ns, closing +0.028 ns
before routing (one register clocked later), final +0.030 ns setup and
+0.031 ns hold. The skew stage refused no trial for clock slew. The worst
clock pin slew at the typical corner was 90.7 ps before the skew stage
(the ECO database's extraction), 109.4 ps on the closing stage's
extraction and 109.4 ps on the final extraction, at PRT macro 1's clock
pin.

Rev B (route-revb-r25) repeated revb-r23's figures through its skew stage
(detailed routing -0.235 ns, ECO rounds -0.154 and -0.157 ns, sizing round
-0.121 to +0.002 ns before routing), with 6,411 s of detailed routing,
1,342, 1,037 and 989 s of ECO rounds, 1,605 s of skew stage, 893 s of
sizing round and 525 s of closing. Its skew stage refused no trial for
clock slew and read 106.1 ps at worst before routing. The closing stage's
extraction of the routed result read 171.5 ps at
``stage_decide[6]$_DFF_P_/CLK``, the one pin over 150 ps. A session on the
ECO and skew databases shows what put the pin there: in the ECO database
``stage_decide[6]`` hangs on the leaf net ``clknet_leaf_478_clk_mem_regs``
and the trunk net ``clknet_5_3_0_clk_mem_regs`` drives four tree buffers;
after the skew stage the trunk also drives ``stage_decide[6]``,
``check_line[20]`` and ``skew_buffer_176``, moved up the tree by its passes.
The trunk's loads span about 300 um (x = 652 to 951 um, y = 395 to
531 um), from one sg13g2_buf_8. The stage times a moved pin before routing, without the net's
new wire, so its check could not see this; the same passes ran in
revb-r23, whose figures these repeat.

The closing stage's repair then gave the trunk's driver sg13g2_buf_16
(timed 186.4 -> 150.0 ps before routing, at its worst load one level
below), and the legaliser moved it 17 um. The final extraction read
248.3 ps at ``stage_decide[6]``, 160 to 247 ps at the trunk's other loads,
fast-corner hold -0.056 ns (TNS -0.55 ns) and slow-corner setup -0.002 ns;
there the trunk's wire, routed again, runs on Metal2 and Metal3 (final
DEF).
Commit a759e29 takes the repair out; the closing stage keeps its report.
Rev B's sign-off command was not run on this database, and no Rev B layout
of the flow without the repair (a759e29) was made.

4 Sign-off, own checks and hand-off views of route-r34
======================================================

``signoff run signoff/dir_slice.toml -j 8 --record`` on final-r34, in the
clone (outside the project's home, so the lock check was N/A), read
SIGNOFF PASS, 28 checks passed (lock, frozen, rebuilt, levels, faults and
record not applicable; record wrote its 15 figures without comparing
them): setup +0.048 ns, hold +0.063 ns, workload power 70.89 mW, IR drop
0.088%, coverage 99.37% of lines and 97.93% of branches, mutants 29 of 30
and 19 of 20. Its output is ``runs/route-r34-signoff.txt``. ``make
own-checks`` passed its six checks on final-r34 (the scan check, the
four-state check and ``make measure``, each with its bad input), and ``make handoff-dir_slice``
built its views with 14 rows and none failing.

5 Open
======

- Rev B fails the clock slew limit at ``stage_decide[6]`` (171.5 ps on the
  flow's extraction after the skew stage and its sizing round); the skew stage must not move a
  pin onto a net whose wire, routed again, takes a clock pin over the
  limit, or must judge the move on the routed net. Then Rev B's skew stage
  onward and its sign-off must run again, and ``runs/signoff.csv`` holds
  Rev B's figures of release 1.2 until a recorded passing run.
- Design review rows D9 and D10 (open): their mends were tried outside the
  tree and are not laid out.
