==============================================
Run miter-r1: Rev B against Rev A by a miter
==============================================

The revision miter of *Directory slice revision miter* was run on commit
f2e6815, with ``eco/revb.patch`` as it stood at 08:33 (the version that
applies to that commit without offset or fuzz). Rev B was proved equal to
Rev A with ``scrub_select`` held at 0, and the bad patch was rejected with a
counterexample. The tools were Yosys 0.69+post with its ``read_slang``,
``yosys-abc`` (ABC 1.01) and ``yosys-witness``, on two threads.

1 Runs
======

The two runs of the record were made with the commands below, with build
folders of their own in place of the defaults ``build/revb`` and
``build/miter``.

::

    make miter     REVB_DIR=build/h-miter/revb MITER_DIR=build/h-miter/r1
    make miter-bad REVB_DIR=build/h-miter/revb MITER_DIR=build/h-miter/r1

The table gives their results. The engine time is that of
``tests/miter/prove.sh``, and the total is the wall time of the make
command, which includes the RTL patch, three Yosys steps and the trace.

=============  ========================================  ============  ===========  ========  =================================
Run            Rev B                                     Engine        Engine time  Total     Result
=============  ========================================  ============  ===========  ========  =================================
``miter``      ``eco/revb.patch``                        ABC dprove    443 s        7 m 51 s  Equivalent
``miter-bad``  ``tests/cases/revb_bad_miter.patch``      ABC dprove    2 s          37 s      Counterexample, cycle 16
=============  ========================================  ============  ===========  ========  =================================

Both runs were repeated from empty folders (``MITER_DIR=build/h-miter/final``)
with the same results, in 442 s and 3 s of engine time. The make targets
printed these lines in the first runs::

    MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved by ABC dprove in 443 s (build/h-miter/r1/proof/prove.log)
    MITER BAD PASS the proof rejected tests/cases/revb_bad_miter.patch: counterexample from ABC dprove after 2 s, cycle 16: ring_out_data differs in bit 4 (Rev A 0x00, Rev B 0x10); trace build/h-miter/r1/bad/trace.vcd

2 Proof
=======

The Yosys steps reported the tie and the start state as follows::

    Tied to 0: revision_frame/u_revision.u_registers.scrub_select
    Reset flop bits at their reset value: gold 1034, gate 1097
    Plain flop bits with a free start value: gold 5411, gate shared 5411, gate own 4

The miter compares 3,137 output bits of each copy: 117 of the ports and
3,020 of the SRAM pins. Its AIGER has 6,178 inputs, 640 of them SRAM read
data and 5,411 the shared start values. ``dprove`` reported::

    miter                         : i/o = 6178/    1  lat =12628  and = 174401  lev = 78
    Original miter:       Latches = 12628. Nodes = 174401.
    Sequential cleanup:   Latches = 12554. Nodes = 173346. Time =     0.16 sec
    Forward retiming:     Latches = 12554. Nodes = 162852. Time =     0.07 sec
    Latch-corr (I= 75):   Latches = 12435. Nodes = 161136. Time =     2.31 sec
    Fraiging:             Latches = 12435. Nodes = 152413. Time =   178.88 sec
    Min-reg retiming:     Latches = 12057. Nodes = 152413. Time =     0.32 sec
    K-step (K= 1,I= 77):  Latches =     0. Nodes =      0. Time =   258.00 sec
    Networks are equivalent.  Time =   439.79 sec

The proof closed in the k-step induction over signal correspondences, and
PDR was not needed. ``bmc3`` had reached frame 19 without a counterexample
when it was stopped. The peak memory was 859 MB in the Yosys step that
writes the AIGER and 167 MB in each ABC process.

3 Bad patch
===========

``tests/cases/revb_bad_miter.patch`` was generated from the same
``eco/revb.patch`` by ``tests/miter/bad_patch.sh``. Its read multiplexer
decodes the scrubber's addresses itself, so the disabled scrubber answers a
ring read of 0x10 to 0x17. The BMC inside ``dprove`` found the
counterexample at frame 16. The trace holds a ring read of 0x11
(SCRUB_INTERVAL): the head byte 0x00 is sampled on the ring tick of cycle 2
and the address byte 0x11 in cycle 3. The response leaves from cycle 13 (the
status byte 0x80, then 0x11), and its second data byte, in cycle 16, is 0x10
in Rev B, from the reset value 0x001000, against 0x00 in Rev A.

4 Development
=============

The flow was built on Rev A against copies of Rev A and against a stand-in
patch of its own (a scrub register at 0x0D, and a variant that showed it in
STATUS), before ``eco/revb.patch`` existed. Two faults were found then.

The first start-state script lost every ``init`` attribute that it set,
because the Python binding returns a wire's attribute table as a copy. All
registers then started free and independently in the two copies, so the
signal correspondence could not pair them at frame 0. The script now writes
the table back whole. The table gives the stand-in proof before and after.

=======================  ========  ===========================  ===========
Start state              Latches   After latch correspondence   dprove time
=======================  ========  ===========================  ===========
Attributes lost          12,432    12,276                       764 s
Attributes written back  12,432    0                            3 s
=======================  ========  ===========================  ===========

With ``dprove`` alone, the stand-in with ``scrub_select`` left free ran for
more than 30 minutes without a verdict, because its BMC stops at a conflict
limit after 16 frames and the counterexample lies at frame 17. It was
stopped. ``bmc3`` found that counterexample in 85 s, so ``prove.sh`` now
runs both engines. The same run of Rev B with ``scrub_select`` left free
(``MITER_TIE=``) ends in 52 s with a counterexample from ``bmc3`` in cycle
16 on ``ring_out_data`` (0x10 against 0x00), the same read of 0x11 as in
section 3. The tie is thus the constraint that the proof needs.

Before 08:33 the patch applied first only with an offset and later not at
all, because Rev A's ``dir_blt.sv`` and then other files changed under it,
and ``make revb-rtl`` stopped, as it must. In that time the proof was run
against the Rev A that the patch had been written for, rebuilt by reversing
the patch on the Rev B copy of 07:11 (its blob hashes matched the patch's
index lines). It held in 431 s, and the bad patch was rejected in cycle 16.

After the patch was rebased on the bound of R22 (commit db1912d), the bad
patch was made again with ``tests/miter/bad_patch.sh`` and both targets
were run once more::

    MITER BAD PASS the proof rejected tests/cases/revb_bad_miter.patch: counterexample from ABC dprove after 2 s, cycle 16: ring_out_data differs in bit 4 (Rev A 0x00, Rev B 0x10)
    MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved by ABC dprove in 387 s

The PRT's link table clock gates changed Rev A's RTL (design review row
P2), so the patch was made again on it (hunk offsets of ``dir_slice.sv``
only) and the bad patch with ``tests/miter/bad_patch.sh``. Both targets
ran on the working tree that became commit 8f02ba5 (one gate for the whole
table), and again on that of 57946c9 (a gate for each group of eight
links), each in a folder of its own::

    MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved by ABC dprove in 608 s (8f02ba5)
    MITER BAD PASS the proof rejected tests/cases/revb_bad_miter.patch: counterexample from ABC dprove after 4 s, cycle 16: ring_out_data differs in bit 4 (Rev A 0x00, Rev B 0x10)
    MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved by ABC dprove in 506 s (57946c9)
    MITER BAD PASS the proof rejected tests/cases/revb_bad_miter.patch: counterexample from ABC dprove after 2 s, cycle 16: ring_out_data differs in bit 4 (Rev A 0x00, Rev B 0x10)

The mends of design review rows D1 to D5 changed Rev A's RTL again, so the
patch was made again on it (hunk offsets only, commit 97c0f64) and the bad
patch with its generator. The proof ran on the working tree of 97c0f64 and
on that of 214ab3d (the PRT's replay copies), the bad patch on 97c0f64::

    MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved by ABC dprove in 826 s (97c0f64)
    MITER BAD PASS the proof rejected tests/cases/revb_bad_miter.patch: counterexample from ABC dprove after 4 s, cycle 16: ring_out_data differs in bit 4 (Rev A 0x00, Rev B 0x10)
    MITER PASS proof: Rev B equals Rev A at every port and SRAM pin, proved by ABC dprove in 795 s (214ab3d)

5 Not checked
=============

The netlists of Rev B and the scan chains are not covered, nor two
``clk_ring`` edges within one ``clk_mem`` cycle. ``x`` constants are set to 0
in both copies. The bad patch and its expected port must be generated again
with ``tests/miter/bad_patch.sh`` after every change of ``eco/revb.patch``,
and the generator fails if the line that it changes is gone.
