=================================
Directory slice integration notes
=================================

The directory slice is a hard block with ten SRAMs, placed four times in the
chip, once for each quarter of the address space. It connects to its L2 bank
on the west edge, to the network on the east edge, and to the register ring
and the scan controller on the north edge. The south edge has no pins. The
ports, formats and behaviour are given in *Directory slice interface and
behaviour*, and the design in *Directory slice specification*.

Inside the block the eight way SRAMs stand turned a quarter turn in a band
along the north edge, as four pairs that face four lane channels, and the
two PRT macros lie on the south edge. The logic fills the channels and the
bar below the band. The figures of the routed block are those of runs
final-r32b (Rev A) and final-revb-r23 (Rev B), of the current RTL (record
``runs/route-r32.rst``); run final-r34 (record ``runs/route-r34.rst``)
rebuilt Rev A from a clean clone with the same figures. Rev A passes the
sign-off command (SIGNOFF PASS); Rev B fails it on one clock pin's slew
(167 ps against 150 ps at the typical corner) and passes its other checks. The project's own checks
keep listed misses (logic cells, starting utilization, region density and
the four-state check of the RTL), so the design is not signed off, as
*Directory slice figures* states. The hand-off views were built from those
two databases. Release 1.2 (commit 3c8a45a, record
``runs/release-1.2.rst``) holds the last views that a release marks.

1 Block
=======

The block is delivered in two revisions with the same outline and pins. The
table lists them.

========  ==================  ===================================================
Revision  Level               Content
========  ==================  ===================================================
Rev A     ``dir_slice``       Directory slice
Rev B     ``dir_slice_revb``  Rev A with the background scrubber, registers on the
                              ring at new addresses
========  ==================  ===================================================

Both revisions have the top module ``dir_slice``, so the cell of every view
is ``dir_slice`` and the revision shows only in the library and file names.
Since RTL freeze the outline is a constant of the floorplan script. The die
is 1879.20 x 1258.74 um and the core 1863.84 x 1243.62 um, which leaves
7.68 um on the west and east sides and 7.56 um on the north and south sides
for the edge pins. The block has no core ring.

2 Pins
======

Every signal pin is a rectangle 0.20 um wide on the die edge, reaching
0.72 um into the die. The floorplan places the pins, and no later stage
moves them. Rev B's floorplan copies every signal pin of Rev A's final
database, with the same layer, shape and position, so Rev B has exactly
Rev A's pins. Sign-off's frozen check of Rev B compares its pins, their
order and its outline with Rev A's final database.

Positions are pin centres in um from the lower left corner of the die. They
were measured on the floorplan database of Rev A (``2_floorplan.odb``), and
the grid and placement databases of both revisions hold the same pins. The
table gives the pins of each edge.

=====  ====  =============================  ======  =======  =======================  =========================
Edge   Pins  Ports                          Layer   Pitch    Position along the edge  Within
=====  ====  =============================  ======  =======  =======================  =========================
West   118   ``clk_mem``, ``rst_mem_n``,    Metal3  2.10 um  y = 178.08 to 423.78     The bar, y 7.56 to 543.35
             ``l2_*``
East   84    ``net_*``                      Metal3  2.10 um  y = 203.28 to 377.58     The bar above the PRT
                                                                                      halo, y 76.92 to 543.35
North  38    ``clk_ring``, ``rst_ring_n``,  Metal4  2.40 um  x = 664.32 to 753.12     Lane channel 1,
             ``ring_*``, ``scan_*``                                                   x 611.86 to 800.13
South  0     None
=====  ====  =============================  ======  =======  =======================  =========================

The next table gives the groups in their order along each edge, from south
to north on the west and east edges and from west to east on the north
edge. Every bus runs from bit 0 upward in that direction.

=====  ===================  ====  ========================
Edge   Group                Pins  Position along the edge
=====  ===================  ====  ========================
West   ``l2_req_data``      64    y = 178.08 to 310.38
West   ``l2_req_ready``     1     y = 312.48
West   ``l2_req_valid``     1     y = 314.58
West   ``clk_mem``          1     y = 316.68
West   ``rst_mem_n``        1     y = 318.78
West   ``l2_grant_data``    48    y = 320.88 to 419.58
West   ``l2_grant_ready``   1     y = 421.68
West   ``l2_grant_valid``   1     y = 423.78
East   ``net_probe_data``   48    y = 203.28 to 301.98
East   ``net_probe_ready``  1     y = 304.08
East   ``net_probe_valid``  1     y = 306.18
East   ``net_reply_data``   32    y = 308.28 to 373.38
East   ``net_reply_ready``  1     y = 375.48
East   ``net_reply_valid``  1     y = 377.58
North  ``ring_in_data``     8     x = 664.32 to 681.12
North  ``ring_in_valid``    1     x = 683.52
North  ``clk_ring``         1     x = 685.92
North  ``rst_ring_n``       1     x = 688.32
North  ``ring_out_data``    8     x = 690.72 to 707.52
North  ``ring_out_valid``   1     x = 709.92
North  ``scan_en``          1     x = 712.32
North  ``scan_in``          8     x = 714.72 to 731.52
North  ``scan_mode``        1     x = 733.92
North  ``scan_out``         8     x = 736.32 to 753.12
=====  ===================  ====  ========================

The pin table of each revision is generated from its final database by
``flow/pin_table.tcl`` as ``build/handoff/LEVEL/pins.rst``, with a row for
each group and a row for each pin (edge, layer, centre and size). The LEF
of the same build carries the same shapes, which the hand-off check compares
with the database.

3 Timing budgets
================

Every data and valid input is captured in a flop before it drives logic,
except ``ring_in_valid`` and ``ring_in_data``, which pass through logic into
the ``ring_out`` register so that a byte is passed on one ``clk_ring`` cycle
later. Every output comes from a flop. The ready inputs ``l2_grant_ready`` and
``net_probe_ready`` drive only the load enable of an output register and the
pop of a queue beside the pins. No path runs from an input to an output
within one cycle. The block is timed with the external delays in the table,
with a minimum of 0 ns on every port, a driver of ``sg13g2_buf_4`` and a load
of 30 fF. The chip side must meet the same figures.

==========================  ============  =====================  ======================
Ports                       Clock         func, in and out       shift, in and out
==========================  ============  =====================  ======================
``l2_*``                    ``clk_mem``   4.9 ns                 4.9 ns
``net_*``                   ``clk_mem``   3.8 ns                 3.8 ns
``ring_*``                  ``clk_ring``  18 ns                  18 ns
``scan_in``, ``scan_out``   Both          3.75 ns                18 ns
==========================  ============  =====================  ======================

Scan bits 0 to 6 are timed on ``clk_mem`` and bit 7 on ``clk_ring``. The
external delays count from the mean arrival of the clock at the block's
registers, not from its pin. Inside the block the L2 link keeps
7.5 - 4.9 = 2.6 ns for its first and last stages, the network link
7.5 - 3.8 = 3.7 ns, and the ring ports 40 - 18 = 22 ns.

4 Clocks
========

The block has two clocks, which are asynchronous to each other. The table
gives their figures.

=============  ======  ========================  ===========================================
Clock          Period  Pin                       Sinks
=============  ======  ========================  ===========================================
``clk_mem``    7.5 ns  West, y = 316.68 um       Everything but the ring node, 10 SRAMs
``clk_ring``   40 ns   North, x = 685.92 um      Ring node and its synchronizers
=============  ======  ========================  ===========================================

The clock tree of ``clk_mem`` must keep the insertion delay at most 3.0 ns
and the skew within 0.6 ns over all sinks at every corner. The SRAM clock
pins are scheduled up to 0.3 ns early, inside that window. After routing,
the skew stage of the flow moves single sinks within that window to
balance the setup slack of the paths into and out of them. The top must
clock the L2 bank's link registers at the mean arrival of ``clk_mem`` at the
block's registers, at each corner, because the L2 link's external delays
count from it, and it balances the network interface in the same way. The
table gives the tree as measured by ``make measure`` and the mean arrival
given by sign-off, both with the 5% derates and the port driver of the
constraints. The range of the tree in the Liberty models leaves both out.

====================  ==============  ==============  ==============  ==============  ================
Corner                Insertion       Skew            SRAM lead       Mean arrival    Model tree range
====================  ==============  ==============  ==============  ==============  ================
Limit                 3.0 ns          0.6 ns          up to 0.3 ns
``slow_1p08V_125C``   2.803 ns        0.534 ns        0.295 ns        2.618 ns        1.740 to 2.432 ns
``typ_1p20V_25C``     1.774 ns        0.323 ns        0.182 ns        1.635 ns        1.154 to 1.578 ns
``fast_1p32V_m40C``   1.193 ns        0.224 ns        0.118 ns        1.084 ns        0.797 to 1.090 ns
====================  ==============  ==============  ==============  ==============  ================

Each sink's latency is taken midway between its early and late arrival.
Insertion is the latest latency, skew the spread over all sinks with the
SRAM pins included, and the SRAM lead the mean over the registers less the
earliest SRAM pin. The table gives Rev A (final-r32b), whose skew stage
clocked PRT macro 1, which led by 0.315 ns, later through a smaller
driver, and the registers of the failing paths later or earlier on the
routed database. Rev B (final-revb-r23) meets every limit of the table;
its figures, measured and modelled in the same way, are these:

====================  ==============  ==============  ==============  ==============  ================
Rev B, corner         Insertion       Skew            SRAM lead       Mean arrival    Model tree range
====================  ==============  ==============  ==============  ==============  ================
``slow_1p08V_125C``   2.870 ns        0.579 ns        0.257 ns        2.630 ns        1.766 to 2.430 ns
``typ_1p20V_25C``     1.808 ns        0.350 ns        0.148 ns        1.638 ns        1.127 to 1.588 ns
``fast_1p32V_m40C``   1.211 ns        0.260 ns        0.116 ns        1.081 ns        0.763 to 1.094 ns
====================  ==============  ==============  ==============  ==============  ================

In Rev A's models the ``clk_ring`` tree spans 0.380 to 0.477 ns at the
slow corner and 0.176 to 0.224 ns at the fast corner, with a mean arrival
of 0.669 ns at the slow corner (Rev B: 0.399 to 0.458 ns, 0.180 to
0.214 ns and 0.679 ns). The ring ports
have 22 ns inside the block, so ``clk_ring`` needs no balancing beyond
that.

The Liberty model of each corner carries the tree in its arcs, so the
setup, hold and clock-to-output figures at the ports already include the
insertion delay. The tree range is given as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk_mem`` and ``clk_ring``.

5 Resets
========

``rst_mem_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer inside the block,
so it needs no timing relation to either clock. The table gives the use of
each reset, from *Directory slice interface and behaviour*, sections 7
and 8.

=================  ========================================================================
Reset              Use
=================  ========================================================================
``rst_mem_n``      Asserted only together with a reset that invalidates every L1 line of
                   the slice's addresses and empties the L2's and the network's queues
                   toward the slice. That reset must end before the first request.
                   ``l2_req_ready``, ``l2_grant_valid``, ``net_probe_valid`` and
                   ``net_reply_ready`` are low from assertion. After release the slice
                   writes every entry in 256 ``clk_mem`` cycles (1.92 us) and then raises
                   ``l2_req_ready`` and ``net_reply_ready``. A ring request in progress is
                   answered with status 1.
``rst_ring_n``     Resets the ring node alone, and every register keeps its value.
                   ``ring_out_valid`` is low from assertion until one cycle after release.
                   No packet may start before the third rising edge of ``clk_ring`` at
                   which ``rst_ring_n`` is high, because bytes received before it are
                   dropped.
=================  ========================================================================

Each reset must stay asserted for at least 320 ns (8 ``clk_ring`` periods).
The far domain sees each reset through a two-stage synchronizer, so both
clocks must run while a reset is asserted. The figure covers ring clocks
down to 9.4 MHz during bring-up. The resets may be asserted alone or
together, in either order, at any time. In test mode (``scan_mode`` high)
both resets come straight from their pins.

6 Rules on the system
=====================

The slice relies on the chip for the rules in *Directory slice interface and
behaviour*, section 8. They concern the order of grants and probes toward
each core, the order kept by the network, evictions by the cores, the use of
``rst_mem_n`` (section 5), and the ring master. The slice does not check
them. A chip that breaks one can leave a core with a stale line or lose a
ring response.

7 Register ring
===============

The ring carries bytes on ``ring_in_data`` and ``ring_out_data`` with their
valid signals, and is addressed by position. A request carries a hop count,
each node that passes it on lowers the count by one, and the node that
receives it with count 0 takes it. The hop count of a slice is the number of
ring nodes between the ring master and the slice, counted from 0 for the
first node after the master. The block has no address pins, so the four
slices are identical and differ only in their position on the ring.

Each node passes a byte on one ``clk_ring`` cycle later. The ring master
must keep one request outstanding at a time and wait for its response to
come round the ring. A request that meets a slice in reset is answered with
status 1. The registers are 32 bits wide and lie in the ``clk_mem`` domain.
The table summarizes them.

=============  ======================================================  ========
Addresses      Registers                                               Revision
=============  ======================================================  ========
0x00           ID, reads 0x44495231                                    A, B
0x01, 0x02     CONTROL (write-back of corrected entries), STATUS       A, B
0x03 to 0x09   Event counters and last-error logs, cleared by a write  A, B
0x0A, 0x0B     Error injection target and mask                         A, B
0x0C           Count of accepted requests                              A, B
0x10 to 0x17   Background scrubber: control, interval, status,         B
               counters and logs
=============  ======================================================  ========

Software finds a slice by reading the ID register at each hop count, and
tells the revisions apart by SCRUB_INTERVAL, which reads 0 in Rev A. The
packet formats are given in *Directory slice interface and behaviour*,
section 6.1, the registers of both revisions in section 6.2, and those of
the scrubber in section 9.1.

8 Test
======

The block has full scan with eight chains, which are stitched at
placement. The table gives their lengths in flops as the placement of each
revision (``4_place.odb``) reported them. In functional mode ``scan_en`` and
``scan_mode`` must be held low.

=======  ==============  ============  ============  ==============================
Chains   Clock in shift  Rev A flops   Rev B flops   Content
=======  ==============  ============  ============  ==============================
0 to 5   ``clk_mem``     891 each      911 each      ``clk_mem`` domain
6        ``clk_mem``     887           911           ``clk_mem`` domain
7        ``clk_ring``    91            91            Ring node
=======  ==============  ============  ============  ==============================

Both clocks run at 25 MHz (40 ns) in shift mode, with ``scan_en`` and
``scan_mode`` high. Every clock gate's test enable is ``scan_en``: the gates
are open while the chains shift, and in a capture cycle (``scan_en`` low,
``scan_mode`` high) each gate follows its enable, so a gated register whose
enable is low keeps its value. Each
chain stays in one clock domain, so no lockup latch is needed. The SRAMs
are not on the chains, and their BIST ports are tied off.

9 Power
=======

The block has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays. Inside the block the SRAM pins ``VDD!`` and ``VDDARRAY!`` are joined
to ``VDD`` and ``VSS!`` to ``VSS`` by name. The supply pins are the vertical
TopMetal1 straps of the grid, 4 um wide and running the height of the core.
The table gives the grid inside the block.

=========  ====================================  ==================================
Layer      Use                                   Joined to
=========  ====================================  ==================================
Metal1     Rails along the standard-cell rows,   TopMetal1, by via stacks
           0.44 um wide
Metal4     Supply rails of the SRAMs, part of    TopMetal1 over the ways, Metal5
           the macros                            over the PRT macros
Metal5     Three straps across each PRT macro,   Metal4 rails of the PRT, TopMetal1
           4 um wide
TopMetal1  Vertical straps over the whole core,  Metal1 rails, Metal4 rails of the
           4 um wide, the block's supply pins    ways, Metal5 straps
TopMetal2  Nothing in the block, left to the     TopMetal1 straps, by the top
           top's grid
=========  ====================================  ==================================

The grid has 24 ``VDD`` and 23 ``VSS`` straps on TopMetal1, alternating
38.935 um apart, so that each net repeats every 77.87 um. The first ``VDD``
strap is centred at x = 41.680 um and the first ``VSS`` strap at
x = 80.615 um, from the lower left corner of the die. The pitch is one sixth
of the spacing of the way pairs, so every pair sees the straps at the same
places. These figures were measured on the grid database of Rev A
(``3_pdn.odb``), and Rev B's grid is the same, strap for strap.

The quarter turn lays the Metal4 supply rails of each way east-west, under
the TopMetal1 straps, and a strap reaches every rail that it crosses through
a via stack with one row of cuts. A way has two ``VDD`` bands, ``VDD!`` in
the 47 um next to its pin edge and ``VDDARRAY!`` beyond, and the straps are
placed so that a ``VDD`` strap lies over each band of every way. The PRT
macros are not turned, so their Metal4 rails run north-south, beside the
TopMetal1 straps. Three Metal5 straps therefore cross each PRT and are tied
up to every TopMetal1 strap of their net that they meet. They are a ``VDD``
strap in the ``VDDARRAY!`` band, centred 9.45 um above the macro's south
edge, a ``VSS`` strap at 30.0 um and a ``VDD`` strap in the ``VDD!`` band at
48.0 um. Over the logic the Metal1 rails reach TopMetal1 directly, and
Metal5 carries no strap there.

The grid script checks that every Metal4 supply rail of every SRAM takes a
via from the grid, and stops the flow if one does not. In the grid database
of each revision every rail is fed: 40 ``VDD!``, 32 ``VDDARRAY!`` and 40
``VSS!`` rails on each way, and 68, 64 and 68 on each PRT.

Signals of the block use Metal2 to Metal5, and the LEF blocks Metal1 to
TopMetal1 over the whole core. TopMetal2 is left to the top for its grid,
which joins the block's straps from above, and for signals that cross the
block.

The static IR drop of the block must stay within 3% of the supply on each
rail (36 mV at 1.20 V), measured from its TopMetal1 pins. This is the
block's share of the chip's budget, because the drop of the top's grid to
those pins adds to it. Sign-off feeds every TopMetal1 strap along its whole
length, so the drop along the straps between the top's TopMetal2 crossings
is not in the block's figure. The top must keep its own drop to the block's
pins, that part included, within the chip's budget less the block's share
of 3%. Sign-off of final-r32b gives 0.088% (1.05 mV) on ``VDD`` and
0.070% (0.84 mV) on ``VSS``, with a workload power of 70.9 mW at the
typical corner. Rev B's sign-off (final-revb-r23) gives 0.114% (1.37 mV)
on its worst rail, with 72.9 mW.

The top's power budget takes the block's workload power at each corner
from the table below. The figures are ``make power`` on release 1.2's
final databases (runs route-r15 and route-revb-r13) with each corner's
extracted parasitics from sign-off and sign-off's activity of the workload
on the final netlist (13,117 ``clk_mem`` cycles at 7.5 ns). At the typical
corner, which is sign-off's power corner, they read 0.4% above sign-off's
own 90.62 mW and 90.34 mW. The clock network is the tree, its skew stage
buffers and the clock gates, and the registers' figure is their own
internal power with the clock running. Record ``runs/power-r1.rst`` breaks
the typical corner down further.

========  ===================  =======  ===========  =========  ======  ========  =======
Level     Corner               Total    Clock        Registers  Macros  Logic     Leakage
                               (mW)     network      (mW)       (mW)    and       (mW)
                                        (mW)                            buffers
                                                                        (mW)
========  ===================  =======  ===========  =========  ======  ========  =======
Rev A     slow, 1.08 V, 125 C  74.61    23.99        23.25      19.88   7.49      0.068
Rev A     typical, 1.20 V      90.98    30.20        28.19      23.62   8.98      0.015
Rev A     fast, 1.32 V, -40 C  113.87   37.97        33.99      31.18   10.73     0.034
Rev B     slow, 1.08 V, 125 C  74.40    22.99        23.91      19.88   7.62      0.072
Rev B     typical, 1.20 V      90.69    28.94        29.00      23.62   9.13      0.016
Rev B     fast, 1.32 V, -40 C  113.53   36.46        34.97      31.18   10.92     0.036
========  ===================  =======  ===========  =========  ======  ========  =======

The fast corner draws most, because the cells' internal energy per
transition is highest at 1.32 V. The SRAMs' fast view is characterized at
-55 C. These figures are for release 1.2 and have not been made again for
final-r32b and final-revb-r23, whose sign-off workload power at the
typical corner (70.9 and 72.9 mW) is lower; record ``runs/power-r1.rst``
gives the clock tree cells that the main branch changed for power, on an
earlier database.

10 Hand-off views
=================

``make handoff`` builds the views of both revisions from the final database
and GDS of each flow folder (``build/flow`` for Rev A, ``build/flow-revb``
for Rev B), and ``make handoff-dir_slice`` or ``make handoff-dir_slice_revb``
those of one. A level and its flow folder are variables (``HANDOFF_LEVELS``
and, for Rev A, ``HANDOFF_FLOW_dir_slice``). A missing database fails the
target, and so does a GDS older than its database. The views are written to
``build/handoff/LEVEL/``, as listed in the table.

===========================  ===========================================================
File                         Content
===========================  ===========================================================
``LEVEL.gds``                Layout, the flow's GDS
``LEVEL.v``                  Final netlist, scan included, without supply pins
``LEVEL_pg.v``               Final netlist with the supply pins of every cell
``LEVEL.lef``                Abstract: outline, pins as placed, supply straps, and
                             obstructions on Metal1 to TopMetal1 over the core
``LEVEL_CORNER.lib``         Liberty timing model of mode func at ``slow_1p08V_125C``,
                             ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``LEVEL_CORNER.spef``        Parasitics of each corner, scaled from the nominal
                             extraction
``LEVEL_func.sdc``,          Constraints of each mode as read on the final block
``LEVEL_shift.sdc``
``pins.rst``                 Pin table (section 2)
``check.txt``                Result of the hand-off check
===========================  ===========================================================

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's cell and SRAM views and its SPEF loaded, because a session
with several corners gives the fast model the slow corner's clock-to-output.
The model is written from the func constraints without the port driving
cell, the derates and the clock uncertainty, which the top applies itself.
The supply pins appear in it as inputs without arcs. The fast model uses the
kit's SRAM views at 1.32 V and -55 C, the only fast ones, beside the cells
at -40 C.

The kit's extraction rules hold one nominal model, while sign-off times the
slow corner with maximum and the fast corner with minimum RC. Each corner's
SPEF is therefore the nominal extraction with every resistance and every
ground and coupling capacitance scaled by the corner's factor. The factor is
1.07 at ``slow_1p08V_125C`` and 0.93 at ``fast_1p32V_m40C``, and
``typ_1p20V_25C`` keeps the nominal values. The flow extracts its own
routed database with the same factors.

The SDC files are the constraints of the block as written by OpenROAD, with
the port budgets referred to a register clock pin near the mean clock
arrival. They apply to the block's own netlist, for flat timing, not to the
Liberty model.

The hand-off check ends the target. It passes only if every view exists and
reads back, as the table shows, and ``make handoff-check-bad`` passes only
if it rejects a fast model written with the slow corner loaded as well.

===================  ========================================================================
Row                  Passes when
===================  ========================================================================
files                Every view exists and is not empty
netlist              OpenSTA links ``LEVEL.v`` to the kit's cells without a warning
netlist_pg           Yosys reads ``LEVEL_pg.v``, and every cell touches ``VDD`` and ``VSS``
spef/CORNER          OpenSTA reads the SPEF, and every driver with a load is annotated
sdc/MODE             OpenSTA reads the SDC without a warning, and check_setup is clean
liberty/CORNER       OpenSTA reads the model without a warning, with the library name,
                     the netlist's ports and the corner's voltage and temperature
clock_to_output      Every clock-to-output entry falls from slow to typical to fast
lef                  OpenROAD reads the LEF, whose size, pins and supply straps equal the
                     database's, with obstructions over the core up to TopMetal1 and
                     nothing on TopMetal2
gds                  KLayout reads the GDS, with the top cell ``dir_slice`` at the die size
===================  ========================================================================

11 Status
=========

``make handoff-dir_slice`` and ``make handoff-dir_slice_revb`` built the
views of both revisions from final-r32b and final-revb-r23, with no
failing row in the hand-off check on either (14 rows each), and ``make
handoff-dir_slice`` built Rev A's again from final-r34 with none, and ``make
handoff-check-bad`` rejects a fast library written with the slow corner
loaded. Rev A passes the sign-off command (SIGNOFF PASS, setup +0.048 ns,
hold +0.063 ns; final-r32b, and final-r34 again); Rev B fails it on one
clock pin's slew and meets setup (+0.014 ns) and hold (+0.059 ns)
(*Directory slice figures*). The own
checks' listed misses stand, so the design is not signed off, and no
release marks these views.
