=================================================================
Runs route-r6 and route-revb-r4: a clean checkout, ECO rounds, RC
=================================================================

Route-r6 (Rev A) and route-revb-r4 (Rev B) were built by make in a clean
clone of commit 13bd766, with seven threads a run and both levels side by
side. Rev B took its pins from Rev A's floorplan database, which holds the
same signal pins as the final one: the floorplan places the pins, and the
listing that Rev B's floorplan stamp hashes was the same for both. The
stages from synthesis to detailed routing gave the figures of the earlier
builds to the last digit, and the ECO stage and the later ones then ran at
the commits named below, pulled into the same clone. Their scripts for the
earlier stages are unchanged, so the stamps of those stages held.

.. image:: route-r6.png
   :alt: Routed Rev A, run route-r6

.. image:: route-revb-r4.png
   :alt: Routed Rev B, run route-revb-r4

1 Synthesis to detailed routing
===============================

The table gives the flow's own figures of both levels (slow corner setup,
fast corner hold; global routing on the routed estimate).

==============  ============  ===========  ===========  ==========  ========  ====================
Level           Stage         WNS (ns)     TNS (ns)     Hold (ns)   Overflow  Time (s)
==============  ============  ===========  ===========  ==========  ========  ====================
Rev A           placement     -0.005       -0.005       --          --        106
Rev A           clock tree    -0.111       -0.830       +0.048      --        209
Rev A           global route  -0.132       -0.598       +0.044      0         427
Rev A           detailed      --           --           --          --        3,110
Rev B           placement     -0.182       -6.736       --          --        166
Rev B           clock tree    -0.439       -93.291      +0.045      --        467
Rev B           global route  -0.397       -69.390      +0.049      0         846
Rev B           detailed      --           --           --          --        3,246
==============  ============  ===========  ===========  ==========  ========  ====================

Both levels routed to no router violation and no antenna net. Rev A has
34,082 logic cells (44,176 in all) and Rev B 35,135, as before.

2 Corner RC
===========

Sign-off times the slow corner with the maximum RC and the fast one with
the minimum; the flow extracted both with the kit's nominal rules and read
setup 0.215 ns better than sign-off in route-r5. On route-r6's routed
database, before its ECO stage, ``signoff run --only slack`` read
-0.803 ns (807 endpoints), and the flow's extraction with every resistance
and capacitance scaled as in the table read the rest.

============================  ===============  ==================
Parasitics                    Setup WNS (ns)   Hold, fast (ns)
============================  ===============  ==================
Nominal rules                 -0.587           +0.007
Scaled 1.06 and 0.94          -0.774           +0.010
Scaled 1.07 and 0.93          -0.805           +0.009
Scaled 1.11 and 0.89          -0.932           +0.012
Sign-off                      -0.803           +0.032
============================  ===============  ==================

``RC_SCALE`` is therefore slow 1.07 and fast 0.93, and the ECO stage, the
final reports, ``make measure`` and the hand-off SPEF use it
(``flow/extraction.tcl``). The first version wrote the fast SPEF at 0.869
of nominal, since ``adjust_rc`` scales the extraction's own values and not
an earlier adjustment; the totals of the SPEF files showed it (703.8,
753.1 and 611.7 pF for nominal, slow and fast), and each corner now takes
its own factor (654.6 pF fast).

3 Trials that were not kept
===========================

Each trial ran in a folder of its own from route-r6's databases; none of
them changed the flow.

Grt-r11m, a larger setup margin at global routing (0.4 ns instead of
0.1 ns), to cover what routing and the slow corner's RC cost: the repair
reached -0.080 ns against -0.092 ns, with 1,035 endpoints still under the
margin, and the stage ended at -0.307 ns (TNS -1.4 ns) against -0.132 ns,
after one path (``match_select[1]`` to ``u_stages.read_item[2]``) lost
0.2 ns in the incremental routing. The repair on global routes saturates
near -0.1 ns, so more margin there buys nothing.

Grt-r11s, the clock gates split: the worst routed paths end at the enables
of the BLT payloads' clock gates (``sg13g2_slgcp_1``, the kit's only size),
each of which drives 45 payload flops through two levels of clock buffers,
so that the tree clocks the gate 0.60 ns (placement parasitics) to
0.77 ns (routed) before its flops and the launching registers. Every one of
the 50 gates was split into clones of at most 8 sinks (234 clones, placed
at their groups' centres). The tree stage still put two buffer levels under
every clone, so the gates moved only 0.11 to 0.13 ns later (offset -0.468
against -0.600 ns), the enable nets now ran to 4 to 7 gates up to 1 mm
apart, the worst enable slack before the tree's repair fell from -0.555 to
-0.841 ns, and area rose 3.3% (31,456 um2). Setup at global routing was
-0.093 ns against -0.132 ns, but the gate paths were not the worst there in
either run, and the trial was not routed. The clone's tree is what must
change: a gate that drives its flops directly.

Tie cells shared, for the starting utilization: synthesis with one tie cell
per constant (``hilomap -singleton``, 18 ties instead of 7,803) and
placement with ``repair_tie_fanout -max_fanout 8``. The starting
utilization fell from 52.06% to 48.15%, but the placed cell area did not
(866,044 against 867,534 um2, 52,698 cells against 52,756), since the
placement still gave nearly every load a tie cell of its own, and the bar
rose to 66.9%. The figure would move without the area, so the trial was
dropped. A delay target of 15 ns instead of 7.5 ns in ABC gave the same
netlist to the cell.

4 The ECO stage on the slow corner's RC
=======================================

The ECO stage of this build (commits 934f638 to d30e1bd) extracts each
corner with ``RC_SCALE``, buffers every macro output whose net exceeds
54 fF at the slow corner (the macros' limit is 64 fF; route-r5 left three
way read-data pins over it), and repairs setup and hold by sizing, pin
swaps and hold cells. Its buffers are made and connected in the database:
``insert_buffer`` stopped with signal 8 in ``Opendp::pointOffMacro`` on the
first way pin it was given, and ``EST-0104`` followed when the buffering
came after the parasitics were read. Each trial started from the routed
databases of section 1; the table gives what the stage did.

=====  ======================  ==========================================  ==========================================
Trial  Settings                Rev A                                       Rev B
=====  ======================  ==========================================  ==========================================
1      margin 0.2 ns           -0.805 ns to an estimated -0.142 ns: 636    -1.032 ns to an estimated -0.044 ns: 495
                                cells resized, 281 pin swaps, 7 hold        cells resized, 313 pin swaps; stopped in
                                cells, 7 way outputs buffered; stopped      ``global_route -end_incremental`` with
                                in its detailed route for trial 2           GRT-0116 (overflow)
2      margin 0.2 ns,          first detailed route to 0 violations; the   first detailed route ended, then the same
       ``-allow_congestion``   antenna round's detailed route stopped      DRT-0352
                                with DRT-0352 (congested guides)
3      margin 0                220 cells resized, 120 pin swaps, 7 hold    estimated -0.084 ns; stopped again with
                                cells, 7 way outputs buffered, estimated    GRT-0116
                                -0.142 ns
=====  ======================  ==========================================  ==========================================

The repair on the scaled parasitics changed three times the cells of
route-r5 at the same margin, and the incremental global route, which has
no congestion iterations, could not place Rev B's changed nets without
overflow. Allowed to leave overflow, it marked the guides congested, and
the detailed router refused them at the first antenna round. Rev B
therefore takes its routed database as it is (``ECO_ROUNDS = 0`` in its
settings), and Rev A's stage ran one round with no setup margin. Its
detailed route stood at 7,384 violations after the first pass, 1,661 and
359 later, and still at 135 after about 40 minutes, falling by about two
an iteration, so the round was stopped and the stage now runs no round
for either level (``ECO_ROUNDS = 0``, commit b39bf87): both levels take
their routed databases. Rev A's estimate stopped at -0.142 ns in every
trial, since the worst paths (the BLT payloads' clock-gate enables and the
PRT read data into ``match_lines``) are not repaired by sizing. An earlier
start of trial 1 stopped after its repair on a fault of the stage's own
script (a wire length read as a pointer), fixed in 68d2229.

A last trial ran the round with sizing alone (``-sequence sizeup``, no
setup margin) in folders of its own, after ``make signoff``. Rev B's
repair (501 cells resized, 38 pin swaps, estimate -0.093 ns) passed the
incremental global route, its 1,250 changed nets routed to no violation
and no antenna net, and the next extraction read -0.704 ns (TNS
-318.4 ns) against -1.032 ns without the round: 0.33 ns gained, and
0.61 ns lost against the estimate once routed (run route-revb-r4e, not
signed off). Rev A's trial (390 cells resized, 51 swaps, estimate
-0.142 ns) also passed the global route; its detailed route still had
about 2,000 violations when the session's runs ended. The round is not
in the flow at this commit.

5 Sign-off
==========

``make signoff`` ran in the clone at commit b39bf87; its two sign-off runs
read the pending list of 6a1106f, which changed only that list and
``runs/signoff.csv`` (Rev B's rows, written by its run with ``--record``
before). Both runs gave SIGNOFF OPEN. Rev A's run with ``--record``
afterwards, on the same database, gave the same figures and wrote Rev A's
rows; Rev B's, before Rev A's final database existed, failed only its
frozen check for want of that database.

=================  ===========================================  ===========================================
Check              Rev A, route-r6                              Rev B, route-revb-r4
=================  ===========================================  ===========================================
Verdict            OPEN, 27 passed                              OPEN, 29 passed (frozen against route-r6)
Setup, slow        -0.803 ns, 807 endpoints, TNS -87.9 ns       -1.060 ns, 1,503 endpoints, TNS -421.4 ns
Hold, fast         +0.032 ns                                    +0.058 ns
Electrical         3 way read-data pins over 64 fF (81.8 fF)    pass
Routing, DRC, LVS  0 violations, pass, pass                     0 violations, pass, pass
Antenna            pass                                         pass
IR drop            0.16% VDD, 0.09% VSS                         0.11%
Power              88.6 mW                                      89.6 mW
Coverage           99.34% lines, 98.46% branches                99.56%, 98.85%
Mutants            29 of 30, 19 of 20                           29 of 30, 20 of 20
Record             pass                                         pass
=================  ===========================================  ===========================================

The worst path of Rev A runs from ``u_stages.read_item[59]`` through about
20 gates and buffers and three repeaters of a long wire to the enable of BLT entry 17's
payload clock gate, whose clock arrives at 1.514 ns against the launch's
2.276 ns::

    2.2759 ^ u_stages.read_item[59]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    8.4493 ^ _16840_/Y (sg13g2_nand3b_1)
    9.4070 ^ u_blt.g_entry[17].u_payload_gate.u_gate/GATE (sg13g2_slgcp_1)
    9.0144 ^ u_blt.g_entry[17].u_payload_gate.u_gate/CLK (sg13g2_slgcp_1)
             -0.8035   slack (VIOLATED)

Rev B's worst path runs from ``closed_set[3]`` to
``g_lane[4].u_lane.result[28]``.

6 Own checks and hand-off views
===============================

``make signoff`` then ran the own checks of both levels and the hand-off
views side by side. Scan-check passed on both final netlists (chains of
891 x 6, 887 and 91 flops in Rev A, 911 x 7 and 91 in Rev B), and every bad
input was rejected. X-check passed on the synthesized and final netlists of
both and failed on the RTL, which Icarus does not compile. Measure failed
on the rows in the table and passed the other rows (outline, pins, grid,
insertion and skew at every corner).

==================================  ============  ==============  ==============
Row                                 Target        Rev A           Rev B
==================================  ============  ==============  ==============
Starting utilization                50% (54%) +-1 52.06%, fail    53.22%, pass
Density, bar                        65%           65.7%, fail     66.5%, fail
Density, lane channel 0             65%           72.0%, fail     71.3%, fail
Density, lane channel 2             65%           57.4%           69.3%, fail
clk_mem insertion, slow             3.0 ns        2.269 ns        2.225 ns
clk_mem skew, slow                  0.6 ns        0.525 ns        0.483 ns
SRAM clock lead, slow               0.3 ns        0.388 ns, fail  0.319 ns, fail
SRAM clock lead, typical and fast   0.3 ns        0.240, 0.152    0.210, 0.136
==================================  ============  ==============  ==============

The hand-off check passed every row for both revisions (files, netlists,
SPEF at three corners, SDC of both modes, Liberty at three corners,
clock-to-output order, LEF and GDS). ``make signoff`` took 1,711 s with
every stage already built, and exited with status 2 because x-check and
measure failed.

7 Not done, and what failed
===========================

No ECO round reached a signed-off database, so the ECO stage's
macro-output buffers and the round's sizing are untried there, and
route-r6 and route-revb-r4 are 0.14 ns and 0.42 ns worse in setup than
route-r5 and route-revb-r3, whose ECO ran on nominal parasitics. Release
1.0 is not marked. The trials of section 3 stopped at global routing or
placement. The stage-level timing of grt-r11s was not compared on
extracted parasitics. The miter was not run again, since neither the RTL
nor the scrubber patch changed since commit 9e57bf0. The stage's report of
the rerouted nets' wire length was wrong (``dbWire length`` counts entries)
and was removed in d52e843, which changes nothing when no round runs.
