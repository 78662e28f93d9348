=====================================================
Runs route-r4, route-r5 and route-revb-r3: the ECO stage
=====================================================

Route-r5 is Rev A's first routed run with the lanes mapped on their own and
repair on the global routes (record grt-r10), and the first through the new
ECO stage ``6_3_eco``. Route-revb-r3 is Rev B laid out the same way in Rev
A's outline and pins. Route-r4 tested the routing stage's antenna rounds.
Detailed routing ran on six threads (route-r4, Rev B) or eight (route-r5),
the other stages as their rows in the run table say.

.. image:: route-r5.png
   :alt: Routed Rev A, run route-r5

1 Route-r4: antenna rounds
==========================

Route-r4 routed grt-r9's database (commit b36c100, flat synthesis) with the
routing stage of a3d282a. The router reached no violation (51 min on six
threads); the antenna check found 12 nets over the ratio, and one round of
repair with the fill removed put in 17 diodes, placed the fill again and
routed to no violation and no antenna net. Route-r3's DPL-0036 did not
recur. Route-r4's database then served to develop the ECO stage.

2 The ECO stage
===============

The stage extracts the routed database in a session of its own
(``flow/eco_extract.tcl``), and where setup at the slow corner is under
0.2 ns or hold at the fast corner under 0.02 ns, ``flow/eco.tcl`` repairs
setup by sizing and pin swaps and hold by delay cells on those parasitics,
legalises only the new and resized cells, removes the wires of every net
whose pins changed or moved, routes those nets again and repeats the
antenna rounds. The setup margin of 0.2 ns covers sign-off's extraction,
which read route-r2 0.176 ns worse than the flow's.

Each trial on route-r4 and route-r5 stopped on a tool fault, and each fault
shaped the stage:

=====================================================  =============================================================
Trial                                                  Result and change
=====================================================  =============================================================
Repair with an incremental global route open           RSZ-0074, a buffer tree from the router's routes found 1 of
                                                       2 pins: buffering left out of the ECO's moves
Repair with no global route loaded                     signal 11 in ``grt::GlobalRouter::addDirtyNet`` on the first
                                                       pin swap or resize: the router's routes are loaded from the
                                                       database's guides first (``grt::have_routes``)
Extraction in the repair's session                     the same crash; the extraction moved to its own session
Global route of every net after repair                 overflow (the detailed wires counted twice) and DRT-0352
                                                       after an antenna round: only the changed nets are routed
                                                       again, by an incremental global route
Detailed routing with the global router's layers       41 um of signal wire on TopMetal1: the signal layers are set
                                                       back before detailed routing, and the stage rejects a guide
                                                       on TopMetal1
``-bottom_routing_layer`` on the detailed router        DRT-0509 (deprecated): replaced by the signal layers
=====================================================  =============================================================

3 Rev A, route-r5
=================

Run route-r5 is the build of commit abbd2cc from grt-r10 (record grt-r10):
detailed routing (3,496 s) reached no violation and no antenna net; the
ECO stage (2,266 s) started at -0.587 ns setup and +0.007 ns hold on the
extracted database, resized 189 cells, swapped the pins of 108 and put in
8 hold cells, which its estimate read as -0.049 ns and +0.021 ns; it routed
648 nets again (no router violation; one antenna round with 3 diodes). On
the final extraction the flow read setup -0.450 ns (TNS -10.4 ns) and hold
+0.021 ns at the fast corner. The worst paths end at the enable of the BLT
payloads' clock gates (``u_payload_gate``), whose clock arrives 0.77 ns
before the launching registers'. Sizing does not recover that skew.

4 Rev B, route-revb-r3
======================

Rev B (commit abbd2cc's RTL with ``eco/revb.patch``) took its pins from
route-r2's final database, whose signal pins are the same as route-r5's
(the floorplan's stamp hashes only the signal pins, and the listing of
both agreed line for line); sign-off's frozen check passed against
route-r5. It had 35,135 logic cells and started at 53.22%. Detailed
routing reached no violation; the ECO stage started at -0.804 ns setup
and +0.027 ns hold, resized 261 cells and swapped the pins of 182, which
its estimate read as +0.034 ns; it routed 995 nets again, with one antenna
round of 2 diodes. The final extraction read setup -0.565 ns (TNS
-192.9 ns), hold +0.037 ns: 0.6 ns worse than the ECO's estimate, for a
cause not yet found (the resized registers' clock nets were among the nets
routed again, which can move the clock arrivals). The worst paths now run
from the recovery engine's state into the BLT entries' head fields, with
the capture clock 0.28 ns before the launch.

5 Sign-off
==========

``signoff run signoff/dir_slice.toml -j 8 --record`` on route-r5 (commit
abbd2cc, with the pending list as it stood before this record) gave
SIGNOFF FAIL: 26 checks passed, among them routing (0 router violations),
DRC, LVS, grid, IR drop (0.16%), power (88.7 mW), clocks, crossings,
equivalence and gate-level simulation. Setup missed by 0.665 ns at the
slow corner (662 of 13,231 endpoints, TNS -56.2 ns), 0.215 ns worse than
the flow's extraction; hold met (+0.045 ns fast); three read-data pins of
ways 1 and 5 were over the macro's 64 fF (81.8 fF worst); the antenna
check was clean, so its pending row failed and was removed.

Rev B's run (``--out build/signoff-revb-r3``, every check but frozen and
record) gave SIGNOFF FAIL on slack alone: setup -0.639 ns (1,398 of 13,519
endpoints, TNS -322.8 ns), hold +0.067 ns; electrical, DRC, LVS, antenna,
IR drop (0.11%) and the rest passed. Its frozen check, run alone against
route-r5, passed (pins, pin order, outline). With the pending list of commit
6c35760, Rev A's full run (``--out build/signoff-r5b``) gave SIGNOFF OPEN:
28 checks passed, slack and electrical open, record within its 2%. Rev B's
full run (``--out build/signoff-revb-r3b``) passed 29 checks with slack
open, and failed record, since ``runs/signoff.csv`` held no row for
``dir_slice_revb``; its run with ``--record`` (``--out
build/signoff-revb-r3c``) gave SIGNOFF OPEN, 29 checks passed, slack open,
and wrote Rev B's rows.

``make own-checks`` on route-r5: scan-check passed; x-check failed on the
RTL (Icarus) as listed; measure failed 4 of 33 figures (starting
utilization 52.06%, the bar's and channel 0's density, and the SRAM
clocks' lead of 0.381 ns at the slow corner against 0.3 ns), with the
tree's insertion at 2.201 ns and skew 0.509 ns. The own checks were not
run on route-revb-r3, and the hand-off views were not built.

6 Next
======

The setup misses end mostly at clock-gate enables and at registers whose
clock arrives before the launching one's: the next attempts are the clock
gates' placement and their branch of the tree, and a second ECO round.
