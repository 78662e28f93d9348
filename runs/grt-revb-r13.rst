===================================================================
Run grt-revb-r13: the replay's list-head choice for each staged write
===================================================================

After review row T3 (run grt-revb-r12), Rev B's worst class at global
routing ran from the staged PRT write's registers through the replay's
choice of the next list head to the PRT macros' enables and addresses
(-0.591 ns, 29 endpoints), and the ECO stage of route-revb-r10 could not
shorten it (record ``runs/grt-revb-r12.rst``). This run changes the patch
at that cause (review row T4) and builds Rev B again from synthesis, at
seven threads, with the settings of ``eco/revb_flow.mk`` and the pins of
the clean build of 74e9f26, like grt-revb-r12. The class tables come from
``make path-classes`` (``COMPARE_PATHS=3000``) on each global routing
database.

1 The cause
===========

The replay unit picks, in one cycle, the entry whose list head is read
from the PRT next: each of the 24 entries' eligibility, a round robin, and
the selected entry's head, which drives the macros' enable and address.
An entry whose head lies in the RAM that the staged write is writing is
not eligible, and the staged write's registers (``prt_write_busy``,
``prt_write_ram``) stand by the macros' control pins, since they also
drive the write's enable and address. In grt-revb-r12 the worst path left
``prt_write_ram`` at x 789, reached the eligibility gates at x 1350 after
0.87 ns of buffered wire, and then ran through the round robin and the
head choice, about 30 cells, to PRT macro 0's ``A_MEN`` (-0.591 ns).
Timed to the same endpoints from other startpoints, the next worst were
the entries' hold flags and ``closed`` bits (-0.40 and -0.34 ns) and
``prt_write_busy`` (-0.40 ns); the entries' other state came at -0.13 ns
and better.

2 The change
============

The replay unit makes its choice for each of the three cases of the
staged write (none, a write to RAM 0, a write to RAM 1), each with its own
eligibility, round robin, index, own-request and hold flags and list
head, and the write's registers select among the three at the end. The
busy-line table gives the unit every entry's list head instead of the
selected one. Review row T4 gives the change. ``make miter`` proved the
patch in 487 s. Synthesis gives 46,308 cells (36,050 logic cells, 885
more than grt-revb-r12).

.. image:: place-revb-r13.png

The picture is the placed database of place-revb-r13 (the flow's image
stage): the eight ways turned in the north band over the lane channels,
the bar of logic below, and the two PRT macros along the south edge.

3 Figures by stage
==================

=====================  ===================  ===================
Stage                  grt-revb-r12         grt-revb-r13
=====================  ===================  ===================
Placement              -0.337 / -21.6       -0.190 / -6.3
Clock tree             -0.549 / -130.0      -0.296 / -30.9
Global, unrepaired     -0.782 / -275.8      -0.511 / -126.1
Global routing         -0.591 / -112.3      -0.225 / -4.7
Overflow               0                    1 (one gcell)
=====================  ===================  ===================

Setup WNS / TNS in ns at the slow corner. Placement's cell area is
917,983 um2 (grt-revb-r12: 911,693 um2) and its densities are bar 68.1%
and channels 75.6%, 63.5%, 72.1% and 41.1%. The one overflow is a single
gcell of Metal5 at PRT macro 1's west end (x 1087, y 72), 25 tracks used
of 24, among the macro's read data.

4 The classes of grt-revb-r13
=============================

============================================  ========  =========  ==========
Startpoint                                    Failing   TNS (ns)   Worst (ns)
============================================  ========  =========  ==========
``match_select[*]``                           101       -4.3       -0.225
``inject_mask[*]``                            4         -0.2       -0.088
``stage_decide[*]``                           4         -0.1       -0.094
all others                                    6         -0.2       --
============================================  ========  =========  ==========

Of 4,765 endpoints, 115 fail (grt-revb-r12: 602). No failing endpoint
starts at ``prt_write_ram`` or ``prt_write_busy``. The worst class is
MATCH's decision from the replay's and the skid buffer's selects to the
entries' list heads (-0.225 ns, 51 endpoints), the one-cycle path that
Rev A has too (-0.467 ns on the same estimate in its grt-r12).

5 Routing
=========

Grt-revb-r13 meets neither half of the rule for Rev B's routing (no
overflow, and setup of at least 0 ns on the corrected estimate), but
misses each narrowly: one gcell by one track, and -0.225 ns with a TNS of
-4.7 ns, where route-revb-r10 showed the estimate to read the extraction
within 0.004 ns. It was routed as run route-revb-r11, so that the ECO
stage works on a database whose worst class sizing can reach.
