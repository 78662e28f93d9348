==========================================================================
Run route-revb-r11: Rev B with review rows T3 and T4, routed to the end
==========================================================================

This run routes the patch of review rows T3 and T4 (commit 15e6db6, the
same ``eco/revb.patch`` at a0e23b1) through every stage after global
routing: detailed routing, the three ECO rounds, the clock arrival (skew)
stage, the resize stage, the final stage and the GDS. A first attempt
from grt-revb-r13's database was cut off after its first ECO round, when
the build machine was replaced and its build folders were lost. This run
therefore built Rev B again from synthesis, with ``make`` in a clone of
ac84fc8 at seven threads, with the settings of ``eco/revb_flow.mk`` and
Rev A's pins from the floorplan database of Rev A's clean build of the
same commit (run route-r14). Rev A's pins do not move after its
floorplan.

1 Repeatability
===============

The new build repeated grt-revb-r13 to the last digit (placement
-0.190 / -6.3 ns, clock tree -0.296 / -30.9 ns, global routing -0.225 /
-4.657 ns, hold +0.051 ns at the fast corner), and the first attempt's
figures after routing too: the ECO stage's extraction at its start
-0.187 ns (TNS -8.304 ns) and its first round's estimate -0.174 ns (TNS
-0.999 ns).

2 Figures by stage
==================

=============================================  ==========  =========  ========
Stage (slow corner, flow's figures)            WNS (ns)    TNS (ns)   Hold (ns)
=============================================  ==========  =========  ========
Global routing, corrected estimate             -0.225      -4.657     +0.051
Routed, extracted (ECO round 1 start)          -0.187      -8.304     +0.033
ECO round 1, estimate                          -0.174      -0.999     +0.033
ECO round 1, extracted after routing           -0.205      -1.232     +0.034
ECO round 2, estimate                          -0.153      -0.828     +0.034
ECO round 2, extracted after routing           -0.142      -0.708     +0.034
ECO round 3, estimate                          -0.133      -0.615     +0.034
Skew stage start (extracted)                   -0.146      --         +0.034
Skew stage, estimate before routing            +0.011      --         +0.034
Resize stage start (extracted)                 -0.104      -1.323     +0.034
Final                                          -0.115      -1.134     +0.034
=============================================  ==========  =========  ========

Hold is the fast corner's. Detailed routing took 5,668 s and ended with
no violation; global routing's antenna check found 11 nets, which the
flow repaired, and the skew stage's routing ended with no violation and
no antenna. Stage times at seven threads: ECO rounds 1,078 s, 1,077 s and
734 s, skew 666 s, resize 1,076 s, final 83 s.

On this database the corrected global-routing estimate (-0.225 ns) read
the extraction at the start of the ECO stage (-0.187 ns) within 0.04 ns,
slightly pessimistic, as route-revb-r10 had shown (record
``runs/grt-revb-r12.rst``).

.. image:: route-revb-r11.png

The picture is the final database (the flow's image stage): the ways in
the north band, the bar of logic, and the two PRT macros on the south
edge.

3 The clock
===========

``make own-checks`` with Rev B's settings (``make measure`` with Rev B's
targets) on the final database gives clock insertion 2.318 ns, skew
0.493 ns and SRAM lead 0.211 ns at the slow corner (route-revb-r9: 2.690,
0.803 and 0.198 ns), 0.328 ns and 0.246 ns of skew at the typical and fast
corners, all within the specification's limits. The skew stage added 52
buffers, against the plan's window of 1.825 to 2.305 ns.

4 The remaining class
=====================

Every failing endpoint of the final database starts at PRT macro 1's read
data (``u_prt.g_ram[1]``, ``A_DOUT``) and ends at ``replay_request`` or
``match_lines``: 20 endpoints, -0.115 ns at worst. The flow's path to
``replay_request[12]`` at the slow corner (read from the final database
with its slow SPEF; the macro's clock passes five delay buffers of the
clock tree and then the skew stage's ``skew_buffer_81``):

=============================================  ========
Segment                                        ns
=============================================  ========
Macro clock arrival                            2.150
``skew_buffer_81`` in it                       0.259
Macro read, clock to ``A_DOUT[12]``            5.454
Three repeaters to the register's side         0.658
Mux, AOI, OAI into ``replay_request[12]``      0.620
Capture clock arrival                          1.880
Setup, uncertainty                             0.363, 0.250
=============================================  ========

``skew_buffer_81`` is the skew stage's: a pass clocked PRT macro 1 later
to give its address and enable paths room, which the estimate allowed
(+0.011 ns before routing), and after routing the macro's read paths
came out 0.115 ns short. Before the skew stage this class did not lead
(the worst paths then ran from ``match_select`` to ``replay_heads``). The
register stands 0.66 ns of repeated wire from macro 1's read pins, since
the same bit of the two macros lies about 790 um apart; the review's
remedy, the register at the read pins' midpoint, has not been tried.

The macro is held on both sides. On the final database at the slow corner
(the flow's SPEF), its worst input path, from ``hold[13]`` through about
20 cells to ``A_MEN``, has +0.156 ns, and its worst output path -0.115 ns,
so a clock edit at the macro alone has 0.041 ns of room, and has to move
the macro's clock by about 0.12 ns within a few ps. The other sizes of the
skew stage's buffer read, in OpenSTA on the same parasitics:
``sg13g2_buf_8`` -0.108 ns, ``buf_4`` -0.149 ns, ``buf_2`` -0.137 ns and
``buf_1`` -0.168 ns at the output side; the buffer fed from the delay
buffer ahead of its present one reads +0.166 ns at the output and
-0.099 ns at ``A_MEN`` (that net's wire not extracted), and the one ahead
of that -0.194 ns. No such edit was made. The cause is structural: both
the read data's route to ``replay_request`` and ``match_lines`` and the
replay's decision into the macro's enable are long, and the next change
is the read registers at the macros' midpoint (the review's remedy) or a
shorter decision into ``A_MEN``.

5 Sign-off
==========

``signoff run signoff/dir_slice_revb.toml`` on this database (in a clean
clone of a0e23b1, with Rev A's database of run route-r14 as the frozen
start) gives every group but ``slack`` passing: setup -0.0866 ns at the
slow corner on 14 of 13,525 endpoints (TNS -0.572 ns), from
``u_prt.g_ram[1]``'s ``A_DOUT[12]`` to ``replay_request[12]``; hold
+0.061 ns; workload power 90.04 mW (route-revb-r7: 89.6 mW, route-revb-r9:
107.1 mW); DRC, LVS, antennas, IR drop, gate-level simulation, the
electrical limits and the frozen outline and pins pass. That first run
also failed the ``record`` group, which compared the figures that release
1.1 recorded for route-revb-r9 (setup -0.423 ns, 107.1 mW); a second run
with ``--record`` (``-j 14``) gave the same checks and SIGNOFF OPEN with
``slack`` alone open, and wrote route-revb-r11's figures into
``runs/signoff.csv``. Its check lines are in
``runs/route-revb-r11-signoff.txt``.

6 Rev A's rebuild, route-r14
============================

Rev A was built in the same way, from synthesis to GDS, in a clean clone
of ac84fc8 at seven threads (place-r22 to route-r14), side by side with
this run. Every stage repeated route-r12's figures: placement -0.005 ns,
clock tree -0.111 ns, global routing -0.132 ns (TNS -0.598 ns), the ECO
stage's start -0.805 ns and its first two rounds' estimates -0.374 and
-0.361 ns, the skew stage's start -0.294 ns, and the final stage -0.019 ns
(TNS -0.077 ns, hold +0.020 ns). Its stage times: routing 4,802 s, ECO
rounds 4,518 s, 2,752 s and 1,896 s, skew 1,104 s, resize 672 s.
``signoff run signoff/dir_slice.toml`` of a0e23b1 on it gives SIGNOFF
PASS (30 checks passed; setup +0.0107 ns, hold +0.0436 ns, 90.62 mW).
