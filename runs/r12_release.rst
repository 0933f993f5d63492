.. ============================================================================
.. r12_release.rst  Release 1.0 from a clean clone
.. ============================================================================

===================================
r12: release 1.0 from a clean clone
===================================

Commit 8fcb352 (tag ``v1.0``) was cloned into an empty folder outside the working tree, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there at eight threads in 18 min 33 s. It rebuilt the base from synthesis to GDS, the
production ECO on it, both sign-off runs with the release bars, the hand-off views of both revisions and every own
check with its bad inputs.

1. Result
=========

.. code-block:: text

   SIGNOFF PASS ulsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ulsc_prod: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 27 passed, 0 failed

Both runs reproduced the recorded figures within the record check's 2%. The base gave setup +0.223 ns and hold
+0.126 ns, and the production revision setup +0.484 ns, hold +0.090 ns at 60 ps and 123 changed instances, the same
figures as runs r09 and r11.

2. Not run
==========

The clone has no locked limits beside it, so the lock check had nothing to compare there. It passed in the working
tree (runs r09 and r11). With the release bars, sign-off leaves out the kit's extra DRC rules on a design of over
10,000 cells. Those rules ran and passed in run r11 (production) and in run r08 (base).
