.. ============================================================================
.. r19_compact_corridor.rst  Compact floorplan F2 with a centre corridor
.. ============================================================================

=======================================================
r19: compact floorplan F2, centre corridor and spine
=======================================================

F2 put a 46 um corridor between the two banks of every row, with the base's clock trunk in it, and kept F1's south
band, log bank corner and pin sides. The west column shrank to 188.64 um. The OAM read registers were left to the
placer again.

1. Result
=========

Global routing left 3 tracks of overflow at -0.43 ns. As an experiment the no-overflow gate ahead of detailed routing
was bypassed, and the routed layout's repair rounds converged to -0.229 ns, with two pins over the transition limit and
no router violation. The hold buffers took 4.45% of the cell area. The remaining paths were all in the compare tree of
``u_peak``, from the far slices of both channels to its level and peak registers.

Three router settings were tried on F2 and withdrawn:

==================================================== ================= ====================================
Change                                               Global route      After detailed routing
==================================================== ================= ====================================
global-route adjustment 0.30 (Metal2), 0.10 (Metal3) no overflow       repair rounds diverged to -1.77 ns
adjustment 0.34 and 0.14                             3 tracks          not routed
200 router iterations                                no change         not routed
==================================================== ================= ====================================

2. Decision
===========

The corridor stays: it carries the channels' wires to the loop, the OAM unit and the clock root, and the overflow fell
from 14 (run r18) to 3. The router's settings were left as they were, since lowering the adjustments only moved the
congestion into detailed routing. The next step (run r20) looked at where the u_peak paths ran.

Not kept: the layout and pictures, for the same reason as in run r18.
