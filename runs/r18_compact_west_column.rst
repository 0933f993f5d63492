.. ============================================================================
.. r18_compact_west_column.rst  Compact floorplan F1 without a corridor, failed
.. ============================================================================

=====================================================
r18: compact floorplan F1, no corridor (failed)
=====================================================

The first compact floorplan (F1) dropped the base's corridor and gave its width to the west column, which then carried
the clock spine and every wire that crosses the macro rows. The two banks of a row stood 10.4 um apart (two halos and
the site grid's remainder), est_rx and the combiner sat at the column's foot with the estimate pins below the
channels, and the log bank moved to the south-east corner under channel S3. The peak and first-path anchors of the
base held their units in the column during the first placement.

1. Result
=========

Placement was sound: the flow's setup slack was +0.82 ns, and the nets across every cut of the west column used at
most 67% of its tracks (``scripts/cut_usage.py``). Global routing left 14 tracks of overflow, and its timing fell to
-2.06 ns. The failing paths ran from the OAM read registers of the profile channels (``u_profile.g_channel[0]`` and
``[1]``), which the placer had pulled south toward the OAM unit, so each profile read left its channel, ran down the
column and came back up.

A second try (F1b) anchored those registers in their own channels. It moved the problem into the mouths: global
routing overflowed by 583 tracks and the slack fell to -3.07 ns.

==================================== ============ ============
Figure, global route, slow corner    F1           F1b
==================================== ============ ============
setup slack (flow)                   -2.06 ns     -3.07 ns
overflow, tracks                     14           583
widest column cut, placement         67%          -
==================================== ============ ============

2. Decision
===========

Both were rejected. Without a corridor every wire between a channel and the loop, OAM or clock root had to cross the
macro rows in the column, beside the estimate and power-sample wiring. The next floorplan (run r19) keeps a corridor
between the banks of each row.

Not kept: the layouts and pictures of F1 and F1b were made on a build machine that was replaced before they were
committed. The figures above are from the flow's logs as read at the time. Neither run was routed in detail.
