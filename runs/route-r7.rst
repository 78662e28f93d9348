=====================================================================
Runs route-r7 and route-r8: the ECO stage's sizing rounds on routed RC
=====================================================================

Route-r7 and route-r8 (Rev A), and route-revb-r5 and route-revb-r6
(Rev B), are the ECO stage run on the routed databases of route-r6 and
route-revb-r4 (record ``runs/route-r6.rst``), in the same clean clone,
with the commits named below pulled into it. The stages up to detailed
routing were not run again: their stamps held, since no script or setting
of theirs changed. Each run used seven threads, both levels side by side.

1 What the trial round of route-r6 showed
==========================================

The trial of route-r6 (sizing alone, no setup margin) routed on Rev B but
lost 0.61 ns between its estimate (-0.093 ns) and the next extraction
(-0.704 ns). Three causes were found in scratch runs on route-revb-r4's
routed database, each read from the database or the timing report:

- Resized cells without room where they stood were moved far by the
  legalisation: of 676 resized cells, 194 moved more than 10 um and 33 more
  than 50 um (up to 198 um), with every unchanged cell locked.
- The resizer drops the parasitics of each net that a resize touches, and
  in this stage it has no estimate to put in their place, so those nets had
  no wire at all. In a scratch repair, a ``sg13g2_nand2_1`` on a BLT
  payload clock gate's enable path drove 84.1 fF of extracted wire before
  the repair and 8.9 fF after it (then ``sg13g2_nand2_2``), and the path
  read +0.643 ns against -0.833 ns before. In route-revb-r5 below, where
  the cell ended at its old size, that path was the worst of the next
  extraction at -0.714 ns. Placement estimates for those nets were refused once
  SPEF had been read (``EST-0104``), and global-routing estimates gave the
  same repair to the last digit.
- Undoing a resize where there is no room (the fix of the first cause)
  left the net without its wires as well, so the repair believed paths
  repaired that were not.

2 Route-r7 and route-revb-r5: resizes undone where there is no room
===================================================================

Commit 5a47a61 put the round in the flow: sizing alone (``-sequence
sizeup``), no setup margin, two rounds, and after each of two repair passes
every resize that did not fit between its row neighbours (the cells that
kept their master) was undone and held for the next pass. The parasitics
were not yet read again (the second and third causes above), so the
estimates are those of the resizer with the touched nets' wires missing.

=====  =========================================  =========================================
Round  Rev A (route-r7)                           Rev B (route-revb-r5)
=====  =========================================  =========================================
1      -0.805 ns; 7 way outputs buffered; 353     -1.032 ns; 260 resizes undone; estimate
       resizes undone; estimate -0.397 ns;        -0.025 ns; 106 cells moved, 7 over 10 um
       133 cells moved, 2 over 10 um (largest     (a flop of ``stage_decide`` 161.7 um);
       11.9 um); 917 nets routed again; 1,622 s   696 nets routed again; 1,488 s
2      -0.422 ns, no way output over 54 fF; 80    -0.714 ns; 309 resizes undone; estimate
       resizes undone; estimate -0.106 ns; 53     -0.064 ns; 313 nets routed again; 920 s
       nets routed again; 523 s
final  -0.385 ns, TNS -74.8 ns; hold +0.020 ns    -0.600 ns, TNS -315.4 ns; hold +0.034 ns
=====  =========================================  =========================================

Every round routed to no router violation. The final figures are the
flow's extraction at the slow corner's RC (``make final``); these
databases were not signed off, and route-r8 replaced them.

3 Global-routing parasitics against the extraction
==================================================

Repair on the global routes saw Rev A at -0.132 ns and the routed
extraction -0.805 ns. Route-r6's global-routing database was timed again
with every layer's capacitance scaled, and the resistance by 1.07, to see
whether one factor would make the global-routing repair see what routing
gives:

==========================  ===============  ==============
Capacitance factor           Setup WNS (ns)   TNS (ns)
==========================  ===============  ==============
1.0 (the kit's values)       -0.132           -0.6
1.3                          -0.828           -715.9
1.5                          -1.407           -1,739.7
1.7                          -2.010           -2,958.4
2.0                          -2.889           -5,228.2
==========================  ===============  ==============

The worst slack matches the extraction at about 1.3, but the total
negative slack is then eight times the extraction's (-87.9 ns): the
routed misses come from a few nets whose wires grow in routing, not from
wires that are uniformly heavier. A scale factor at global routing would
therefore repair thousands of endpoints that routing leaves alone, so it
was not tried in a run.

4 Route-r8 and route-revb-r6: parasitics read again, room made
==============================================================

Commit 38f705a reads the extracted parasitics again after each repair
pass, so that each pass starts from the wires, and makes room for a
resized cell by pushing its row neighbours aside, each at most 4.8 um
(ten sites) from where it stood at the round's start and never across a
macro, a blockage, a row end or a cell of the clock tree; only where
neither side has room is the resize undone. Three rounds of three passes.

Scratch runs of one round on route-revb-r4 (before routing) gave:

=====================================  ===============================  ==============
Version                                Estimates after passes 1, 2, 3   Cells moved
=====================================  ===============================  ==============
Resizes undone, parasitics read again  -0.715, -0.624, -0.631 ns        211, 10 > 10 um
Room made, no bound on the total       -0.623, -0.569, -0.578 ns        2,826, 194 > 10 um
=====================================  ===============================  ==============

The second line pushed cells repeatedly, by up to 34 um in all, clock
buffers among them; the stage therefore bounds each cell's displacement
from the round's start, and holds the clock tree's cells.

The table gives each round of route-r8 (Rev A): the slack at its start
(the extraction of the previous round's routed database), the estimate
after its passes, and what it moved and routed again.

=====  ==========  ==========  ===========================================  ============  ========
Round  Start (ns)  Estimate    Resizes undone in passes 1 to 3; cells       Nets routed   Time (s)
                   (ns)        moved (largest)                              again
=====  ==========  ==========  ===========================================  ============  ========
1      -0.805      -0.374      27, 16, 9; 1,192 (7.7 um); 7 way outputs     3,536         2,795
                               buffered
2      -0.389      -0.361      10, 9, 8; 335 (5.8 um)                       1,028         1,719
3      -0.277      -0.268      16, 9, 0; 97 (5.8 um)                        338           1,634
final  -0.294      --          --                                           --            --
=====  ==========  ==========  ===========================================  ============  ========

Every round routed to no router violation and no antenna net. The
estimates now follow the extraction within 0.03 ns, and the third round
gained nothing: Rev A's misses are no longer repaired by sizing. Its worst
path runs from PRT macro 1's read data to ``match_lines[58]``, and the
macro's clock arrives 0.34 ns after the capture flop's, although the tree
scheduled the SRAM clocks early on placement parasitics::

    2.387   u_prt.g_ram[1].u_ram.u_ram/A_CLK
    7.914 ^ u_prt.g_ram[1].u_ram.u_ram/A_DOUT[31] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    9.219 ^ match_lines[58]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
    9.547   match_lines[58]$_DFFE_PP_/CLK (2.047 ns latency)
           -0.294   slack (VIOLATED)

The next misses run from ``match_select[2]`` into the BLT's release logic
(-0.20 ns). The BLT payload clock gates' enables, route-r6's worst paths,
no longer miss. The buffers at seven way outputs were routed in the first
round, and the next extraction found no macro output over 54 fF.

Rev B's first run of this stage (route-revb-r6) made room the same way.
Its first round took -1.032 ns to -0.650 ns (6,138 nets routed again,
2,924 s), and its second moved 2,486 cells to make room, more than the
incremental global route could place::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Rev B's rounds therefore push no neighbours (``ECO_MAX_SHIFT=0`` in Rev B's
settings, commit 9f39a73), and a resize without room is undone. Route-revb-r7
ran the stage so:

=====  ==========  ==========  ===========================================  ============  ========
Round  Start (ns)  Estimate    Resizes undone in passes 1 to 3; cells       Nets routed   Time (s)
                   (ns)        moved (largest)                              again
=====  ==========  ==========  ===========================================  ============  ========
1      -1.032      -0.631      258, 234, 166; 210 (5.8 um)                  1,687         1,920
2      -0.673      -0.592      303, 247, 142; 67 (3.4 um)                   632           1,374
3      -0.630      -0.615      327, 217, 148; 19 (5.8 um)                   430           1,096
final  -0.622      --          --                                           --            --
=====  ==========  ==========  ===========================================  ============  ========

Rev B keeps many more resizes without room than Rev A, and it ends 0.02 ns
behind route-revb-r5, whose repair believed more than it had and so
resized more. Its worst paths are logic of 20 to 30 cells already at the
largest sizes: ``closed_set[3]`` to ``g_lane[4].u_lane.result[28]``
(-0.62 ns) and ``u_recovery.state[1]`` to the BLT entries' list heads
(-0.58 ns), whose capture clocks arrive 0.29 ns before their launch.

.. image:: route-r8.png
   :alt: Routed Rev A after its ECO rounds, run route-r8

.. image:: route-revb-r7.png
   :alt: Routed Rev B after its ECO rounds, run route-revb-r7

5 Sign-off
==========

``make signoff`` ran in the clone at commit 9f39a73 (1,976 s with the ECO
stages built). Both levels' runs gave SIGNOFF FAIL for reasons of the
lists: Rev A's pending list still held the capacitance row, which nothing
failed under any more, and Rev B's compared its figures with route-revb-r4's
rows of ``runs/signoff.csv``. The runs with ``--record`` on the same
databases (Rev A at b75683f with the row removed, Rev B at 9f39a73) gave
SIGNOFF OPEN, with slack alone open.

=================  ===========================================  ===========================================
Check              Rev A, route-r8                              Rev B, route-revb-r7
=================  ===========================================  ===========================================
Verdict            OPEN, 27 passed                              OPEN, 28 passed (frozen against route-r8)
Setup, slow        -0.276 ns, 31 endpoints, TNS -1.9 ns         -0.634 ns, 1,134 endpoints, TNS -201.5 ns
Hold               +0.044 ns                                    +0.047 ns
Electrical         pass (way read data up to 53.1 fF of 64)     pass (46.3 fF)
Routing, DRC, LVS  0 violations, pass, pass                     0 violations, pass, pass
Antenna            pass                                         pass
IR drop            0.17% VDD, 0.09% VSS                         0.11%
Power              88.7 mW                                      89.6 mW
=================  ===========================================  ===========================================

The own checks gave what route-r6 gave: scan-check and every bad input
pass, x-check fails only on the RTL, and measure fails on Rev A's starting
utilization, the region densities and the SRAM clocks' lead at the slow
corner (0.386 ns and 0.315 ns). Insertion and skew at the slow corner are
2.278 ns and 0.526 ns (Rev B 2.222 ns and 0.478 ns). The hand-off views of
both revisions were built, with no failing row in their check.

6 Not done, and what failed
===========================

Route-revb-r6 stopped in its second round (GRT-0116). Rev A's worst path,
a PRT macro clock late by 0.34 ns against its capture flop, is not a
sizing problem; moving that macro's clock pin up its branch on the routed
database was not tried. Useful skew at Rev B's list heads was not tried.
The miter was not run again, since neither the RTL nor the scrubber patch
changed.
