====================================
Runs place-r0 to place-r2: timing
====================================

Three placement runs at ``BLT_ENTRIES`` = 24 looked for the causes of the
long paths (``make place``, four threads, slow corner with 5% derates and
0.25 ns setup uncertainty, ideal clocks). The table gives their figures from
``4_place.txt``.

========  =========  =========  ========  ======  ======  =====  =====  =====  =====  =====  =====
Run       WNS (ns)   TNS (ns)   Hold      Cells   Util.   West   Ctr.   East   Lanes  South  North
========  =========  =========  ========  ======  ======  =====  =====  =====  =====  =====  =====
place-r0  -1.926     -3206.9    -0.356    51110   59.05%  63.0   61.5   61.5   57.3   66.3   62.1
place-r1  -1.039     -417.4     -0.391    50734   58.37%  60.9   64.1   64.7   51.7   66.4   57.9
place-r2  -1.225     -348.8     -0.380    50297   57.47%  60.6   60.4   61.9   58.1   61.9   57.4
========  =========  =========  ========  ======  ======  =====  =====  =====  =====  =====  =====

The region columns give local density in percent, against a budget of 65%.

Run place-r0 had the chains of ``sg13g2_buf_1`` cells seen in run
place-blt32. Setup repair with the buffer move built them. Without that move
the chains were gone and the worst path became a real 35-level path in
DECIDE, so the move was dropped and buffering was left to
``repair_design``. The south corridor was over its budget because global
placement padded every cell by one site, which made the 0.60 density target
infeasible and let the placer raise it. The padding was removed.

For run place-r1 the set compares of the forwarding logic were registered
one cycle early from the stage registers, and the BLT's late victim strobe
was moved to the entry clock-gate enable alone. For run place-r2 the update
written in the current cycle skips the lane decoder, since an encoded word
decodes to itself. The lanes went from -1.04 to -0.91 ns.

In run place-r2 the worst endpoint is the PRT macro's ``A_MEN`` pin, fed by
a ``sg13g2_nand4_1`` that drives 124 fF with a slew of 2.2 ns. It was
-0.60 ns in run place-r1 with no change to the PRT, so placement moved it.
The busy-line match path, from the skid buffer's read pointer through the
compare of all 24 entries to an entry's way field, has a slack of
-0.560 ns::

    u_intake.read_pointer$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      u_blt.g_entry[8].entry_way[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   -0.56

All eleven bench runs passed on the RTL of run place-r2 (commit bf87455).
The region densities were all within budget, but
timing-driven buffering still raised the local density to about 0.68 in
place-r1, so that result is not yet stable. The 68 hold misses are at the
PRT macro's data and address pins, which need 0.741 ns of hold at the slow
corner; they wait for the clock tree and hold repair.
