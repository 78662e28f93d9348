=====================================
Runs place-r3 to place-r10: timing
=====================================

Seven more placement runs took the placed worst slack from -1.225 ns (run
place-r2) to -0.315 ns, inside the bar of -0.375 ns (5% of the period). All
use ``BLT_ENTRIES`` = 24. Runs place-r4 to place-r8 used three threads, so that
a bench build could run beside them; place-r3 and place-r9 used four, the
project's setting. The table gives the figures from ``4_place.txt``.

========  =========  =========  ========  ======  ======  =====  =====  =====  =====  =====  =====
Run       WNS (ns)   TNS (ns)   Hold      Cells   Util.   West   Ctr.   East   Lanes  South  North
========  =========  =========  ========  ======  ======  =====  =====  =====  =====  =====  =====
place-r3  -0.663     -290.0     -0.547    53824   60.76%  63.6   69.9   68.6   54.5   65.1   56.3
place-r4  -0.705     -686.4     -0.557    51324   58.51%  60.3   60.5   61.8   62.7   62.6   61.4
place-r5  -0.492     -18.7      -0.511    49432   57.85%  59.8   60.3   60.9   62.4   62.4   59.4
place-r6  -0.483     -106.2     -0.511    49400   57.89%  60.0   58.8   60.9   62.2   63.3   60.9
place-r7  -1.030     -26.9      -0.501    49975   58.04%  60.1   59.0   60.5   63.1   63.2   61.3
place-r8  -0.122     -2.2       -0.486    50119   58.43%  60.5   59.8   61.1   63.6   63.4   61.0
place-r9  -0.315     -12.6      -0.462    50633   58.20%  60.1   59.7   61.2   62.7   63.0   60.9
========  =========  =========  ========  ======  ======  =====  =====  =====  =====  =====  =====

In run place-r2 a ``sg13g2_nand4_1`` drove the PRT macro's ``A_MEN`` pin
over a long wire with a slew of 2.2 ns, which the library's 2.5 ns limit
allows. For place-r3, ``repair_design`` got a slew margin and a maximum wire
length, so long wires are buffered. That path left the worst twenty, but
the buffers pushed three regions over 65%. From place-r4 on, the placement
density is 0.56 and the wire length limit 500 um, and every region stays
within its budget.

The RTL changes followed the worst paths of each run. DECIDE classifies the
lane entry and the forwarded update side by side and selects last
(place-r4), and compares the three possible sources of the line at MATCH
before it selects (place-r5). The grant arbiter drives the BLT read port
one-hot. The intake keeps its read pointer as one-hot select flops. The
recovery engine has its own compares of the held set, the lanes keep their
last two writes already decoded, and the pending-table count is updated from
registered strobes (place-r6). MATCH merges a replay and a new request with
an OR (place-r7), which exposed a 20-level ripple in the replay arbiter; the
replay and grant arbiters use prefix ORs from place-r8 on. Run place-r9 has
the logic of place-r8 with declarations tidied, so the 0.19 ns between the
two is the spread of placement between runs.

The worst paths of run place-r9 at commit 7d2057c::

    prt_write_busy  u_prt.g_ram[1].u_ram.u_ram/A_MEN                  -0.32
    match_select[1] u_match.probe_used[3]                             -0.22
    match_select[1] u_blt.g_entry[7].entry_head[1]                    -0.19
    u_prt.slot_free[63] u_blt.g_entry[15].entry_tail[0]               -0.13

The busy-line match path, from the intake's select flops through the
compare of all 24 entries to an entry's list head, has a slack of -0.19 ns.
Synthesis gave 42,464 cells, of which 32,271 logic cells, 2,426 buffers and
7,757 ties. The floorplan is a core of 1862.40 x 1243.62 um (ratio 1.50) and
a die of 1877.76 x 1258.74 um at a starting utilization of 49.88%. The scan
chains hold 873 flops each for chains 0 to 5, 870 for chain 6 and 91 for
chain 7.

All twelve bench runs passed on the RTL of every run. The margin of 60 ps is
small against the spread seen between place-r8 and place-r9, so the clock
tree and routing may uncover more. Hold before the clock tree misses by up
to 0.46 ns at the PRT macro's data and address pins, which need 0.741 ns of
hold at the slow corner; this waits for hold repair after the tree.

Run place-r10
=============

A CI trial of the same commit synthesized 41,946 cells where run place-r9
had 42,464, and placed at -0.460 ns. Three syntheses of one commit gave three
netlists: read_slang parsed on several threads, which changed the order of
names and so the techmap order and ABC's result. Synthesis now parses on one
thread, and two runs gave the same netlist. Run place-r10 (commit 8ee967d, four
threads) is the first placement of that repeatable netlist:

::

    setup_wns_ns         -0.286
    setup_tns_ns         -0.844
    hold_wns_ns          -0.485
    cells                50484
    utilization_pct      58.56
    west_bar 60.6%  centre 59.9%  east_bar 61.4%  lane_channels 64.0%
    south_corridor 63.2%  north_corridor 61.0%

Synthesis gave 42,184 cells, 32,029 of them logic cells (2,388 buffers,
7,757 ties). The core is 1861.44 x 1239.84 um and the die 1876.80 x
1254.96 um, at a starting utilization of 50.09%. The worst paths end at the
PRT macros' ``A_MEN`` pins (-0.29 ns) and at the replay issue registers
(-0.06 ns). No path of the busy-line match is among the twenty worst, so its
slack is better than -0.01 ns. The lane channels are at 64.0%, close to
their budget.

A CI trial of commit 8ee967d on a clean clone in another folder, with an
empty environment, synthesized 42,018 cells (31,867 logic cells) and placed
at -0.114 ns. Synthesis thus repeats within one checkout but not yet across
checkouts or environments; the cause is still open.
