.. ============================================================================
.. r21_compact_eco.rst  Compact F5 routed, and its ECO stage
.. ============================================================================

================================================
r21: compact F5 routed, repair by ECO stage
================================================

F5 (run r20) was routed in detail with the base's six repair rounds on the extracted wires. The first extraction was
close: -0.071 ns at ``u_peak.peak[6]`` and 86 pins over 0.8 ns, most of them on long nets from the far slices. Each
round then legalized every cell, and the incremental global route after it overflowed, so the detailed router took
long detours and the slack fell:

.. code-block:: text

   worst setup slack, slow                  -0.071 ns     (round 1, first extraction)
   pins over the slew limit                     86
   [INFO GRT-0752] Incremental routing of 490 nets left an overflow of 966.
   worst setup slack, slow                  -0.627 ns     (round 2)
   ...
   worst setup slack, slow                  -1.418 ns     (round 7)
   pins over the slew limit                      6

The same had happened on F2 and F4 (runs r19 and r20).

1. Change
=========

The compact's flow now stops after the first extraction (``ROUTED_REPAIR_ROUNDS`` 0), and a scripted ECO stage repairs
the routed layout, as the production revision does on the base: ``eco/fix.tcl`` and ``eco/final.tcl`` run in
build/compact/eco on a copy of the routed database, through ``flow/compact/final.tcl``. Its rounds freeze registers,
clock gates, lockup latches, the clock tree and macros, legalize only the cells that they add or resize, and reroute
only the nets that changed.

2. Result
=========

.. code-block:: text

   fix: round 0, 86 pins over 0.8 ns, 1 hold ends, setup -0.0707 ns, 0 antenna nets
   fix: round 1, 16 pins over 0.8 ns, 2 hold ends, setup -0.2195 ns, 0 antenna nets
   fix: round 2, 2 pins over 0.8 ns, 2 hold ends, setup -0.1531 ns, 0 antenna nets
   fix: round 3, 0 pins over 0.8 ns, 2 hold ends, setup 0.0769 ns, 0 antenna nets

Round 1 resized 73 cells and added 60 buffers for transition, then resized 739 cells for setup; rounds 2 and 3 resized
45 and added 40. The script stops after its three rounds with "misses remain" because two hold endpoints stay below
the repair's 0.02 ns margin; both have positive slack (+0.015 ns in the flow, +0.022 ns at sign-off, run r22).

=================================== ================ ================
Figure, flow, extracted wires       first extraction after the ECO
=================================== ================ ================
setup slack, slow                   -0.071 ns        +0.077 ns
hold slack, fast (60 ps)            +0.018 ns        +0.015 ns
pins over 0.8 ns                    86               0
router violations                   -                0
antenna violations                  -                0
cells                               40,838           40,938
cell area                           618,638 um2      620,804 um2
hold-buffer share                   3.70%            3.69%
=================================== ================ ================

3. Decision
===========

This is the compact layout that went to sign-off (run r22). The routed picture is ``doc/img/routed_compact.png``.
