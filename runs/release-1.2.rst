==========================================================================
Release 1.2: make signoff of commit 3c8a45a from a clean checkout
==========================================================================

``make signoff`` with no options ran in a clean clone of commit 3c8a45a,
its build folder empty, at the Makefile's seven threads (``NUM_THREADS``)
and eight sign-off jobs a level. Its target ``layouts`` built Rev A's
floorplan, then Rev A's flow (run route-r15) and Rev B's (run
route-revb-r13, with Rev A's pins from that floorplan database) side by
side; then ``signoff run`` of both levels side by side, then the own checks
of both levels and ``make handoff``. The run started at 01:24 UTC; both sign-off runs had passed by 06:44,
and the run ended at 06:54 (5 h 30 min by ``time``) with exit status 2
(section 3 gives why).

1 Repeatability
===============

Every stage database of both levels is bit for bit that of the recorded
runs (``md5sum`` of each ``.odb``): Rev A's route-r15 that of route-r14
(clean clone of ac84fc8), and Rev B's route-revb-r13 that of
route-revb-r12 (route-revb-r11's clone with the closing of 2d3f605),
through synthesis, floorplan, power grid, placement, clock tree, global
and detailed routing, the three ECO rounds, the skew and resize stages
(Rev B's with its closing step) and the final database. The GDS files have the same size
and record count; they differ only in the date fields of the library and
structure headers (records BGNLIB and BGNSTR), which carry the time of
writing. The commits between those runs and 3c8a45a changed no input of
a stage (the stamps are computed from their inputs' content).

Stage times (s), seven threads each, the two flows side by side:

============  =======  =======
Stage         Rev A    Rev B
============  =======  =======
synthesis     61       73
floorplan     2        3
power grid    5        5
placement     171      309
clock tree    323      1131
global route  651      771
route         3918     4693
ECO round 1   4287     1096
ECO round 2   2818     931
ECO round 3   2356     733
skew          1224     729
resize        651      1064
closing       --       890
final         66       82
============  =======  =======

Rev B's GDS was written at 05:01, Rev A's at 06:05 (UTC), with the two
flows sharing the machine's 15 cores; route-r14's ECO rounds took 4518,
2752 and 1896 s.

2 Sign-off
==========

Both runs went side by side after the layouts, eight jobs each:

- ``SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``: setup +0.010677 ns, hold +0.043639 ns, 90.62 mW.
- ``SIGNOFF PASS dir_slice_revb: 31 passed; not applicable: rebuilt,
  levels, faults``: setup +0.043483 ns, hold +0.049486 ns, 90.342 mW.

The ``record`` group of each passed all 17 items: every figure equals the
one in ``runs/signoff.csv`` (route-r14's and route-revb-r12's). The
mutants' survivors are those that the README lists: way 3's inverted
write clock on both levels, the release term of busy-line table entry 22
in Rev A, and ``victim_hold`` in Rev B. Check lines
and notes: ``runs/route-r15-signoff.txt`` and
``runs/route-revb-r13-signoff.txt``.

3 Own checks and hand-off views
===============================

``make own-checks`` of each level (Rev B with its settings), side by
side with ``make handoff``:

- Scan check and its bad input: pass on both levels.
- Four-state check: passes on the synthesized and final netlists of both
  levels (``X CHECK PASS netlist`` and ``final``: 6 control outputs, 13
  bits, known in 1618 clk_mem and 300 clk_ring cycles), and fails on the
  RTL, which Icarus cannot build (``rtl/dir_decide.sv:170: syntax
  error``), as ``signoff/pending`` lists (x-check-rtl); its bad input is
  rejected.
- Measurement: 30 of 33 figures pass on each level; the three misses are
  those that ``signoff/pending`` lists (Rev A: starting utilization
  52.06% against 50% +-1, region density bar 65.7% and lane channel 0
  72.0%; Rev B: bar 68.1%, channels 0 and 2 75.6% and 72.1%). Clock
  figures at the slow corner: Rev A insertion 2.401 ns, skew 0.535 ns,
  SRAM lead 0.254 ns; Rev B 2.318 ns, 0.493 ns, 0.212 ns.
  The bad targets are rejected on both levels.
- Hand-off views: the hand-off check passes all 14 rows on each level.
  ``make handoff-check-bad`` is not part of ``make signoff``;
  it ran afterwards in the same clone in 109 s and rejected the
  mixed-corner library on its clock-to-output row (``214 arcs out of
  order, first: l2_grant_valid<-clk_mem cell_rise fast_1p32V_m40C
  2.40027 ns, typ_1p20V_25C 1.55659 ns``).

``make signoff`` exits with status 2, since the own checks' listed
misses (x-check on the RTL, the measurement's three figures on each
level) fail their targets; every miss is one that ``signoff/pending``
lists, and none is new.

4 Miter
=======

``make miter`` and ``make miter-bad`` are not part of ``make signoff``;
they ran in a second clean clone of 3c8a45a while Rev A's flow ran:
``MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved
by ABC dprove in 585 s``, and ``MITER BAD PASS the proof rejected
tests/cases/revb_bad_miter.patch: counterexample from ABC dprove after 2 s,
cycle 16: ring_out_data differs in bit 4 (Rev A 0x00, Rev B 0x10)``.
