===================================================================
Runs place-revb-r5 to place-revb-r11: Rev B's paths at their causes
===================================================================

Rev B missed setup by 0.423 ns after the ECO, skew and resize stages of
route-revb-r9, and every earlier attempt had repaired the routed database.
These runs read Rev B's failing paths class by class at global routing,
change the scrubber patch where a class has a structural cause, and build
Rev B again from synthesis on the corrected estimate of record
``runs/estimate-r1.rst``. Each ran at seven threads, with Rev B's pins from
Rev A's floorplan database of the clean build of 74e9f26, whose pin listing
is that of the final database.

1 Path classes at global routing
================================

Rev B was built again from that clone to global routing, and repeated
place-revb-r4, cts-revb-r4 and grt-revb-r4 to the last digit (-0.182,
-0.439 and -0.397 ns). Of the 2,000 worst endpoints of its global-route
estimate, the failing ones start as follows (``make estimate-compare`` on
the global routing stage's database):

==================================  ==========  ===========================================
Startpoint                          Endpoints   Path
==================================  ==========  ===========================================
``u_scrub.waiting``                 290         scrubber in lane channel 2 (x 1158,
                                                y 981), 600 um to the arbitration at MATCH
``u_recovery.state[*]``             271         engine at the east of the bar (x 1390),
                                                state decoded there, 600 um west to MATCH
``mark_set[*]``                     77          DECIDE's hold set to the BLT
``stage_decide[*]``                 33          DECIDE's item to the BLT
``prt_write_ram``                   25          staged write's macro to PRT macro 0's
                                                ``A_MEN`` through the replay's read choice
``match_lines[*]``                  27          replay register and skid buffer to the BLT
==================================  ==========  ===========================================

The worst path (-0.397 ns) starts at ``u_scrub.waiting``: 0.5 ns of buffered
wire from the channel to the arbitration, then the BLT's free-slot and
release logic to ``entry_head``. Review rows T1 and T2 give the changes
that followed: the scrubber's request and the engine's arbitration states
in registers of their own, loaded with their next values, so that the wire
lies ahead of a register. ``make miter`` proved the patch (375 s).

2 The restructure on the kit's estimate
=======================================

Grt-revb-r5 built the restructured patch with the flow otherwise as before.
Its clock tree stage read -0.326 ns (TNS -20.0 ns, from -0.439 and
-93.3 ns), but global routing ended at -0.999 ns: the setup repair on the
global routes had strung 39 single-strength buffers in one spot on the
side path from ``scrub_valid`` to the ways' read enables (``A_MEN``), which
read -0.2 ns during the repair and -1.0 ns once the changed nets were
routed. Grt-revb-r6 repaired without buffering (-0.553 ns), so that the
high-fanout paths from ``match_select[0]`` to the BLT stayed at
-0.45 ns. The flow now removes such chains after the setup repair and
sizes their paths again (``GRT_CHAIN_LIMIT``, 4 for Rev B; a search of
grt-revb-r5's database finds 53 chained buffers).

The new registers stayed beside the logic of their inputs: ``write_q`` was
placed at x 1404, next to the engine's state. The placement stage now moves
them to the mean position of their loads after global placement
(``PLACE_AT_LOADS``). Synthesis removed ``probe_q`` as equal to a decode of
the state, so only ``scrub_valid`` and ``write_q`` move.

3 Rev B on the corrected estimate
=================================

Grt-revb-r7 is Rev B at commit abcc4ab: the restructured patch, the estimate
RC fitted to Rev A's extraction, the registers at their loads and the chain
removal. With a true estimate, Rev B's misses show before routing:

============  ==============  ==============  ================  ================
Stage         grt-revb-r4     grt-revb-r4     grt-revb-r7       grt-revb-r7
              WNS (ns)        TNS (ns)        WNS (ns)          TNS (ns)
============  ==============  ==============  ================  ================
Placement     -0.182          -6.7            -1.055            -321.2
Clock tree    -0.439          -93.3           -1.261            -567.7
Global route  -0.397          -69.4           -1.275            -272.3
============  ==============  ==============  ================  ================

Route-revb-r4, the routed database of grt-revb-r4, read -1.060 ns at
sign-off, so the corrected estimate already reads at placement what the
old flow met only after routing. The worst paths at placement run from
``prt_write_ram`` through about 30 cells of the replay's slot choice to
``u_replay.issue_slot_q`` (-1.055 ns) and from ``match_select[0]`` to the
BLT's list heads and tails (-0.93 ns). Placement holds 909,537 um2 of
cells against 888,568 um2, and the bar 68.2% against 66.5%.

At global routing grt-revb-r7 reads -1.275 ns (TNS -272.3 ns, no overflow),
and the repair on the global routes removed five chained buffers. Its
failing endpoints among the 3,000 worst start as follows:

==================================  ==========  ==========  ===========================================
Startpoint                          Endpoints   Worst (ns)  Path
==================================  ==========  ==========  ===========================================
``u_recovery.write_q``              616         -0.667      left at x 1424 beside the engine, then
                                                            600 um to MATCH and the BLT
``match_lines[*]`` (skid buffer)    200         -0.399      match line to the BLT's list heads
``match_select[*]``                 33          -0.609      the replay's valid, over a hundred loads
``prt_write_ram``                   25          -1.275      the replay's slot choice to
                                                            ``u_replay.issue_slot_q``, PRT ``A_ADDR``
==================================  ==========  ==========  ===========================================

The arbitration registers did not reach MATCH. Synthesis had removed
``probe_q`` as a decode of the state, so the operation's valid was an OR of
``write_q`` and a decode in the engine, and both of ``write_q``'s loads
stood beside the engine after global placement: moving it to their mean
position left it there. ``scrub_valid`` likewise stayed in lane channel 2
(x 1102, y 900). No detailed routing was started, as the estimate was far
from 0 ns.

4 Registers kept, and the match line's mask
===========================================

Grt-revb-r8 keeps ``probe_q`` and ``write_q`` (``keep`` attributes), so that
the operation's valid is an OR of two registers, which synthesis now leaves
in the netlist. Grt-revb-r9 also gives the match line's mask a register of
its own (``replay_line_masked``, of the opposite polarity to
``replay_valid`` so that synthesis does not merge the two), because the
worst placed path of grt-revb-r8 began with 0.7 ns of buffers from
``match_select[0]`` to the match line's multiplexer. ``make miter`` proved
both patches (375 s and 389 s).

==============  ================  ================  ================  ================
Stage           grt-revb-r8       grt-revb-r8       grt-revb-r9       grt-revb-r9
                WNS (ns)          TNS (ns)          WNS (ns)          TNS (ns)
==============  ================  ================  ================  ================
Placement       -0.568            -179.3            -0.631            -363.3
Clock tree      -0.850            -405.1            -0.879            -458.1
Global route    -0.690            -338.5            -0.956            -636.6
==============  ================  ================  ================  ================

Grt-revb-r8 is the best global routing of the corrected estimate (no
overflow, no chained buffer), and its patch is the one committed.
Grt-revb-r9's own register for the match line's mask made every stage
worse, so it was dropped. In grt-revb-r8 the worst path runs from
``prt_write_busy`` to PRT macro 0's ``A_MEN`` (-0.690 ns), and 846 of the
failing endpoints among the 3,000 worst still start at
``u_recovery.write_q``. Its loads after global placement were the gates of
the operation's valid and kind, and their mean left it at x 1332, 540 um
east of the first gate of the arbitration (x 792), with 0.4 ns of buffered
wire between. The placement figures of these runs also differ more between
each other than the changes explain (grt-revb-r8 and grt-revb-r9 differ by
one register), since global placement moves whole regions for a small
change of the netlist.

Place-revb-r10 tried the move that follows the fan-out: each register
went to the mean position of the cells that it reaches through four
levels of logic, which put ``write_q`` at MATCH (x 780) and
``scrub_valid`` beside it. Placement read -0.900 ns (TNS -454.3 ns)
against place-revb-r8's -0.568 ns (TNS -179.3 ns): the repair of the
placed design buffered ``write_q``'s net from a repeater at x 1313, beside
the gates of the operation's valid and kind that global placement had left
by the engine, so every path from ``write_q`` now crossed the bar twice.
The run was stopped after placement, and the scripts keep the move to the
first loads.

Place-revb-r11 made the operation's valid itself a register
(``operation_valid_q``, loaded with the next state, beside ``probe_q`` for
the kind), so that no gate stands between the register and MATCH. ``make
miter`` proved it (377 s). Placement read -0.566 ns (TNS -141.0 ns), the
best of these runs, but the clock tree stage read -0.943 ns (TNS
-575.8 ns) against cts-revb-r8's -0.850 ns (TNS -405.1 ns), now with
``scrub_valid`` at the head of the worst paths to the BLT's list heads, so
the run was stopped there and the patch was not changed. Across runs r7 to
r11 the worst class moves between the control registers of the units that
stand far from MATCH (the scrubber, the recovery engine, the PRT's staging)
as global placement moves, and every one of them feeds the one-cycle match
and allocate.

A CI run of commit b0c0bd2, whose patch is grt-revb-r8's, from a clean
clone with an empty HOME passed in 22 minutes 41 seconds: Rev B's bench
runs, line and branch coverage of 99.57% and 98.86%, and mutants with 29
of 30 caught, 20 of 20 in control logic (the survivor is the inverted write
clock of way 3, as before).

5 What was not done
===================

No run of this record was routed: the rule is zero overflow and at least
0 ns on the corrected estimate at global routing, and the best is
-0.690 ns. So the estimate's fit was not checked against Rev B's own
extraction. The classes of the PRT macros' read data into the replay
register, of the BLT payloads' clock-gate enables (at +0.13 ns in
grt-revb-r7, not failing) and of the lane results were not changed. The
register moves look only at the first loads; a move that follows the
fan-out with the gates that the register drives was not tried.

.. image:: place-revb-r8.png
   :alt: Placed Rev B, run place-revb-r8
