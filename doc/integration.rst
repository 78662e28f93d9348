=================================
Directory slice integration notes
=================================

The directory slice is a hard block with ten SRAMs, placed four times in the
chip, once for each quarter of the address space. It connects to its L2 bank
on the west edge, to the network on the east edge, and to the register ring
and the scan controller on the north edge. The south edge has no pins. These
notes give what the chip needs to place, connect, time and power the block.
The ports, formats and behaviour are given in *Directory slice interface and
behaviour*, and the design in *Directory slice specification*.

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

The core is planned at about 1720 x 1150 um, long side east-west (estimate,
*Directory slice specification*, section 14.1). The LEF of each revision gives
the final outline.

2 Pins and timing budgets
=========================

Every data and valid input is captured in a flop before it drives logic, and
every output comes from a flop. The ready inputs ``l2_grant_ready`` and
``net_probe_ready`` drive only the load enable of an output register and the
pop of a queue beside the pins. No path runs from an input to an output
within one cycle. The table gives the pins by edge and the external delays
with which the block is timed. The chip side must meet the same figures.

=====  ====  ================================  ============  ===========  ===========  ============
Edge   Pins  Ports                             Clock         Mode         Input delay  Output delay
=====  ====  ================================  ============  ===========  ===========  ============
West   118   ``clk_mem``, ``rst_mem_n``,       ``clk_mem``   func         4.9 ns       4.9 ns
             ``l2_*``
East   84    ``net_*``                         ``clk_mem``   func         3.8 ns       3.8 ns
North  20    ``clk_ring``, ``rst_ring_n``,     ``clk_ring``  func, shift  18 ns        18 ns
             ``ring_*``
North  18    ``scan_*``                        Both          shift        18 ns        18 ns
=====  ====  ================================  ============  ===========  ===========  ============

Inside the block, the L2 link keeps 7.5 - 4.9 = 2.6 ns for its first and
last stages, the network link 7.5 - 3.8 = 3.7 ns, and the ring and scan
ports 40 - 18 = 22 ns. The budgets assume that the top balances the clock
insertion delay of the slice against that of the L2 bank and the network
interface, so that the external delays count from the clock at the flops on
both sides.

3 Clocks
========

The block has two clocks, which are asynchronous to each other. The table
gives their figures.

=============  ======  ============  ===========================================
Clock          Period  Entry         Sinks
=============  ======  ============  ===========================================
``clk_mem``    7.5 ns  West, middle  Everything but the ring node, 10 SRAMs
``clk_ring``   40 ns   North         Ring node and its synchronizers
=============  ======  ============  ===========================================

The clock tree of ``clk_mem`` keeps the insertion delay at most 3.0 ns and
the skew within 0.6 ns over all sinks at every corner. The SRAM clock pins
are scheduled up to 0.3 ns early, inside that window. The top balances the
insertion delay against the L2 bank. The Liberty timing model of each
revision carries the insertion delay measured on the routed block.

4 Resets
========

``rst_mem_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a synchronizer inside the block, so they
need no timing relation to the clocks. Each must stay asserted for at least
320 ns (8 ``clk_ring`` periods), as *Directory slice interface and
behaviour*, section 7, requires. They may be asserted alone or together, in
either order.

After ``rst_mem_n`` is released, the slice initializes its directory in 256
``clk_mem`` cycles (1.92 us) and then raises ``l2_req_ready`` and
``net_reply_ready``. ``rst_mem_n`` may be asserted only under the rule of
section 5. ``rst_ring_n`` alone resets only the ring node, and every
register keeps its value.

In test mode (``scan_mode`` high) both resets come straight from their pins.

5 Rules on the system
=====================

The slice relies on the chip for the rules in *Directory slice interface and
behaviour*, section 8. They concern the order of grants and probes toward
each core, the order kept by the network, evictions by the cores, the use of
``rst_mem_n``, and the ring master. The slice does not check them. A
chip that breaks one can leave a core with a stale line or lose a ring
response.

6 Register ring
===============

The ring is addressed by position. A request carries a hop count, each node
that passes it on lowers the count by one, and the node that receives it
with count 0 takes it. The hop count of a slice is therefore the number of
ring nodes between the ring master and the slice, counted from 0 for the
first node after the master. The block has no address pins, so the four
slices are identical and differ only in their position on the ring.

Each node passes a byte on one ``clk_ring`` cycle later. The ring master
must keep one request outstanding at a time and wait for its response to come
round the ring. A request that meets a slice in reset is answered with status
1. Software can find a slice by reading its ID register (0x44495231) at each
hop count. The packet formats and the register map are given in *Directory
slice interface and behaviour*, section 6.

7 Test
======

The block has full scan with eight chains, listed in the table. In
functional mode ``scan_en`` and ``scan_mode`` must be held low.

=======  ==============  ==============================================
Chains   Clock in shift  Content
=======  ==============  ==============================================
0 to 6   ``clk_mem``     clk_mem domain
7        ``clk_ring``    Ring node
=======  ==============  ==============================================

Both clocks run at 25 MHz (40 ns) in shift mode, with ``scan_en`` and
``scan_mode`` high. The clock gates are open while the chains shift. The
SRAMs are not on the chains, and their BIST ports are tied off.

In run place-r9 the chains held 873 flops each for chains 0 to 5, 870 for
chain 6 and 91 for chain 7. They are stitched by placed location after
global placement, with no lockup latch, since each chain stays in one clock
domain.

8 Power
=======

The block has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays. Its supply pins are the TopMetal1 vertical straps of its grid. The
grid inside the block uses Metal1 rails joined to the TopMetal1 straps, and
Metal5 straps over the SRAMs that join their Metal4 supply pins to
TopMetal1. TopMetal2 is left to the top, for its grid and for signals
that cross the block. Signals of the block stay on Metal1 to Metal5.

The static IR drop of the block stays within 3% of the supply on each rail,
measured from its TopMetal1 pins. The drop of the top grid to those pins adds
to it, so the chip's limit is shared between the two levels. The top must
keep its own drop to the pins within the chip's budget less the share of the
block.

9 Hand-off views
================

Each revision is delivered with the views in the table, built by the
Makefile of the repository from the routed database.

==========================  ==================================================
View                        Content
==========================  ==================================================
GDS                         Layout of the block
Final netlist               Verilog netlist after routing, with scan
LEF                         Outline, pins, blockages and supply pins
Liberty timing model        Timing model of the block at the slow and fast
                            corners
SDC                         Constraints of each mode, ``func`` and ``shift``
SPEF                        Parasitics extracted from the routed block
Note of figures             Area, utilization, timing, IR drop and sign-off
                            result of the revision
==========================  ==================================================

10 Status
=========

The layout figures of the block come from the runs recorded in ``runs/``.
The hand-off views are not yet built, and the figures in these notes that are
marked as estimates have not yet been replaced by measured ones.
