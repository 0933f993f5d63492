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
r42 layout, and each timing table names the runs that its figures come from. The production revision keeps the pins, clock tree and registers of the base revision, so its pin
order is the same. Its constraints raise the hold uncertainty to the 60 ps of the specification, section 9, and its
rows in the timing tables come from the SPEF of its own sign-off run (r43).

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

Timed on the SPEF of its own sign-off run (r44), the port groups of the metal revision lie within 0.001 ns of the
production revision's (run r43), with two exceptions. The AXI4-Lite inputs' setup slack at the slow corner falls from
+3.828 to +3.658 ns, because address bit 10 now reaches ``s_axil_rdata[9]`` through the spare inverter and NAND2 of
the IDENT change. At the fast corner the hold slack of ``s_est_tready`` falls from +0.463 to +0.416 ns, against the 60
ps of the production revision's uncertainty. The budget tables of sections 5 to 7 therefore stand for the metal revision too.

11. Compact revision
====================

The compact revision ``ulsc_compact`` carries the production function on a smaller die, for a cost-down variant of the
baseband chip. It is the base's netlist laid out anew under the production revision's constraints, so its function is
that of ``ulsc_prod``, with IDENT revision 0x01 and without the TPC rule of the metal revision. Its ports, port names,
clocks and port sides are the base's, and the clock, reset, budget, power and software requirements of sections 2 to
4, 8 and 9 hold for it unchanged. Every pin stands at a new position. Its floorplan is given in the specification,
section 11. The layout is that of run r45, which sign-off passed in the same run, and its LEF abstract and Liberty views
are written from that layout by ``make views``.

11.1 Outline
------------

The origin is the die's south-west corner, as for the other revisions, and the pin tables measure from the die's
south and west edges. The table gives the compact's outline beside the base's, which the production and metal
revisions share, as the layouts of runs r42 and r45 give them.

======================== =================================== ======================
Outline                  ulsc, ulsc_prod, ulsc_prod_m1 (r42) ulsc_compact (r45)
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
Pins               Edge    Measured from          ulsc, ulsc_prod (r42)     ulsc_compact (r45)
================== ======= ====================== ========================= =========================
s_est_* (172)      west    die's south edge       674.940 to 1,014.300 um   31.500 to 503.580 um
m_cmd_* (18)       east    die's south edge       292.740 to 377.580 um     142.380 to 186.060 um
south pins (136)   south   die's west edge        20.640 to 2,015.520 um    30.240 to 1,372.320 um
s_axil_* (114)     south   die's west edge        1,176.480 to 1,298.400 um 756.000 to 1,062.240 um
axil_clk           south   die's west edge        1,235.040 um              882.720 um
core_clk           south   die's west edge        1,212.000 um              1,006.560 um
================== ======= ====================== ========================= =========================

The order within each edge changes as well, so a neighbour's pin assignment cannot be shifted from the base's tables.
On the west edge ``s_est_tlast``, ``s_est_tvalid`` and ``s_est_tready`` stand north to south in that order at 188.6
to 191.1 um, where the base puts ``s_est_tvalid`` north of the other two. On the east edge ``m_cmd_tready`` is the
southernmost pin and ``m_cmd_tvalid`` the next, as in the base. On the south edge ``scan_in[0]`` to ``scan_in[3]``
stand at the west end and ``scan_in[4]`` to ``scan_in[7]`` at the east end, where the base put two at the west end
and six at the east end. ``core_clk`` stands between the two macro columns, with 19 AXI4-Lite pins east of it, the last
55.68 um away.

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
figures come from the analysis described in section 4, on the layout of run r45 with the SPEF of its sign-off run.
The worst setup and hold slack of the whole block in this analysis, +0.357 and +0.035 ns, are within 0.001 ns of
sign-off's figures of run r45. The tables give the budgets, slack, clock arrival and clock-to-output times of the west, east and
south edges in turn, arranged as in sections 5 to 7.

.. include:: port_budget_compact_west.rst

.. include:: port_budget_compact_east.rst

.. include:: port_budget_compact_south.rst

11.4 Clock arrival
------------------

The compact has a clock tree of its own, so the reference arrivals that the neighbours balance to are new. The table
gives them beside the base's and the production revision's, which are equal.

======== =============== ========================== ======================= =========
Clock    Corner          ulsc, ulsc_prod (r42, r43) ulsc_compact (r45)      Change
======== =============== ========================== ======================= =========
core_clk slow_1p08V_125C 1.809 ns                   1.760 ns                -0.049 ns
core_clk fast_1p32V_m40C 0.803 ns                   0.780 ns                -0.023 ns
axil_clk slow_1p08V_125C 1.797 ns                   1.783 ns                -0.014 ns
axil_clk fast_1p32V_m40C 0.762 ns                   0.758 ns                -0.004 ns
======== =============== ========================== ======================= =========

At the slow corner the ``axil_clk`` reference is now 0.023 ns later than the ``core_clk`` reference, where the base's
is 0.012 ns earlier. The block's own clock-tree check in run r45 measured a ``core_clk`` insertion delay of 1.656 to
2.013 ns over the registers at the slow corner, within the 3.0 ns of section 2, with a skew of 0.357 ns.

11.5 Changes for the neighbours
-------------------------------

Budgets, min delays, port names, sides, clocks and the driver and load of section 4 are unchanged. The slack and
clock-to-output figures move with the new layout. The table lists every slack and clock-to-output figure that differs
from the production revision's (run r43) by more than 0.01 ns, and section 11.4 gives the clock arrivals. The hold
slack of the ``s_axil_*`` outputs (+0.148 ns in the production revision, +0.146 ns here) moves by less.

================ =============== ================= =======================
Ports            Figure          ulsc_prod (r43)   ulsc_compact (r45)
================ =============== ================= =======================
s_est_* inputs   setup slack     +0.815 ns         +0.907 ns
s_est_* inputs   hold slack      +0.141 ns         +0.087 ns
s_est_tready     setup slack     +2.281 ns         +2.671 ns
s_est_tready     hold slack      +0.463 ns         +0.318 ns
s_est_tready     clock-to-output 0.510 to 1.913 ns 0.411 to 1.525 ns
m_cmd_* outputs  setup slack     +0.604 ns         +1.436 ns
m_cmd_* outputs  hold slack      +0.275 ns         +0.164 ns
m_cmd_* outputs  clock-to-output 0.368 to 2.840 ns 0.258 to 2.010 ns
m_cmd_tready     setup slack     +1.568 ns         +1.719 ns
m_cmd_tready     hold slack      +0.252 ns         +0.153 ns
s_axil_* inputs  setup slack     +3.828 ns         +4.543 ns
s_axil_* inputs  hold slack      +0.104 ns         +0.091 ns
s_axil_* outputs setup slack     +7.091 ns         +7.195 ns
s_axil_* outputs clock-to-output 0.181 to 0.959 ns 0.180 to 0.855 ns
================ =============== ================= =======================

The channel estimator connects to pins at the foot of the west edge, 31.5 to 503.6 um from the die's south edge instead
of 674.9 to 1,014.3 um, in the order of the compact's table. It balances its ``core_clk`` tree to the compact's
reference of section 11.4, which is 0.049 ns earlier at the slow corner and 0.023 ns earlier at the fast corner.
``s_est_tready`` changes no earlier than 0.411 ns after that reference, 0.099 ns earlier than in the production
revision, which the estimator's hold check must allow for. It settles by 1.525 ns, within the block's share.

The burst builder connects to pins 142.4 to 186.1 um from the die's south edge instead of 292.7 to 377.6 um, in the
order of the compact's table. The command outputs change no earlier than 0.258 ns after the ``core_clk`` reference and
settle by 2.010 ns, 0.830 ns earlier than in the production revision, and the block keeps +1.436 ns of setup slack on
them.

The OAM master connects to AXI4-Lite pins between 756.0 and 1,062.2 um from the die's west edge instead of 1,176.5 to
1,298.4 um. It balances its ``axil_clk`` tree to a reference 0.014 ns earlier at the slow corner and 0.004 ns earlier at
the fast corner. The outputs change no earlier than 0.180 ns after that reference, 0.001 ns earlier than in the
production revision, which is the figure for the master's hold check, and settle by 0.855 ns instead of 0.959 ns.

The chip's floorplan gives the block a slot of 1,824.48 x 1,311.66 um and routes every signal, clock and reset to the
positions of the compact's tables. ``core_clk`` enters 205.44 um further west than in the base, and the scan inputs
split four and four between the two ends of the south pins. The chip's scan routing must follow that split.

12. 150 MHz speed grade
=======================

The speed grade ``ulsc_150`` carries the production function at 150 MHz, for a variant of the baseband chip that runs
the channel estimator and the burst builder at that clock. Its function, IDENT (revision 0x01), ports, port names,
port sides and pin positions are those of ``ulsc_prod``, and it takes the same slot in the chip. Its floorplan and
clock plan are given in the specification, section 12. The layout is that of run r46, which sign-off passed in the same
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
die is the base's 2,036.64 x 1,462.86 um. The pin-order check holds the routed layout of run r46 to those tables.

12.2 Port budgets
-----------------

The budgets are those of section 4 in nanoseconds, so the block's share of each core period shrinks by 0.852 ns. The
figures come from the analysis of section 4 on the layout of run r46 with the SPEF of its sign-off run. The worst setup
and hold slack of the whole block in this analysis, +0.159 and +0.125 ns, are within 0.003 ns of sign-off's figures of
run r46 (+0.162 and +0.124 ns). The
tables give the budgets, slack, clock arrival and clock-to-output times of the west, east and south edges in turn.

.. include:: port_budget_150_west.rst

.. include:: port_budget_150_east.rst

.. include:: port_budget_150_south.rst

12.3 Clock arrival
------------------

The speed grade's tree is built by the base's scripts with the SRAM clock pins placed earlier (specification,
section 12.4). Its reference arrivals, which the neighbours balance to, are earlier than the base's by 0.130 ns at the
slow corner and 0.055 ns at the fast one. The table gives them.

======== =============== ========================== ================ =========
Clock    Corner          ulsc, ulsc_prod (r42, r43) ulsc_150 (r46)   Change
======== =============== ========================== ================ =========
core_clk slow_1p08V_125C 1.809 ns                   1.679 ns         -0.130 ns
core_clk fast_1p32V_m40C 0.803 ns                   0.748 ns         -0.055 ns
axil_clk slow_1p08V_125C 1.797 ns                   1.658 ns         -0.139 ns
axil_clk fast_1p32V_m40C 0.762 ns                   0.704 ns         -0.058 ns
======== =============== ========================== ================ =========

The block's own clock-tree check on the layout of run r46 measured a ``core_clk`` insertion delay of 1.501 to
1.951 ns over registers and SRAM clock pins at the slow corner, with a skew of 0.451 ns.

12.4 Changes for the neighbours
-------------------------------

Pin positions, budgets in nanoseconds, min delays, port names, sides and the driver and load of section 4 are
unchanged. The clock periods of section 12.1 and the reference arrivals of section 12.3 are new. The table lists the
slack and clock-to-output figures beside the production revision's (run r43).

================ =============== ================= =================
Ports            Figure          ulsc_prod (r43)   ulsc_150 (r46)
================ =============== ================= =================
s_est_* inputs   setup slack     +0.815 ns         +0.747 ns
s_est_* inputs   hold slack      +0.141 ns         +0.219 ns
s_est_tready     setup slack     +2.281 ns         +2.130 ns
s_est_tready     hold slack      +0.463 ns         +0.233 ns
s_est_tready     clock-to-output 0.510 to 1.913 ns 0.324 to 1.219 ns
m_cmd_* outputs  setup slack     +0.604 ns         +0.809 ns
m_cmd_* outputs  hold slack      +0.275 ns         +0.195 ns
m_cmd_* outputs  clock-to-output 0.368 to 2.840 ns 0.287 to 1.848 ns
m_cmd_tready     setup slack     +1.568 ns         +0.925 ns
m_cmd_tready     hold slack      +0.252 ns         +0.246 ns
s_axil_* inputs  setup slack     +3.828 ns         +2.810 ns
s_axil_* inputs  hold slack      +0.104 ns         +0.125 ns
s_axil_* outputs setup slack     +7.091 ns         +5.438 ns
s_axil_* outputs hold slack      +0.148 ns         +0.151 ns
s_axil_* outputs clock-to-output 0.181 to 0.959 ns 0.187 to 0.903 ns
================ =============== ================= =================

The channel estimator and the burst builder keep their connections and their own shares, and must meet them at
6.666 ns. ``s_est_tready`` settles by 1.219 ns after the ``core_clk`` reference and the command outputs by 1.848 ns,
both within the neighbours' 3.0 and 3.75 ns of the 6.666 ns period. The command outputs change no earlier than
0.287 ns after the reference, and ``s_est_tready`` no earlier than 0.324 ns, which the neighbours' hold checks use.
The OAM master sees the AXI4-Lite figures of the table at half the period of the core clock, and the paths between
the two clocks inside the block are timed at one core period of 6.666 ns.

13. Low-power revision
======================

The low-power revision ``ulsc_lp`` carries the production function at 133 MHz for a variant of the baseband chip that
allots the block 16.0 mW on its sustained workload and budgets its idle power. Its function, IDENT (revision 0x01),
ports, port names, sides and pin positions are those of ``ulsc_prod``, and it takes the same slot. Its clock gates,
narrowed loads and clock plan are given in the specification, section 13. The layout is that of run r47, which sign-off
passed in the same run, and its LEF abstract and Liberty views are written from that layout by ``make views``.

13.1 Clocks and pins
--------------------

The clocks, periods and scan mode are those of section 2: ``core_clk`` at 7.518 ns, ``axil_clk`` at exactly two core
periods with rising edges aligned, both at 20 ns from the tester clock in scan shift. Every pin stands where the
base's tables of sections 5.1, 6.1 and 7.1 put it, with the same layer and shape, and the die is the base's 2,036.64 x
1,462.86 um. The pin-order check holds the routed layout of run r47 to those tables.

13.2 Port budgets
-----------------

The budgets are those of section 4. The figures come from the analysis of section 4 on the layout of run r47 with the
SPEF of its sign-off run, whose worst setup and hold slack of the whole block, +0.524 and +0.027 ns, are within 0.002 ns
of sign-off's.

.. include:: port_budget_lp_west.rst

.. include:: port_budget_lp_east.rst

.. include:: port_budget_lp_south.rst

13.3 Clock arrival
------------------

The revision's tree is its own (specification, section 13.7): 95.6% of the registers sit behind 98 gates, and the
reference arrivals that the budgets count from move later than the production revision's, by 0.271 ns at the slow
corner and 0.042 ns at the fast one. The chip's tree must balance the neighbours' clocks to these arrivals.

======== =============== ========================== ================ =========
Clock    Corner          ulsc, ulsc_prod (r42, r43) ulsc_lp (r47)    Change
======== =============== ========================== ================ =========
core_clk slow_1p08V_125C 1.809 ns                   2.080 ns         +0.271 ns
core_clk fast_1p32V_m40C 0.803 ns                   0.845 ns         +0.042 ns
axil_clk slow_1p08V_125C 1.797 ns                   1.976 ns         +0.179 ns
axil_clk fast_1p32V_m40C 0.762 ns                   0.809 ns         +0.047 ns
======== =============== ========================== ================ =========

The block's own clock-tree check on the layout of run r47 measured a ``core_clk`` insertion delay of 2.040 to 2.360 ns
over registers and SRAM clock pins at the slow corner, within the 3.0 ns of section 2, with a skew of 0.320 ns.

13.4 Power for the chip's budget
--------------------------------

The block has one supply pair, VDD and VSS at 1.2 V, on its TopMetal1 pins. The table gives its power at the typical
corner (typ_1p20V_25C) on the bench's workload (sign-off's power, runs r43 and r47, over the whole run of 35,559 core
cycles) and idle (the own check of the specification's section 13.9: both clocks running, the bank clear done, the
last transfer an OAM write to a profile bank, then no traffic, 2,000 core cycles from 300 after the write, on the same
layouts), beside the production revision's. The static IR drop on the workload is 0.056% on VDD and 0.067% on VSS.

===================== ================== ================== ================== ==================
Group                 ulsc_prod workload ulsc_lp workload   ulsc_prod idle     ulsc_lp idle
===================== ================== ================== ================== ==================
sequential            8.837 mW           4.327 mW           6.632 mW           0.850 mW
clock                 6.292 mW           3.229 mW           4.817 mW           2.080 mW
macro                 4.317 mW           1.712 mW           0.563 mW           0.002 mW
combinational         2.146 mW           2.394 mW           0.004 mW           0.004 mW
total                 21.592 mW          11.662 mW          12.016 mW          2.937 mW
VDD current           18.0 mA            9.72 mA            10.0 mA            2.45 mA
===================== ================== ================== ================== ==================

Leakage, 0.010 mW, is inside the groups. The idle figure holds while the clocks run; the block has no clock stop of its
own. Glitch power is not counted: the activity comes from runs without cell delays.

13.5 Changes for the neighbours
-------------------------------

Pin positions, budgets, min delays, port names, sides and the driver and load of section 4 are unchanged. The
reference arrivals of section 13.3 are new. The table lists the slack and clock-to-output figures beside the
production revision's (run r43).

================ =============== ================= =================
Ports            Figure          ulsc_prod (r43)   ulsc_lp (r47)
================ =============== ================= =================
s_est_* inputs   setup slack     +0.815 ns         +1.113 ns
s_est_* inputs   hold slack      +0.141 ns         +0.114 ns
s_est_tready     setup slack     +2.281 ns         +2.437 ns
s_est_tready     hold slack      +0.463 ns         +0.427 ns
s_est_tready     clock-to-output 0.510 to 1.913 ns 0.494 to 1.749 ns
m_cmd_* outputs  setup slack     +0.604 ns         +0.756 ns
m_cmd_* outputs  hold slack      +0.275 ns         +0.386 ns
m_cmd_* outputs  clock-to-output 0.368 to 2.840 ns 0.481 to 2.680 ns
m_cmd_tready     setup slack     +1.568 ns         +1.552 ns
m_cmd_tready     hold slack      +0.252 ns         +0.188 ns
s_axil_* inputs  setup slack     +3.828 ns         +3.871 ns
s_axil_* inputs  hold slack      +0.104 ns         +0.091 ns
s_axil_* outputs setup slack     +7.091 ns         +7.132 ns
s_axil_* outputs hold slack      +0.148 ns         +0.116 ns
s_axil_* outputs clock-to-output 0.181 to 0.959 ns 0.170 to 0.879 ns
================ =============== ================= =================

The ``s_est_tvalid`` input now also drives the enable of two clock gates (specification, section 13.8), within the
same 3.0 ns budget; its setup slack of +1.113 ns is to ``u_est_rx.u_gate_first_user``.

14. 480-user derivative
=======================

The 480-user derivative ``ulsc_480`` carries the production function for 480 users with every bank 512 entries deep
(specification, section 14). Its ports are the base's but for ``s_est_tuser``, which is 10 bits wide, and
``m_cmd_tdata``, which is 24 bits wide with bits 23 to 17 tied low (interface, section 8). The clocks, resets, budgets
and the driver and load of sections 2 to 4 hold for it. The tables of this section come from the routed layout of
sign-off run r48 and that run's SPEF. That run passed every check but the kit's rule TM2.c, which asks TopMetal2 to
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
s_est_* (173)      west    die's south edge       279.300 to 735.420 um
m_cmd_* (26)       east    die's south edge       207.900 to 283.500 um
south pins (136)   south   die's west edge        30.240 to 1,970.400 um
s_axil_* (114)     south   die's west edge        1,322.400 to 1,484.640 um
axil_clk           south   die's west edge        1,392.480 um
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
from the analysis of section 4 on the layout of run r48 with that run's SPEF. Its worst setup and hold slack of the whole
block, +0.442 and +0.035 ns, equal sign-off's on the same layout to the picosecond. The tied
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
Clock    Corner          ulsc, ulsc_prod (r42, r43) ulsc_480 (r48)          Change
======== =============== ========================== ======================= =========
core_clk slow_1p08V_125C 1.809 ns                   1.862 ns                +0.053 ns
core_clk fast_1p32V_m40C 0.803 ns                   0.819 ns                +0.016 ns
axil_clk slow_1p08V_125C 1.797 ns                   1.937 ns                +0.140 ns
axil_clk fast_1p32V_m40C 0.762 ns                   0.821 ns                +0.059 ns
======== =============== ========================== ======================= =========

14.4 Changes for the neighbours
-------------------------------

Budgets, min delays, port names other than the two wider buses, sides and the driver and load of section 4 are
unchanged. The estimator must drive the new ``s_est_tuser`` bit 9, and the burst builder must take the eight new
command bits 16 to 23, of which bits 23 to 17 are constant. The table lists the slack and clock-to-output figures
beside the production revision's (run r43).

================ =============== ================= =======================
Ports            Figure          ulsc_prod (r43)   ulsc_480 (r48)
================ =============== ================= =======================
s_est_* inputs   setup slack     +0.815 ns         +1.112 ns
s_est_* inputs   hold slack      +0.141 ns         +0.133 ns
s_est_tready     setup slack     +2.281 ns         +2.894 ns
s_est_tready     hold slack      +0.463 ns         +0.283 ns
s_est_tready     clock-to-output 0.510 to 1.913 ns 0.377 to 1.297 ns
m_cmd_* outputs  setup slack     +0.604 ns         +0.945 ns
m_cmd_* outputs  hold slack      +0.275 ns         +0.288 ns
m_cmd_* outputs  clock-to-output 0.368 to 2.840 ns 0.383 to 2.496 ns
m_cmd_tready     setup slack     +1.568 ns         +1.742 ns
m_cmd_tready     hold slack      +0.252 ns         +0.208 ns
s_axil_* inputs  setup slack     +3.828 ns         +4.299 ns
s_axil_* inputs  hold slack      +0.104 ns         +0.091 ns
s_axil_* outputs setup slack     +7.091 ns         +7.170 ns
s_axil_* outputs hold slack      +0.148 ns         +0.152 ns
s_axil_* outputs clock-to-output 0.181 to 0.959 ns 0.183 to 0.885 ns
================ =============== ================= =======================

14.5 Hand-off views
-------------------

The views check (``make view-check REVISION=ulsc_480``) passed on the layout of run r48. The LEF abstract matches
the DEF's 337 pins and die, the netlist equals the layout's (fill and decap cells left out of both), and at each of
the three corners the Liberty model's port slacks are within 3.1 ps of the block's on its own SPEF, against a limit of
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
``make ulsc_480-capture-mask`` on the routed netlist of run r48, which also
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

Sign-off's power analysis of run r48 gives 21.568 mW at the typical corner on the derivative's sustained workload
(bench run workload, one beat a cycle), against 21.592 mW for the production revision (run r43). The table splits it by
group; the combinational group holds the leakage of the decap cells in the rows (0.117 mW of leakage in all). Static IR
drop is 1.88 mV (0.157%) on VDD against the limit of 3%, and the chip's share of the drop must allow for it.

============== =========
Group          mW
============== =========
sequential     8.774
clock          6.362
macro          4.387
combinational  2.045
total          21.568
============== =========

14.8 Address map and identification
-----------------------------------

OAM software reaches the derivative's banks through the address map of interface section 8.3, whose bank windows
are 512 entries deep. IDENT reads 0x554C1018, whose REVISION field (bits 15 to 8) of 0x10 tells the derivative from
the released revisions, so that software can select the map before its first access to a bank.
