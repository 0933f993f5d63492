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

11. Compact revision
====================

The compact revision ``ulsc_compact`` carries the production function on a smaller die, for a cost-down variant of the
baseband chip. It is the base's netlist laid out anew under the production revision's constraints, so its function is
that of ``ulsc_prod``, with IDENT revision 0x01 and without the TPC rule of the metal revision. Its ports, port names,
clocks and port sides are the base's, and the clock, reset, budget, power and software requirements of sections 2 to
4, 8 and 9 hold for it unchanged. Every pin stands at a new position. Its floorplan is given in the specification,
section 11. The layout is that of run r21, which sign-off passed in run r22, and its LEF abstract and Liberty views are
written from that layout by ``make views``.

11.1 Outline
------------

The origin is the die's south-west corner, as for the other revisions, and the pin tables measure from the die's
south and west edges. The table gives the compact's outline beside the base's, which the production and metal
revisions share, as the layouts of runs r13 and r21 give them.

======================== =================================== ======================
Outline                  ulsc, ulsc_prod, ulsc_prod_m1 (r13) ulsc_compact (r21)
======================== =================================== ======================
die                      2,036.64 x 1,462.86 um              1,824.48 x 1,311.66 um
die area                 2,979,319 um2                       2,393,097 um2
core                     2,016.48 x 1,440.18 um              1,804.32 x 1,288.98 um
core's south-west corner (10.08, 11.34) um                   (10.08, 11.34) um
======================== =================================== ======================

The core is 1.4:1 and was sized for a starting utilization of 65%. The chip's slot for the block shrinks by 212.16 um
in x and 151.20 um in y, or 19.7% of its area. As in section 1, signals use Metal1 to Metal5 and TopMetal2 is free for
the chip. The supply pins are 24 TopMetal1 stripe pairs at a 75.6 um pitch, against 26 pairs in the base.

11.2 Pin order
--------------

The compact's pins keep the base's edges and layers: Metal3 at a pitch of at least 0.84 um on the west and east edges,
and Metal2 at a pitch of at least 0.96 um on the south edge. The table gives the span of each group in both layouts.

================== ======= ====================== ========================= =========================
Pins               Edge    Measured from          ulsc, ulsc_prod (r13)     ulsc_compact (r21)
================== ======= ====================== ========================= =========================
s_est_* (172)      west    die's south edge       674.940 to 1,018.500 um   39.060 to 503.580 um
m_cmd_* (18)       east    die's south edge       292.740 to 371.700 um     149.100 to 217.980 um
south pins (136)   south   die's west edge        20.640 to 2,015.520 um    30.240 to 1,372.320 um
s_axil_* (114)     south   die's west edge        1,139.040 to 1,264.800 um 650.400 to 921.120 um
axil_clk           south   die's west edge        1,196.640 um              781.920 um
core_clk           south   die's west edge        1,212.000 um              1,006.560 um
================== ======= ====================== ========================= =========================

The order within each edge changes as well, so a neighbour's pin assignment cannot be shifted from the base's tables.
On the west edge ``s_est_tlast``, ``s_est_tready`` and ``s_est_tvalid`` now stand north to south in that order at
224.7 to 227.2 um. On the east edge ``m_cmd_tvalid`` is the southernmost pin and ``m_cmd_tready`` the fifth from the
south. On the south edge ``scan_in[0]`` to ``scan_in[3]`` stand at the west end and ``scan_in[4]`` to ``scan_in[7]``
at the east end, where the base put two at the west end and six at the east end. ``core_clk`` stands between the two
macro columns, 85.44 um east of the last AXI4-Lite pin.

The table lists the west edge pins from north to south, with the centre of each pin measured from the die's south edge
and the pitch to the pin before it.

.. include:: pin_order_compact_west.rst

The table lists the east edge pins from north to south, measured in the same way.

.. include:: pin_order_compact_east.rst

The table lists the south edge pins from west to east, with the centre of each pin measured from the die's west edge.

.. include:: pin_order_compact_south.rst

11.3 Port budgets
-----------------

The compact's budgets are those of section 4, with the 60 ps hold uncertainty of the production constraints. Its
figures come from the analysis described in section 4, on the layout of run r21 with the SPEF of its sign-off run
(r22). The worst setup and hold slack of the whole block in this analysis, +0.148 and +0.022 ns, equal sign-off's
figures of run r22. The tables give the budgets, slack, clock arrival and clock-to-output times of the west, east and
south edges in turn, arranged as in sections 5 to 7.

.. include:: port_budget_compact_west.rst

.. include:: port_budget_compact_east.rst

.. include:: port_budget_compact_south.rst

11.4 Clock arrival
------------------

The compact has a clock tree of its own, so the reference arrivals that the neighbours balance to are new. The table
gives them beside the base's and the production revision's, which are equal.

======== =============== ========================== ======================= =========
Clock    Corner          ulsc, ulsc_prod (r13, r14) ulsc_compact (r21, r22) Change
======== =============== ========================== ======================= =========
core_clk slow_1p08V_125C 1.854 ns                   1.764 ns                -0.090 ns
core_clk fast_1p32V_m40C 0.818 ns                   0.788 ns                -0.030 ns
axil_clk slow_1p08V_125C 1.909 ns                   1.740 ns                -0.169 ns
axil_clk fast_1p32V_m40C 0.810 ns                   0.737 ns                -0.073 ns
======== =============== ========================== ======================= =========

At the slow corner the ``axil_clk`` reference is now 0.024 ns earlier than the ``core_clk`` reference, where the base's
was 0.055 ns later. The block's own clock-tree check in run r22 measured a ``core_clk`` insertion delay of 1.696 to
1.973 ns over the registers at the slow corner, within the 3.0 ns of section 2, with a skew of 0.277 ns.

11.5 Changes for the neighbours
-------------------------------

Budgets, min delays, port names, sides, clocks and the driver and load of section 4 are unchanged. The slack and
clock-to-output figures move with the new layout. The table lists every slack and clock-to-output figure that differs
from the production revision's (run r14) by more than 0.01 ns, and section 11.4 gives the clock arrivals. The hold
slack of the ``s_est_*`` inputs (+0.071 ns in the production revision, +0.073 ns here), of ``m_cmd_tready`` (+0.216 ns
in both) and of the ``s_axil_*`` outputs (+0.156 and +0.147 ns) moves by less.

================ =============== ================= =======================
Ports            Figure          ulsc_prod (r14)   ulsc_compact (r21, r22)
================ =============== ================= =======================
s_est_* inputs   setup slack     +0.990 ns         +1.397 ns
s_est_tready     setup slack     +3.003 ns         +2.490 ns
s_est_tready     hold slack      +0.239 ns         +0.360 ns
s_est_tready     clock-to-output 0.292 to 1.189 ns 0.453 to 1.706 ns
m_cmd_* outputs  setup slack     +1.176 ns         +1.078 ns
m_cmd_* outputs  hold slack      +0.194 ns         +0.347 ns
m_cmd_* outputs  clock-to-output 0.288 to 2.266 ns 0.440 to 2.443 ns
m_cmd_tready     setup slack     +1.610 ns         +1.878 ns
s_axil_* inputs  setup slack     +4.389 ns         +3.853 ns
s_axil_* inputs  hold slack      +0.073 ns         +0.101 ns
s_axil_* outputs setup slack     +7.185 ns         +6.673 ns
s_axil_* outputs clock-to-output 0.187 to 0.884 ns 0.183 to 1.384 ns
================ =============== ================= =======================

The channel estimator connects to pins at the foot of the west edge, 39.1 to 503.6 um from the die's south edge instead
of 674.9 to 1,018.5 um, in the order of the compact's table. It balances its ``core_clk`` tree to the compact's
reference of section 11.4, which is 0.090 ns earlier at the slow corner and 0.030 ns earlier at the fast corner.
``s_est_tready`` changes no earlier than 0.453 ns after that reference, later than in the base, which eases the
estimator's hold check. It settles by 1.706 ns, within the block's share.

The burst builder connects to pins 149.1 to 218.0 um from the die's south edge instead of 292.7 to 371.7 um, in the
order of the compact's table. The command outputs change no earlier than 0.440 ns after the ``core_clk`` reference and
settle by 2.443 ns, 0.177 ns later than in the production revision, and the block keeps +1.078 ns of setup slack on
them.

The OAM master connects to AXI4-Lite pins between 650.4 and 921.1 um from the die's west edge instead of 1,139.0 to
1,264.8 um. It balances its ``axil_clk`` tree to a reference 0.169 ns earlier at the slow corner and 0.073 ns earlier at
the fast corner. The outputs change no earlier than 0.183 ns after that reference, 0.004 ns earlier than in the
production revision, which is the figure for the master's hold check, and settle by 1.384 ns instead of 0.884 ns.

The chip's floorplan gives the block a slot of 1,824.48 x 1,311.66 um and routes every signal, clock and reset to the
positions of the compact's tables. ``core_clk`` enters 205.44 um further west than in the base, and the scan inputs
split four and four between the two ends of the south pins. The chip's scan routing must follow that split.

12. 150 MHz speed grade
=======================

The speed grade ``ulsc_150`` carries the production function at 150 MHz, for a variant of the baseband chip that runs
the channel estimator and the burst builder at that clock. Its function, IDENT (revision 0x01), ports, port names,
port sides and pin positions are those of ``ulsc_prod``, and it takes the same slot in the chip. Its floorplan and
clock plan are given in the specification, section 12. The layout is that of run r26, which sign-off passed in the same
run, and its LEF abstract and Liberty views are written from that layout by ``make views``.

12.1 Clocks and pins
--------------------

The chip must deliver the clocks as the table gives. The other clock requirements of section 2 hold unchanged,
including the 0.10 ns between the two clock ports and the 3.0 ns limit on the block's insertion delay.

=============== ========== ===================================================================================
Clock port      Period     Requirement
=============== ========== ===================================================================================
core_clk        6.666 ns   150 MHz
axil_clk        13.332 ns  exactly two core_clk periods, rising edges aligned
both            20 ns      in phase from the tester clock in scan shift
=============== ========== ===================================================================================

Every pin stands where the base's tables of sections 5.1, 6.1 and 7.1 put it, with the same layer and shape, and the
die is the base's 2,036.64 x 1,462.86 um. The pin-order check holds the routed layout of run r26 to those tables.

12.2 Port budgets
-----------------

The budgets are those of section 4 in nanoseconds, so the block's share of each core period shrinks by 0.852 ns. The
figures come from the analysis of section 4 on the layout of run r26 with the SPEF of its sign-off run. The worst setup
and hold slack of the whole block in this analysis, +0.137 and +0.114 ns, equal sign-off's figures of run r26. The
tables give the budgets, slack, clock arrival and clock-to-output times of the west, east and south edges in turn.

.. include:: port_budget_150_west.rst

.. include:: port_budget_150_east.rst

.. include:: port_budget_150_south.rst

12.3 Clock arrival
------------------

The speed grade's tree is built by the base's scripts with the SRAM clock pins placed earlier (specification,
section 12.4), and the reference arrivals that the neighbours balance to stay within 2 ps of the base's. The table
gives them.

======== =============== ========================== ================ =========
Clock    Corner          ulsc, ulsc_prod (r13, r14) ulsc_150 (r26)   Change
======== =============== ========================== ================ =========
core_clk slow_1p08V_125C 1.854 ns                   1.852 ns         -0.002 ns
core_clk fast_1p32V_m40C 0.818 ns                   0.818 ns         0.000 ns
axil_clk slow_1p08V_125C 1.909 ns                   1.911 ns         +0.002 ns
axil_clk fast_1p32V_m40C 0.810 ns                   0.810 ns         0.000 ns
======== =============== ========================== ================ =========

The block's own clock-tree check on the layout of run r26 measured a ``core_clk`` insertion delay of 1.751 to
2.170 ns over registers and SRAM clock pins at the slow corner, with a skew of 0.419 ns.

12.4 Changes for the neighbours
-------------------------------

Pin positions, budgets in nanoseconds, min delays, port names, sides and the driver and load of section 4 are
unchanged, and the reference arrivals move by at most 2 ps. The clock periods of section 12.1 are new. The table
lists the slack and clock-to-output figures beside the production revision's (run r14).

================ =============== ================= =================
Ports            Figure          ulsc_prod (r14)   ulsc_150 (r26)
================ =============== ================= =================
s_est_* inputs   setup slack     +0.990 ns         +0.678 ns
s_est_* inputs   hold slack      +0.071 ns         +0.134 ns
s_est_tready     setup slack     +3.003 ns         +1.580 ns
s_est_tready     clock-to-output 0.292 to 1.189 ns 0.493 to 1.760 ns
m_cmd_* outputs  setup slack     +1.176 ns         +0.575 ns
m_cmd_* outputs  hold slack      +0.194 ns         +0.206 ns
m_cmd_* outputs  clock-to-output 0.288 to 2.266 ns 0.301 to 2.014 ns
m_cmd_tready     setup slack     +1.610 ns         +0.779 ns
m_cmd_tready     hold slack      +0.216 ns         +0.177 ns
s_axil_* inputs  setup slack     +4.389 ns         +2.831 ns
s_axil_* inputs  hold slack      +0.073 ns         +0.114 ns
s_axil_* outputs setup slack     +7.185 ns         +5.469 ns
s_axil_* outputs clock-to-output 0.187 to 0.884 ns 0.182 to 0.885 ns
================ =============== ================= =================

The channel estimator and the burst builder keep their connections and their own shares, and must meet them at
6.666 ns. ``s_est_tready`` settles by 1.760 ns after the ``core_clk`` reference and the command outputs by 2.014 ns,
both within the neighbours' 3.0 and 3.75 ns of the 6.666 ns period. The command outputs change no earlier than
0.301 ns after the reference, and ``s_est_tready`` no earlier than 0.493 ns, which the neighbours' hold checks use.
The OAM master sees the same AXI4-Lite figures as before at half the period of the core clock, and the paths between
the two clocks inside the block are timed at one core period of 6.666 ns.

13. Low-power revision
======================

The low-power revision ``ulsc_lp`` carries the production function at 133 MHz for a variant of the baseband chip that
allots the block 16.0 mW on its sustained workload and budgets its idle power. Its function, IDENT (revision 0x01),
ports, port names, sides and pin positions are those of ``ulsc_prod``, and it takes the same slot. Its clock gates,
narrowed loads and clock plan are given in the specification, section 13. The layout is that of run r31, which sign-off
passed in the same run, and its LEF abstract and Liberty views are written from that layout by ``make views``.

13.1 Clocks and pins
--------------------

The clocks, periods and scan mode are those of section 2: ``core_clk`` at 7.518 ns, ``axil_clk`` at exactly two core
periods with rising edges aligned, both at 20 ns from the tester clock in scan shift. Every pin stands where the
base's tables of sections 5.1, 6.1 and 7.1 put it, with the same layer and shape, and the die is the base's 2,036.64 x
1,462.86 um. The pin-order check holds the routed layout of run r31 to those tables.

13.2 Port budgets
-----------------

The budgets are those of section 4. The figures come from the analysis of section 4 on the layout of run r31 with the
SPEF of its sign-off run, whose worst setup and hold slack of the whole block, +0.294 and +0.124 ns, equal sign-off's.

.. include:: port_budget_lp_west.rst

.. include:: port_budget_lp_east.rst

.. include:: port_budget_lp_south.rst

13.3 Clock arrival
------------------

The revision's tree is its own (specification, section 13.7): 95.6% of the registers sit behind 98 gates, and the
reference arrivals that the budgets count from move later than the production revision's, by 0.200 ns at the slow
corner and 0.017 ns at the fast one. The chip's tree must balance the neighbours' clocks to these arrivals.

======== =============== ========================== ================ =========
Clock    Corner          ulsc, ulsc_prod (r13, r14) ulsc_lp (r31)    Change
======== =============== ========================== ================ =========
core_clk slow_1p08V_125C 1.854 ns                   2.054 ns         +0.200 ns
core_clk fast_1p32V_m40C 0.818 ns                   0.835 ns         +0.017 ns
axil_clk slow_1p08V_125C 1.909 ns                   1.972 ns         +0.063 ns
axil_clk fast_1p32V_m40C 0.810 ns                   0.800 ns         -0.010 ns
======== =============== ========================== ================ =========

The block's own clock-tree check on the layout of run r31 measured a ``core_clk`` insertion delay of 1.952 to 2.402 ns
over registers and SRAM clock pins at the slow corner, within the 3.0 ns of section 2, with a skew of 0.450 ns.

13.4 Power for the chip's budget
--------------------------------

The block has one supply pair, VDD and VSS at 1.2 V, on its TopMetal1 pins. The table gives its power at the typical
corner (typ_1p20V_25C) on the bench's workload (sign-off's power, run r31, over the whole run of 35,559 core cycles)
and idle (the own check of the specification's section 13.9: both clocks running, the bank clear done, the last
transfer an OAM write to a profile bank, then no traffic, 2,000 core cycles from 300 after the write), beside the
production revision's. The static IR drop on the workload is 0.091% on VDD and 0.084% on VSS.

===================== ================== ================== ================== ==================
Group                 ulsc_prod workload ulsc_lp workload   ulsc_prod idle     ulsc_lp idle
===================== ================== ================== ================== ==================
sequential            8.821 mW           4.325 mW           6.637 mW           0.853 mW
clock                 6.230 mW           3.494 mW           4.756 mW           1.992 mW
macro                 4.317 mW           1.712 mW           0.563 mW           0.002 mW
combinational         2.066 mW           2.556 mW           0.004 mW           0.005 mW
total                 21.434 mW          12.087 mW          11.959 mW          2.852 mW
VDD current           17.9 mA            10.1 mA            9.97 mA            2.38 mA
===================== ================== ================== ================== ==================

Leakage, 0.010 mW, is inside the groups. The idle figure holds while the clocks run; the block has no clock stop of its
own. Glitch power is not counted: the activity comes from runs without cell delays.

13.5 Changes for the neighbours
-------------------------------

Pin positions, budgets, min delays, port names, sides and the driver and load of section 4 are unchanged. The
reference arrivals of section 13.3 are new. The table lists the slack and clock-to-output figures beside the
production revision's (run r14).

================ =============== ================= =================
Ports            Figure          ulsc_prod (r14)   ulsc_lp (r31)
================ =============== ================= =================
s_est_* inputs   setup slack     +0.990 ns         +1.182 ns
s_est_* inputs   hold slack      +0.071 ns         +0.195 ns
s_est_tready     setup slack     +3.003 ns         +2.688 ns
m_cmd_* outputs  setup slack     +1.176 ns         +1.024 ns
m_cmd_* outputs  hold slack      +0.194 ns         +0.270 ns
m_cmd_* outputs  clock-to-output 0.288 to 2.266 ns 0.365 to 2.412 ns
m_cmd_tready     setup slack     +1.610 ns         +1.506 ns
m_cmd_tready     hold slack      +0.216 ns         +0.238 ns
s_axil_* inputs  setup slack     +4.389 ns         +4.362 ns
s_axil_* inputs  hold slack      +0.073 ns         +0.131 ns
s_axil_* outputs setup slack     +7.185 ns         +7.112 ns
================ =============== ================= =================

The ``s_est_tvalid`` input now also drives the enable of two clock gates (specification, section 13.8), within the
same 3.0 ns budget; its setup slack of +1.182 ns is to ``u_est_rx.u_gate_first_user``.

14. 480-user derivative
=======================

The 480-user derivative ``ulsc_480`` carries the production function for 480 users with every bank 512 entries deep
(specification, section 14). Its ports are the base's but for ``s_est_tuser``, which is 10 bits wide, and
``m_cmd_tdata``, which is 24 bits wide with bits 23 to 17 tied low (interface, section 8). The clocks, resets, budgets
and the driver and load of sections 2 to 4 hold for it. The tables of this section come from the routed layout of
sign-off run r40 and that run's SPEF. That run passed every check but the kit's rule TM2.c, which asks TopMetal2 to
cover 25% of the die; TopMetal2 is the chip's, so the block draws none, and the rule stays open as one that no block
can meet (specification, section 14.14). The derivative is therefore not signed off. Its GDS holds Activ, Metal1 to
Metal5 and TopMetal1 filler, which the database, the DEF and the SPEF do not. Its LEF abstract, Liberty views,
netlists, SPEF and constraints are written from the same layout by ``make views``.

14.1 Outline and pins
---------------------

The die is 2,422.56 x 1,738.80 um (4,212,347 um2) with a core of 2,402.40 x 1,716.12 um, and the origin is the die's
south-west corner. Signals use Metal1 to Metal5 as in section 1. The pins keep the base's edges and layers: Metal3 at a
pitch of at least 0.84 um on the west and east edges, and Metal2 at a pitch of at least 0.96 um on the south edge. The
wider ports move every pin from the base's and the compact's positions. The table gives the span of each group.

================== ======= ====================== =========================
Pins               Edge    Measured from          ulsc_480
================== ======= ====================== =========================
s_est_* (173)      west    die's south edge       251.580 to 735.420 um
m_cmd_* (26)       east    die's south edge       207.900 to 286.860 um
south pins (136)   south   die's west edge        30.240 to 1,970.400 um
s_axil_* (114)     south   die's west edge        1,304.160 to 1,467.360 um
axil_clk           south   die's west edge        1,376.160 um
core_clk           south   die's west edge        1,597.440 um
================== ======= ====================== =========================

The table lists the west edge pins from north to south, with the centre of each pin measured from the die's south edge
and the pitch to the pin before it.

.. include:: pin_order_480_west.rst

The table lists the east edge pins from north to south, measured in the same way.

.. include:: pin_order_480_east.rst

The table lists the south edge pins from west to east, with the centre of each pin measured from the die's west edge.

.. include:: pin_order_480_south.rst

14.2 Port budgets
-----------------

The budgets are those of section 4, with the 60 ps hold uncertainty of the production constraints. The figures come
from the analysis of section 4 on the layout of run r40 with that run's SPEF. Its worst setup and hold slack of the whole
block, +0.513 and +0.122 ns, are within 0.001 ns of sign-off's +0.513 and +0.121 ns on the same layout. The tied
command bits 23 to 17 have no timing path, in the tables and in the Liberty views alike. The tables give the budgets,
slack, clock arrival and clock-to-output times of the west, east and south edges in turn.

.. include:: port_budget_480_west.rst

.. include:: port_budget_480_east.rst

.. include:: port_budget_480_south.rst

14.3 Clock arrival
------------------

The derivative has a clock tree of its own. The table gives the reference arrivals that the neighbours balance to,
beside the production revision's.

======== =============== ========================== ======================= =========
Clock    Corner          ulsc, ulsc_prod (r13, r14) ulsc_480 (r40)       Change
======== =============== ========================== ======================= =========
core_clk slow_1p08V_125C 1.854 ns                   1.821 ns                -0.033 ns
core_clk fast_1p32V_m40C 0.818 ns                   0.800 ns                -0.018 ns
axil_clk slow_1p08V_125C 1.909 ns                   1.899 ns                -0.010 ns
axil_clk fast_1p32V_m40C 0.810 ns                   0.808 ns                -0.002 ns
======== =============== ========================== ======================= =========

14.4 Changes for the neighbours
-------------------------------

Budgets, min delays, port names other than the two wider buses, sides and the driver and load of section 4 are
unchanged. The estimator must drive the new ``s_est_tuser`` bit 9, and the burst builder must take the eight new
command bits 16 to 23, of which bits 23 to 17 are constant. The table lists the slack and clock-to-output figures
beside the production revision's (run r14).

================ =============== ================= =======================
Ports            Figure          ulsc_prod (r14)   ulsc_480 (r40)
================ =============== ================= =======================
s_est_* inputs   setup slack     +0.990 ns         +1.291 ns
s_est_* inputs   hold slack      +0.071 ns         +0.172 ns
s_est_tready     setup slack     +3.003 ns         +2.637 ns
s_est_tready     clock-to-output 0.292 to 1.189 ns 0.408 to 1.556 ns
m_cmd_* outputs  setup slack     +1.176 ns         +1.408 ns
m_cmd_* outputs  hold slack      +0.194 ns         +0.200 ns
m_cmd_* outputs  clock-to-output 0.288 to 2.266 ns 0.294 to 2.035 ns
m_cmd_tready     setup slack     +1.610 ns         +1.339 ns
m_cmd_tready     hold slack      +0.216 ns         +0.242 ns
s_axil_* inputs  setup slack     +4.389 ns         +3.998 ns
s_axil_* inputs  hold slack      +0.073 ns         +0.122 ns
s_axil_* outputs setup slack     +7.185 ns         +7.183 ns
s_axil_* outputs clock-to-output 0.187 to 0.884 ns 0.175 to 0.873 ns
================ =============== ================= =======================

14.5 Hand-off views
-------------------

The views check (``make view-check REVISION=ulsc_480``) passed on the layout of run r40. The LEF abstract matches
the DEF's 337 pins and die, the netlist equals the layout's (fill and decap cells left out of both), and at each of
the three corners the Liberty model's port slacks are within 2.8 ps of the block's on its own SPEF, against a limit of
15 ps. The GDS view is the filled one, so it holds the filler shapes that the DEF and the database do not. The two-cycle bank read of the
derivative's constraints names the banks' clock pins, so the model is written with it, and the check times the model
without its three lines. Those paths start and end inside the block, and the block's data ports keep the same slacks
without them.

14.6 Scan capture
-----------------

The derivative reads its banks over two core cycles, and its constraints time every path from a bank's clock pin that
way in the functional mode, in which scan capture is timed. A bank may be read at the last shift edge, so a register
that loads from a bank at the capture pulse takes a word that has not settled, and the banks are not scanned. The
chip's test patterns must therefore mask at unload every register that a bank's DOUT pins reach. The table gives them
by the names of the routed netlist, where synthesis appends the register kind after a ``$``. The counts are those of
``make ulsc_480-capture-mask`` on the routed netlist of run r40, which also
finds that no other register, port or macro is reached. The synthesized netlist gives the same counts.

================================================================ =========
Register pattern                                                 Registers
================================================================ =========
``u_loop.target[*]``                                                     7
``u_loop.enable``                                                        1
``u_loop.sir_target[*]``                                                 8
``u_loop.sir_floor[*]``                                                  8
``u_loop.ss_step[*]``                                                    3
``u_loop.ss_period[*]``                                                  4
``u_loop.restart``                                                       1
``u_loop.acc_word[*]``                                                  12
``u_loop.count_word[*]``                                                 4
``u_loop.ss_total_word[*]``                                              8
``u_loop.tpc_total_word[*]``                                             8
``u_loop.window_count_word[*]``                                          8
``u_loop.config_oam_data[*]``                                           64
``u_loop.state_oam_data[*]``                                            64
``u_oam.log_oam_data[*]``                                               32
``u_profile.g_slice[*].u_slice.oam_entry[*]``                          512
``u_profile.g_slice[*].u_slice.g_lane[*].g_live.old_value[*]``         384
all                                                                  1,128
================================================================ =========

A register whose load enable is low in the capture cycle keeps its shifted value, so a pattern generator that treats
the banks' DOUT pins as unknown masks each register only in the patterns that load it. A generator that models the
banks as memories must mask them all the same. A capture with two pulses of the functional clock does not make these
registers safe by itself, because their load enables are scan registers that the shift sets independently of the
banks' enables. The registers can be observed at the second pulse only in patterns that keep their bank disabled at
the first pulse, and then only where the generator models the bank's contents (specification, section 14.13).

14.7 Power
----------

Sign-off's power analysis of run r40 gives 21.615 mW at the typical corner on the derivative's sustained workload
(bench run workload, one beat a cycle), against 21.434 mW for the production revision (run r14). The table splits it by
group; the combinational group holds the 0.103 mW of leakage of the decap cells in the rows. Static IR drop is 1.98 mV
(0.165%) on VDD against the limit of 3%, and the chip's share of the drop must allow for it.

============== =========
Group          mW
============== =========
sequential     8.800
clock          6.366
macro          4.386
combinational  2.063
total          21.615
============== =========

14.8 Address map and identification
-----------------------------------

OAM software reaches the derivative's banks through the address map of interface section 8.3, whose bank windows
are 512 entries deep. IDENT reads 0x554C1018, whose REVISION field (bits 15 to 8) of 0x10 tells the derivative from
the released revisions, so that software can select the map before its first access to a bank.
