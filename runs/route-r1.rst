=============================================
Runs grt-r0 to route-r1: the first route
=============================================

Run route-r1 (commit 34b470f, with the detailed routing options of the
commit that records it) is the first routed Rev A. It is routed with known
faults, so that the full sign-off lists every miss. Its figures are in the
*Run table*.

Nets across the SRAM rows
=========================

Global routing of the first tree (run grt-r0) did not converge. With 30% of
every layer held back, three iterations left 10,115 overflows, of which
9,537 lay in cells of zero capacity over the inner way macros and the
pending-table macros; twenty iterations left 6,579. The SRAMs block Metal2
and Metal4, the only north-south signal layers, so a net with pins on both
sides of a row must run to the corridor or the die edge, up to 700 um away,
and the router's maze search did not find those paths. The CUGR router
left 29,836.

A count of nets with pins on both sides of a row, within its length, gave
750 such nets. 333 were driven by repeaters of placement repair and 209 by
repeaters of the repair after the tree, which lay on straight Steiner
paths across the row; 125 were logic, mostly of lanes 5 and 1 split
between their channel and the bar.

========================================  ==========  ============
Change (three iterations, same database)  Overflow    Crossing nets
========================================  ==========  ============
None                                      10,115      750
Repeaters moved to a clear column         7,886       about 300
Gates also moved across when it helped    7,516       about 290
========================================  ==========  ============

The flow keeps the repeater move (``flow/detour.tcl``) after each repair
and before global routing. The gate move did not cut the crossing nets and
was dropped.

Fencing the lanes
=================

Fences of each lane's logic in its channel were tried, with a lane found
for each gate from its distance to the lane's registers and SRAM pins (two
levels, 32,000 um2 for each channel pair). Global placement with the
fences diverged twice (GPL-0305, then GPL-0307, with the fences' overflow
held at 1.04 from the first iteration), with fences of the channel alone
and with 200 um of corridor added. Moving the lane cells into their
channels after placement overfilled them (DPL-0016). Two more trials on
the database of run route-r1, after its sign-off, failed alike: with a
target density of 0.56 and -skip_initial_place (GPL-0305), and with 0.75
(GPL-0307). In both the placer warned that the target density was too low
for the fences' free area (GPL-0302), although the fenced cells fill 51% of
each fence's box, so the placer sees less free area in the fences than the
boxes hold; the cause is not found. Fencing is left open.

Route-r1
========

Global routing keeps its overflow after ten iterations. Two steps were
taken out after they ran without end on it: repair on routed parasitics
(one iteration of repair_design in 15 minutes) and antenna repair (one
round of rerouting in 15 minutes). The clock tree is built without the
wide rule on clock nets, since the router otherwise restarted its
iterations each time that it dropped the rule from one net.

At global route (run grt-r1, 34b470f), setup at the slow corner is
-5.993 ns and hold at the fast corner -0.266 ns. The worst paths run in
lane 1 through gates that drive detoured nets without repeaters::

    6.879    4.593   10.244 ^ _47618_/Y (sg13g2_o21ai_1)
    1.059    2.354   12.598 v _47621_/Y (sg13g2_a22oi_1)

After five iterations of detailed routing (eight threads, 33 minutes) the
router counted 5,571 violations and check_antennas 116 nets. The final
stage's report, on parasitics extracted with the kit's flow rules, gave
setup -5.070 ns at the slow corner and hold -0.092 ns at the fast corner.

Sign-off
========

``signoff run signoff/dir_slice.toml`` ran in full on this database, both
modes at the slow, typical and fast corners, in about 12 minutes at eight
jobs. Its main figures are recorded in ``runs/signoff.csv``.

=================  ===========================================================
Check              Result
=================  ===========================================================
Passed             lock, design, bench, coverage (99.11% lines, 97.94%
                   branches), mutants (29 of 30, 17 of 20), gatesim (both
                   netlists), size, equiv, rtl, crossings, placement,
                   macros, grid, power (88.5 mW), ir (2.15%), corners,
                   parasitics, sdc, constrained, exceptions, goals
Failed             routing (6,091 violations, 732 shorts), drc (688
                   markers), lvs (33 shorts), antenna (116 nets), slack
                   (setup -5.868 ns slow, -0.503 ns typical; hold -0.053 ns
                   fast), electrical (slew, capacitance, one fanout of 16),
                   clocks (one clock pin slew of 525 ps at typical)
Structure          failed on 10 constant outputs and 21 unread inputs, the
                   reserved fields of the link formats; they are listed
                   under [[allow]] since, and structure then passed
=================  ===========================================================

The project's own checks on the same database:

=================  ===========================================================
Check              Result
=================  ===========================================================
scan-check         pass: chains of 871 (six), 870 and 91 flops, 935 shifts,
                   1,301 bits compared; the bad case fails both broken
                   netlists
x-check            netlist pass (6 control outputs, 1,618 clk_mem cycles);
                   the RTL cannot be compiled by Icarus 13
measure            8 of 33 figures fail: clk_mem skew 0.768 ns slow and
                   0.620 ns typical (0.6 ns), region density 65.8% to 67.9%
                   in five regions (65%); insertion 2.358 ns slow, SRAM lead
                   0.296 ns slow
=================  ===========================================================

Every miss stands in ``signoff/pending``. The next run needs the lanes'
logic kept in their channels, so that no net crosses an SRAM row; the
route, timing, DRC and LVS misses all follow from those nets.
