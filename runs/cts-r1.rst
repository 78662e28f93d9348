=====================================
Runs cts-r0 to cts-r2: the clock tree
=====================================

The clock tree stage builds both trees, moves the SRAM clock pins up their
branches and repairs setup and hold at the slow and fast corners with the
SDC read again. Figures come from the stage's own report (placement
parasitics, 5% derates) and, for the tree depth, from trial sessions on
the placed database of run place-r10.

Clock gating check (cts-r0)
===========================

The first tree put the gates' clock pins about 1 ns ahead of the
registers, because the gated subtrees below them are deep. The allocate
strobe of MATCH, which reached only the payload clock gates by design,
then missed the gating check::

    u_blt.g_entry[7].u_payload_gate.u_gate/CLK    8.811 (clock arrival)
    library setup time                           -0.305
    data arrival time                             9.561
    slack (VIOLATED)                             -1.305

A free entry's payload is never read, so the first free entries now load
in every cycle and only the admit strobe reaches a gate (commit 1c805ef).
No gating check is among the failing paths since.

Tree depth
==========

With 100 um between buffers the register tree of clk_mem had fourteen
levels. Trial trees on one placed database gave, at the slow corner:

=================  =========  =========  =========
Buffer distance    Min (ns)   Mean (ns)  Max (ns)
=================  =========  =========  =========
100 um             2.227      2.373      2.561
200 um             1.954      2.180      2.380
300 um             1.891      2.074      2.256
=================  =========  =========  =========

The flow uses 300 um.

Free-slot search (cts-r1)
=========================

Run cts-r1 (commit b993572) ended at -0.720 ns. Its worst paths ran from
the pending table's free list to the busy-line table's list pointers,
through a chain of 32 gates that synthesis had built for the lowest free
slot of 64 (5.5 ns). The search now takes the lowest free group of eight
and the lowest slot within it (commit 8972a10). A second family, the
grant arbiter, missed by 0.68 ns in the same run; a trial synthesis with a
tighter ABC delay target (4.5 ns) made placement worse (-0.843 ns against
-0.549 ns) and was dropped.

Result (cts-r2)
===============

=====================  ==========  ==========
Figure                 cts-r1      cts-r2
=====================  ==========  ==========
Commit                 b993572     3efd9a8
Setup WNS slow (ns)    -0.720      -0.746
Setup TNS (ns)         -108.2      -2.4
Hold WNS slow (ns)     0.104       0.057
Hold WNS fast (ns)     0.050       0.050
Register mean (ns)     2.078       1.889
=====================  ==========  ==========

Run cts-r2 leaves five paths under -0.1 ns: lane 5's capture to its
result register (-0.75 ns) and the recovery state machine to two way
macros' read enables (-0.40 ns). The SRAM clock pins arrive between
0.256 ns early and 0.001 ns late against the registers' mean; moving a
pin up its branch gains one buffer, so few reach the 0.2 ns asked for.
