==========================================================================
Power r1: where release 1.2's workload power goes, and the first trials
==========================================================================

Release 1.2 draws 90.62 mW (Rev A, run route-r15) and 90.34 mW (Rev B,
route-revb-r13) on the workload at sign-off's power corner (typical,
1.20 V, 25 C). This record breaks that down by cell group, then gives the
clock tree trials that followed at the clock tree stage. Every figure
here is at the typical corner on the workload run (13,117 ``clk_mem``
cycles, 11,274 requests).

1 Method
========

Sign-off's own figures come from ``report.json`` of each level's sign-off
run in release 1.2's ``make signoff`` (commit 3c8a45a). The breakdown below
them comes from ``make power`` (``flow/power.tcl``, commit f3c4ef3) on the
same final databases with sign-off's typical SPEF and sign-off's own
activity file (the workload simulated on the final netlist). It reads
91.0 mW for Rev A and 90.7 mW for Rev B, within 0.4% of sign-off's, so the
groups below add up to sign-off's total within that margin. ``make power``
groups cells by name and master, so its clock network (30.2 mW in Rev A)
and sign-off's ``clock_power_mw`` (29.77 mW) do not count quite the same
cells.

For the trials, the final netlist's activity does not fit, since the trial
databases are only placed. ``make activity`` runs the bench's workload on
the synthesized netlist with zero-delay cell models and writes the
activity of every net as SAIF, and ``make power`` reads it. Cells that
the simulated netlist lacks (tree and repair buffers) take the activity of
the nearest annotated pin upstream, and pins on tie cells are held at their
level. On release 1.2's own clock tree database this reads 87.3 mW, the
reference for every trial at that stage.

2 Release 1.2
=============

Sign-off's groups:

==========================  =========  =========
Group (mW)                  Rev A      Rev B
==========================  =========  =========
Total (``power_mw``)        90.62      90.34
Clock network               29.77      28.51
Registers                   28.16      28.97
Macros                      23.65      23.65
Combinational               9.03       9.21
Leakage                     0.015      0.016
==========================  =========  =========

The groups of ``make power`` on the same databases:

==============================  ===========  ========  ===========  ========
Group                           Rev A cells  Rev A mW  Rev B cells  Rev B mW
==============================  ===========  ========  ===========  ========
Tree leaf buffers (buf_16)      577          15.85     621          16.77
Other tree buffers (buf_16)     626          9.66      610          9.33
Tree delay buffers (buf_16)     37           1.09      33           0.99
Tree dummy loads                355          1.69      355          1.05
Skew and closing buffers        205          1.76      116          0.65
Clock gates                     50           0.15      50           0.15
Registers                       6,334        28.19     6,481        29.00
Way macros                      8            23.62     8            23.62
PRT macros                      2            0.002     2            0.002
Logic                           27,698       3.24      29,519       3.22
Data buffers and delay cells    12,051       5.74      13,484       5.92
==============================  ===========  ========  ===========  ========

The clock network is the tree (28.3 mW in Rev A), its skew stage buffers
(1.8 mW) and the gates. Of the tree's power, 10.3 mW is switching and 17.9
mW the buffers' own internal power: every leaf and trunk buffer is
``sg13g2_buf_16``, whose input is 17 fF against 3.7 fF for ``buf_4``. The
registers' clock pins account for 2.6 mW of the switching. The 72 dummy
loads and 37 delay buffers of ``buf_16`` balance the tree.

Registers. 2,114 of Rev A's 6,334 registers sit behind one of the RTL's
50 clock gates. In an average workload cycle 4,326 registers are clocked
and 277 take a new value, so 94% of clockings load the value that the
register already holds. The register groups that draw most:

===============================  =========  ======  ============  ============
Registers (Rev A)                Count      mW      Clocked/cyc   Changed/cyc
===============================  =========  ======  ============  ============
PRT links and write stage, held  948        5.45    948           0.02
Lane pipeline, no enable         768        4.97    768           103.4
BLT entries, enable held         1,080      4.00    618           5.6
BLT entries, no enable           871        2.69    343           20.9
Lane capture, enable held        256        1.68    256           24.6
PRT, no enable                   145        0.84    145           0.01
===============================  =========  ======  ============  ============

Macros. Each way's read port reads in 88.9% of cycles (every request
reads its set in all eight ways) and draws 2.74 mW; its write port writes
in 2.4% to 25.2% of cycles and draws up to 0.30 mW. Both ports are enabled
exactly in the cycles in which they read or write, so the macros' 23.6 mW
is the function's. The PRT macros are enabled in 0.2% of cycles and draw
under 1 uW, since the workload never queues.

Logic, 3.2 mW, is lanes 1.19, BLT 0.73, the slice's own logic 0.67,
DECIDE 0.16 and the rest under 0.15 mW each. Leakage is 15 uW.

So the clock reaching registers is two thirds of the power: the tree
(29 mW), and the registers' own clocked internal power (27 mW), most of
which is spent loading unchanged values.

3 Trials at the clock tree stage
================================

Each trial is release 1.2's placement with a changed clock tree stage, at
the same placement's estimated wires and the SAIF activity of its own
netlist. Setup is the stage's own report at the slow corner.

========  =====================================================  ========  =========  ==========  ==========
Run       Change                                                 Power mW  Tree mW    Registers   Setup ns
========  =====================================================  ========  =========  ==========  ==========
cts r15   release 1.2's tree (all ``buf_16``)                    87.3      27.75      27.41       -0.111
cts-p1    ``buf_4`` leaves, ``buf_8`` trunks, dummy loads        76.2 (1)  16.18      27.91 (1)   -0.099
cts-p2    ``buf_4`` leaves, ``buf_8`` trunks, no dummy loads     74.2      14.93      27.19       -0.094
cts-p3    cts-p2, RTL gates copied per 8 registers               78.3      18.05      27.20       -0.073
cts-g1    cts-p2, synthesis gates on 3,955 registers, copied     74.9      22.91      18.22       -2.134
cts-g2    cts-g1, copies of 6 registers that drive them alone    open      open       open        open
========  =====================================================  ========  =========  ==========  ==========

(1) with sign-off's activity of the final netlist, which reads 88.0 mW on
release 1.2's clock tree database.

cts-p2 takes the tree from 27.75 to 14.93 mW (1,250 cells against 1,597,
576 of them ``buf_4`` leaves), 13.1 mW or 15% of the total, with setup no
worse at the stage (-0.094 ns) and at global routing -0.199 ns against
release 1.2's -0.132 ns, no overflow. It is the flow's setting from commit
f3c4ef3 (``CTS_SINK_BUFFER``, ``CTS_TREE_BUFFER``, ``CTS_DUMMY_LOADS``).

cts-p3 copies each of the RTL's 50 gates per group of eight registers,
placed at the group. The tree builder then gives each of the 284 gated
nets a root buffer and a level of its own, 3.1 mW more tree power than cts-p2 and 4.1 mW more in all.

cts-g1 lets synthesis gate every set of at least four flops with a shared
enable outside the lanes (``CLOCK_GATE_MIN = 4``, 234 gates on 3,955
registers, 3,380 fewer logic cells since the hold multiplexers go, cell
area at placement 832,588 against 867,534 um2). The registers fell from
27.4 to 18.2 mW, but the 567 gates and copies took 1.4 mW and their trees
8 mW more than cts-p2's (2,956 tree cells, 2,413 of them ``buf_16`` roots
and H-tree levels under the gated nets, and 504 delay buffers). Setup at
the stage read -2.134 ns (TNS -177 ns). Repair had taken it from -3.28 ns
to -0.273 ns before the hold repair and legalisation: the gates' test
enable (``scan_mode``, free in the flow's constraints) fans out to 567
gates across the die, and the gated registers are clocked apart from the
rest. cts-g2 leaves each gate to drive its group of at
most six registers itself; its repair started at -4.12 ns on the same
test enable paths, the tree builder had added 652 delay buffers to
balance the gated groups, and it was stopped in its repair.

4 The link table's clock gates
===============================

The registers' largest class that the function does not need is the PRT's
link table: 896 flops clocked in every cycle, 5.4 mW, for links that the
workload never writes. Two RTL forms were built on cts-p2's tree, each
from synthesis at the clock tree stage with the SAIF of its own netlist
(its workload run passes the bench with the same 11,274 requests and
grants). Cts-p5 ran at four threads, cts-p6 at seven.

========  ==========================================  ========  =======  ==========  ==========  ==========
Run       Link table                                  Power mW  Tree mW  Registers   Mean clock  Setup ns
                                                                         mW          arrival ns
========  ==========================================  ========  =======  ==========  ==========  ==========
cts-p2    clocked in every cycle                      74.2      14.93    27.19       2.275       -0.094
cts-p5    one gate, enable ``link_valid_q``           68.2      14.08    22.02       2.778       -0.608
cts-p6    16 gates of 8 links each                    68.2      14.03    22.04       2.385       -0.390
========  ==========================================  ========  =======  ==========  ==========  ==========

Both take 5.2 mW off the registers and the tree's leaves that fed the
table. With one gate, the gated branch of 896 flops stood five levels
below the gate, and the tree builder lengthened every other branch to
match it: 19 levels, and the mean arrival 0.5 ns later. Sixteen gates of
56 flops each, the size of a BLT payload's group, keep the tree at 14
levels. Cts-p6's RTL is the one committed with this record (design review
row P2), and its setup at the stage, -0.390 ns (TNS -62.5 ns), is the BLT's
list-pointer paths from ``match_select`` to ``entry_head``, which its
placement had at -0.123 ns already; release 1.2's placement read
-0.005 ns, so the new netlist placed less well there.

.. figure:: place-p6.png
   :width: 600

   Placement of run place-p6, from which cts-p6 built its tree: the ways
   in their band along the north edge, the PRT macros on the south edge.

Against release 1.2's 87.3 mW at the same stage, cts-p6 reads 19.1 mW
(21.9%) less. Release 1.2 gained 3.3 mW from that stage to sign-off
(90.6 mW), in routed wires and the skew stage's buffers, so cts-p6 points
to about 71.5 mW at sign-off, just within Rev A's 72.5 mW.

Rev B was built the same way from synthesis (run cts-revb-p6, Rev A's pins
from place-p6's floorplan), with the SAIF of its own netlist under Rev B's
bench, and compared with release 1.2's Rev B clock tree database
(route-revb-r13's) on its own netlist's SAIF:

==============  ========  =======  ==========  ==========  ==========
Run             Power mW  Tree mW  Registers   Mean clock  Setup ns
                                   mW          arrival ns
==============  ========  =======  ==========  ==========  ==========
cts-revb-r14    88.3      27.69    28.23       --          -0.296
cts-revb-p6     69.3      13.99    22.82       2.455       -0.713
==============  ========  =======  ==========  ==========  ==========

That is 19.0 mW (21.5%) less. Release 1.2's Rev B gained 2.0 mW from that
stage to sign-off, so cts-revb-p6 points to about 71.3 mW, within Rev B's
72.3 mW by about 1 mW. Its placement read -0.444 ns against -0.190 ns, and
the clock tree stage -0.713 ns (TNS -66.9 ns) against -0.296 ns. Its first
clock tree run stopped at its last command when the stage's script was
edited under it (the tool reads a script as it runs it), and it was run
again with the same result.

One trial then sized the tree buffers of cts-p6 to their loads after the
tree was built (``CTS_BUFFER_LOADS``, deepest levels first), on cts-p6's
placement and its SAIF:

========  =================================================  ========  =======  ==========  ==========  ==========
Run       Sizing                                             Power mW  Tree mW  Mean clock  Spread ns   Setup ns
                                                                                arrival ns
========  =================================================  ========  =======  ==========  ==========  ==========
cts-p6    none                                               68.2      14.03    2.385       --          -0.390
cts-p7    ``buf_4`` up to 45 fF, ``buf_8`` up to 90 fF       65.0      10.88    2.600       0.897       -0.499
========  =================================================  ========  =======  ==========  ==========  ==========

Cts-p7 changed 670 buffers (the tree went from 468 ``buf_4``, 180 ``buf_8``
and 670 ``buf_16`` to 905, 325 and 88) and took 3.2 mW more off the tree,
but the registers' clock arrivals then spread over 0.897 ns at the slow
corner (the skew limit is 0.6 ns), and setup lost 0.11 ns. It ran before
the option was limited to making a buffer smaller, so some of its changes
may have made a leaf larger. The option is off in the flow; its saving
needs a tree balanced for the smaller cells, not cells changed after
balancing. A second trial with ``buf_8`` alone was overwritten by an
earlier process of the same folder and has no valid figures. The spread
was not reported for cts-p6, whose stage ran before the report had that
line.

The ECO stages' legalisation and rerouting, which ``flow/eco.tcl``,
``flow/skew.tcl`` and ``flow/skew_close.tcl`` each repeated, are now
procedures of ``flow/routing.tcl``. Run skew-r16 ran the skew stage with
them on route-r15's ECO stage database and wrote route-r15's skew
database bit for bit (205 buffers added, 278 nets routed again, 1,189 s),
and run resize-r16 ran the resize stage on route-r15's skew database and
wrote its resize database bit for bit (round 4: setup from -0.026 to
+0.031 ns before routing, 25 cells legalised, 98 nets routed again,
678 s). Run close-revb-r14 ran Rev B's resize stage and its clock arrival
closing on route-revb-r13's skew database and wrote both of its databases
bit for bit (closing: 67 new cells, none moved by the legaliser, 88 nets
routed again).

Both levels were taken to global routing with the new RTL and tree. The
worst class on each is the PRT macros' enables from the replay's choice of
the next list head, the class that review row T4 restructured in Rev B:

=============  ========  =========  ====================================================
Run            WNS ns    TNS ns     Worst path
=============  ========  =========  ====================================================
grt-r13        -0.132    -0.6       release 1.2's Rev A
grt-p6         -0.679    -36.4      ``prt_write_ram`` to PRT macro 1's ``A_MEN``
grt-revb-r14   -0.225    -4.7       release 1.2's Rev B
grt-revb-p6    -1.003    -92.5      ``u_blt.closed[1]`` to PRT macro 0's ``A_MEN``
=============  ========  =========  ====================================================

The netlists differ from release 1.2's in the link table's clocking (16
gated branches) and the tree, yet this class lost 0.5 to 0.8 ns. In Rev A's placements the staged
write's register ``prt_write_ram``, where grt-p6's worst path starts, moved
from (931, 191) um, beside the PRT macros' control pins, to (392, 508) um,
while the replay's cells stayed about where they were (mean x 1135 against
996 um) and the link table's flops too (mean (331, 963) against
(359, 987) um). Its output there drives a scan input of ``g_lane[0].u_lane.captured[11]``
beside it and two repair buffers, one of them a ``buf_16`` that carries it
to the replay's logic; in release 1.2 it drove the replay's
``issue_slot_q[3]`` and a ``nand2b`` beside it directly. Placing that
register at its loads (``PLACE_AT_LOADS``, run place-p9) left it at
(408, 508) um, since the loads that the move sees are those buffers, and
its clock tree stage read as cts-p6's (-0.390 ns, TNS -62.6 ns, register
arrivals spread over 0.548 ns). A placement that
looks through the repair buffers to the replay's logic, or a place for the
register beside the PRT macros' control pins, is the next thing to try.
Neither level reads as nearly met, so Rev B's detailed routing was stopped at its start.
Rev A's (run route-p6) went on, to learn how far the ECO rounds take it:
its first round started at -0.846 ns (TNS -386 ns) on the extraction,
against release 1.2's -0.805 ns.

5 What follows
==============

- The PRT control class at global routing comes first: placing the
  replay's logic and the PRT macros' control together again (a region or
  the T4 structure in Rev A as well), then routing both levels and taking
  them to sign-off; ``make signoff`` releases both once they meet timing
  and power. Route-p4 (cts-p2's tree on release 1.2's RTL) reached the end
  of detailed routing and was left there when the RTL changed.
- The gated branches are built by the tree builder from ``buf_16`` and
  ``buf_8`` (2,409 and 630 of the sinks); smaller cells there, balanced
  as they are placed, are the next step for the tree (cts-p7).
- The registers stay the largest class: 3,423 clockings a cycle for 277
  changes. The BLT's list pointers and ways (about 1,000 flops, 4.0 mW)
  load rarely, but their enables come late from MATCH and DECIDE.
- This record does not break the combinational power down by pipeline
  stage, and the trial databases' power is an estimate on placement wires.
