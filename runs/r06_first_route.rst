.. ============================================================================
.. r06_first_route.rst  Clock tree and routing on the specification's floorplan
.. ============================================================================

==============================================
r06: first routed layout on the 60 um corridor
==============================================

The RTL of commit 1054009 was taken through the clock tree, global and detailed routing and the GDS merge with the
flow of commit 7e5bba1, on the floorplan of the specification (60 um corridor).

1. Congestion
=============

The first global route put 16% of the die over what detailed routing can fill, worst 293% in the corridor beside row
R4. About 550 nets crossed the R4-R5 row level east of the west column against about 150 corridor tracks: the OAM
write data and mask to eight banks, the 8-way OAM read mux built across the slices, and slice logic placed far from its
bank. The fixes that followed, each measured at global route, are listed in the table.

============================================================================ ============ ====================
Change                                                                       Overflow     Share of die over
============================================================================ ============ ====================
first RTL, adjustments 0.65 / 0.50 / 0.15                                    39,847       16%
OAM path narrowed in the RTL (commit 1054009)                                17,406       6%
hard placement blockage in the corridor beside the macro rows                15,381       4%
peak and first-path registers anchored in the west column, first placement   8,868        1.8%
Metal2 reserved for pin access only over rows that hold cells                227          -
blockage carried 20 um into each channel mouth                               4            -
after the tree and repair (final)                                            13           0
============================================================================ ============ ====================

The last 13 tracks lie on gcell edges that the router reports as still having free tracks, and detailed routing is
started only in that case or with no overflow. Soft blockages, densities of 0.7 to 0.9 and fences on the slices' registers
were tried and dropped (fences pushed the slices' own logic out of the channels: 164,746). A corridor of 150 um routed
with no overflow, but the specification's 60 um was kept, since it now routes.

2. Clock tree
=============

A buf_16 at the core_clk pin drives a spine up the corridor to eight buf_16 taps (south band, S3, S2 and S1, each east
and west). The tree builder grows a tree under each tap and each gated clock with clusters of 8. The taps' trees differ
in depth, so each shallow tap gets a chain of balancing buffers, and so does each SRAM clock pin, which the builder
starts early by the macro's own clock delay.

========================================== ================ ===========
Figure (slow corner, flow extraction)      Value            Limit
========================================== ================ ===========
core_clk insertion                         1.62 to 2.06 ns  3.0 ns
spread over 3,732 registers and SRAM pins  0.44 ns          0.6 ns
SRAM clock pins                            1.72 to 1.84 ns  mean 1.79
axil_clk insertion                         1.74 to 1.78 ns  3.0 ns
========================================== ================ ===========

3. Timing and sign-off's first look
===================================

The first routed layout read +0.405 ns in the flow and -0.239 ns in sign-off (six endpoints, first_lane to the
neighbour registers), with 72 pins over the 1.2 ns slew limit, worst 2.12 ns. Two causes were found. The platform's RC
script sets the via cut resistance to a tenth of the kit's (2 ohm against 20) and saves it in the database, and sign-off
uses the kit's values; the flow now restores them. There was no repair after detailed routing, and nets rerouted round
the corridor came out longer; the flow now runs two rounds of repair on the extracted wires with incremental rerouting.

=================================== ============ ============
Figure                              before       after
=================================== ============ ============
setup WNS, sign-off slow corner     -0.239       +0.161
hold WNS, sign-off                  +0.057       +0.127
pins over 1.2 ns slew (slow)        72           9
router violations                   0            0
antenna violations                  0            0
hold cells, share of cell area      1.76%        3.34%
=================================== ============ ============

The nine slew misses sit on one net from S2 to S1 that the router took 2,994 um round the corridor between points 366 um
apart. The nets still crossing the corridor are the OAM read mux (95 at R2-R3, 103 at R4-R5) and the dither bits (46),
which the next RTL change reduces. The routed netlist is proved equal to the RTL with scan_en held at 0.
