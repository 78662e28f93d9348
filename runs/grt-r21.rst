==========================================================================
Grt-r21: the mended RTL laid out, and the PRT's write registers
==========================================================================

The RTL of commit 97c0f64 (design review rows D1 to D5) was laid out with
the flow of main at that commit (``make layouts``, seven threads a level).
Both levels were stopped before routing ended: Rev A at global routing
read -1.880 ns, on the PRT's write register, and Rev B at the clock tree
stage -0.863 ns with 615 ns of TNS. Trials at placement and global
routing followed on the cause in Rev A.

1 The mended RTL
================

The mends add about 1,080 cells to the busy-line table, mostly the 24 tag
compares that give a busy line its way after a rebuild, and 150 to the
recovery engine (hierarchical synthesis of both RTLs, typical library).
Rev A has 35,673 logic cells at the floorplan against 34,082 at release
1.2, and a starting utilization of 53.02% against 52.06%.

==============  ===========  ========  =========  =======  ===========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Cell area
==============  ===========  ========  =========  =======  ===========
place-r21       placement    -0.319    -18.6      -0.591   893,969
cts-r21         clock tree   -0.426    -9.2       0.051
grt-r21         global       -1.880    -80.2      0.045
place-revb-r15  placement    -0.692    -158.5     -0.568   941,888
cts-revb-r15    clock tree   -0.863    -614.8     0.049
==============  ===========  ========  =========  =======  ===========

Grt-r21 had no overflow. Its worst paths start at one register:

::

  prt_write_ram$_DFFE_PP_/Q  u_replay.above_q[9]$_DFFE_PN0P_/D            -1.88
  prt_write_ram$_DFFE_PP_/Q  u_prt.g_ram[1].u_ram.u_ram/A_ADDR[0]         -1.09
  prt_write_ram$_DFFE_PP_/Q  u_replay.issue_slot_q[0]$_DFFE_PP_/D         -0.97

``prt_write_ram`` is bit 6 of the PRT's staged write slot
(``write_slot_q``), which selects the macro that the write takes. It
drives the macros' enable and address multiplexers on the south edge and
the replay arbiter's eligibility test. Placement put it at (398, 495) um,
beside MATCH, which loads it, as in run grt-p6; release 1.2 had it at
(931, 191) um beside the macros. Cts-revb-r15's worst paths run from
MATCH's and DECIDE's registers into the busy-line entries' flags.

2 Trials
========

Place-r22 moved the register to the mean of its loads, now followed
through synthesis's buffers (``PLACE_AT_LOADS``): placement read -0.347 ns,
with the replay's paths from the register worst, so one register cannot
sit at both ends. Its global routing was stopped.

In the RTL the replay arbiter now reads copies of the write's valid and
macro bit of its own (``replay_idle_q`` and ``replay_other_ram_q`` in
``dir_prt``, stored inverted so that synthesis keeps them), and the write
registers that feed only the macros (``write_slot_q``, ``write_valid_q``)
are placed at their loads in both levels.

Runs place-r23 to grt-r23 (Rev A) and place-revb-r16 to cts-revb-r16
(Rev B, with Rev A's pins from place-r21's floorplan) ran with these
changes from synthesis, at seven threads:

==============  ===========  ========  =========  =======  ========  ===========
Run             Stage        WNS (ns)  TNS (ns)   Hold     Overflow  Cell area
==============  ===========  ========  =========  =======  ========  ===========
place-r22       placement    -0.347    -17.4      -0.591   n/m       894,336
place-r23       placement    -0.231    -12.0      -0.592   n/m       890,384
cts-r23         clock tree   -0.471    -88.4      0.049    n/m
grt-r23         global       -0.330    -47.2      0.041    1
place-revb-r16  placement    -0.816    -10.8      -0.575   n/m       938,224
cts-revb-r16    clock tree   -0.866    -179.9     0.047    n/m
grt-revb-r16    global       -0.975    -249.9     -0.093   8         failed
==============  ===========  ========  =========  =======  ========  ===========

Grt-r23 no longer has a PRT path among its worst. They now run from
MATCH's candidate select into the busy-line entries' list pointers, where
a request is appended or popped::

  match_select[2]$_DFF_PN0_/Q  u_blt.g_entry[11].entry_head[3]$_DFFE_PP_/D   -0.33
  match_select[2]$_DFF_PN0_/Q  u_blt.g_entry[5].entry_tail[3]$_DFFE_PP_/D    -0.32

Release 1.2 read -0.132 ns at global routing and closed at sign-off through
its ECO rounds. Rev B's clock tree stage is led by the replay's choice of
list head into the PRT macros' enable and address, the class of run
grt-revb-p6::

  hold[1]$_DFF_PN0_/Q          u_prt.g_ram[0].u_ram.u_ram/A_MEN             -0.87
  match_lines[31]$_DFF_P_/Q    replay_heads[109]$_DFFE_PP_/D                -0.80

Grt-revb-r16 failed. Its first routing kept 8 overflows after the extra
iterations (Metal4 4, Metal5 3, Metal3 1), its figures above are those of
that routing before repair, and after repair_design had added 397 buffers
the router stopped::

  [INFO RSZ-0038] Inserted 397 buffers in 386 nets.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Rev B's lane channels 0 and 2 hold 74.7% and 75.3% of their row area at
placement (record of place-revb-r16 in ``signoff/pending``), against
72.1% to 75.6% for the Rev B of release 1.2, which routed.

3 Not done
==========

Grt-r21, cts-revb-r15 and place-r22's global routing were stopped once
their cause was known. Grt-r23 went on into detailed routing (route-r23),
which reached 0 violations after 11 optimization passes (about 100 minutes
beside other runs) and was in its antenna check when this record was
written; no run has an extracted
or signed-off figure, and no workload power was measured. The congestion of
grt-revb-r16 was not looked at on its map. The
own checks ran on placed databases standing in for final ones (no clock
corners): every placement row of both levels is met or listed in
``signoff/pending``. The placement picture of place-r23 is
``runs/place-r23.png``.
