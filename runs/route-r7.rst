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

(Results of route-r8 and route-revb-r6 follow.)
