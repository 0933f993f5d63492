.. ============================================================================
.. integration.rst  Requirements on the chip around the ULSC
.. ============================================================================

===================================================
ULSC uplink synchronization controller: integration
===================================================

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

The figures of sections 5 to 7 come from static timing analysis of the routed layout on the SPEF that sign-off
extracted, in the functional mode with ``scan_en`` and ``test_mode`` held at 0 and with propagated clocks. Setup is
taken at the slow corner with maximum RC and hold at the fast corner with minimum RC. The worst setup and hold slack of
the whole block in this analysis are within 0.002 ns of sign-off's own figures. On output ports the analysis takes the
reference register's early clock arrival for the setup check, where sign-off takes its late arrival, so the setup slack
of an output group here is lower than sign-off's by up to the reference's early-to-late spread.

The tables of sections 5 to 7 are generated from the layout and the timing reports. The pin orders are those of the
r13 layout of release 1.1, whose pins stand where release 1.0 put them, and each timing table names the runs that its
figures come from. The production revision keeps the pins, clock tree and registers of the base revision, so its pin
order is the same. Its constraints raise the hold uncertainty to the 60 ps of the specification, section 9, and its
rows in the timing tables come from the SPEF of its own sign-off run (r14).

5. Channel estimator, west edge
===============================

5.1 Pins
--------

The estimate stream's pins are on the west edge, level with the combiner. The table lists them from north to south,
with the centre of each pin measured from the die's south edge and the pitch to the pin before it.

.. include:: pin_order_west.rst

5.2 Timing
----------

The estimator launches ``s_est_tvalid``, ``s_est_tdata``, ``s_est_tuser`` and ``s_est_tlast`` on ``core_clk``, and
the block launches ``s_est_tready`` back. The estimator's share of each path covers its own clock-to-output or setup
time and the wire to the block's pin. The budgets hold for the driver and load of section 4, so the estimator must
drive each input at least as strongly as that buffer and load ``s_est_tready`` with no more than that capacitance.

The budgets count from the reference arrival, which is the mean ``core_clk`` arrival over the block's registers, so
the estimator balances its own clock tree to that arrival at each corner. An input must not change earlier than the
min delay after the clock edge at the estimator's registers. The hold slack of the table is what the block keeps beyond
that, with the hold uncertainty of each revision's constraints. ``s_est_tready`` changes no earlier than its earliest
clock-to-output, which is the figure for the estimator's own hold check on it.

.. include:: port_budget_west.rst

6. Downlink burst builder, east edge
====================================

6.1 Pins
--------

The command stream's pins are on the east edge at channel S3. The table lists them from north to south, with the centre
of each pin measured from the die's south edge and the pitch to the pin before it.

.. include:: pin_order_east.rst

6.2 Timing
----------

The block launches ``m_cmd_tvalid`` and ``m_cmd_tdata`` on ``core_clk``, and the burst builder launches
``m_cmd_tready`` back. The burst builder's share of each path covers its own setup or clock-to-output time and the
wire from the block's pin. The budgets hold for the driver and load of section 4, so the burst builder must load each
command output with no more than that capacitance and drive ``m_cmd_tready`` at least as strongly as that buffer.

The burst builder balances its clock tree to the block's reference arrival, as the estimator does. The command outputs
change no earlier than their earliest clock-to-output after the reference edge, which is the figure for the burst
builder's hold check, and settle by the latest. ``m_cmd_tready`` must not change earlier than the min delay after the
clock edge.

.. include:: port_budget_east.rst

7. South edge
=============

7.1 Pins
--------

The AXI4-Lite, scan, clock and reset pins are on the south edge, and ``core_clk`` enters at the corridor's x. The table
lists them from west to east, with the centre of each pin measured from the die's west edge and the pitch to the pin
before it.

.. include:: pin_order_south.rst

7.2 AXI4-Lite timing
--------------------

The chip's OAM master and the block trade the AXI4-Lite signals on ``axil_clk``, with the budgets, driver and load of
section 4. The master balances its clock tree to the block's ``axil_clk`` reference arrival.

.. include:: port_budget_south.rst

8. Power
========

Static IR drop inside the block is within 3% of the supply on each rail. This is the block's share, and the chip's
grid down to the block's TopMetal1 pins takes its own share on top.

9. Software
===========

Firmware polls STATUS until CORE_READY before it touches a core address after a core reset. It writes CONTROL only in
an idle gap of the estimate stream, and it enables each user after writing the user's configuration entry.

10. Metal revision
==================

The metal revision ``ulsc_prod_m1`` keeps every cell, pin, macro and the clock tree of ``ulsc_prod`` and changes only
metal and via layers Metal1 to Metal5 (specification, section 10). Its LEF abstract, pin order and constraints are
those of the production revision, and its Liberty views and SPEF are written from its own layout by ``make views``.

For the neighbours the function changes in two places. The burst builder receives TPC down for a user's window
without a path when the user's last window that wrote the state also found none, and the command word keeps its
layout. Firmware reads IDENT revision 0x02 and can tell the rule from it. Firmware that follows TPC_TOTAL must expect it
to step down on such windows.

Timed on the SPEF of its own sign-off run (r15), the port groups of the metal revision lie within 0.001 ns of the
production revision's (run r14), with two exceptions. The AXI4-Lite inputs' setup slack at the slow corner falls from
+4.389 to +4.258 ns, because address bit 12 now reaches ``s_axil_rdata[9]`` through the spare NAND2 of the IDENT
change. At the fast corner the hold slack of ``s_est_tready`` falls from +0.239 to +0.198 ns, against the 60 ps of the
production revision's uncertainty. The budget tables of sections 5 to 7 therefore stand for the metal revision too.
