.. ============================================================================
.. r04_metal5_grid.rst  Metal5 stripes over the logic
.. ============================================================================

============================
r04: Metal5 grid over logic
============================

The first grid had no Metal5 stripes over the logic: with them the grid generator stopped (PDN-0178, PDN-0179). Metal5 is
horizontal in the technology LEF, parallel to the Metal1 rails, and each rail reaches TopMetal1 through a via stack that
passes Metal5, so a stripe lying over a rail blocked that rail's stacks. A Metal1 to Metal5 connection is no cure, since
with parallel shapes it lays a via array along the whole rail and closes the vertical tracks of Metal2 to Metal4.

The stripes are now 1.6 um wide at a 75.6 um pitch, each midway between two rails, with TopMetal1 stripes of 2.2 um
above them and one pair centred in the corridor. The rails stack straight to TopMetal1, and Metal5 joins TopMetal1.
check_power_grid passes for VDD and VSS, and a copy of the grid without the Metal5 connects is refused.

The placer's congestion estimate put 23% of the die over capacity, up to three times at the corridor mouths of channels
S1 and S2 (x about 1,152 um). Without the core Metal5 stripes it read 24% on the same placement, so the grid is not the
cause. The OAM buses of the profile banks (64-bit data, mask and read data) cross the 60 um corridor, and their
narrowing is the next change.
