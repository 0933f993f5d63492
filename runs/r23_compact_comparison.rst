.. ============================================================================
.. r23_compact_comparison.rst  Base and compact layouts side by side
.. ============================================================================

==========================================
r23: base and compact layouts compared
==========================================

The base layout of run r13 and the compact layout of run r21 carry the same netlist. The base figures were read
from a sign-off run of the base as main rebuilds it for release 1.2. Its routed DEF equals release 1.1's by content
hash (``make released-defs-check``), and its report gave r13's figures to the last digit. The compact's come from its
sign-off run r22. Region densities are the used share of open sites in the routed layouts (``make check-free-sites``
and ``make compact-routed-floorplan-check``), global-route figures are the router's final congestion report before
detailed routing, and insertion and skew by register are the own clock-tree check on each sign-off SPEF.

1. Outline and placement
========================

The table compares area, utilization and density by region.

==================================== ==================== ====================
Figure                               base (r13)           compact (r21, r22)
==================================== ==================== ====================
die area                             2,979,319 um2        2,393,097 um2
core area                            2,904,094 um2        2,325,732 um2
starting utilization                 52%                  65%
utilization, routed                  54.8%                68.9%
density, channel S1                  50.0%                53.7%
density, channel S2                  56.1%                55.2%
density, channel S3                  48.6%                58.7%
density, west column                 29.2%                44.3%
density, south band                  9.6%                 46.9%
cells                                38,886               40,938
cell area                            608,954 um2          620,804 um2
hold-buffer share                    2.07%                3.71%
spare groups, cells                  58, 986              42, 714
spare reach, farthest logic cell     192.0 um             187.3 um
==================================== ==================== ====================

The regions are not the same shape in the two floorplans: the compact's west column is 188.64 um wide against 387 um,
and its south band lies west of the log bank only. The compact holds 2,052 more cells, mostly the buffers that the
0.8 ns transition limit and the 60 ps hold uncertainty ask for from the first run, where the base meets 1.2 ns and
40 ps. The production revision of the base (run r14) meets the same rules with 90 more cells than r13, because its ECO
repairs only what misses on the base's routed wires.

2. Routing
==========

The table gives the global route's usage by layer, with the same adjustments in both flows, and the routed wire
length by layer.

============ ============== ============== ================ ================
Layer        usage, base    usage, compact wire, base um    wire, compact um
============ ============== ============== ================ ================
Metal1       -              -              59,515           90,448
Metal2       17.61%         13.97%         569,255          580,576
Metal3       24.04%         35.94%         1,100,738        1,182,546
Metal4       16.29%         25.94%         489,169          454,442
Metal5       19.24%         28.52%         721,453          776,063
total        19.42%         27.39%         2,940,130        3,084,075
overflow     0              0              -                -
============ ============== ============== ================ ================

The compact routes 4.9% more wire on a die 19.7% smaller. Its horizontal layers carry the broadcast to both channels
and the partial results back to the peak and first path along channels 1,616 um long, and the first-path and peak
anchors stand in a column half as wide, so more wires turn at the mouths. Usage rose by 8 points overall and by 12 on
Metal3, without overflow.

3. Timing, clock and power
==========================

The table gives sign-off's figures, and the own clock-tree check's by register.

==================================== ==================== ====================
Figure                               base (r13)           compact (r22)
==================================== ==================== ====================
setup slack, slow, 5% OCV            +0.260 ns            +0.148 ns
hold slack, fast                     +0.050 ns (40 ps)    +0.022 ns (60 ps)
worst transition, slow               1.056 ns (1.2 ns)    0.718 ns (0.8 ns)
register insertion, core_clk         1.755 to 2.245 ns    1.696 to 1.973 ns
register skew, core_clk              0.490 ns             0.277 ns
register skew, axil_clk              0.013 ns             0.069 ns
IR drop, VDD and VSS                 0.083%, 0.091%       0.061%, 0.078%
power, workload, typical             21.43 mW             21.35 mW
clock network power                  6.23 mW              6.14 mW
==================================== ==================== ====================

The limits that differ are given in parentheses. The compact's tree is shorter (its trunk runs 1,289 um of core height
against 1,440 um) and its register skew fell to 0.277 ns. Its setup slack is 0.11 ns lower, on the u_peak compare
tree from the far slice of channel S2 (run r22), which the longer horizontal wires lengthen. Power is within 0.4%,
since the switching is the same and the clock tree is about as large.

4. Not compared
===============

The base's own hold and transition figures are taken at its own limits, so its hold and transition rows are not a
like-for-like comparison with the compact; run r14 gives the base under the production rules (+0.279 ns setup,
+0.030 ns hold, worst transition 0.743 ns). Run times were not compared, since the two were run on different build
machines.
