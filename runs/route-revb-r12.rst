==========================================================================
Run route-revb-r12: Rev B's last setup misses closed by clock arrival
==========================================================================

Run route-revb-r11 left Rev B 0.0866 ns short of setup at sign-off (the
flow's extraction: -0.115 ns on 20 endpoints), every failing path running
from PRT macro 1's read data to ``replay_request`` and ``match_lines``
(record ``runs/route-revb-r11.rst``, section 4). The macro's clock could
not move, since its enable path from the replay's decision had only
0.156 ns. The registers at the other end could: ``replay_request``
launches paths with 4.4 to 5.0 ns of slack, and each ``match_lines``
register had more slack on the paths that it launches than its own read
path lacked (``match_lines[70]``: -0.089 ns in, +0.126 ns out). This run
adds a closing step to Rev B's resize stage that clocks those registers
later on the routed database, as a scripted ECO: ``flow/skew_close.tcl``,
set by ``SKEW_CLOSE`` in ``eco/revb_flow.mk``. Rev A's settings leave it
unset, and its stamps are unchanged.

The run rebuilt Rev B's resize stage and everything after it by make at
seven threads in the clone of route-revb-r11 (commit 2d3f605), from that
run's skew stage database. The sizing round repeated route-revb-r11's to
the last bit (the same database checksum).

1 The closing step
==================

The step extracts the sizing round's database (the flow's extraction,
slow and fast corners), takes the paths under 0.03 ns at the slow corner,
and for each endpoint register whose launched paths have more slack than
its own adds a buffer in front of its clock pin, one at a time, each the
cell that raises the worse of the two slacks most, with hold kept at
0.05 ns at the fast corner and the arrival within the skew stage's
window. Each buffer goes at once onto the free site nearest its register,
at most 50 um away, and its output net is timed with an estimated wire;
it is kept only where the register still gains 5 ps. Only narrow cells
(``buf_1`` to ``buf_4`` and the delay cells) are used, and SRAMs and the
tree itself are left alone.

Two trials on route-revb-r11's database, in a scratch folder, set it up:

- With ``sg13g2_buf_16`` allowed and no placement during the choice,
  the legaliser put 52 of 121 new buffers more than 10 um from their
  registers, up to 95 um, since the rows around the read registers have
  almost no free sites left (a probe with every other cell free to move
  within 15 um still found no site for one buffer near
  ``match_lines[50]``). That trial stopped at the step's distance check,
  unrouted. The step therefore places each buffer as it is chosen and
  times its wire.
- With a limit of 25 um, ``match_lines[52]`` and ``match_lines[49]``
  found no site, and the extraction after routing read -0.093 ns on
  three endpoints (TNS -0.191 ns), against the estimate's -0.108 ns
  before routing; the estimate was pessimistic by 7 to 15 ps on the
  registers left behind. The limit is 50 um. The same trial showed that
  ``replay_request[17]`` was held back by hold at its scan input
  (+0.056 ns at the fast corner, 6.26 ns of setup), so the step pads such
  an input with a delay cell, where the register then gains.
- A third trial, with the limit of 50 um, made the same edits as this run
  but for one pad that gained nothing (since then taken out again by the
  step), and routed them; its session then stopped with a Tcl error before
  writing its database, because its script had been edited while it ran,
  so it gave no extraction.

On the run's database the step made these edits (``6_5_close.txt``):

=============================================  ==========  ========
Step (flow's figures)                           Setup (ns)  Hold (ns)
=============================================  ==========  ========
Sizing round's database, extracted              -0.115      +0.034
Pass 1: 27 registers later, 2 left              -0.023      +0.034
Pass 2: 12 registers later, 4 left              +0.006      +0.034
Pass 3: 1 register later, 4 left                +0.006      +0.034
Final stage, extracted after routing            +0.019      +0.034
=============================================  ==========  ========

It added 64 clock buffers, at most 42.1 um from the clock pins that they
drive, and three delay cells on scan inputs, and routed 88 nets again with
no router violation and no antenna. It clocked 38 registers later: 15
``replay_request`` and 11 ``match_lines`` registers (those of the failing
paths and those near zero), ``head_ram[6]``, and 11 registers of the
busy-line table that ``match_lines`` feed (payload, acknowledge, grant
wait and way valid bits); ``replay_request[14]`` and ``match_lines[51]``
twice, the second time behind a scan input padded for hold, as
``replay_request[17]``. Their late arrivals at the slow corner moved from
1.992 to 2.284 ns to 2.164 to 2.422 ns, within the window's top of
2.447 ns. Left as they were: ``held[5]`` and ``match_lines[60]`` (+0.02 ns, their
launched paths have no more slack), ``match_lines[52]`` and
``match_lines[70]`` once at +0.013 and +0.024 ns. Stage times: sizing
round 942 s, closing 877 s, final 82 s.

The estimate before routing read +0.006 ns and the extraction after it
+0.019 ns; the worst paths after the step are ``match_lines[60]`` and
``held[5]`` (+0.02 ns), then the paths from ``match_lines[58]`` into the
busy-line table's payload and from ``match_select`` to ``replay_heads``
(+0.03 ns), in ``6_final_paths.txt``.

.. image:: route-revb-r12.png

The picture is the final database (the flow's image stage); the new cells
are too small to see at this scale.

2 Sign-off
==========

``signoff run signoff/dir_slice_revb.toml -j 7 --record`` on this
database, in a clean clone of 3f5db95 with Rev A's route-r14 as the frozen
start, gives **SIGNOFF PASS** (30 checks passed; not applicable: rebuilt,
levels, faults, record) and wrote its figures into ``runs/signoff.csv``:

=============================================  ======================  ======================
Figure (sign-off)                              route-revb-r11          route-revb-r12
=============================================  ======================  ======================
Setup slack, slow corner                       -0.0866 ns              +0.0435 ns
Hold slack, fast corner                        +0.0615 ns              +0.0495 ns
Workload power                                 90.04 mW                90.34 mW
Cell area                                      1,005,470 um2           1,006,430 um2
Wire length                                    4,045,790 um            4,046,681 um
Static IR drop                                 0.21%                   0.21%
Clock skew (sign-off's clock group)            0.468 ns                0.468 ns
=============================================  ======================  ======================

Setup at the typical and fast corners is +0.964 and +1.454 ns, and hold
at the slow and typical corners +0.234 and +0.132 ns. A first run of the
same database, from 2d3f605's checkout, had passed every group it reached
but ``slack``, which failed only because ``signoff/pending`` still held
Rev B's slack row with nothing failing under it; it was stopped once it
said so, the row was removed (3f5db95), and the run above was made. Its
check lines are in ``runs/route-revb-r12-signoff.txt``.

3 Own checks and views
======================

``make own-checks`` with Rev B's settings on this database, in its
clone: the scan check passes (eight chains of 912 to 91 flops, 976
shifts, 1,345 bits compared, the three new delay cells in the chains) and
rejects its bad input; the four-state check passes on the synthesized and
final netlists and rejects its bad input, and cannot build the RTL
(Icarus); the measurement passes 30 of its 33 figures, with insertion
2.318 ns, skew 0.493 ns and SRAM lead 0.212 ns at the slow corner (typical
1.505, 0.338 and 0.137 ns; fast 1.032, 0.254 and 0.084 ns), fails the
three region densities at placement (bar 68.1%, channels 0 and 2 75.6% and
72.1%, route-revb-r11's placement), and rejects its bad targets.

``make handoff`` in a clean clone of ac2542c built the views of this
database and of Rev A's route-r14, and the hand-off check passes all 14
rows on each; ``make handoff-check-bad`` rejects the mixed-corner library.
``make miter`` in the same clone proved the patch in 597 s and ``make
miter-bad`` gave its counterexample (cycle 16, ``ring_out_data``).

``signoff run --release`` on this database and on Rev A's route-r14, in
a clean clone of 4b6b352, gives SIGNOFF PASS for each (Rev B 31 checks
with the ``record`` group now comparing this run's figures, Rev A 30);
check lines and notes in ``runs/route-revb-r12-release.txt`` and
``runs/route-r14-release.txt``.

4 What stays open
=================

``make signoff`` with no options has not rebuilt this database in one
piece from a clean checkout: the stages up to the skew stage are those of
route-revb-r11 (commit ac84fc8, flow and patch of 15e6db6), and the resize
stage and those after it were rebuilt at 2d3f605. The closing step does
not estimate the wire that a new buffer's input adds to the clock net
ahead of it, and its buffers stand up to 42.1 um from their registers.
