======================================================
Runs place-r17 to route-r2: the turned floorplan routed
======================================================

Runs place-r17, cts-r8, grt-r8 and route-r2 are the flow of commit ac57095
on the RTL of ad91d07: flat synthesis, the grid with one via row at each
crossing of a way's rail, tie cells repaired after global placement, global
routing with TopMetal1 as the router's top layer at zero capacity and 0.15
held back on Metal4 and Metal5, antenna repair after global routing, and
detailed routing to the router's own end. Placement to global routing ran
on four threads, detailed routing and the final stage on eight. Sign-off is
``signoff run signoff/dir_slice.toml -j 8`` on the final database and GDS.

.. image:: route-r2.png
   :alt: Routed Rev A, run route-r2

1 Stages
========

==========  ========  ========  =========  =========  ==========  ========
Run         Time (s)  WNS (ns)  TNS (ns)   Hold (ns)  Overflow    DRC
==========  ========  ========  =========  =========  ==========  ========
place-r17   119       -0.232    -0.3       --         --          --
cts-r8      684       -0.366    -9.4       +0.050     --          --
grt-r8      335       -1.048    -313.1     -0.079     1           --
route-r2    1641      -0.861    -394.1     -0.020     --          0
==========  ========  ========  =========  =========  ==========  ========

The figures of each stage are the flow's own, with the parasitics of that
stage. Global routing found 77 antenna violations, and repair cleared them
with 51 diodes and 31 jumpers. The router began with 21,085 violations
and reached none. The post-route antenna check found 10 nets over the
ratio.

2 Sign-off
==========

The sign-off run passed 22 checks, among them routing (0 router
violations), DRC (0 markers), LVS, the grid, static IR drop (0.09% with
ideal supplies at the TopMetal1 pins), clocks, crossings, equivalence and
gate-level simulation. Hold met at every corner (+0.023 ns at the fast
corner). It failed on these.

============  ======================================================================
Check         Finding
============  ======================================================================
slack         Setup at the slow corner -1.037 ns, 1,744 of 13,119 endpoints, TNS
              -702.9 ns. Worst path ``u_blt.decided[5]`` to the ``A_REN`` pin of PRT
              macro 0; in the flow's report next come lane 1's results into the BLT
              entries' payloads (-0.68 ns)
electrical    27 pins over their capacitance limit at the slow corner, worst
              ``A_DOUT[24]`` of way 5 with 146.2 fF against 64 fF; 104 data ports
              without a buffer
antenna       10 nets over the ratio, worst 233.79 against 200, on Metal3
record        the figures of ``runs/signoff.csv`` were those of route-r1
routing, drc, pending rows that named route-r1's misses, which this run no longer
lvs, clocks   has
============  ======================================================================

The project's own checks passed scan-check, and measured the tree at
2.095 ns of insertion and 0.282 ns of skew at the slow corner, with every
SRAM clock pin 0.174 ns early. The region densities at placement stayed
over 65% in the bar (65.8%) and in channel 0 (67.7%). The four-state check
passed on the synthesized and the final netlist and cannot run on the RTL.

3 Causes and fixes
==================

The read data of a way is sized by repair on placement estimates, and the
routed nets came out longer, so the macros' output pins, limited to 64 fF,
saw up to 146 fF. Repair now holds back 40% of every capacitance limit
(``CAP_MARGIN``). The data ports had no buffer because the flow never
inserted one, and placement now buffers every data port. The antenna
check after detailed routing now drives up to three rounds of diode repair
and routing in the routing stage. These go into run place-r18.

The setup misses are paths into the PRT macros' enables and address from
the BLT's decided flags, and the lane results into the BLT payloads, which
cross from the channels' mouths to the BLT region. Neither is fixed here.

4 Not checked
=============

The kit's extra DRC rules and density were not run by sign-off on a design
of this size. The SRAMs are black boxes in DRC and LVS.

5 Run route-r3
==============

Runs place-r18 to route-r3 are the flow of commit b36c100. Placement had
51,399 cells (setup -0.232 ns), the tree -0.344 ns, and global routing no
overflow (-1.004 ns, hold -0.032 ns at the fast corner, one antenna
violation repaired). Detailed routing reached no violation, and the
antenna check found 12 nets over the ratio. The first round of repair then
stopped with ``DPL-0036 Detailed placement failed``: the fill placed after
global routing left the diodes no free site. The routing stage now removes
the fill before each round and places it again after. The same loop, run
on route-r2's database in a scratch session, inserted 13 diodes and placed
the fill again; its result was not read before this record was written.
