=======================================
Run place-blt32: first full synthesis
=======================================

The first synthesis of the whole RTL, at commit 079bbe2 with
``BLT_ENTRIES`` = 32, was taken through the floorplan, the power grid and
timing-driven global placement (``make place``, four threads). It set the
size of the busy-line table and showed the first timing picture.

Synthesis gave the counts in the table below, from ``1_synth_cells.txt``.
The same flow at ``BLT_ENTRIES`` = 24 (run synth-blt24) is shown beside it.

================  =============  =============
Cells             BLT 32         BLT 24
================  =============  =============
All               47,565         42,124
Buffers           2,930          2,435
Tie cells         8,392          7,827
Scan flops        6,957          6,258
Logic cells       36,233         31,852
================  =============  =============

The kit has no flop without a reset, so every flop that the RTL leaves
without one is mapped to a reset flop with a tie cell on its reset pin. The
logic-cell figure leaves buffers and ties out. The 24-entry table comes
nearest the estimate of 31,000 cells, so ``BLT_ENTRIES`` was set to 24.

Placement of the 32-entry netlist ended as follows (``4_place.txt``):

::

    setup_wns_ns         -3.005
    setup_tns_ns         -4456.478
    hold_wns_ns          -0.554
    cells                57583
    cell_area_um2        950241.2
    utilization_pct      59.29
    regions above 65.0%: south_corridor

The worst paths ran from the recovery engine's set register into every BLT
entry. Each held a chain of about 50 ``sg13g2_buf_1`` cells inserted by
setup repair, adding 3 to 5 ns. Run place-r1 found that the chains lie
inside a patch of 20 to 40 um and are not a long wire.

Nothing was routed, so overflow and DRC were not measured. Hold is before
the clock tree and is not judged here.
