==========================================================================
Final-r28: route-r28 to its final database, and the own checks on it
==========================================================================

Route-r28 (record ``runs/route-r26.rst``) stopped in its resize round at
the end of the last session's work. ``make gds`` ran on in the same clean
clone, whose stage inputs are those of ae6e215 (and of 7907a14, which
changed records only), at seven threads beside other runs. It is the
first final database of the RTL with MATCH's request registers, and the
only one of it, since ce6b402 changed the RTL again.

1 Resize and closing rounds
===========================

The resize round sized cells in three passes (estimate -0.317 ns), and
its routing ended with no router or antenna violation after 1,159 s. The
clock arrival closing then added buffers ahead of the worst capture flops
where the window allowed, and routed again in 598 s, also clean. The
final stage took 56 s.

==============  ============  ========  =========  ============  ===========
Run             Stage         WNS (ns)  TNS (ns)   Hold (ns)     Time (s)
==============  ============  ========  =========  ============  ===========
skew-r28        clock ECO     -0.415    -9.6       0.015 (fast)  1,259
resize-r28      resize        -0.364    -7.0       0.027 (fast)  1,159
final-r28       final         -0.368    -6.6       0.026 (fast)  598 + 56
==============  ============  ========  =========  ============  ===========

The closing round found most of the worst capture flops at the top of the
clock window (2.889 ns of late arrival against the 3.0 ns insertion
limit), so it could move only two of them::

  u_replay.issue_slot_q\[5\]$_DFFE_PP_   in -0.364 out 5.451, left: margins
  match_lines\[59\]$_SDFF_PN0_           in -0.333 out 0.058 -> in -0.222 out -0.066, 1 buffers
  match_lines\[68\]$_SDFF_PN0_           in -0.288 out -0.015, left: margins

The final database reads -0.368 ns at the slow corner on the flow's
extraction. Its paths are the two classes of the record before: the
replay arbiter into the list head's slot (``u_blt.closed[15]`` to
``u_replay.issue_slot_q[5]``, -0.37 ns) and the second PRT macro's read
data into MATCH's lines and the replay request (-0.29 ns to -0.16 ns,
19 of the 20 worst endpoints). Every other endpoint meets its setup, and
hold is met at both corners.

.. image:: final-r28.png

2 Own checks
============

``make own-checks`` ran on final-r28 with the checkout of 7907a14, whose
``signoff/pending`` lists the misses of the current RTL::

  PASS  scan-check
  PASS  scan-check-bad
  PASS  x-check
  PASS  x-check-bad
  PASS  measure
  PASS  measure-bad

The scan check shifted the final netlist's eight chains (961 shifts,
1,332 bits compared). The four-state check passed on the synthesized and
the final netlist, and its RTL part stayed the listed miss
``x-check-rtl``. ``make measure`` read the clock at each corner on the
extracted final database, and every clock figure met its limit:

==================  ==========  ========  ==========
Corner              Insertion   Skew      SRAM lead
==================  ==========  ========  ==========
slow_1p08V_125C     2.821 ns    0.572 ns  0.258 ns
typ_1p20V_25C       1.814 ns    0.372 ns  0.156 ns
fast_1p32V_m40C     1.236 ns    0.275 ns  0.100 ns
==================  ==========  ========  ==========

Limits: insertion at most 3.0 ns, skew within 0.6 ns, SRAM clock lead at
most 0.3 ns early. The five failed rows are the listed misses (starting
utilization 53.24%, 37,053 logic cells, the bar's 68.3% and channels 0
and 1 at 71.7% and 71.1%), and the measurement passed with them.

3 Not done
==========

The sign-off command did not run on final-r28, since the RTL has changed
since (ce6b402), and setup misses by 0.368 ns. No hand-off views were
written from it. Rev B has no final database of this RTL.
