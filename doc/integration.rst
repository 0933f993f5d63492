.. ============================================================================
.. integration.rst  Requirements on the chip around the ULSC
.. ============================================================================

==============================================
ULSC uplink synchronization controller: integration
==============================================

1. Placement in the chip
========================

The ULSC is a hard block of one flat level. Its outline and pin positions are given by the floorplan of the
specification, section 7. The estimate stream enters on the west edge, the command stream leaves on the east edge at
channel S3, and the AXI4-Lite, scan, clock and reset pins are on the south edge. Signals use Metal1 to Metal5. The
block's supply pins are its TopMetal1 stripes, and TopMetal2 is free for the chip.

2. Clocks
=========

The chip must deliver the two clocks as the table gives. Both come from one source, and ``axil_clk`` is divided from
it with rising edges aligned to ``core_clk``.

=============== ========== ===================================================================================
Clock port      Period     Requirement
=============== ========== ===================================================================================
core_clk        7.518 ns   133 MHz
axil_clk        15.036 ns  exactly two core_clk periods, rising edges aligned
both            20 ns      in phase from the tester clock in scan shift
=============== ========== ===================================================================================

The rising edges of the two clock ports may differ by at most 0.10 ns in either direction at the block's pins. The
block's constraints already add that skew to the uncertainty of every path between the clocks, and the chip's clock
timing must check it, because no synchronizer protects these paths and a hold failure cannot be cured by a slower
clock.

The block's own clock tree has an insertion delay of at most 3.0 ns at the slow corner, so that the estimator and
the burst builder can balance the paths that they trade with it.

3. Resets
=========

Each reset port is asynchronous and active low. It must stay low for at least 3 periods of its own clock (22.6 ns for
``core_rst_n``, 45.1 ns for ``axil_rst_n``), and the clocks must run during reset. A shorter pulse may be missed. In test
mode (``test_mode`` = 1) the ports reset their domains directly.

4. Port budgets
===============

The block's inputs and outputs are timed against the mean clock arrival at its registers, with the budgets that the
table gives for the chip's side. Each input is driven as by an sg13g2_buf_4 and each output carries 25 fF.

=================== ========== =============== ================
Ports               Clock      Outside, inputs Outside, outputs
=================== ========== =============== ================
s_est_*             core_clk   3.0 ns          3.0 ns
m_cmd_*             core_clk   3.75 ns         3.75 ns
s_axil_*            axil_clk   6.8 ns          6.8 ns
scan_* (func)       core_clk   2.5 ns          2.5 ns
all (shift)         20 ns      8.0 ns          8.0 ns
=================== ========== =============== ================

5. Power
========

Static IR drop inside the block is within 3% of the supply on each rail. This is the block's share, and the chip's
grid down to the block's TopMetal1 pins takes its own share on top.

6. Software
===========

Firmware polls STATUS until CORE_READY before it touches a core address after a core reset. It writes CONTROL only in
an idle gap of the estimate stream, and it enables each user after writing the user's configuration entry.
