=================================
Directory slice revision miter
=================================

Rev B of the directory slice is Rev A's RTL with the scrubber patch
``eco/revb.patch``. With the scrubber disabled, Rev B must behave as Rev A.
``make miter`` proves this with a sequential miter. The two RTL copies start
from reset, receive the same inputs in every cycle, and drive one output
that is asserted when any pair of their outputs differs. A counterexample
then exists exactly when some input sequence makes the two revisions differ.
This is the equivalence-checking miter of *SAT-Based Logic Synthesis*
(Brayton, Mishchenko, Soeken and Amarù), section "SAT Solver in Practical
Applications", unrolled over clock cycles as in its section "Incremental SAT
Solver".

1 Proved property
=================

In every cycle from reset, for every sequence of inputs, every output port
of Rev B equals the same port of Rev A, and every input pin of each of the
ten SRAM macros in Rev B equals the same pin in Rev A. The only constraint
is on Rev B: the decode ``scrub_select`` of the register block, which
selects the scrubber's registers (0x10 to 0x17) for writes and for the read
multiplexer, is held at 0. The ring can therefore neither write nor read the
scrubber's registers, so its enable keeps the reset value 0. Every other
ring access, including a read of 0x10 to 0x17, reaches Rev B's register
block as it reaches Rev A's.

The table lists the two copies.

=====  ==========================  ===========  ===================================
Copy   Sources                     Top module   Constraint
=====  ==========================  ===========  ===================================
Rev A  ``rtl/files.f``             dir_slice    None
Rev B  ``build/revb/rtl/files.f``  dir_slice    ``scrub_select`` = 0
       (``make revb-rtl``)
=====  ==========================  ===========  ===================================

2 Formulation
=============

2.1 Copies and SRAMs
--------------------

Each copy is read by ``read_slang`` into the frame
``tests/miter/revision_frame.sv`` and flattened. The SRAM macros
(``RM_IHPSG13_2P_256x32_c2_bm_bist`` in the way lanes and
``RM_IHPSG13_1P_64x64_c2_bm_bist`` in the pending-request table) are black
boxes from the kit's Liberty views. ``expose -evert`` turns each macro
into ports of its copy. Its outputs (``A_DOUT``, and ``B_DOUT`` of the way
macros) become inputs, and its inputs become outputs. ``miter -equiv
-flatten -make_outputs`` then joins the copies. Inputs of the same name are
shared, so each macro's read data enter both copies with the same value, and
every output, macro pins included, is compared.

The read data are free in every cycle. A real macro returns data that
depend only on the history of its own input pins, and the miter shows these
pins equal in every cycle, so the proof holds for every content of the
memories and every read timing of the macros. The tied BIST pins and
``A_DLY``/``B_DLY`` are compared as well.

2.2 Clocks
----------

``clk_mem`` is the single clock of the model. The clock gates
(``sg13g2_slgcp_1``, in the zero-delay model ``tests/scan/sg13g2_slgcp_1.v``)
are replaced by ``formalff -declockgate``, which gives every gated flop
``clk_mem`` and the gate's enable. The frame drives ``clk_ring`` from
``clk_mem`` through one more clock gate whose enable is the free input
``ring_tick``. A ``clk_ring`` edge thus falls together with a ``clk_mem``
edge, in any cycles that the solver chooses and at most once per ``clk_mem``
cycle. This covers every ratio of the two clocks of one or more, and every
phase to the resolution of one ``clk_mem`` cycle. Before ``formalff -clk2ff``
the script checks that every flop is clocked by ``clk_mem`` and that no latch
is left.

2.3 Reset and start state
-------------------------

The frame holds ``rst_mem_n`` and ``rst_ring_n`` low in the first cycle,
whatever the inputs are. After that both resets are free inputs, as are
``scan_mode``, ``scan_en`` and ``scan_in``. ``async2sync`` makes each
asynchronous reset act in the cycle in which it is asserted, so every flop
with a reset shows its reset value from the first cycle on. The script
``tests/miter/shared_init.py`` sets the start state, as the table shows.

================================  ==================================  =============  =============
Flops                             Start value                         Rev A bits     Rev B bits
================================  ==================================  =============  =============
With an asynchronous reset        Reset value                         1,034          1,097
Without a reset, in both copies   One free value, shared by the two   5,411          5,411
                                  flops of the same name
Without a reset, in Rev B alone   A free value of its own             0              4
================================  ==================================  =============  =============

A flop without a reset keeps a zero-initialized register, and its output is
taken from the free value in the first cycle (``$initstate``). The proof
therefore holds for every power-up state that the two revisions share,
followed by a reset of any length from one cycle, and for resets asserted
at any later time.

2.4 Engines
-----------

The miter is written as AIGER with its ``trigger`` output as the only
property (``tests/miter/model.tcl``). ``tests/miter/prove.sh`` runs two ABC
engines side by side, one thread each, and takes the first decisive result.
The table lists them.

==============  ==============================================================  ====================
Engine          Steps                                                           Decides
==============  ==============================================================  ====================
``dprove``      BMC of 20 frames, sequential cleanup, retiming, signal          Proof or
                correspondence by induction (scorr), fraiging, k-step           counterexample
                induction, then PDR
``bmc3``        Bounded model checking, frame by frame without a depth limit    Counterexample only
==============  ==============================================================  ====================

The time limit is 3600 s (``MITER_TIMEOUT``). A run passes only when
``dprove`` reports the networks equivalent. An undecided run, a time-out or
a counterexample fails. A counterexample is converted by ``yosys-witness``
and replayed by ``yosys sim`` on the miter with both copies' ports, which
writes ``trace.vcd``. ``tests/miter/trace_report.py`` names the first cycle
(cycle 0 is the reset cycle) and every output that differs in it.

3 Use
=====

The targets are listed in the table. Results go to ``build/miter/`` unless
``MITER_DIR`` is set.

===============  ===========================================================  ================================
Target           Action                                                       Passes when
===============  ===========================================================  ================================
``miter``        ``make revb-rtl``, then the proof of Rev B against Rev A     The proof holds
``miter-bad``    The same with ``tests/cases/revb_bad_miter.patch`` as the    The proof ends in a counterexample
                 Rev B patch                                                  whose trace names ``ring_out_data``
===============  ===========================================================  ================================

The bad patch is ``eco/revb.patch`` with one line changed by
``tests/miter/bad_patch.sh``. In it, the read multiplexer of the register
block decodes the scrubber's addresses again instead of using ``scrub_select``,
so that a ring read of 0x10 to 0x17 returns the disabled scrubber's
registers. The patch must be generated again whenever ``eco/revb.patch``
changes.

4 Limits
========

The proof covers the RTL of the two revisions, not their netlists, and not
the scan chains, which only the flow inserts. Unknown values are not
modelled, and ``x`` constants of the RTL are set to 0 in both copies. The clock
model of section 2.2 leaves out two ``clk_ring`` edges within one
``clk_mem`` cycle, which a 25 MHz ring clock never gives, and edges of the
two clocks that are not simultaneous in the zero-delay model. The handshake
between the domains passes two-stage synchronizers and its payload is held
while it is sampled, so such edges would only move a crossing by a cycle, in
both copies alike. The results of each run are in the run record
``runs/miter-r1.rst``.
