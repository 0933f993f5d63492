.. ============================================================================
.. r27_speed_comparison.rst  Production revision and speed grade side by side
.. ============================================================================

=================================================
r27: production revision and speed grade compared
=================================================

The production revision of run r14 and the speed grade of run r26 carry the same RTL and the same rules (60 ps of hold
uncertainty, 0.8 ns on core nets), at 7.518 ns and 6.666 ns. The production figures come from r14's record and from
a routing-only sign-off run on the production layout as main rebuilds it (its routed DEF equals release 1.2's by content
hash). The global-route figures of the production revision are the base's (run r13), since its ECO reroutes only the
nets that it touched. The speed grade's come from r26. The path classes are timed at 6.666 ns on each revision's
globally routed layout (runs r25 and r26).

1. Path classes at 6.666 ns
===========================

The table gives the worst slack of each class at 6.666 ns. The base's globally routed layout stands for the production
revision, whose ECO changed 144 cells on it.

================================= =================== ===================
Path class                        ulsc, ulsc_prod     ulsc_150
================================= =================== ===================
SRAM read                         -0.362              +0.160
SRAM setup                        +0.336              over +1.0
squarers and power sum            -0.169              +0.447
broadcast and lane update         -0.253              +0.308
peak compare tree                 -0.240              +0.341
noise floor and threshold         -0.080              +0.428
above-threshold and earliest lane +0.014              +0.718
interpolation and SIR products    -0.079              +0.583
loop decision and state write     +0.543              +0.789
command FIFO and ports            +0.328              +0.657
failing endpoints                 156                 0
================================= =================== ===================

2. Cells, clock and power
=========================

The table gives the layouts' figures.

==================================== ==================== ====================
Figure                               ulsc_prod (r14)      ulsc_150 (r26)
==================================== ==================== ====================
core_clk period                      7.518 ns             6.666 ns
setup slack, slow, 5% derates        +0.279 ns            +0.137 ns
hold slack, fast, 60 ps              +0.030 ns            +0.114 ns
worst transition, slow               0.743 ns             0.637 ns
synthesized cells                    29,395 (base)        29,627
routed cells, no fill                38,976               41,852
cell area                            609,758 um2          633,774 um2
registers                            3,919 and 58 spares  3,919 and 58 spares
registers added                      -                    0
hold-buffer share                    2.06%                3.98%
insertion, own check, core_clk       up to 2.246 ns       1.751 to 2.170 ns
skew, own check, core_clk            0.490 ns             0.419 ns
SRAM clock pins, slow                about register mean  1.751 to 1.896 ns
IR drop, VDD and VSS                 0.083%, 0.091%       0.083%, 0.108%
power, workload, typical             21.43 mW at 133 MHz  24.60 mW at 150 MHz
==================================== ==================== ====================

The speed grade holds 2,876 more cells and 3.9% more cell area. About half are hold buffers: the banks' earlier clocks
lengthen the hold of the SRAM input paths less than they shorten it elsewhere, and the flow's hold repair now works
with a 0.10 ns margin against 60 ps, where the production ECO aimed at 20 ps over it. The rest are the faster
synthesis and the setup repair at 6.666 ns. Power rises with the clock, by 14.8% for 12.8% more frequency, the rest
being the added buffers; the clock network carries 7.27 mW of it.

3. Routing
==========

The table gives the global route's usage by layer, with the same adjustments in both flows, and the routed wire
length by layer.

============ ============== ============== ================ ================
Layer        usage, base    usage, 150     wire, prod um    wire, 150 um
============ ============== ============== ================ ================
Metal1       -              -              59,595           72,658
Metal2       17.61%         18.00%         569,742          587,323
Metal3       24.04%         23.44%         1,100,598        1,054,624
Metal4       16.29%         16.57%         488,654          497,736
Metal5       19.24%         18.14%         720,604          705,048
total        19.42%         19.01%         2,939,193        2,917,390
overflow     0              12 (Metal2)    -                -
============ ============== ============== ================ ================

The wire length is within 1% of the production revision's. The speed grade's Metal2 overflow of 12 lies within the
share of tracks kept for pin access, which the detailed-routing gate takes, and detailed routing ended with no
violation.

4. Not compared
===============

The production revision's power was taken at 133 MHz and the speed grade's at 150 MHz, each on the workload at its own
period; no run put the production layout at 150 MHz, where it does not close. Run times were not compared.
